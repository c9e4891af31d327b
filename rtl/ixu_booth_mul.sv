// =============================================================================
// ixu_booth_mul.sv
// Radix-4 Booth 24x24 partial products to carry-save form
// =============================================================================

module ixu_booth_mul (
  input  logic [23:0] multiplicand,
  input  logic [12:0] negative,
  input  logic [12:0] single,
  input  logic [12:0] double,
  output logic [47:0] product_sum,
  output logic [47:0] product_carry
);

  localparam int DIGITS = 13;

  // Sum of -2^25 * 4^i over the thirteen rows, modulo 2^48. It stands in for
  // the sign extension of every row, whose own sign bit is entered inverted.
  localparam logic [47:0] SIGN_BIAS = 48'h5555_5600_0000;

  // ---------------------------------------------------------------------------
  // Partial products
  // ---------------------------------------------------------------------------

  logic [DIGITS:0][47:0] rows;

  always_comb begin
    for (int i = 0; i < DIGITS; i++) begin
      logic [24:0] magnitude;
      logic [63:0] row;

      magnitude = ({25{single[i]}} & {1'b0, multiplicand}) | ({25{double[i]}} & {multiplicand, 1'b0});

      // Row value, inverted sign bit on top
      row = 64'({~negative[i], magnitude ^ {25{negative[i]}}}) << (2 * i);

      // Hot one of the row below, in this row's two free low bits
      if (i > 0) begin
        row = row | (64'(negative[i-1]) << (2 * i - 2));
      end

      rows[i] = row[47:0];
    end

    rows[DIGITS] = SIGN_BIAS;
  end

  // ---------------------------------------------------------------------------
  // Reduction tree, 14 rows to 8 to 4 to 2
  // ---------------------------------------------------------------------------

  logic [7:0][47:0] level1;
  logic [3:0][47:0] level2;

  for (genvar g = 0; g < 3; g++) begin : g_level1
    ixu_compress42 #(.WIDTH(48)) u_compress (
      .in0      (rows[4*g]),
      .in1      (rows[4*g+1]),
      .in2      (rows[4*g+2]),
      .in3      (rows[4*g+3]),
      .chain_in (1'b0),
      .sum      (level1[2*g]),
      .carry    (level1[2*g+1])
    );
  end

  assign level1[6] = rows[12];
  assign level1[7] = rows[13];

  for (genvar g = 0; g < 2; g++) begin : g_level2
    ixu_compress42 #(.WIDTH(48)) u_compress (
      .in0      (level1[4*g]),
      .in1      (level1[4*g+1]),
      .in2      (level1[4*g+2]),
      .in3      (level1[4*g+3]),
      .chain_in (1'b0),
      .sum      (level2[2*g]),
      .carry    (level2[2*g+1])
    );
  end

  ixu_compress42 #(.WIDTH(48)) u_level3 (
    .in0      (level2[0]),
    .in1      (level2[1]),
    .in2      (level2[2]),
    .in3      (level2[3]),
    .chain_in (1'b0),
    .sum      (product_sum),
    .carry    (product_carry)
  );

endmodule
