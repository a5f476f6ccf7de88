// L2 port. Each slice has at most one miss; a round-robin arbiter sends the
// waiting misses to L2 one request a cycle, and each miss stays outstanding
// until both response beats have been passed on as fills. Response beats are
// taken into input registers and checked against the outstanding requests
// before they go to the command bus.
module pdi_l2_port (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [3:0]       miss_valid,
  input  logic [3:0][35:0] miss_addr,
  output logic             l2_req_valid,
  input  logic             l2_req_ready,
  output logic [35:0]      l2_req_addr,
  output logic [1:0]       l2_req_id,
  input  logic             l2_rsp_valid,
  input  logic [1:0]       l2_rsp_id,
  input  logic             l2_rsp_beat,
  input  logic [255:0]     l2_rsp_data,
  output logic             fill_soon,
  output logic             fill_valid,
  output logic [1:0]       fill_slice,
  output logic             fill_beat,
  output logic [255:0]     fill_data,
  output logic [3:0]       outstanding,
  output logic             stray,
  output logic             taken
);

  logic [3:0]       miss_seen;
  logic [3:0][35:0] miss_block;
  logic [3:0]       waiting;
  logic [3:0]       requested;
  logic [3:0][1:0]  beat_done;
  logic [3:0]       grant;
  logic             load;
  logic             handshake;

  logic             rsp_valid;
  logic [1:0]       rsp_id;
  logic             rsp_beat;
  logic [255:0]     rsp_data;
  logic             accept;
  logic             last;

  // miss capture
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      miss_seen <= '0;
    end else begin
      miss_seen <= miss_valid;
    end
  end

  // A slice holds its miss address from the cycle that it raises miss_valid
  // until the fill ends, so the address is taken one cycle later, with
  // miss_seen, and its long path from slice 3 has two cycles (multicycle path
  // in the constraints). The request can leave no earlier either way.
  for (genvar k = 0; k < 4; k++) begin : g_miss
    always_ff @(posedge clk) begin
      if (miss_seen[k]) begin
        miss_block[k] <= miss_addr[k];
      end
    end

    assert property (@(posedge clk) disable iff (!rst_n) !miss_seen[k] || (miss_addr[k] == $past(miss_addr[k])));
  end

  // request arbitration
  assign load = ~l2_req_valid | l2_req_ready;
  assign handshake = l2_req_valid & l2_req_ready;

  pdi_rr_arbiter u_arbiter (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (waiting),
    .advance (load & (|waiting)),
    .grant   (grant)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      l2_req_valid <= 1'b0;
    end else if (load) begin
      l2_req_valid <= |waiting;
    end
  end

  always_ff @(posedge clk) begin
    if (load & (|waiting)) begin
      l2_req_id <= {grant[3] | grant[2], grant[3] | grant[1]};
      l2_req_addr <= (grant[0] ? miss_block[0] : '0) | (grant[1] ? miss_block[1] : '0) | (grant[2] ? miss_block[2] : '0) | (grant[3] ? miss_block[3] : '0);
    end
  end

  // response capture
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_valid <= 1'b0;
    end else begin
      rsp_valid <= l2_rsp_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (l2_rsp_valid) begin
      rsp_id <= l2_rsp_id;
      rsp_beat <= l2_rsp_beat;
      rsp_data <= l2_rsp_data;
    end
  end

  // A beat is taken only for a request that L2 has taken and only once for
  // each beat number; anything else is a stray fill.
  assign accept = rsp_valid & requested[rsp_id] & ~beat_done[rsp_id][rsp_beat];
  assign last = beat_done[rsp_id][~rsp_beat];

  // The redirect stage registers the fill beat and this flag alike, so the
  // flag still reaches its arbiter one cycle ahead of the beat and leaves
  // the command bus slot free.
  assign fill_soon = rsp_valid;

  // miss state of each slice
  for (genvar k = 0; k < 4; k++) begin : g_state
    logic mine;

    assign mine = accept & (rsp_id == 2'(k));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        waiting[k] <= 1'b0;
        requested[k] <= 1'b0;
        beat_done[k] <= '0;
        outstanding[k] <= 1'b0;
      end else begin
        if (miss_seen[k]) begin
          waiting[k] <= 1'b1;
          outstanding[k] <= 1'b1;
        end else if (load & grant[k]) begin
          waiting[k] <= 1'b0;
        end
        if (handshake & (l2_req_id == 2'(k))) begin
          requested[k] <= 1'b1;
        end
        if (mine & last) begin
          requested[k] <= 1'b0;
          beat_done[k] <= '0;
          outstanding[k] <= 1'b0;
        end else if (mine) begin
          beat_done[k][rsp_beat] <= 1'b1;
        end
      end
    end
  end

  // fill register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_valid <= 1'b0;
    end else begin
      fill_valid <= accept;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      fill_slice <= rsp_id;
      fill_beat <= rsp_beat;
      fill_data <= rsp_data;
    end
  end

  // events for the status registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stray <= 1'b0;
      taken <= 1'b0;
    end else begin
      stray <= rsp_valid & ~accept;
      taken <= handshake;
    end
  end

endmodule
