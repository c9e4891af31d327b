// =============================================================================
// ixu_power_top.sv
// Testbench wrapper that ends a run at a given time
// =============================================================================

`timescale 1ns / 1ps

module ixu_power_top;

  ixu_tb bench ();

  real stop_ns;

  initial begin
    if ($value$plusargs("stop_ns=%f", stop_ns)) begin
      #(stop_ns);
      $display("stopped at %0.3f ns", $realtime);
      $finish;
    end
  end

endmodule
