// Vertex side of the slice. A vertex fetch takes one of BUFFERS block buffers
// at issue and writes the command's descriptor there; when its tag compares we
// ask the bend for the port, and the three vertices are cut out of the two
// half rows as they leave the data macro and split by width into the buffer,
// with the normals still octahedral-coded. A grant ships the oldest primitive
// of its port into the lane registers, one axis job per lane and cycle.
module pdi_slice_vertex_unpack (
  input  logic                                  clk,
  input  logic                                  rst_n,

  input  logic                                  cmd_issue,
  input  logic [191:0]                          cmd_desc,
  output logic                                  buffer_free,
  output logic [pdi_pkg::BUFFER_W-1:0]          buffer_alloc,

  input  logic                                  vertex_commit,
  input  logic [pdi_pkg::BUFFER_W-1:0]          vertex_alloc,
  input  logic [1:0]                            vertex_port,
  input  logic [15:0]                           vertex_ray_tag,
  input  logic [11:0]                           vertex_idx,
  input  logic [4:0]                            vertex_width,
  input  logic                                  vertex_err_prim,
  input  logic                                  vertex_err_index,
  input  logic [255:0]                          row,

  output logic                                  ret_req_valid,
  output logic [1:0]                            ret_req_port,
  input  logic                                  gnt_valid,
  input  logic [1:0]                            gnt_port,

  output logic                                  lane_active,
  output logic [$clog2(pdi_pkg::GRANT_GAP)-1:0] lane_step,
  output logic [pdi_pkg::LANES-1:0]             lane_valid,
  output logic [pdi_pkg::LANES-1:0][15:0]       lane_code,
  output logic [pdi_pkg::LANES-1:0][23:0]       lane_normal,
  output logic [pdi_pkg::LANES-1:0][1:0]        lane_axis,
  output logic [pdi_pkg::LANES-1:0][31:0]       lane_anchor,
  output logic [pdi_pkg::LANES-1:0][31:0]       lane_scale,
  output logic [15:0]                           lane_ray_tag,
  output logic [1:0]                            lane_port,
  output logic [2:0]                            lane_err
);

  import pdi_pkg::*;

  typedef struct packed {
    logic [1:0][11:0] normal_code;
    logic [2:0][15:0] code;
  } vertex_t;

  typedef struct packed {
    logic [2:0][31:0] scale;
    logic [2:0][31:0] anchor;
  } desc_t;

  // buffers
  logic [BUFFERS-1:0]                buf_valid;
  logic [BUFFERS-1:0]                buf_ready;
  logic [BUFFERS-1:0][1:0]           buf_port;
  logic [BUFFERS-1:0][15:0]          buf_ray_tag;
  logic [BUFFERS-1:0][2:0]           buf_err;
  desc_t [BUFFERS-1:0]               buf_desc;
  vertex_t [BUFFERS-1:0][2:0]        buf_vertex;
  logic [BUFFERS-1:0][BUFFERS-1:0]   older;

  // fetch and decode stages
  logic                      f1_valid;
  logic                      f2_valid;
  logic                      f3_valid;
  logic [2:0][11:0]          fetch_shift;
  logic [11:0]               fetch_idx;
  logic [3:0]                fetch_capacity;
  logic [4:0]                fetch_width;
  logic                      fetch_width_ok;
  logic [BUFFER_W-1:0]       fetch_alloc;
  logic                      fetch_err_prim;
  logic                      fetch_err_index;
  logic                      fetch_err_vertex;
  logic [4:0]                decode_width;
  logic [BUFFER_W-1:0]       decode_alloc;
  logic [2:0]                decode_err;
  logic [2:0][71:0]          window;
  logic [2:0][71:0]          half_window;
  logic [2:0][11:0]          half_shift;
  vertex_t [2:0]             decoded;
  logic [3:0]                capacity;
  logic                      width_ok;
  logic [2:0]                index_over;

  // grant and shipping
  localparam int STEPS = GRANT_GAP;
  localparam int STEP_W = $clog2(STEPS);
  localparam bit AXIS_FIXED = (LANES % 3) == 0;

  logic [BUFFERS-1:0]        port_match;
  logic [BUFFERS-1:0]        grant_buf;
  logic                      shipping;
  logic [STEP_W-1:0]         ship_step;
  logic [BUFFERS-1:0]        ship_buf;
  logic [BUFFERS-1:0]        pick_buf;
  logic                      ship_last;
  logic [LANES-1:0]          pick_valid;
  logic [LANES-1:0][15:0]    pick_code;
  logic [LANES-1:0][23:0]    pick_normal;
  logic [LANES-1:0][1:0]     pick_axis;

  // allocation and descriptor at issue, lowest free buffer first
  assign buffer_free = ~&buf_valid;

  always_comb begin
    buffer_alloc = '0;
    for (int b = BUFFERS - 1; b >= 0; b--) begin
      if (!buf_valid[b]) begin
        buffer_alloc = BUFFER_W'(b);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < BUFFERS; b++) begin
      if (cmd_issue && buffer_alloc == BUFFER_W'(b)) begin
        buf_desc[b] <= cmd_desc;
      end
    end
  end

  // return request at tag compare
  always_ff @(posedge clk) begin
    for (int b = 0; b < BUFFERS; b++) begin
      if (vertex_commit && vertex_alloc == BUFFER_W'(b)) begin
        buf_ray_tag[b] <= vertex_ray_tag;
        buf_port[b] <= vertex_port;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ret_req_valid <= 1'b0;
    end else begin
      ret_req_valid <= vertex_commit;
    end
  end

  always_ff @(posedge clk) begin
    if (vertex_commit) begin
      ret_req_port <= vertex_port;
    end
  end

  // window offsets and capacity for the fetch
  always_comb begin
    capacity = '0;
    width_ok = 1'b0;
    for (int b = 8; b <= 16; b++) begin
      if (vertex_width == 5'(b)) begin
        capacity = 4'(496 / (3 * b + 24));
        width_ok = 1'b1;
      end
    end
  end

  // Each window starts 48 bits below the vertex's normals, so the normals
  // always sit at window bits 71:48 and only the codes move with the width.
  always_ff @(posedge clk) begin
    if (vertex_commit) begin
      for (int k = 0; k < 3; k++) begin
        fetch_shift[k] <= (12'(vertex_idx[4*k +: 4]) + 12'd1) * (12'(vertex_width) * 12'd3 + 12'd24) + 12'd16;
      end
      fetch_idx <= vertex_idx;
      fetch_capacity <= capacity;
      fetch_width <= vertex_width;
      fetch_width_ok <= width_ok;
      fetch_alloc <= vertex_alloc;
      fetch_err_prim <= vertex_err_prim;
      fetch_err_index <= vertex_err_index;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      f1_valid <= 1'b0;
      f2_valid <= 1'b0;
      f3_valid <= 1'b0;
    end else begin
      f1_valid <= vertex_commit;
      f2_valid <= f1_valid;
      f3_valid <= f2_valid;
    end
  end

  // windows out of half 0, then half 1
  for (genvar k = 0; k < 3; k++) begin : g_window
    assign half_shift[k] = f1_valid ? fetch_shift[k] : fetch_shift[k] - 12'd256;

    pdi_slice_vertex_window u_window (
      .row    (row),
      .shift  (half_shift[k]),
      .window (half_window[k])
    );
  end

  always_ff @(posedge clk) begin
    if (f1_valid) begin
      window <= half_window;
    end else if (f2_valid) begin
      window <= window | half_window;
    end
  end

  // vertex count check on half 0
  always_comb begin
    for (int k = 0; k < 3; k++) begin
      index_over[k] = (16'(fetch_idx[4*k +: 4]) >= row[15:0]) | (fetch_idx[4*k +: 4] >= fetch_capacity);
    end
  end

  always_ff @(posedge clk) begin
    if (f1_valid) begin
      fetch_err_vertex <= fetch_err_index | (fetch_width_ok & (|index_over));
    end
  end

  always_ff @(posedge clk) begin
    if (f2_valid) begin
      decode_width <= fetch_width;
      decode_alloc <= fetch_alloc;
      decode_err[ERR_WIDTH] <= ~fetch_width_ok;
      decode_err[ERR_VERTEX] <= fetch_err_vertex;
      decode_err[ERR_PRIM] <= fetch_err_prim;
    end
  end

  // width split and octahedral decode
  always_comb begin
    for (int k = 0; k < 3; k++) begin
      decoded[k].code = '0;
      for (int b = 8; b <= 16; b++) begin
        if (decode_width == 5'(b)) begin
          for (int a = 0; a < 3; a++) begin
            decoded[k].code[a] = 16'((window[k] >> (48 - 3 * b + a * b)) & ((72'd1 << b) - 72'd1));
          end
        end
      end
    end
  end

  always_comb begin
    for (int k = 0; k < 3; k++) begin
      decoded[k].normal_code = window[k][71:48];
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < BUFFERS; b++) begin
      if (f3_valid && decode_alloc == BUFFER_W'(b)) begin
        buf_vertex[b] <= decoded;
        buf_err[b] <= decode_err;
      end
    end
  end

  // buffer state and age order
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buf_valid <= '0;
      buf_ready <= '0;
    end else begin
      for (int b = 0; b < BUFFERS; b++) begin
        if (vertex_commit && vertex_alloc == BUFFER_W'(b)) begin
          buf_valid[b] <= 1'b1;
        end else if (shipping && ship_last && ship_buf[b]) begin
          buf_valid[b] <= 1'b0;
        end
        if (f3_valid && decode_alloc == BUFFER_W'(b)) begin
          buf_ready[b] <= 1'b1;
        end else if (shipping && ship_last && ship_buf[b]) begin
          buf_ready[b] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      older <= '0;
    end else if (vertex_commit) begin
      for (int j = 0; j < BUFFERS; j++) begin
        if (vertex_alloc != BUFFER_W'(j)) begin
          older[j][vertex_alloc] <= 1'b1;
          older[vertex_alloc][j] <= 1'b0;
        end
      end
    end
  end

  // oldest primitive of the granted port
  always_comb begin
    for (int b = 0; b < BUFFERS; b++) begin
      port_match[b] = buf_valid[b] & (buf_port[b] == gnt_port);
    end
    for (int b = 0; b < BUFFERS; b++) begin
      grant_buf[b] = gnt_valid & port_match[b];
      for (int j = 0; j < BUFFERS; j++) begin
        if (j != b && port_match[j] && older[j][b]) begin
          grant_buf[b] = 1'b0;
        end
      end
    end
  end

  // shipping
  // Lane l takes axis job step * LANES + l, job 3v + a being axis a of vertex
  // v, so with three lanes a step is one whole vertex. A shipment lasts
  // GRANT_GAP steps; lanes left without a job in a step stay idle.
  assign ship_last = (ship_step == STEP_W'(STEPS - 1));
  assign pick_buf = shipping ? ship_buf : grant_buf;

  always_comb begin
    pick_valid = '0;
    pick_code = '0;
    pick_normal = '0;
    pick_axis = '0;
    for (int l = 0; l < LANES; l++) begin
      for (int j = l; j < 9; j += LANES) begin
        if (ship_step == STEP_W'(j / LANES)) begin
          pick_valid[l] = 1'b1;
          pick_axis[l] = 2'(j % 3);
          for (int b = 0; b < BUFFERS; b++) begin
            if (pick_buf[b]) begin
              pick_code[l] = pick_code[l] | buf_vertex[b][j / 3].code[j % 3];
              pick_normal[l] = pick_normal[l] | buf_vertex[b][j / 3].normal_code;
            end
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      shipping <= 1'b0;
      ship_step <= '0;
      lane_active <= 1'b0;
      lane_valid <= '0;
    end else begin
      lane_active <= gnt_valid | shipping;
      lane_valid <= (gnt_valid | shipping) ? pick_valid : '0;
      if (shipping) begin
        shipping <= ~ship_last;
        ship_step <= ship_last ? '0 : ship_step + STEP_W'(1);
      end else if (gnt_valid) begin
        shipping <= 1'b1;
        ship_step <= STEP_W'(1);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (gnt_valid && !shipping) begin
      ship_buf <= grant_buf;
    end
  end

  always_ff @(posedge clk) begin
    if (gnt_valid || shipping) begin
      lane_step <= ship_step;
      lane_code <= pick_code;
      lane_normal <= pick_normal;
      lane_axis <= pick_axis;
    end
  end

  // The descriptor words come straight from the buffer of the shipment in
  // the lanes. ship_buf names it from the cycle after the grant until the next
  // grant, and a freed buffer keeps its descriptor until the next fetch
  // writes one, a cycle after the last step at the earliest.
  always_comb begin
    lane_anchor = '0;
    lane_scale = '0;
    for (int l = 0; l < LANES; l++) begin
      for (int j = l; j < 9; j += LANES) begin
        if (AXIS_FIXED || lane_step == STEP_W'(j / LANES)) begin
          for (int b = 0; b < BUFFERS; b++) begin
            if (ship_buf[b]) begin
              lane_anchor[l] = lane_anchor[l] | buf_desc[b].anchor[j % 3];
              lane_scale[l] = lane_scale[l] | buf_desc[b].scale[j % 3];
            end
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (gnt_valid && !shipping) begin
      lane_ray_tag <= '0;
      lane_port <= '0;
      lane_err <= '0;
      for (int b = 0; b < BUFFERS; b++) begin
        if (grant_buf[b]) begin
          lane_ray_tag <= buf_ray_tag[b];
          lane_port <= buf_port[b];
          lane_err <= buf_err[b];
        end
      end
    end
  end

  // assumptions on the bend
  always_ff @(posedge clk) begin
    if (rst_n) begin
      grant_without_primitive : assert (!(gnt_valid && port_match == '0));
      grant_inside_gap : assert (!(gnt_valid && shipping));
      grant_before_ready : assert (!(gnt_valid && (grant_buf & ~buf_ready) != '0));
      commit_to_busy_buffer : assert (!(vertex_commit && buf_valid[vertex_alloc]));
    end
  end

endmodule
