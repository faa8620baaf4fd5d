// 8b/10b encoder with running disparity and a registered code group.
module encoder_8b10b (
  input  logic       clk,
  input  logic       rst_n,
  input  logic [7:0] data,
  input  logic       control,
  output logic [9:0] code          // abcdei fghj, a in bit 9
);

  // K28.5 for positive disparity, so the first code group after reset may
  // start from negative disparity without breaking the sequence.
  localparam logic [9:0] RESET_CODE = 10'b110000_0101;

  logic       disparity;           // 1 when the running disparity is positive
  logic [4:0] low_bits;            // EDCBA
  logic [2:0] high_bits;           // HGF

  assign low_bits = data[4:0];
  assign high_bits = data[7:5];

  // 5B/6B TABLE, NEGATIVE DISPARITY COLUMN
  logic [5:0] six_negative;
  logic       six_unbalanced;

  always_comb begin
    six_unbalanced = 1'b0;
    case (low_bits)
      5'd0: begin
        six_negative = 6'b100111;
        six_unbalanced = 1'b1;
      end
      5'd1: begin
        six_negative = 6'b011101;
        six_unbalanced = 1'b1;
      end
      5'd2: begin
        six_negative = 6'b101101;
        six_unbalanced = 1'b1;
      end
      5'd3: six_negative = 6'b110001;
      5'd4: begin
        six_negative = 6'b110101;
        six_unbalanced = 1'b1;
      end
      5'd5: six_negative = 6'b101001;
      5'd6: six_negative = 6'b011001;
      5'd7: six_negative = 6'b111000;
      5'd8: begin
        six_negative = 6'b111001;
        six_unbalanced = 1'b1;
      end
      5'd9: six_negative = 6'b100101;
      5'd10: six_negative = 6'b010101;
      5'd11: six_negative = 6'b110100;
      5'd12: six_negative = 6'b001101;
      5'd13: six_negative = 6'b101100;
      5'd14: six_negative = 6'b011100;
      5'd15: begin
        six_negative = 6'b010111;
        six_unbalanced = 1'b1;
      end
      5'd16: begin
        six_negative = 6'b011011;
        six_unbalanced = 1'b1;
      end
      5'd17: six_negative = 6'b100011;
      5'd18: six_negative = 6'b010011;
      5'd19: six_negative = 6'b110010;
      5'd20: six_negative = 6'b001011;
      5'd21: six_negative = 6'b101010;
      5'd22: six_negative = 6'b011010;
      5'd23: begin
        six_negative = 6'b111010;
        six_unbalanced = 1'b1;
      end
      5'd24: begin
        six_negative = 6'b110011;
        six_unbalanced = 1'b1;
      end
      5'd25: six_negative = 6'b100110;
      5'd26: six_negative = 6'b010110;
      5'd27: begin
        six_negative = 6'b110110;
        six_unbalanced = 1'b1;
      end
      5'd28: begin
        six_negative = control ? 6'b001111 : 6'b001110;
        six_unbalanced = control;
      end
      5'd29: begin
        six_negative = 6'b101110;
        six_unbalanced = 1'b1;
      end
      5'd30: begin
        six_negative = 6'b011110;
        six_unbalanced = 1'b1;
      end
      default: begin
        six_negative = 6'b101011;
        six_unbalanced = 1'b1;
      end
    endcase
  end

  // 6B SUB-BLOCK
  logic [5:0] six_code;
  logic       middle_disparity;

  always_comb begin
    six_code = six_negative;
    if (disparity && (six_unbalanced || (low_bits == 5'd7 && !control))) begin
      six_code = ~six_negative;
    end
    middle_disparity = disparity ^ six_unbalanced;
  end

  // 3B/4B TABLE, NEGATIVE DISPARITY COLUMN
  // D.x.7 takes the alternate code where the primary one would make a run of
  // five equal bits across the sub-block boundary.
  logic [3:0] four_negative;
  logic       four_unbalanced;
  logic       alternate;

  always_comb begin
    alternate = control;
    if (!middle_disparity && (low_bits == 5'd17 || low_bits == 5'd18 || low_bits == 5'd20)) begin
      alternate = 1'b1;
    end
    if (middle_disparity && (low_bits == 5'd11 || low_bits == 5'd13 || low_bits == 5'd14)) begin
      alternate = 1'b1;
    end

    four_unbalanced = 1'b0;
    case (high_bits)
      3'd0: begin
        four_negative = 4'b1011;
        four_unbalanced = 1'b1;
      end
      3'd1: four_negative = control ? 4'b0110 : 4'b1001;
      3'd2: four_negative = control ? 4'b1010 : 4'b0101;
      3'd3: four_negative = 4'b1100;
      3'd4: begin
        four_negative = 4'b1101;
        four_unbalanced = 1'b1;
      end
      3'd5: four_negative = control ? 4'b0101 : 4'b1010;
      3'd6: four_negative = control ? 4'b1001 : 4'b0110;
      default: begin
        four_negative = alternate ? 4'b0111 : 4'b1110;
        four_unbalanced = 1'b1;
      end
    endcase
  end

  // 4B SUB-BLOCK
  logic [3:0] four_code;

  always_comb begin
    four_code = four_negative;
    if (middle_disparity && (four_unbalanced || control || high_bits == 3'd3)) begin
      four_code = ~four_negative;
    end
  end

  // CODE REGISTER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      code <= RESET_CODE;
      disparity <= 1'b0;
    end else begin
      code <= {six_code, four_code};
      disparity <= middle_disparity ^ four_unbalanced;
    end
  end

endmodule
