// Bank of the slice: two tag ways and a 256-bit data row per way and half, with
// the valid and LRU bits in flops. One lookup is issued a cycle; it reads both
// tag ways, compares in the next cycle and drives the matching way straight
// into the data address, and a vertex fetch reads the second half in the cycle
// after. A miss stops the bank, squashes the lookup behind it and rewinds both
// queues; the fill writes the victim's two rows, then its tag and valid bit.
module pdi_slice_bank (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 inval,

  input  logic                 req_valid,
  input  logic [65:0]          req_entry,
  output logic                 req_issue,
  output logic                 req_commit,
  input  logic                 cmd_valid,
  // The descriptor part of a command goes to the block buffers instead.
  // verilator lint_off UNUSEDSIGNAL
  input  pdi_pkg::cmd_rdr_t    cmd_entry,
  // verilator lint_on UNUSEDSIGNAL
  output logic                 cmd_issue,
  output logic                 rewind,

  input  logic                 buffer_free,
  input  logic [pdi_pkg::BUFFER_W-1:0] buffer_alloc,
  input  logic                 rdr_credit,

  input  logic                 fill_valid,
  input  logic                 fill_beat,
  input  logic [255:0]         fill_data,
  output logic                 miss_valid,
  output logic [35:0]          miss_addr,

  output logic                 index_valid,
  output logic [2:0]           index_prim,
  output logic [15:0]          index_ray_tag,
  output logic [7:0]           index_mesh_id,
  output logic [1:0]           index_port,

  output logic                 vertex_commit,
  output logic [pdi_pkg::BUFFER_W-1:0] vertex_alloc,
  output logic [1:0]           vertex_port,
  output logic [15:0]          vertex_ray_tag,
  output logic [11:0]          vertex_idx,
  output logic [4:0]           vertex_width,
  output logic                 vertex_err_prim,
  output logic                 vertex_err_index,

  output logic [255:0]         row
);

  import pdi_pkg::*;

  typedef struct packed {
    logic        vertex;
    logic [35:0] addr;
    logic [3:0]  prim_index;
    logic [7:0]  mesh_id;
    logic [15:0] ray_tag;
    logic [1:0]  port;
    logic [BUFFER_W-1:0] alloc;
    logic [11:0] idx;
    logic [4:0]  width;
    logic        err_prim;
    logic        err_index;
  } op_t;

  localparam int RDR_COUNT_W = $clog2(RDR_DEPTH + 1);

  hit_t                   req_hit;
  op_t                    issue_op;
  op_t                    s1;
  logic                   s1_valid;
  logic                   s1_index;
  logic [5:0]             s1_set;
  logic                   open;
  logic                   issue;
  logic                   rdr_room;
  logic [RDR_COUNT_W-1:0] rdr_count;
  logic [RDR_COUNT_W-1:0] rdr_held;

  logic [1:0][63:0]       valid;
  logic [63:0]            lru;
  logic [1:0]             set_valid;
  logic [1:0][27:0]       tag_rdata;
  logic [1:0]             hit_way;
  logic                   hit;
  logic                   way;
  logic                   victim;
  logic                   miss_now;

  logic                   miss_pending;
  logic                   miss_way;
  logic [1:0]             beats_seen;
  logic                   inval_seen;
  logic                   fill_last;
  logic [5:0]             miss_set;
  logic [27:0]            miss_tag;

  logic                   f1_valid;
  logic [5:0]             f1_set;
  logic                   f1_way;
  logic [5:0]             tag_addr;
  logic                   data_ce;
  logic [7:0]             data_addr;

  // issue: vertex fetches first, then index lookups
  assign req_hit = hit_t'(req_entry[63:0]);
  assign s1_index = s1_valid & ~s1.vertex;
  assign rdr_held = RDR_COUNT_W'(s1_index) + RDR_COUNT_W'(index_valid);
  assign rdr_room = rdr_count > rdr_held;

  // A vertex fetch in compare still owns the data port in the next cycle for
  // its second half, so we issue nothing behind it.
  assign open = ~miss_pending & ~(s1_valid & s1.vertex);
  assign cmd_issue = open & cmd_valid & buffer_free;
  assign req_issue = open & ~cmd_issue & req_valid & rdr_room;
  assign issue = cmd_issue | req_issue;

  always_comb begin
    issue_op = '0;
    if (cmd_issue) begin
      issue_op.vertex = 1'b1;
      issue_op.addr = cmd_entry.vaddr;
      issue_op.ray_tag = cmd_entry.ray_tag;
      issue_op.port = cmd_entry.port;
      issue_op.alloc = buffer_alloc;
      issue_op.idx = {cmd_entry.idx2, cmd_entry.idx1, cmd_entry.idx0};
      issue_op.width = cmd_entry.width;
      issue_op.err_prim = cmd_entry.err_prim;
      issue_op.err_index = cmd_entry.err_index;
    end else begin
      issue_op.addr = req_hit.block_addr;
      issue_op.prim_index = req_hit.prim_index;
      issue_op.mesh_id = req_hit.mesh_id;
      issue_op.ray_tag = req_hit.ray_tag;
      issue_op.port = req_entry[65:64];
    end
  end

  // compare stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= issue & ~miss_now;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      s1 <= issue_op;
    end
  end

  assign s1_set = s1.addr[7:2];
  assign set_valid = {valid[1][s1_set], valid[0][s1_set]};

  always_comb begin
    for (int w = 0; w < 2; w++) begin
      hit_way[w] = set_valid[w] & (tag_rdata[w] == s1.addr[35:8]);
    end
  end

  assign hit = hit_way[0] | hit_way[1];
  assign way = hit_way[1];
  assign miss_now = s1_valid & ~hit;
  assign victim = ~set_valid[0] ? 1'b0 : (~set_valid[1] ? 1'b1 : lru[s1_set]);

  assign req_commit = s1_index & hit;
  assign vertex_commit = s1_valid & s1.vertex & hit;
  assign rewind = miss_now;
  assign vertex_alloc = s1.alloc;
  assign vertex_port = s1.port;
  assign vertex_ray_tag = s1.ray_tag;
  assign vertex_idx = s1.idx;
  assign vertex_width = s1.width;
  assign vertex_err_prim = s1.err_prim;
  assign vertex_err_index = s1.err_index;

  // redirect credits, held from issue until the record is sent
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rdr_count <= RDR_COUNT_W'(RDR_DEPTH);
    end else begin
      rdr_count <= rdr_count - RDR_COUNT_W'(index_valid) + RDR_COUNT_W'(rdr_credit);
    end
  end

  // index unpack stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      index_valid <= 1'b0;
    end else begin
      index_valid <= req_commit;
    end
  end

  always_ff @(posedge clk) begin
    if (s1_index) begin
      index_prim <= s1.prim_index[2:0];
      index_ray_tag <= s1.ray_tag;
      index_mesh_id <= s1.mesh_id;
      index_port <= s1.port;
    end
  end

  // second half of a vertex fetch
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      f1_valid <= 1'b0;
    end else begin
      f1_valid <= vertex_commit;
    end
  end

  always_ff @(posedge clk) begin
    if (vertex_commit) begin
      f1_set <= s1_set;
      f1_way <= way;
    end
  end

  // miss and fill
  assign miss_set = miss_addr[7:2];
  assign miss_tag = miss_addr[35:8];
  assign fill_last = fill_valid & ((beats_seen | (fill_beat ? 2'b10 : 2'b01)) == 2'b11);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      miss_valid <= 1'b0;
      miss_pending <= 1'b0;
      beats_seen <= '0;
      inval_seen <= 1'b0;
    end else begin
      miss_valid <= miss_now;
      if (miss_now) begin
        miss_pending <= 1'b1;
        beats_seen <= '0;
        inval_seen <= 1'b0;
      end else begin
        if (fill_last) begin
          miss_pending <= 1'b0;
        end
        if (fill_valid) begin
          beats_seen <= beats_seen | (fill_beat ? 2'b10 : 2'b01);
        end
        if (inval) begin
          inval_seen <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (miss_now) begin
      miss_addr <= s1.addr;
      miss_way <= victim;
    end
  end

  // valid and LRU bits
  always_ff @(posedge clk) begin
    if (!rst_n || inval) begin
      valid <= '0;
    end else begin
      if (miss_now) begin
        valid[victim][s1_set] <= 1'b0;
      end
      if (fill_last && !inval_seen) begin
        valid[miss_way][miss_set] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lru <= '0;
    end else if (s1_valid && hit) begin
      lru[s1_set] <= ~way;
    end else if (fill_last) begin
      lru[miss_set] <= ~miss_way;
    end
  end

  // tag macros, one per way
  assign tag_addr = fill_last ? miss_set : issue_op.addr[7:2];

  for (genvar w = 0; w < 2; w++) begin : g_tag
    pdi_sram_64x28 u_tag (
      .clk   (clk),
      .ce    (issue | (fill_last & (miss_way == 1'(w)))),
      .we    (fill_last & (miss_way == 1'(w))),
      .addr  (tag_addr),
      .wdata (miss_tag),
      .rdata (tag_rdata[w])
    );
  end

  // data macros, side by side for a 256-bit row at {set, way, half}
  assign data_ce = s1_valid | f1_valid | fill_valid;

  always_comb begin
    if (fill_valid) begin
      data_addr = {miss_set, miss_way, fill_beat};
    end else if (f1_valid) begin
      data_addr = {f1_set, f1_way, 1'b1};
    end else begin
      data_addr = {s1_set, way, s1.vertex ? 1'b0 : s1.prim_index[3]};
    end
  end

  for (genvar m = 0; m < 2; m++) begin : g_data
    pdi_sram_256x128 u_data (
      .clk   (clk),
      .ce    (data_ce),
      .we    (fill_valid),
      .addr  (data_addr),
      .wdata (fill_data[128*m +: 128]),
      .rdata (row[128*m +: 128])
    );
  end

  // assumptions on the bend and on the schedule
  always_ff @(posedge clk) begin
    if (rst_n) begin
      fill_without_miss : assert (!(fill_valid && !miss_pending));
      fill_beat_twice : assert (!(fill_valid && beats_seen[fill_beat]));
      data_port_shared : assert (!(s1_valid && f1_valid) && !(fill_valid && (s1_valid || f1_valid)));
      rdr_credit_overflow : assert (rdr_count <= RDR_COUNT_W'(RDR_DEPTH));
    end
  end

endmodule
