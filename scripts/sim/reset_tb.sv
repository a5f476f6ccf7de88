`timescale 1ns/1ps

// Four-state reset bench of pdi_top, from an all-X start with idle inputs.
module reset_tb;

  localparam real CORE_PERIOD = 1.0;
  localparam real FAB_PERIOD = 2.5;
  localparam real FAB_PHASE = 0.37;
  localparam real MIN_RESET = 40.0;
  localparam int WINDOW = 400;

  logic core_clk = 1'b0;
  logic fab_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic fab_rst_n = 1'b0;
  logic watch = 1'b0;

  wire [3:0]   hitp_ready;
  wire [3:0]   vtxp_valid;
  wire [7:0]   vtxp_beat;
  wire [831:0] vtxp_data;
  wire         l2_req_valid;
  wire [35:0]  l2_req_addr;
  wire [1:0]   l2_req_id;
  wire         ahb_hreadyout;
  wire         ahb_hresp;
  wire [31:0]  ahb_hrdata;
  wire [9:0]   scan_out;

  always #(CORE_PERIOD / 2) core_clk = ~core_clk;

  initial begin
    #(FAB_PHASE);
    forever #(FAB_PERIOD / 2) fab_clk = ~fab_clk;
  end

  pdi_top dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .fab_clk       (fab_clk),
    .fab_rst_n     (fab_rst_n),
    .hitp_valid    (4'b0),
    .hitp_data     (256'b0),
    .hitp_ready    (hitp_ready),
    .vtxp_valid    (vtxp_valid),
    .vtxp_beat     (vtxp_beat),
    .vtxp_data     (vtxp_data),
    .l2_req_valid  (l2_req_valid),
    .l2_req_ready  (1'b0),
    .l2_req_addr   (l2_req_addr),
    .l2_req_id     (l2_req_id),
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
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (10'b0),
    .scan_out      (scan_out)
  );

  // watched outputs, each with its clock and the valid that qualifies it
  localparam int OUTPUTS = 11;
  string names [OUTPUTS] = '{"hitp_ready", "vtxp_valid", "vtxp_beat", "l2_req_valid", "ahb_hreadyout",
                             "ahb_hresp", "scan_out", "vtxp_data", "l2_req_addr", "l2_req_id", "ahb_hrdata"};
  int edges [OUTPUTS];
  int unknown [OUTPUTS];
  int unknown_valid [OUTPUTS];
  realtime first [OUTPUTS];

  function automatic bit is_unknown(int n);
    case (n)
      0: return $isunknown(hitp_ready);
      1: return $isunknown(vtxp_valid);
      2: return $isunknown(vtxp_beat);
      3: return $isunknown(l2_req_valid);
      4: return $isunknown(ahb_hreadyout);
      5: return $isunknown(ahb_hresp);
      6: return $isunknown(scan_out);
      7: return $isunknown(vtxp_data);
      8: return $isunknown(l2_req_addr);
      9: return $isunknown(l2_req_id);
      default: return $isunknown(ahb_hrdata);
    endcase
  endfunction

  // An X while the qualifying valid is high or unknown counts as an X with valid.
  function automatic bit unknown_with_valid(int n);
    case (n)
      2: for (int p = 0; p < 4; p++) if (vtxp_valid[p] !== 1'b0 && $isunknown(vtxp_beat[2 * p +: 2])) return 1'b1;
      7: for (int p = 0; p < 4; p++) if (vtxp_valid[p] !== 1'b0 && $isunknown(vtxp_data[208 * p +: 208])) return 1'b1;
      8: return l2_req_valid !== 1'b0 && $isunknown(l2_req_addr);
      9: return l2_req_valid !== 1'b0 && $isunknown(l2_req_id);
      10: return 1'b0;
      default: return is_unknown(n);
    endcase
    return 1'b0;
  endfunction

  function automatic bit on_clock(int n, bit fab);
    if (names[n] == "scan_out") return 1'b1;
    return fab == (names[n] == "ahb_hreadyout" || names[n] == "ahb_hresp" || names[n] == "ahb_hrdata");
  endfunction

  function automatic void sample(bit fab);
    for (int n = 0; n < OUTPUTS; n++) begin
      if (!on_clock(n, fab)) continue;
      edges[n]++;
      if (is_unknown(n)) begin
        if (unknown[n] == 0) first[n] = $realtime;
        unknown[n]++;
      end
      if (unknown_with_valid(n)) unknown_valid[n]++;
    end
  endfunction

  always @(posedge core_clk) if (watch) sample(1'b0);
  always @(posedge fab_clk) if (watch) sample(1'b1);

  initial begin
    for (int n = 0; n < OUTPUTS; n++) begin
      edges[n] = 0;
      unknown[n] = 0;
      unknown_valid[n] = 0;
      first[n] = 0;
    end

    #(MIN_RESET);
    core_rst_n = 1'b1;
    #(FAB_PHASE);
    fab_rst_n = 1'b1;
    watch = 1'b1;
    #(WINDOW * CORE_PERIOD);
    watch = 1'b0;

    for (int n = 0; n < OUTPUTS; n++)
      $display("OUTPUT %s %0d %0d %0d %0.2f", names[n], edges[n], unknown[n], unknown_valid[n], first[n]);
    $display("RESET WINDOW DONE");
    $finish;
  end

endmodule
