// Return crossbar. The bend counts each slice's return requests per port and
// grants, per cycle, at most one port to each slice. Every free port offers
// itself to the requesting slice with the most primitives waiting for it, ties
// in round-robin order, and every slice accepts one of the ports offered to
// it, again in round-robin order. A port whose offer was not taken then goes
// to a free slice left over that wants it. A grant reserves the port for three
// beat cycles and the slice for GRANT_GAP cycles. Beats are captured at the
// bend and passed to their port's output register.
module pdi_ret_xbar (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic [3:0]           ret_req_valid,
  input  logic [3:0][1:0]      ret_req_port,
  output logic [3:0]           gnt_valid,
  output logic [3:0][1:0]      gnt_port,
  input  logic [3:0]           ret_valid,
  input  logic [3:0][1:0]      ret_port,
  input  logic [3:0][1:0]      ret_beat,
  input  logic [3:0][2:0]      ret_err,
  input  pdi_pkg::beat_t [3:0] ret_data,
  output logic [3:0]           vtxp_valid,
  output logic [3:0][1:0]      vtxp_beat,
  output pdi_pkg::beat_t [3:0] vtxp_data,
  output logic [3:0]           prim_done,
  output logic [3:0]           prim_fault,
  output logic [2:0]           fault_class
);

  import pdi_pkg::*;

  localparam int TOKEN_W = 4;
  localparam int SLICE_HOLD_W = $clog2(GRANT_GAP);

  logic [3:0]           token_new;
  logic [3:0][1:0]      token_port;
  logic [3:0][3:0]      ready;
  logic [3:0][3:0][TOKEN_W-1:0] count;
  logic [3:0]           port_free;
  logic [3:0]           slice_free;
  logic [3:0][3:0]      offer;
  logic [3:0][3:0]      grant;
  logic [3:0][3:0]      grant_first;
  logic [3:0][3:0]      grant_second;
  logic [3:0][3:0]      grant_by_port;
  logic [3:0][3:0]      first_by_port;

  // return requests
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      token_new <= '0;
    end else begin
      token_new <= ret_req_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      if (ret_req_valid[k]) begin
        token_port[k] <= ret_req_port[k];
      end
    end
  end

  // tokens per slice and port
  for (genvar k = 0; k < 4; k++) begin : g_token_slice
    for (genvar p = 0; p < 4; p++) begin : g_token_port
      logic [TOKEN_W-1:0] tokens;
      logic               add;

      // A request captured in this cycle counts at once, which saves a cycle
      // of grant latency.
      assign add = token_new[k] & (token_port[k] == 2'(p));
      assign ready[k][p] = ((tokens != '0) | add) & port_free[p] & slice_free[k];
      assign count[k][p] = tokens;

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          tokens <= '0;
        end else if (add != grant[k][p]) begin
          tokens <= add ? tokens + TOKEN_W'(1) : tokens - TOKEN_W'(1);
        end
      end

      assert property (@(posedge clk) disable iff (!rst_n) !(add && tokens == '1));
    end
  end

  // offers, each port to one slice
  for (genvar p = 0; p < 4; p++) begin : g_offer
    logic [3:0] request;
    logic [3:0] longest;
    logic [3:0] chosen;
    logic [1:0] hold;

    for (genvar k = 0; k < 4; k++) begin : g_request
      assign request[k] = ready[k][p];
      assign offer[k][p] = chosen[k];
      assign grant_by_port[p][k] = grant[k][p];
      assign first_by_port[p][k] = grant_first[k][p];
    end

    // Slices with the most primitives waiting for this port come first. The
    // counts are compared pairwise a cycle early and the results registered,
    // which keeps the comparators off the grant path. A port that passed
    // over a requesting slice offers its next grant to all slices in turn,
    // so two busy slices cannot starve a third.
    for (genvar k = 0; k < 4; k++) begin : g_longest
      logic [3:0] more;

      for (genvar j = 0; j < 4; j++) begin : g_more
        always_ff @(posedge clk) begin
          if (!rst_n) begin
            more[j] <= 1'b0;
          end else begin
            more[j] <= count[j][p] > count[k][p];
          end
        end
      end

      assign longest[k] = request[k] & ~|(request & more);
    end

    pdi_turn_arbiter u_arbiter (
      .clk       (clk),
      .rst_n     (rst_n),
      .request   (request),
      .preferred (longest),
      .advance   (|first_by_port[p]),
      .grant     (chosen)
    );

    // three beat cycles per grant
    assign port_free[p] = (hold == '0);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        hold <= '0;
      end else if (|grant_by_port[p]) begin
        hold <= 2'd2;
      end else if (hold != '0) begin
        hold <= hold - 2'd1;
      end
    end
  end

  // A port left over after the first round goes to the first free slice left
  // over that wants it, counting from its own number, so that the pair does
  // not lose a cycle and fall out of step with the other ports and slices.
  // Where two such ports pick the same slice the lower-numbered one takes it,
  // and the other waits a cycle. The picks are made side by side to keep the
  // grant path short.
  logic [3:0]      slice_taken;
  logic [3:0]      spare_found;
  logic [3:0][1:0] spare;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      slice_taken[k] = |grant_first[k];
    end
    for (int p = 0; p < 4; p++) begin
      spare_found[p] = 1'b0;
      spare[p] = '0;
      for (int n = 3; n >= 0; n--) begin
        if (!(|first_by_port[p]) && ready[(p + n) % 4][p] && !slice_taken[(p + n) % 4]) begin
          spare_found[p] = 1'b1;
          spare[p] = 2'((p + n) % 4);
        end
      end
    end
    grant_second = '0;
    for (int p = 0; p < 4; p++) begin
      logic claimed;
      claimed = 1'b0;
      for (int q = 0; q < p; q++) begin
        claimed = claimed | (spare_found[q] && spare[q] == spare[p]);
      end
      if (spare_found[p] && !claimed) begin
        grant_second[spare[p]][p] = 1'b1;
      end
    end
  end

  assign grant = grant_first | grant_second;

  // acceptance, each slice one port
  for (genvar k = 0; k < 4; k++) begin : g_accept
    logic [SLICE_HOLD_W-1:0] hold;

    pdi_rr_arbiter u_arbiter (
      .clk     (clk),
      .rst_n   (rst_n),
      .request (offer[k]),
      .advance (|grant_first[k]),
      .grant   (grant_first[k])
    );

    assign slice_free[k] = (hold == '0);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        hold <= '0;
      end else if (|grant[k]) begin
        hold <= SLICE_HOLD_W'(GRANT_GAP - 1);
      end else if (hold != '0) begin
        hold <= hold - SLICE_HOLD_W'(1);
      end
    end

    // grant register to the slice
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        gnt_valid[k] <= 1'b0;
      end else begin
        gnt_valid[k] <= |grant[k];
      end
    end

    always_ff @(posedge clk) begin
      if (|grant[k]) begin
        gnt_port[k] <= {grant[k][3] | grant[k][2], grant[k][3] | grant[k][1]};
      end
    end
  end

  // beat capture at the bend
  logic [3:0]       beat_valid;
  logic [3:0][1:0]  beat_port;
  logic [3:0][1:0]  beat_number;
  logic [3:0][2:0]  beat_err;
  beat_t [3:0]      beat_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= '0;
    end else begin
      beat_valid <= ret_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      if (ret_valid[k]) begin
        beat_port[k] <= ret_port[k];
        beat_number[k] <= ret_beat[k];
        beat_err[k] <= ret_err[k];
        beat_data[k] <= ret_data[k] & BEAT_LIVE;
      end
    end
  end

  // port output registers
  logic [3:0][3:0] deliver;
  logic [3:0]      last_beat;
  logic [3:0]      last_fault;
  logic [2:0]      last_class;

  for (genvar p = 0; p < 4; p++) begin : g_port
    logic [1:0] number;
    beat_t      data;
    logic       fault;

    for (genvar k = 0; k < 4; k++) begin : g_deliver
      assign deliver[p][k] = beat_valid[k] & (beat_port[k] == 2'(p));
    end

    always_comb begin
      number = '0;
      data = '0;
      fault = 1'b0;
      for (int k = 0; k < 4; k++) begin
        if (deliver[p][k]) begin
          number = number | beat_number[k];
          data = data | beat_data[k];
          fault = fault | (|beat_err[k]);
        end
      end
    end

    assign last_beat[p] = (|deliver[p]) & (number == 2'd2);
    assign last_fault[p] = last_beat[p] & fault;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        vtxp_valid[p] <= 1'b0;
      end else begin
        vtxp_valid[p] <= |deliver[p];
      end
    end

    always_ff @(posedge clk) begin
      if (|deliver[p]) begin
        vtxp_beat[p] <= number;
        vtxp_data[p] <= data;
      end
    end

    assert property (@(posedge clk) disable iff (!rst_n) (deliver[p] & (deliver[p] - 4'd1)) == 4'd0);
  end

  // primitives and errors returned
  always_comb begin
    last_class = '0;
    for (int k = 0; k < 4; k++) begin
      if (beat_valid[k] & (beat_number[k] == 2'd2)) begin
        last_class = last_class | beat_err[k];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prim_done <= '0;
      prim_fault <= '0;
      fault_class <= '0;
    end else begin
      prim_done <= last_beat;
      prim_fault <= last_fault;
      fault_class <= last_class;
    end
  end

endmodule
