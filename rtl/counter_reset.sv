// Reset of the counters: asserts at a clock edge, releases with the synchronized reset.
module counter_reset (
  input  logic clk,
  input  logic sync_rst_n,      // synchronized reset: asynchronous assertion, release at an edge
  input  logic rst_pin_n,       // reset pin, which drives the counters in test
  input  logic test_mode,
  output logic counter_rst_n
);

  // The synchronized reset asserts between edges. Two flops take it to the
  // next edge but one, and the OR holds the counters' reset off until then,
  // so every counter and the snapshot bank's inputs change only at edges.
  // The release needs no delay: the synchronized reset already rises at an
  // edge, so the counters leave reset with the logic that feeds them. With
  // the plan's minimum low time of the core reset the two inputs of the OR
  // never change at one edge.
  logic held_n;
  logic aligned_n;

  // No reset of its own: it takes the reset in from its input.
  sync_2ff #(.RESET_VALUE(1'b1)) u_sync (
    .clk(clk),
    .rst_n(1'b1),
    .d(sync_rst_n),
    .q(held_n)
  );

  // One kit OR and one kit mux, so that synthesis cannot build them from
  // gates that may pulse the reset. The reset pin drives the counters in test.
  sg13g2_or2_1 u_hold (
    .A(sync_rst_n),
    .B(held_n),
    .X(aligned_n)
  );

  sg13g2_mux2_1 u_bypass (
    .A0(aligned_n),
    .A1(rst_pin_n),
    .S(test_mode),
    .X(counter_rst_n)
  );

endmodule
