// Bits sorted ones first by an odd-even merge network: bit k-1 of the result
// is set when at least k bits are set. Each stage is one AND and one OR, so a
// late input meets few gates on its way to a threshold.
module ones_sorted #(
  parameter int WIDTH = 16      // a power of two
) (
  input  logic [WIDTH-1:0] bits,
  output logic [WIDTH-1:0] sorted
);

  always_comb begin
    logic [WIDTH-1:0] v;
    logic             high;
    v = bits;
    for (int p = 1; p < WIDTH; p = 2 * p) begin
      for (int k = p; k >= 1; k = k / 2) begin
        for (int j = k % p; j + k < WIDTH; j = j + 2 * k) begin
          for (int i = 0; i < k; i++) begin
            if (i + j + k < WIDTH && (i + j) / (2 * p) == (i + j + k) / (2 * p)) begin
              high = v[i + j] | v[i + j + k];
              v[i + j + k] = v[i + j] & v[i + j + k];
              v[i + j] = high;
            end
          end
        end
      end
    end
    sorted = v;
  end

endmodule
