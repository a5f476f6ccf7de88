// Top level of the primitive decode injector. It holds the units at the bend
// (ingress, request crossbar, redirect stage and command bus, return
// crossbar, L2 port, control and status) and the AHB-Lite slave at the end of
// the short leg, and connects the four decode slices.
module pdi_top (
  input  logic           core_clk,
  input  logic           core_rst_n,
  input  logic           fab_clk,
  input  logic           fab_rst_n,
  input  logic [3:0]     hitp_valid,
  input  logic [255:0]   hitp_data,
  output logic [3:0]     hitp_ready,
  output logic [3:0]     vtxp_valid,
  output logic [7:0]     vtxp_beat,
  output logic [831:0]   vtxp_data,
  output logic           l2_req_valid,
  input  logic           l2_req_ready,
  output logic [35:0]    l2_req_addr,
  output logic [1:0]     l2_req_id,
  input  logic           l2_rsp_valid,
  input  logic [1:0]     l2_rsp_id,
  input  logic           l2_rsp_beat,
  input  logic [255:0]   l2_rsp_data,
  input  logic           ahb_hsel,
  input  logic [15:0]    ahb_haddr,
  input  logic [1:0]     ahb_htrans,
  input  logic           ahb_hwrite,
  input  logic [2:0]     ahb_hsize,
  input  logic [31:0]    ahb_hwdata,
  input  logic           ahb_hready,
  output logic           ahb_hreadyout,
  output logic           ahb_hresp,
  output logic [31:0]    ahb_hrdata,
  input  logic           scan_en,
  input  logic           test_mode,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [9:0]     scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [9:0]     scan_out
);

  import pdi_pkg::*;

  // resets
  logic       rst_n;
  logic [3:0] slice_rst_n;
  logic       fab_core_rst_n;

  pdi_resets u_resets (
    .core_clk        (core_clk),
    .fab_clk         (fab_clk),
    .core_rst_n      (core_rst_n),
    .core_rst_n_sync (rst_n),
    .slice_rst_n     (slice_rst_n),
    .fab_core_rst_n  (fab_core_rst_n)
  );

  // slice links
  logic [3:0]            req_valid;
  logic [3:0][1:0]       req_port;
  hit_t [3:0]            req_hit;
  logic [3:0]            req_credit;
  logic [3:0]            rdr_valid;
  rdr_t [3:0]            rdr_data;
  logic [3:0]            rdr_credit;
  logic [3:0]            cmd_valid;
  logic                  cmd_fill;
  logic [CMD_W-1:0]      cmd_data;
  logic [3:0]            cmd_credit;
  logic [3:0]            miss_valid;
  logic [3:0][35:0]      miss_addr;
  logic [3:0]            ret_req_valid;
  logic [3:0][1:0]       ret_req_port;
  logic [3:0]            gnt_valid;
  logic [3:0][1:0]       gnt_port;
  logic [3:0]            ret_valid;
  logic [3:0][1:0]       ret_port;
  logic [3:0][1:0]       ret_beat;
  logic [3:0][2:0]       ret_err;
  beat_t [3:0]           ret_data;
  logic                  inval;
  logic [7:0]            slice_scan_out;

  // ingress and request crossbar
  logic [3:0]            head_valid;
  hit_t [3:0]            head;
  logic [3:0][3:0]       head_slice;
  logic [3:0]            pop;
  logic [3:0]            hits_accepted;

  pdi_ingress u_ingress (
    .clk        (core_clk),
    .rst_n      (rst_n),
    .hit_valid  (hitp_valid),
    .hit_data   (hitp_data),
    .hit_ready  (hitp_ready),
    .accepted   (hits_accepted),
    .head_valid (head_valid),
    .head       (head),
    .head_slice (head_slice),
    .pop        (pop)
  );

  pdi_req_xbar u_req_xbar (
    .clk        (core_clk),
    .rst_n      (rst_n),
    .head_valid (head_valid),
    .head       (head),
    .head_slice (head_slice),
    .pop        (pop),
    .req_credit (req_credit),
    .req_valid  (req_valid),
    .req_port   (req_port),
    .req_hit    (req_hit)
  );

  // L2 port
  logic                  fill_soon;
  logic                  fill_valid;
  logic [1:0]            fill_slice;
  logic                  fill_beat;
  logic [255:0]          fill_data;
  logic [3:0]            miss_outstanding;
  logic                  stray_fill;
  logic                  miss_taken;

  pdi_l2_port u_l2_port (
    .clk          (core_clk),
    .rst_n        (rst_n),
    .miss_valid   (miss_valid),
    .miss_addr    (miss_addr),
    .l2_req_valid (l2_req_valid),
    .l2_req_ready (l2_req_ready),
    .l2_req_addr  (l2_req_addr),
    .l2_req_id    (l2_req_id),
    .l2_rsp_valid (l2_rsp_valid),
    .l2_rsp_id    (l2_rsp_id),
    .l2_rsp_beat  (l2_rsp_beat),
    .l2_rsp_data  (l2_rsp_data),
    .fill_soon    (fill_soon),
    .fill_valid   (fill_valid),
    .fill_slice   (fill_slice),
    .fill_beat    (fill_beat),
    .fill_data    (fill_data),
    .outstanding  (miss_outstanding),
    .stray        (stray_fill),
    .taken        (miss_taken)
  );

  // redirect stage and command bus
  logic                  table_en;
  logic                  table_write;
  logic [7:0]            table_addr;
  logic [255:0]          table_wdata;
  logic [255:0]          table_rdata;

  pdi_redirect u_redirect (
    .clk         (core_clk),
    .rst_n       (rst_n),
    .rdr_valid   (rdr_valid),
    .rdr_data    (rdr_data),
    .rdr_credit  (rdr_credit),
    .cmd_credit  (cmd_credit),
    .fill_soon   (fill_soon),
    .fill_valid  (fill_valid),
    .fill_slice  (fill_slice),
    .fill_beat   (fill_beat),
    .fill_data   (fill_data),
    .table_en    (table_en),
    .table_write (table_write),
    .table_addr  (table_addr),
    .table_wdata (table_wdata),
    .table_rdata (table_rdata),
    .cmd_valid   (cmd_valid),
    .cmd_fill    (cmd_fill),
    .cmd_data    (cmd_data)
  );

  // return crossbar
  logic [3:0]            prim_done;
  logic [3:0]            prim_fault;
  logic [2:0]            fault_class;

  pdi_ret_xbar u_ret_xbar (
    .clk           (core_clk),
    .rst_n         (rst_n),
    .ret_req_valid (ret_req_valid),
    .ret_req_port  (ret_req_port),
    .gnt_valid     (gnt_valid),
    .gnt_port      (gnt_port),
    .ret_valid     (ret_valid),
    .ret_port      (ret_port),
    .ret_beat      (ret_beat),
    .ret_err       (ret_err),
    .ret_data      (ret_data),
    .vtxp_valid    (vtxp_valid),
    .vtxp_beat     (vtxp_beat),
    .vtxp_data     (vtxp_data),
    .prim_done     (prim_done),
    .prim_fault    (prim_fault),
    .fault_class   (fault_class)
  );

  // AHB slave and clock domain crossing
  logic                  csr_req;
  logic [4:0]            csr_word;
  logic                  csr_write;
  logic [31:0]           csr_wdata;
  logic                  csr_ack;
  logic [31:0]           csr_rdata;

  // The fabric reset is the slave's HRESETn, released synchronously to
  // fab_clk as AHB-Lite requires, so it resets the slave directly. A
  // synchronizer would keep the slave taking write data for two edges after
  // the pin falls, and would drop an access in the first cycle after release.
  pdi_ahb_slave u_ahb_slave (
    .clk        (fab_clk),
    .rst_n      (fab_rst_n),
    .core_rst_n (fab_core_rst_n),
    .hsel       (ahb_hsel),
    .haddr      (ahb_haddr),
    .htrans     (ahb_htrans),
    .hwrite     (ahb_hwrite),
    .hsize      (ahb_hsize),
    .hwdata     (ahb_hwdata),
    .hready     (ahb_hready),
    .hreadyout  (ahb_hreadyout),
    .hresp      (ahb_hresp),
    .hrdata     (ahb_hrdata),
    .req        (csr_req),
    .word_hold  (csr_word),
    .write_hold (csr_write),
    .wdata_hold (csr_wdata),
    .ack        (csr_ack),
    .rdata_hold (csr_rdata)
  );

  // control and status
  pdi_csr u_csr (
    .clk              (core_clk),
    .rst_n            (rst_n),
    .req              (csr_req),
    .word_hold        (csr_word),
    .write_hold       (csr_write),
    .wdata_hold       (csr_wdata),
    .ack              (csr_ack),
    .rdata_hold       (csr_rdata),
    .hits_accepted    (hits_accepted),
    .prim_done        (prim_done),
    .prim_fault       (prim_fault),
    .fault_class      (fault_class),
    .stray_fill       (stray_fill),
    .miss_taken       (miss_taken),
    .miss_outstanding (miss_outstanding),
    .inval            (inval),
    .table_en         (table_en),
    .table_write      (table_write),
    .table_addr       (table_addr),
    .table_wdata      (table_wdata),
    .table_rdata      (table_rdata)
  );

  // slices
  pdi_slice u_slice0 (
    .core_clk      (core_clk),
    .core_rst_n    (slice_rst_n[0]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[1:0]),
    .scan_out      (slice_scan_out[1:0]),
    .req_valid     (req_valid[0]),
    .req_port      (req_port[0]),
    .req_hit       (req_hit[0]),
    .req_credit    (req_credit[0]),
    .rdr_valid     (rdr_valid[0]),
    .rdr_data      (rdr_data[0]),
    .rdr_credit    (rdr_credit[0]),
    .cmd_valid     (cmd_valid[0]),
    .cmd_fill      (cmd_fill),
    .cmd_data      (cmd_data),
    .cmd_credit    (cmd_credit[0]),
    .miss_valid    (miss_valid[0]),
    .miss_addr     (miss_addr[0]),
    .ret_req_valid (ret_req_valid[0]),
    .ret_req_port  (ret_req_port[0]),
    .gnt_valid     (gnt_valid[0]),
    .gnt_port      (gnt_port[0]),
    .ret_valid     (ret_valid[0]),
    .ret_port      (ret_port[0]),
    .ret_beat      (ret_beat[0]),
    .ret_err       (ret_err[0]),
    .ret_data      (ret_data[0]),
    .inval         (inval)
  );

  pdi_slice u_slice1 (
    .core_clk      (core_clk),
    .core_rst_n    (slice_rst_n[1]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[3:2]),
    .scan_out      (slice_scan_out[3:2]),
    .req_valid     (req_valid[1]),
    .req_port      (req_port[1]),
    .req_hit       (req_hit[1]),
    .req_credit    (req_credit[1]),
    .rdr_valid     (rdr_valid[1]),
    .rdr_data      (rdr_data[1]),
    .rdr_credit    (rdr_credit[1]),
    .cmd_valid     (cmd_valid[1]),
    .cmd_fill      (cmd_fill),
    .cmd_data      (cmd_data),
    .cmd_credit    (cmd_credit[1]),
    .miss_valid    (miss_valid[1]),
    .miss_addr     (miss_addr[1]),
    .ret_req_valid (ret_req_valid[1]),
    .ret_req_port  (ret_req_port[1]),
    .gnt_valid     (gnt_valid[1]),
    .gnt_port      (gnt_port[1]),
    .ret_valid     (ret_valid[1]),
    .ret_port      (ret_port[1]),
    .ret_beat      (ret_beat[1]),
    .ret_err       (ret_err[1]),
    .ret_data      (ret_data[1]),
    .inval         (inval)
  );

  pdi_slice u_slice2 (
    .core_clk      (core_clk),
    .core_rst_n    (slice_rst_n[2]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[5:4]),
    .scan_out      (slice_scan_out[5:4]),
    .req_valid     (req_valid[2]),
    .req_port      (req_port[2]),
    .req_hit       (req_hit[2]),
    .req_credit    (req_credit[2]),
    .rdr_valid     (rdr_valid[2]),
    .rdr_data      (rdr_data[2]),
    .rdr_credit    (rdr_credit[2]),
    .cmd_valid     (cmd_valid[2]),
    .cmd_fill      (cmd_fill),
    .cmd_data      (cmd_data),
    .cmd_credit    (cmd_credit[2]),
    .miss_valid    (miss_valid[2]),
    .miss_addr     (miss_addr[2]),
    .ret_req_valid (ret_req_valid[2]),
    .ret_req_port  (ret_req_port[2]),
    .gnt_valid     (gnt_valid[2]),
    .gnt_port      (gnt_port[2]),
    .ret_valid     (ret_valid[2]),
    .ret_port      (ret_port[2]),
    .ret_beat      (ret_beat[2]),
    .ret_err       (ret_err[2]),
    .ret_data      (ret_data[2]),
    .inval         (inval)
  );

  pdi_slice u_slice3 (
    .core_clk      (core_clk),
    .core_rst_n    (slice_rst_n[3]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[7:6]),
    .scan_out      (slice_scan_out[7:6]),
    .req_valid     (req_valid[3]),
    .req_port      (req_port[3]),
    .req_hit       (req_hit[3]),
    .req_credit    (req_credit[3]),
    .rdr_valid     (rdr_valid[3]),
    .rdr_data      (rdr_data[3]),
    .rdr_credit    (rdr_credit[3]),
    .cmd_valid     (cmd_valid[3]),
    .cmd_fill      (cmd_fill),
    .cmd_data      (cmd_data),
    .cmd_credit    (cmd_credit[3]),
    .miss_valid    (miss_valid[3]),
    .miss_addr     (miss_addr[3]),
    .ret_req_valid (ret_req_valid[3]),
    .ret_req_port  (ret_req_port[3]),
    .gnt_valid     (gnt_valid[3]),
    .gnt_port      (gnt_port[3]),
    .ret_valid     (ret_valid[3]),
    .ret_port      (ret_port[3]),
    .ret_beat      (ret_beat[3]),
    .ret_err       (ret_err[3]),
    .ret_data      (ret_data[3]),
    .inval         (inval)
  );

  // Chain outputs
  // A stitched slice chain ends on a flop, so its output is held at 0 here
  // outside test mode. Chains 8 and 9 run through the top's own registers and
  // are stitched and gated in the flow, so they read 0 here.
  assign scan_out[7:0] = test_mode ? slice_scan_out : 8'h00;
  assign scan_out[9:8] = 2'b00;

endmodule
