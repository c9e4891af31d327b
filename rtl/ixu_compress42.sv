// =============================================================================
// ixu_compress42.sv
// Row of 4:2 carry-save compressors
// =============================================================================

module ixu_compress42 #(
  parameter int WIDTH = 48
) (
  input  logic [WIDTH-1:0] in0,
  input  logic [WIDTH-1:0] in1,
  input  logic [WIDTH-1:0] in2,
  input  logic [WIDTH-1:0] in3,
  input  logic             chain_in,
  output logic [WIDTH-1:0] sum,
  output logic [WIDTH-1:0] carry
);

  // Two chained full adders per bit, three XOR delays from any input to sum
  // (Area Efficient SAD Architecture for Block Based Video Compression
  // Standards, section II.B). Results are modulo 2^WIDTH, and carry[0] is
  // always 0 so that the caller can inject one more bit there.
  logic [WIDTH-1:0] partial;
  logic [WIDTH:0]   chain;
  logic [WIDTH-1:0] majority;

  // First full adder
  assign partial = in0 ^ in1 ^ in2;
  assign chain   = {(in0 & in1) | (in0 & in2) | (in1 & in2), chain_in};

  // Second full adder
  assign sum      = partial ^ in3 ^ chain[WIDTH-1:0];
  assign majority = (partial & in3) | (partial & chain[WIDTH-1:0]) | (in3 & chain[WIDTH-1:0]);
  assign carry    = {majority[WIDTH-2:0], 1'b0};

endmodule
