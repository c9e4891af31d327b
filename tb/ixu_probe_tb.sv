// =============================================================================
// ixu_probe_tb.sv
// White-box checks around the top-level testbench
// =============================================================================

`timescale 1ns/1ps

module ixu_probe_tb;

  import ixu_pkg::*;

  int gate_count = 0;

  ixu_tb bench ();

  // ===========================================================================
  // Macro contents at power-up
  // ===========================================================================

  // The flops start random through the simulator, the macro words here
  initial begin
    int state;
    if (!$value$plusargs("seed=%d", state))
      state = 1;
    state = state * 7919 + 17;
    for (int word = 0; word < 256; word++) begin
      bench.dut.u_xcache.u_tag.u_macro.memory[word]  = $random(state);
      bench.dut.u_xcache.u_mat0.u_macro.memory[word] = {$random(state), $random(state)};
      bench.dut.u_xcache.u_mat1.u_macro.memory[word] = {$random(state), $random(state)};
      bench.dut.u_xcache.u_mat2.u_macro.memory[word] = {$random(state), $random(state)};
      bench.dut.u_xcache.u_mat3.u_macro.memory[word] = {$random(state), $random(state)};
      bench.dut.u_xcache.u_mat4.u_macro.memory[word] = {$random(state), $random(state)};
      bench.dut.u_xcache.u_mat5.u_macro.memory[word] = {$random(state), $random(state)};
      bench.dut.u_store.u_ray0.u_macro.memory[word]  = {$random(state), $random(state)};
      bench.dut.u_store.u_ray1.u_macro.memory[word]  = {$random(state), $random(state)};
      bench.dut.u_store.u_ray2.u_macro.memory[word]  = {$random(state), $random(state)};
      bench.dut.u_store.u_ray3.u_macro.memory[word]  = {$random(state), $random(state)};
      bench.dut.u_store.u_ray4.u_macro.memory[word]  = {$random(state), $random(state)};
    end
  end

  // ===========================================================================
  // Lane valid bits against the pass schedule
  // ===========================================================================

  // Each lane takes a pass in every issue cycle of an entry, and its valid
  // bit is high in the cycle after, held through a freeze.
  bit lane_expected = 1'b0;
  int lane_checks   = 0;

  always @(posedge bench.core_clk) begin
    int c;
    c = bench.cycle;
    if (bench.core_known && c > 8 && !bench.core_low(c) && !bench.core_low(c - 1) && !bench.core_low(c - 2)
        && !bench.core_low(c - 3)) begin
      lane_checks++;
      if (bench.dut.u_issue.lane_valid !== {LANES{lane_expected}})
        bench.fail($sformatf("lane valid bits %b in cycle %0d, the pass schedule gives %b",
                             bench.dut.u_issue.lane_valid, c, {LANES{lane_expected}}));
    end
    if (!bench.frozen_seen[bench.slot(c)])
      lane_expected = bench.issue_seen[bench.slot(c)];
    if (bench.core_low(c - 1))
      lane_expected = 1'b0;
  end

  final
    $display("probe: %0d cycles of lane valid bits checked, %0d clock gates checked", lane_checks, gate_count);

  // ===========================================================================
  // Clock gates
  // ===========================================================================

  bind ICGx1_ASAP7_75t_R ixu_gate_check u_gate_check (.CLK(CLK), .GCLK(GCLK));

  // ===========================================================================
  // Counter preload
  // ===========================================================================

  // A forced value stays in the register after the release until its next
  // clock. The force lies between edges, at a quiet point.
  for (genvar i = 0; i < COUNTERS; i++) begin : g_preload
    always @(posedge bench.preload_request) begin
      @(negedge bench.core_clk);
      force bench.dut.u_regs.g_counter[i].value = bench.preload_value;
      #(bench.period_ns / 8.0);
      release bench.dut.u_regs.g_counter[i].value;
    end
  end

  always @(posedge bench.preload_request) begin
    @(negedge bench.core_clk);
    #(bench.period_ns / 4.0);
    bench.preload_request = 1'b0;
  end

endmodule

// Every gate's clock pin follows core_clk or cfg_clk as they are sampled by
// the bench, a quarter period after the falling edge of core_clk, and its
// gated clock rises only with core_clk.
module ixu_gate_check (
  input logic CLK,
  input logic GCLK
);

  bit follows_core = 1'b1;
  bit follows_cfg  = 1'b1;
  bit reported     = 1'b0;

  initial
    ixu_probe_tb.gate_count++;

  always @(ixu_probe_tb.bench.cycle) begin
    if (ixu_probe_tb.bench.cycle > 4) begin
      if (CLK !== ixu_probe_tb.bench.core_clk)
        follows_core = 1'b0;
      if (CLK !== ixu_probe_tb.bench.cfg_clk)
        follows_cfg = 1'b0;
      if (!follows_core && !follows_cfg && !reported) begin
        reported = 1'b1;
        ixu_probe_tb.bench.fail($sformatf("%m: clock pin follows neither core_clk nor cfg_clk"));
      end
    end
  end

  always @(posedge GCLK)
    if (ixu_probe_tb.bench.cycle > 4 && ixu_probe_tb.bench.core_clk !== 1'b1)
      ixu_probe_tb.bench.fail($sformatf("%m: gated clock rose with core_clk low"));

endmodule
