// Formal harness of pdi_turn_arbiter, or of the shared-pointer scheme for the self-test
module turn_arbiter_props #(
  parameter int N = 4,
  parameter int BOUND = N * N + 1,
  parameter bit SHARED = 1'b0
) (
  input logic         clk,
  input logic         rst_n,
  input logic [N-1:0] request,
  input logic [N-1:0] preferred,
  input logic         advance
);

  localparam int COUNT_WIDTH = $clog2(BOUND + 1);

  logic [N-1:0] grant;

  if (SHARED) begin : g_shared
    turn_arbiter_shared #(.N(N)) u_dut (
      .clk       (clk),
      .rst_n     (rst_n),
      .request   (request),
      .preferred (preferred),
      .advance   (advance),
      .grant     (grant)
    );
  end else begin : g_turn
    pdi_turn_arbiter #(.N(N)) u_dut (
      .clk       (clk),
      .rst_n     (rst_n),
      .request   (request),
      .preferred (preferred),
      .advance   (advance),
      .grant     (grant)
    );
  end

  // environment
  logic first_cycle = 1'b1;

  always_ff @(posedge clk) first_cycle <= 1'b0;

  always_comb begin
    if (first_cycle) assume (!rst_n);
    if (advance) assume (|grant);
  end

  // grant shape
  always_comb begin
    assert ((grant & (grant - 1'b1)) == '0);
    assert ((grant & ~request) == '0);
  end

  // advances passed over, per request
  logic [N-1:0][COUNT_WIDTH-1:0] wait_count;

  for (genvar i = 0; i < N; i++) begin : g_wait
    always_ff @(posedge clk) begin
      if (!rst_n || !request[i] || (grant[i] && advance)) begin
        wait_count[i] <= '0;
      end else if (advance && wait_count[i] != COUNT_WIDTH'(BOUND)) begin
        wait_count[i] <= wait_count[i] + 1'b1;
      end
    end

    always_comb begin
      if (!first_cycle) assert (wait_count[i] < COUNT_WIDTH'(BOUND));
    end
  end

  // induction helpers
  if (!SHARED) begin : g_helper
    logic [N-1:0] preferred_mask;
    logic [N-1:0] open_mask;
    logic         open_turn;

    assign preferred_mask = g_turn.u_dut.u_preferred.mask;
    assign open_mask = g_turn.u_dut.u_open.mask;
    assign open_turn = g_turn.u_dut.open_turn;

    function automatic int pointer(logic [N-1:0] mask);
      return (N - $countones(mask)) % N;
    endfunction

    // Longest run of advances that can still pass request index over. The
    // open pointer must walk to index first, and each of its steps can cost
    // up to N advances on the preferred side.
    function automatic int remaining_wait(int index, logic turn,
                                          logic [N-1:0] first_mask, logic [N-1:0] second_mask);
      int first_steps;
      int second_steps;
      first_steps = (index - pointer(first_mask) + N) % N;
      second_steps = (index - pointer(second_mask) + N) % N;
      if (!turn) return N * second_steps + first_steps + 1;
      if (second_steps == 0) return 0;
      return N * second_steps + first_steps + 2 - N;
    endfunction

    // Both pointers are thermometer masks, and the wait so far plus the
    // longest remaining wait never exceeds N * N.
    always_comb begin
      if (!first_cycle) begin
        for (int j = 0; j < N - 1; j++) begin
          assert (!preferred_mask[j] || preferred_mask[j + 1]);
          assert (!open_mask[j] || open_mask[j + 1]);
        end
        for (int i = 0; i < N; i++) begin
          assert (int'(wait_count[i]) + remaining_wait(i, open_turn, preferred_mask, open_mask) <= N * N);
        end
      end
    end
  end

endmodule
