// Round-robin arbiter with a preferred class. Requests in the preferred class
// go first, but a grant that passes over another request makes the next grant
// an open turn among all requests. The open turn keeps a pointer of its own,
// so a request that stays up is granted within a bounded number of grants
// however the preferred class moves.
module pdi_turn_arbiter #(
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
  logic [N-1:0] preferred_grant;
  logic [N-1:0] open_grant;

  assign first_choice = (|(request & preferred)) ? (request & preferred) : request;

  // A shared pointer would let two preferred requests, granted in turn, put
  // the open turn's pointer back on the same two every time.
  pdi_rr_arbiter #(.N(N)) u_preferred (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (open_turn ? '0 : first_choice),
    .advance (advance & ~open_turn),
    .grant   (preferred_grant)
  );

  pdi_rr_arbiter #(.N(N)) u_open (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (open_turn ? request : '0),
    .advance (advance & open_turn),
    .grant   (open_grant)
  );

  assign grant = preferred_grant | open_grant;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open_turn <= 1'b0;
    end else if (advance) begin
      open_turn <= ~open_turn & (first_choice != request);
    end
  end

endmodule
