// Reset synchronizers of the core domain and of the core reset seen from the
// fabric side, and one register of the core reset at the bend for each slice.
module pdi_resets (
  input  logic       core_clk,
  input  logic       fab_clk,
  input  logic       core_rst_n,
  output logic       core_rst_n_sync,
  output logic [3:0] slice_rst_n,
  output logic       fab_core_rst_n
);

  // core domain
  pdi_reset_sync u_core_sync (
    .clk       (core_clk),
    .rst_in_n  (core_rst_n),
    .rst_out_n (core_rst_n_sync)
  );

  // Keep the four copies apart: each drives its own slice over a long wire,
  // so synthesis must not merge them into one flop.
  (* keep *) logic [3:0] slice_rst_q;

  always_ff @(posedge core_clk) begin
    slice_rst_q <= {4{core_rst_n_sync}};
  end

  assign slice_rst_n = slice_rst_q;

  // The fabric side answers with ERROR while the core is held in reset.
  pdi_reset_sync u_fab_core_sync (
    .clk       (fab_clk),
    .rst_in_n  (core_rst_n),
    .rst_out_n (fab_core_rst_n)
  );

endmodule
