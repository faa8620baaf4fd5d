// Crossbar output of one link: the bound region's word off the broadcast.
module link_select
  import roc_pkg::*;
(
  input  logic                             clk,             // write path clock, gated
  input  logic                             rst_n,
  input  logic [REGIONS*WORD_BITS-1:0]     bcast_data,
  input  logic [REGIONS-1:0]               bcast_valid,
  input  logic [REGIONS-1:0]               bcast_last,
  input  logic                             alloc_start,
  input  logic [REGION_BITS-1:0]           alloc_region,
  output logic                             select_open,
  output logic                             select_valid,
  output logic                             select_last,
  output logic [REGION_BITS-1:0]           select_region,
  output logic [WORD_BITS-1:0]             select_data,
  output logic                             select_busy
);

  logic                   bound;
  logic [REGION_BITS-1:0] bound_region;
  logic                   receiving;
  logic [REGION_BITS-1:0] region;
  logic                   word_last;

  // REGION SELECT
  // The grant and the frame's first word arrive together, so the grant's
  // region bypasses the bound region in that cycle.
  assign receiving = alloc_start | bound;
  assign region = alloc_start ? alloc_region : bound_region;
  assign word_last = bcast_last[region];

  // BINDING AND CONTROL
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bound <= 1'b0;
      bound_region <= '0;
      select_open <= 1'b0;
      select_valid <= 1'b0;
      select_last <= 1'b0;
      select_region <= '0;
    end else begin
      bound <= receiving & ~word_last;
      bound_region <= region;
      select_open <= alloc_start;
      select_valid <= receiving & bcast_valid[region];
      select_last <= receiving & word_last;
      select_region <= region;
    end
  end

  // DATA
  always_ff @(posedge clk) begin
    select_data <= bcast_data[region*WORD_BITS +: WORD_BITS];
  end

  // The gate stays open while any flag is set, so every flag is cleared
  // before the clock stops.
  assign select_busy = receiving | select_open | select_valid | select_last;

  // CHECKS
  // The linter takes the hold-off in reset for a synchronous use of rst_n
  // verilator lint_off SYNCASYNCNET
  no_grant_while_bound: assert property (@(posedge clk) disable iff (!rst_n) !(alloc_start && bound));
  // verilator lint_on SYNCASYNCNET

endmodule
