// =============================================================================
// ixu_lzc.sv
// Leading-zero counter, binary tree
// =============================================================================

module ixu_lzc #(
  parameter int WIDTH_LOG = 6
) (
  input  logic [(1 << WIDTH_LOG)-1:0] value,
  output logic [WIDTH_LOG-1:0]        count
);

  localparam int WIDTH = 1 << WIDTH_LOG;

  logic [WIDTH_LOG:0][WIDTH-1:0]                 found;
  logic [WIDTH_LOG:0][WIDTH-1:0][WIDTH_LOG-1:0]  counts;

  // Each node takes the upper half's count if it holds a one
  always_comb begin
    found  = '0;
    counts = '0;

    for (int n = 0; n < WIDTH; n++) begin
      found[0][n] = value[n];
    end

    for (int level = 1; level <= WIDTH_LOG; level++) begin
      for (int n = 0; n < (WIDTH >> level); n++) begin
        found[level][n] = found[level-1][2*n+1] | found[level-1][2*n];
        if (found[level-1][2*n+1]) begin
          counts[level][n] = counts[level-1][2*n+1];
        end else begin
          counts[level][n] = counts[level-1][2*n] | WIDTH_LOG'(1 << (level - 1));
        end
      end
    end
  end

  assign count = counts[WIDTH_LOG][0];

endmodule
