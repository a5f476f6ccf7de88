`timescale 1ns/1ps

// Shift bench of one level's netlist, checked afterwards by scan_compare.py.
module scan_tb;

`ifdef LEVEL_TOP
  localparam int CHAINS = 10;
`else
  localparam int CHAINS = 2;
`endif
  localparam real PERIOD = 10.0;

  logic clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;
  int rows = 0;
  logic [31:0] state = 32'h1234_5678;

  always #(PERIOD / 2) clk = ~clk;

`ifdef LEVEL_TOP
  pdi_top dut (
    .core_clk      (clk),
    .core_rst_n    (1'b1),
    .fab_clk       (clk),
    .fab_rst_n     (1'b1),
    .hitp_valid    (4'b0),
    .hitp_data     (256'b0),
    .l2_req_ready  (1'b0),
    .l2_rsp_valid  (1'b0),
    .l2_rsp_id     (2'b0),
    .l2_rsp_beat   (1'b0),
    .l2_rsp_data   (256'b0),
    .ahb_hsel      (1'b0),
    .ahb_haddr     (16'b0),
    .ahb_htrans    (2'b0),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     (3'b0),
    .ahb_hwdata    (32'b0),
    .ahb_hready    (1'b1),
    .scan_en       (1'b1),
    .test_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );
`else
  pdi_slice dut (
    .core_clk      (clk),
    .core_rst_n    (1'b1),
    .scan_en       (1'b1),
    .test_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .req_valid     (1'b0),
    .req_port      (2'b0),
    .req_hit       (64'b0),
    .rdr_credit    (1'b0),
    .cmd_valid     (1'b0),
    .cmd_fill      (1'b0),
    .cmd_data      (265'b0),
    .gnt_valid     (1'b0),
    .gnt_port      (2'b0),
    .inval         (1'b0)
  );
`endif

  // row: scan_out after rows + 1 rising edges, then scan_in for the next edge
  always @(negedge clk) begin
    logic [CHAINS-1:0] next;
    for (int chain = 0; chain < CHAINS; chain++) begin
      state = state ^ (state << 13);
      state = state ^ (state >> 17);
      state = state ^ (state << 5);
      next[chain] = state[0];
    end
    $display("ROW %0d %b %b", rows, scan_out, next);
    scan_in = next;
    rows++;
  end

  initial begin
    int cycles;
    if (!$value$plusargs("cycles=%d", cycles)) cycles = 1000;
    wait (rows == cycles);
    $display("SHIFT DONE %0d", rows);
    $finish;
  end

endmodule
