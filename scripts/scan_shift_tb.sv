// Scan shift testbench: a pattern through every chain, checked at its output.
module scan_shift_tb;

  timeunit 1ns;
  timeprecision 10ps;

  `include "scan_chains.svh"

  localparam time HALF_PERIOD = 20ns;  // 25 MHz shift clock
  localparam int PATTERN_BITS = 256;

  logic clock = 1'b0;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;
  int errors [CHAINS];
  int longest;

  `include "scan_dut.svh"

  // A hash of the cycle rather than a short LFSR, so that no shifted copy of
  // the pattern can match at a wrong chain length.
  function automatic logic pattern_bit(int chain, int cycle);
    logic [31:0] value;
    value = (cycle + 1) * 32'h9E37_79B1 ^ (chain + 1) * 32'h85EB_CA6B;
    value = value ^ (value >> 15);
    value = value * 32'hC2B2_AE35;
    return value[16];
  endfunction

  initial begin
    longest = 0;
    foreach (LENGTHS[chain]) begin
      errors[chain] = 0;
      if (LENGTHS[chain] > longest) longest = LENGTHS[chain];
    end
    for (int chain = 0; chain < CHAINS; chain++) scan_in[chain] = pattern_bit(chain, 0);

    // SHIFT
    for (int edges = 1; edges <= longest + PATTERN_BITS; edges++) begin
      #HALF_PERIOD clock = 1'b1;
      #HALF_PERIOD clock = 1'b0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        int offset;
        offset = edges - LENGTHS[chain];
        if (offset >= 0 && offset < PATTERN_BITS && scan_out[chain] !== pattern_bit(chain, offset)) begin
          errors[chain]++;
        end
        scan_in[chain] = pattern_bit(chain, edges);
      end
    end

    // VERDICT
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d length %0d mismatches %0d of %0d", chain, LENGTHS[chain], errors[chain], PATTERN_BITS);
    end
    $display("shift done");
    $finish;
  end

endmodule
