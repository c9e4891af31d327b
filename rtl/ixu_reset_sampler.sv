// =============================================================================
// ixu_reset_sampler.sv
// Registered sample of a synchronous reset pin
// =============================================================================

module ixu_reset_sampler (
  input  logic clk,
  input  logic reset_pin_n,
  output logic reset_n
);

  always_ff @(posedge clk) begin
    reset_n <= reset_pin_n;
  end

endmodule
