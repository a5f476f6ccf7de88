// Redirect stage and command bus. Each redirect queue offers its oldest record
// whose vertex slice has a command credit, and a round-robin arbiter takes
// one offer per cycle, from the nearly full queues first with an open turn
// after each pick that passed over another queue, reads the mesh's
// descriptor from the table, and one cycle later puts the redirect with its
// descriptor on the command bus. Fill
// beats own the bus in the cycle they are sent, so we do not pick in the cycle
// that a fill's slot is known, and the table port goes to a register commit
// or load for one cycle.
module pdi_redirect (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic [3:0]                rdr_valid,
  input  pdi_pkg::rdr_t [3:0]       rdr_data,
  output logic [3:0]                rdr_credit,
  input  logic [3:0]                cmd_credit,
  input  logic                      fill_soon,
  input  logic                      fill_valid,
  input  logic [1:0]                fill_slice,
  input  logic                      fill_beat,
  input  logic [255:0]              fill_data,
  input  logic                      table_en,
  input  logic                      table_write,
  input  logic [7:0]                table_addr,
  input  logic [255:0]              table_wdata,
  output logic [255:0]              table_rdata,
  output logic [3:0]                cmd_valid,
  output logic                      cmd_fill,
  output logic [pdi_pkg::CMD_W-1:0] cmd_data
);

  import pdi_pkg::*;

  localparam int CREDIT_W = $clog2(CMD_DEPTH + 1);

  logic [3:0]       head_valid;
  rdr_t [3:0]       head;
  logic [3:0]       eligible;
  logic [3:0]       crowded;
  logic [3:0]       grant;
  logic             pick;
  logic [7:0]       pick_mesh;
  rdr_t             selected;
  logic [1:0]       selected_slice;
  logic [3:0]       credit_back;
  logic [3:0]       has_credit;

  // the redirect fields that go on to the vertex slice
  typedef struct packed {
    logic        err_index;
    logic        err_prim;
    logic [3:0]  idx2;
    logic [3:0]  idx1;
    logic [3:0]  idx0;
    logic [35:0] vaddr;
    logic [1:0]  port;
    logic [15:0] ray_tag;
  } route_t;

  logic             pending_valid;
  logic [1:0]       pending_slice;
  route_t           pending;

  cmd_rdr_t         redirect;
  cmd_fill_t        fill;

  logic             fill_soon_q;
  logic             fill_valid_q;
  logic [1:0]       fill_slice_q;
  logic             fill_beat_q;
  logic [255:0]     fill_data_q;

  // fill beats from the short leg's end
  // The L2 port sits 450 um away at the end of the short leg, so its fill
  // beat and the flag ahead of it get a register here before the arbiter and
  // the command bus register. The flag keeps its one-cycle lead.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_soon_q <= 1'b0;
      fill_valid_q <= 1'b0;
    end else begin
      fill_soon_q <= fill_soon;
      fill_valid_q <= fill_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (fill_valid) begin
      fill_slice_q <= fill_slice;
      fill_beat_q <= fill_beat;
      fill_data_q <= fill_data;
    end
  end

  // redirect queues
  for (genvar k = 0; k < 4; k++) begin : g_queue
    pdi_rdr_queue u_queue (
      .clk        (clk),
      .rst_n      (rst_n),
      .rdr_valid  (rdr_valid[k]),
      .rdr_data   (rdr_data[k]),
      .rdr_credit (rdr_credit[k]),
      .has_credit (has_credit),
      .head_valid (head_valid[k]),
      .head       (head[k]),
      .pop        (grant[k]),
      .crowded    (crowded[k])
    );
  end

  assign eligible = head_valid & {4{~(table_en | fill_soon_q)}};

  // A full queue stops its index slice, and the in-order hit ports soon all
  // wait for that slice, so the queues that are nearly full go first. A pick
  // that passes over another queue gives the next pick to all queues in turn.
  pdi_turn_arbiter u_arbiter (
    .clk       (clk),
    .rst_n     (rst_n),
    .request   (eligible),
    .preferred (crowded),
    .advance   (pick),
    .grant     (grant)
  );

  assign pick = |grant;

  always_comb begin
    selected = '0;
    for (int k = 0; k < 4; k++) begin
      if (grant[k]) begin
        selected = selected | head[k];
      end
    end
  end

  assign pick_mesh = selected.mesh_id;
  assign selected_slice = selected.vaddr[1:0];

  // command credits of the vertex slices
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_back <= '0;
    end else begin
      credit_back <= cmd_credit;
    end
  end

  for (genvar k = 0; k < 4; k++) begin : g_credit
    logic [CREDIT_W-1:0] credit;
    logic                take;

    assign take = pick & (selected_slice == 2'(k));
    assign has_credit[k] = (credit != '0);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        credit <= CREDIT_W'(CMD_DEPTH);
      end else if (take != credit_back[k]) begin
        credit <= take ? credit - CREDIT_W'(1) : credit + CREDIT_W'(1);
      end
    end
  end

  // descriptor table, words 0 to 3 in the low macro
  pdi_sram_256x128 u_table_low (
    .clk   (clk),
    .ce    (table_en | pick),
    .we    (table_en & table_write),
    .addr  (table_en ? table_addr : pick_mesh),
    .wdata (table_wdata[127:0]),
    .rdata (table_rdata[127:0])
  );

  pdi_sram_256x128 u_table_high (
    .clk   (clk),
    .ce    (table_en | pick),
    .we    (table_en & table_write),
    .addr  (table_en ? table_addr : pick_mesh),
    .wdata (table_wdata[255:128]),
    .rdata (table_rdata[255:128])
  );

  // redirect waiting for its descriptor
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_valid <= 1'b0;
    end else begin
      pending_valid <= pick;
    end
  end

  always_ff @(posedge clk) begin
    if (pick) begin
      pending.err_index <= selected.err_index;
      pending.err_prim <= selected.err_prim;
      pending.idx2 <= selected.idx2;
      pending.idx1 <= selected.idx1;
      pending.idx0 <= selected.idx0;
      pending.vaddr <= selected.vaddr;
      pending.port <= selected.port;
      pending.ray_tag <= selected.ray_tag;
      pending_slice <= selected_slice;
    end
  end

  // command words
  assign redirect.width = table_rdata[196:192];
  assign redirect.scale_z = table_rdata[191:160];
  assign redirect.scale_y = table_rdata[159:128];
  assign redirect.scale_x = table_rdata[127:96];
  assign redirect.anchor_z = table_rdata[95:64];
  assign redirect.anchor_y = table_rdata[63:32];
  assign redirect.anchor_x = table_rdata[31:0];
  assign redirect.err_index = pending.err_index;
  assign redirect.err_prim = pending.err_prim;
  assign redirect.idx2 = pending.idx2;
  assign redirect.idx1 = pending.idx1;
  assign redirect.idx0 = pending.idx0;
  assign redirect.vaddr = pending.vaddr;
  assign redirect.port = pending.port;
  assign redirect.ray_tag = pending.ray_tag;

  assign fill.unused = '0;
  assign fill.beat = fill_beat_q;
  assign fill.data = fill_data_q;

  // command bus register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmd_valid <= '0;
    end else begin
      for (int k = 0; k < 4; k++) begin
        cmd_valid[k] <= fill_valid_q ? (fill_slice_q == 2'(k)) : (pending_valid & (pending_slice == 2'(k)));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (fill_valid_q | pending_valid) begin
      cmd_fill <= fill_valid_q;
      cmd_data <= fill_valid_q ? fill : redirect;
    end
  end

  // A fill's slot is announced a cycle ahead, so it never meets a redirect.
  assert property (@(posedge clk) disable iff (!rst_n) !(fill_valid_q && pending_valid));

endmodule
