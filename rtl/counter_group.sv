// Saturating 16-bit counters of one region or link, with their snapshot copies.
module counter_group #(
  parameter int COUNTERS = 4
) (
  input  logic                   clk,
  input  logic                   rst_n,          // counters' reset, at clock edges
  input  logic                   bank_rst_n,     // snapshot bank's reset, the APB reset's
  input  logic                   test_mode,
  input  logic [COUNTERS-1:0]    events,
  input  logic                   snapshot,
  input  logic                   clear,
  output logic [16*COUNTERS-1:0] snapshot_values
);

  logic [15:0] count_q [COUNTERS];
  logic [15:0] snapshot_q [COUNTERS];
  logic        count_clk;
  logic        snapshot_clk;

  // Both gates also open in reset, so the reset acts at a clock edge even
  // where a simulation misses its falling edge.
  clock_gate u_count_gate (
    .clk(clk),
    .enable((events != '0) | clear | !rst_n),
    .test_enable(test_mode),
    .gated_clk(count_clk)
  );

  clock_gate u_snapshot_gate (
    .clk(clk),
    .enable(snapshot | !bank_rst_n),
    .test_enable(test_mode),
    .gated_clk(snapshot_clk)
  );

  // COUNTERS
  always_ff @(posedge count_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < COUNTERS; k++) begin
        count_q[k] <= '0;
      end
    end else begin
      for (int k = 0; k < COUNTERS; k++) begin
        if (clear) begin
          count_q[k] <= '0;
        end else if (events[k] && count_q[k] != 16'hFFFF) begin
          count_q[k] <= count_q[k] + 16'd1;
        end
      end
    end
  end

  // SNAPSHOT BANK
  // The copy takes the value before the edge, so an event of the same cycle
  // stays out of it and a clear of the same cycle comes after it. A core
  // reset leaves the bank as it is: it changes only on a snapshot command,
  // while the APB side reports the command in flight, and on an APB reset.
  always_ff @(posedge snapshot_clk or negedge bank_rst_n) begin
    if (!bank_rst_n) begin
      for (int k = 0; k < COUNTERS; k++) begin
        snapshot_q[k] <= '0;
      end
    end else begin
      for (int k = 0; k < COUNTERS; k++) begin
        snapshot_q[k] <= count_q[k];
      end
    end
  end

  for (genvar k = 0; k < COUNTERS; k++) begin : g_output
    assign snapshot_values[16*k +: 16] = snapshot_q[k];
  end

endmodule
