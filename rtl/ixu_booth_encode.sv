// =============================================================================
// ixu_booth_encode.sv
// Radix-4 Booth digits of a 24-bit multiplier
// =============================================================================

module ixu_booth_encode (
  input  logic [23:0] multiplier,
  output logic [12:0] negative,
  output logic [12:0] single,
  output logic [12:0] double
);

  logic [26:0] triplets;

  assign triplets = {2'b00, multiplier, 1'b0};

  // Digit i reads bits 2i+1, 2i and 2i-1. The digit 111 is a plain zero.
  always_comb begin
    for (int i = 0; i < 13; i++) begin
      logic [2:0] digit;

      digit       = triplets[2*i +: 3];
      negative[i] = digit[2] & ~(digit[1] & digit[0]);
      single[i]   = digit[1] ^ digit[0];
      double[i]   = (digit == 3'b100) | (digit == 3'b011);
    end
  end

endmodule
