// Earlier turn arbiter, in which one round-robin pointer serves both turns.
// Kept here only as a known-bad design for the self-test.
module turn_arbiter_shared #(
  parameter int N = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [N-1:0] request,
  input  logic [N-1:0] preferred,
  input  logic         advance,
  output logic [N-1:0] grant
);

  logic         open_turn;
  logic [N-1:0] first_choice;

  assign first_choice = (|(request & preferred)) ? (request & preferred) : request;

  pdi_rr_arbiter #(.N(N)) u_arbiter (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (open_turn ? request : first_choice),
    .advance (advance),
    .grant   (grant)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open_turn <= 1'b0;
    end else if (advance) begin
      open_turn <= ~open_turn & (first_choice != request);
    end
  end

endmodule
