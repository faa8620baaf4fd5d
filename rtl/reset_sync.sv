// Reset synchronizer: asynchronous assertion, release on the second edge.
module reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic sync_rst_n
);

  logic released;

  sync_2ff #(.RESET_VALUE(1'b0)) u_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(1'b1),
    .q(released)
  );

  // SCAN BYPASS
  // The reset pin drives every flop in test. The select is one kit mux cell,
  // so that synthesis cannot build it from gates that may pulse the reset.
  sg13g2_mux2_1 u_bypass (
    .A0(released),
    .A1(rst_n),
    .S(test_mode),
    .X(sync_rst_n)
  );

endmodule
