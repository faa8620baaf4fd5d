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

  // Scan bypass so the reset pin controls every flop in test
  assign sync_rst_n = test_mode ? rst_n : released;

endmodule
