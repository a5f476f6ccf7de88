// Decode slice. Index lookups and vertex fetches wait in their credit queues
// and share one pipelined bank, vertex fetches first. An index hit leaves as a
// redirect record; a vertex hit fills a block buffer and asks the bend for its
// port, and the grant ships the primitive through the dequantize lanes. Every
// port is registered on its own side of the slice boundary.
module pdi_slice (
  input  logic                      core_clk,
  input  logic                      core_rst_n,
  input  logic                      scan_en,
  input  logic                      test_mode,
  input  logic [1:0]                scan_in,
  output logic [1:0]                scan_out,
  input  logic                      req_valid,
  input  logic [1:0]                req_port,
  input  logic [63:0]               req_hit,
  output logic                      req_credit,
  output logic                      rdr_valid,
  output logic [pdi_pkg::RDR_W-1:0] rdr_data,
  input  logic                      rdr_credit,
  input  logic                      cmd_valid,
  input  logic                      cmd_fill,
  input  logic [pdi_pkg::CMD_W-1:0] cmd_data,
  output logic                      cmd_credit,
  output logic                      miss_valid,
  output logic [35:0]               miss_addr,
  output logic                      ret_req_valid,
  output logic [1:0]                ret_req_port,
  input  logic                      gnt_valid,
  input  logic [1:0]                gnt_port,
  output logic                      ret_valid,
  output logic [1:0]                ret_port,
  output logic [1:0]                ret_beat,
  output logic [2:0]                ret_err,
  output logic [207:0]              ret_data,
  input  logic                      inval
);

  import pdi_pkg::*;

  logic                         rst_n;

  logic                         req_valid_q;
  logic [1:0]                   req_port_q;
  logic [63:0]                  req_hit_q;
  logic                         rdr_credit_q;
  logic                         cmd_valid_q;
  logic                         cmd_fill_q;
  logic [CMD_W-1:0]             cmd_data_q;
  logic                         gnt_valid_q;
  logic [1:0]                   gnt_port_q;
  logic                         inval_q;

  // The filler above a fill beat's data carries nothing.
  // verilator lint_off UNUSEDSIGNAL
  cmd_fill_t                    fill;
  // verilator lint_on UNUSEDSIGNAL
  cmd_rdr_t                     cmd_issue_entry;
  logic                         cmd_push;
  logic                         fill_valid;

  logic                         req_issue_valid;
  logic [65:0]                  req_issue_data;
  logic                         req_issue;
  logic                         req_commit;
  logic                         cmd_issue_valid;
  logic [CMD_W-1:0]             cmd_issue_data;
  logic                         cmd_issue;
  logic                         rewind;

  logic                         buffer_free;
  logic [pdi_pkg::BUFFER_W-1:0] buffer_alloc;
  logic                         index_valid;
  logic [2:0]                   index_prim;
  logic [15:0]                  index_ray_tag;
  logic [7:0]                   index_mesh_id;
  logic [1:0]                   index_port;
  logic                         vertex_commit;
  logic [pdi_pkg::BUFFER_W-1:0] vertex_alloc;
  logic [1:0]                   vertex_port;
  logic [15:0]                  vertex_ray_tag;
  logic [11:0]                  vertex_idx;
  logic [4:0]                   vertex_width;
  logic                         vertex_err_prim;
  logic                         vertex_err_index;
  logic [255:0]                 row;

  logic                         lane_active;
  logic [$clog2(GRANT_GAP)-1:0] lane_step;
  logic [LANES-1:0]             lane_valid;
  logic [LANES-1:0][15:0]       lane_code;
  logic [LANES-1:0][23:0]       lane_normal;
  logic [LANES-1:0][1:0]        lane_axis;
  logic [LANES-1:0][31:0]       lane_anchor;
  logic [LANES-1:0][31:0]       lane_scale;
  logic [15:0]                  lane_ray_tag;
  logic [1:0]                   lane_port;
  logic [2:0]                   lane_err;

  // Scan is stitched later in the flow; until then the chains are open.
  // verilator lint_off UNUSEDSIGNAL
  logic [3:0]                   scan_unused;
  assign scan_unused = {scan_en, test_mode, scan_in};
  // verilator lint_on UNUSEDSIGNAL
  assign scan_out = '0;

  // reset, registered once more inside
  always_ff @(posedge core_clk) begin
    rst_n <= core_rst_n;
  end

  // input registers
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      req_valid_q <= 1'b0;
      rdr_credit_q <= 1'b0;
      cmd_valid_q <= 1'b0;
      gnt_valid_q <= 1'b0;
      inval_q <= 1'b0;
    end else begin
      req_valid_q <= req_valid;
      rdr_credit_q <= rdr_credit;
      cmd_valid_q <= cmd_valid;
      gnt_valid_q <= gnt_valid;
      inval_q <= inval;
    end
  end

  always_ff @(posedge core_clk) begin
    if (req_valid) begin
      req_port_q <= req_port;
      req_hit_q <= req_hit;
    end
  end

  always_ff @(posedge core_clk) begin
    if (cmd_valid) begin
      cmd_fill_q <= cmd_fill;
      cmd_data_q <= cmd_data;
    end
  end

  always_ff @(posedge core_clk) begin
    if (gnt_valid) begin
      gnt_port_q <= gnt_port;
    end
  end

  // fill beats bypass the command queue
  assign fill = cmd_fill_t'(cmd_data_q);
  assign fill_valid = cmd_valid_q & cmd_fill_q;
  assign cmd_push = cmd_valid_q & ~cmd_fill_q;

  // queues
  pdi_slice_queue #(
    .WIDTH (66),
    .DEPTH (REQ_DEPTH)
  ) u_req_queue (
    .clk         (core_clk),
    .rst_n       (rst_n),
    .push        (req_valid_q),
    .push_data   ({req_port_q, req_hit_q}),
    .issue_valid (req_issue_valid),
    .issue_data  (req_issue_data),
    .issue       (req_issue),
    .commit      (req_commit),
    .rewind      (rewind),
    .credit      (req_credit)
  );

  pdi_slice_queue #(
    .WIDTH (CMD_W),
    .DEPTH (CMD_DEPTH)
  ) u_cmd_queue (
    .clk         (core_clk),
    .rst_n       (rst_n),
    .push        (cmd_push),
    .push_data   (cmd_data_q),
    .issue_valid (cmd_issue_valid),
    .issue_data  (cmd_issue_data),
    .issue       (cmd_issue),
    .commit      (vertex_commit),
    .rewind      (rewind),
    .credit      (cmd_credit)
  );

  // bank
  assign cmd_issue_entry = cmd_rdr_t'(cmd_issue_data);

  pdi_slice_bank u_bank (
    .clk              (core_clk),
    .rst_n            (rst_n),
    .inval            (inval_q),
    .req_valid        (req_issue_valid),
    .req_entry        (req_issue_data),
    .req_issue        (req_issue),
    .req_commit       (req_commit),
    .cmd_valid        (cmd_issue_valid),
    .cmd_entry        (cmd_issue_entry),
    .cmd_issue        (cmd_issue),
    .rewind           (rewind),
    .buffer_free      (buffer_free),
    .buffer_alloc     (buffer_alloc),
    .rdr_credit       (rdr_credit_q),
    .fill_valid       (fill_valid),
    .fill_beat        (fill.beat),
    .fill_data        (fill.data),
    .miss_valid       (miss_valid),
    .miss_addr        (miss_addr),
    .index_valid      (index_valid),
    .index_prim       (index_prim),
    .index_ray_tag    (index_ray_tag),
    .index_mesh_id    (index_mesh_id),
    .index_port       (index_port),
    .vertex_commit    (vertex_commit),
    .vertex_alloc     (vertex_alloc),
    .vertex_port      (vertex_port),
    .vertex_ray_tag   (vertex_ray_tag),
    .vertex_idx       (vertex_idx),
    .vertex_width     (vertex_width),
    .vertex_err_prim  (vertex_err_prim),
    .vertex_err_index (vertex_err_index),
    .row              (row)
  );

  // index unpack
  pdi_slice_index_unpack u_index_unpack (
    .clk           (core_clk),
    .rst_n         (rst_n),
    .index_valid   (index_valid),
    .index_prim    (index_prim),
    .index_ray_tag (index_ray_tag),
    .index_mesh_id (index_mesh_id),
    .index_port    (index_port),
    .row           (row),
    .rdr_valid     (rdr_valid),
    .rdr_data      (rdr_data)
  );

  // vertex unpack
  pdi_slice_vertex_unpack u_vertex_unpack (
    .clk              (core_clk),
    .rst_n            (rst_n),
    .cmd_issue        (cmd_issue),
    .cmd_desc         ({cmd_issue_entry.scale_z, cmd_issue_entry.scale_y, cmd_issue_entry.scale_x,
                        cmd_issue_entry.anchor_z, cmd_issue_entry.anchor_y, cmd_issue_entry.anchor_x}),
    .buffer_free      (buffer_free),
    .buffer_alloc     (buffer_alloc),
    .vertex_commit    (vertex_commit),
    .vertex_alloc     (vertex_alloc),
    .vertex_port      (vertex_port),
    .vertex_ray_tag   (vertex_ray_tag),
    .vertex_idx       (vertex_idx),
    .vertex_width     (vertex_width),
    .vertex_err_prim  (vertex_err_prim),
    .vertex_err_index (vertex_err_index),
    .row              (row),
    .ret_req_valid    (ret_req_valid),
    .ret_req_port     (ret_req_port),
    .gnt_valid        (gnt_valid_q),
    .gnt_port         (gnt_port_q),
    .lane_active      (lane_active),
    .lane_step        (lane_step),
    .lane_valid       (lane_valid),
    .lane_code        (lane_code),
    .lane_normal      (lane_normal),
    .lane_axis        (lane_axis),
    .lane_anchor      (lane_anchor),
    .lane_scale       (lane_scale),
    .lane_ray_tag     (lane_ray_tag),
    .lane_port        (lane_port),
    .lane_err         (lane_err)
  );

  // dequantize array
  pdi_slice_dequant u_dequant (
    .clk          (core_clk),
    .rst_n        (rst_n),
    .lane_active  (lane_active),
    .lane_step    (lane_step),
    .lane_valid   (lane_valid),
    .lane_code    (lane_code),
    .lane_normal  (lane_normal),
    .lane_axis    (lane_axis),
    .lane_anchor  (lane_anchor),
    .lane_scale   (lane_scale),
    .lane_ray_tag (lane_ray_tag),
    .lane_port    (lane_port),
    .lane_err     (lane_err),
    .ret_valid    (ret_valid),
    .ret_port     (ret_port),
    .ret_beat     (ret_beat),
    .ret_err      (ret_err),
    .ret_data     (ret_data)
  );

endmodule
