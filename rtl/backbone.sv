// Neighbour's backbone through two register stages, one by each edge of the strip.
module backbone
  import roc_pkg::*;
(
  input  logic                     clk,
  input  logic [BACKBONE_BITS-1:0] backbone_in,
  output logic [BACKBONE_BITS-1:0] backbone_out
);

  // No reset and no enable, so a core reset leaves the neighbour's bus running
  logic [BACKBONE_BITS-1:0] west_stage_q;
  logic [BACKBONE_BITS-1:0] east_stage_q;

  always_ff @(posedge clk) begin
    west_stage_q <= backbone_in;
  end

  always_ff @(posedge clk) begin
    east_stage_q <= west_stage_q;
  end

  assign backbone_out = east_stage_q;

endmodule
