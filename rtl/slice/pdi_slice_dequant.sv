// Dequantize array. Lane l takes axis job step * LANES + l of the primitive,
// and the beat fields travel beside the lanes for their five stages. With
// three lanes a step is a whole vertex, so the beat leaves the slice straight
// from the lanes' output registers. With any other count we hold the early
// jobs and load each beat into an output register, beat v at step T0 + v,
// where T0 is the first step that lets the three beats go out back to back.
module pdi_slice_dequant (
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  lane_active,
  input  logic [$clog2(pdi_pkg::GRANT_GAP)-1:0] lane_step,
  input  logic [pdi_pkg::LANES-1:0]             lane_valid,
  input  logic [pdi_pkg::LANES-1:0][15:0]       lane_code,
  input  logic [pdi_pkg::LANES-1:0][23:0]       lane_normal,
  input  logic [pdi_pkg::LANES-1:0][1:0]        lane_axis,
  input  logic [pdi_pkg::LANES-1:0][31:0]       lane_anchor,
  input  logic [pdi_pkg::LANES-1:0][31:0]       lane_scale,
  input  logic [15:0]                           lane_ray_tag,
  input  logic [1:0]                            lane_port,
  input  logic [2:0]                            lane_err,
  output logic                                  ret_valid,
  output logic [1:0]                            ret_port,
  output logic [1:0]                            ret_beat,
  output logic [2:0]                            ret_err,
  output logic [207:0]                          ret_data
);

  import pdi_pkg::*;

  localparam int STAGES = 5;
  localparam int STEP_W = $clog2(GRANT_GAP);

  typedef struct packed {
    logic              anchor_slot;
    logic [15:0]       ray_tag;
    logic [2:0]        err;
    logic [STEP_W-1:0] step;
    logic [1:0]        port;
  } tail_t;

  // step at which job j leaves the lanes, and the first beat step
  function automatic int job_step(int j);
    return j / LANES;
  endfunction

  function automatic int first_beat_step();
    int first;
    first = 0;
    for (int v = 0; v < 3; v++) begin
      if (job_step(3 * v + 2) - v > first) begin
        first = job_step(3 * v + 2) - v;
      end
    end
    return first;
  endfunction

  localparam int T0 = first_beat_step();

  logic [STAGES-1:0]      tail_valid;
  tail_t [STAGES-1:0]     tail;
  tail_t                  out;
  logic [LANES-1:0]       out_valid;
  logic [LANES-1:0][31:0] position;
  logic [LANES-1:0][31:0] normal;

  // lanes
  // With three lanes each lane keeps one axis, so its normal decode reduces to
  // that axis, and its anchor is the same for the whole shipment. The anchors
  // then wait in two shipment registers, used in turn, instead of beside the
  // multipliers. A shipment's last add is five cycles after its first step,
  // and the shipment after next stores its anchor six cycles after it at the
  // earliest.
  localparam bit AXIS_FIXED = (LANES % 3) == 0;

  logic                          anchor_slot;
  logic [1:0][LANES-1:0][31:0]   shipment_anchor;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      anchor_slot <= 1'b0;
    end else if (lane_active && lane_step == '0) begin
      anchor_slot <= ~anchor_slot;
    end
  end

  always_ff @(posedge clk) begin
    if (lane_active && lane_step == '0) begin
      shipment_anchor[anchor_slot] <= lane_anchor;
    end
  end

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic [2:0][11:0] decoded;
    logic [1:0]       axis;
    logic [11:0]      lane_normal_axis;

    pdi_oct_decode u_oct (
      .code_x   (lane_normal[l][11:0]),
      .code_y   (lane_normal[l][23:12]),
      .normal_x (decoded[0]),
      .normal_y (decoded[1]),
      .normal_z (decoded[2])
    );

    assign axis = AXIS_FIXED ? 2'(l % 3) : lane_axis[l];
    assign lane_normal_axis = decoded[axis];

    pdi_deq_lane #(
      .LATE_ANCHOR (AXIS_FIXED)
    ) u_lane (
      .clk          (clk),
      .rst_n        (rst_n),
      .in_valid     (lane_valid[l]),
      .in_code      (lane_code[l]),
      .in_scale     (lane_scale[l]),
      .in_anchor    (AXIS_FIXED ? shipment_anchor[tail[2].anchor_slot][l] : lane_anchor[l]),
      .in_normal    (lane_normal_axis),
      .in_error     (lane_err != '0),
      .out_valid    (out_valid[l]),
      .out_position (position[l]),
      .out_normal   (normal[l])
    );
  end

  // beat fields beside the lanes
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tail_valid <= '0;
    end else begin
      tail_valid <= {tail_valid[STAGES-2:0], lane_active};
    end
  end

  always_ff @(posedge clk) begin
    if (lane_active) begin
      tail[0] <= '{anchor_slot: anchor_slot ^ (lane_step != '0), ray_tag: lane_ray_tag, err: lane_err, step: lane_step, port: lane_port};
    end
    for (int s = 1; s < STAGES; s++) begin
      if (tail_valid[s-1]) begin
        tail[s] <= tail[s-1];
      end
    end
  end

  assign out = tail[STAGES-1];

  if (LANES == 3) begin : g_direct
    beat_t beat;

    assign ret_valid = tail_valid[STAGES-1];
    assign ret_port = out.port;
    assign ret_beat = 2'(out.step);
    assign ret_err = out.err;

    assign beat.ray_tag = out.ray_tag;
    assign beat.px = position[0];
    assign beat.py = position[1];
    assign beat.pz = position[2];
    assign beat.nx = normal[0];
    assign beat.ny = normal[1];
    assign beat.nz = normal[2];
    assign ret_data = beat;
  end else begin : g_assembled
    logic [8:0][31:0] job_position;
    logic [8:0][31:0] job_normal;
    beat_t            beat;
    logic             launch;

    // each job straight from its lane, or held since an earlier step
    for (genvar j = 0; j < 9; j++) begin : g_job
      localparam int LANE = j % LANES;
      localparam int BEAT_STEP = T0 + j / 3;

      if (job_step(j) == BEAT_STEP) begin : g_from_lane
        assign job_position[j] = position[LANE];
        assign job_normal[j] = normal[LANE];
      end else begin : g_held
        always_ff @(posedge clk) begin
          if (tail_valid[STAGES-1] && out.step == STEP_W'(job_step(j))) begin
            job_position[j] <= position[LANE];
            job_normal[j] <= normal[LANE];
          end
        end
      end
    end

    always_comb begin
      beat = '0;
      for (int v = 0; v < 3; v++) begin
        if (out.step == STEP_W'(T0 + v)) begin
          beat.px = job_position[3 * v];
          beat.py = job_position[3 * v + 1];
          beat.pz = job_position[3 * v + 2];
          beat.nx = job_normal[3 * v];
          beat.ny = job_normal[3 * v + 1];
          beat.nz = job_normal[3 * v + 2];
        end
      end
      beat.ray_tag = out.ray_tag;
    end

    always_comb begin
      launch = 1'b0;
      for (int v = 0; v < 3; v++) begin
        if (tail_valid[STAGES-1] && out.step == STEP_W'(T0 + v)) begin
          launch = 1'b1;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        ret_valid <= 1'b0;
      end else begin
        ret_valid <= launch;
      end
    end

    always_ff @(posedge clk) begin
      if (launch) begin
        ret_port <= out.port;
        ret_beat <= 2'(out.step - STEP_W'(T0));
        ret_err <= out.err;
        ret_data <= beat;
      end
    end
  end

  // the lanes run in step with the beat fields
  always_ff @(posedge clk) begin
    if (rst_n) begin
      lanes_in_step : assert ((out_valid & ~{LANES{tail_valid[STAGES-1]}}) == '0);
    end
  end

endmodule
