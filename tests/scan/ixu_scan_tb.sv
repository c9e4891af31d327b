// =============================================================================
// ixu_scan_tb.sv
// Shift of a random pattern through every scan chain
// =============================================================================

`timescale 1ps / 1ps

module ixu_scan_tb;

  localparam int CHAINS       = 8;
  localparam int CFG_CHAIN    = 7;
  localparam int PERIOD_PS    = 10000;
  localparam int EXTRA_CYCLES = 256;
  localparam int MIN_TAIL     = 200;
  localparam int REPORT_LIMIT = 10;

  // ---------------------------------------------------------------------------
  // Chain figures
  // ---------------------------------------------------------------------------

  int chain_length [CHAINS];
  int chain_parity [CHAINS];
  int cycles;

  task automatic read_chains();
    int longest = 0;
    for (int k = 0; k < CHAINS; k++) begin
      if (!$value$plusargs($sformatf("chain_length_%0d=%%d", k), chain_length[k]) || chain_length[k] < 1)
        $fatal(1, "no length for chain %0d", k);
      if (!$value$plusargs($sformatf("chain_parity_%0d=%%d", k), chain_parity[k]) || chain_parity[k] > 1
          || chain_parity[k] < 0)
        $fatal(1, "no parity for chain %0d", k);
      longest = chain_length[k] > longest ? chain_length[k] : longest;
    end
    cycles = 2 * longest + EXTRA_CYCLES;
  endtask

  // ---------------------------------------------------------------------------
  // Clocks
  // ---------------------------------------------------------------------------

  logic core_clk = 1'b0;
  logic cfg_clk  = 1'b0;

  always #(PERIOD_PS / 2) core_clk = ~core_clk;

  // cfg_clk runs a quarter period behind core_clk, so that a flop on the
  // wrong clock takes its neighbour's new bit and the chain comes out short.
  initial begin
    #(PERIOD_PS / 4);
    forever #(PERIOD_PS / 2) cfg_clk = ~cfg_clk;
  end

  // ---------------------------------------------------------------------------
  // Idle inputs
  // ---------------------------------------------------------------------------

  logic         core_rst_n    = 1'b1;
  logic         cfg_rst_n     = 1'b1;
  logic         trv_ent_valid = 1'b0;
  logic [351:0] trv_ent_data  = '0;
  logic         trv_ext_valid = 1'b0;
  logic [7:0]   trv_ext_ray   = '0;
  logic         trv_res_ready = 1'b1;
  logic         fil_req_ready = 1'b1;
  logic         fil_rsp_valid = 1'b0;
  logic [407:0] fil_rsp_data  = '0;
  logic         axi_awvalid   = 1'b0;
  logic [7:0]   axi_awaddr    = '0;
  logic         axi_wvalid    = 1'b0;
  logic [31:0]  axi_wdata     = '0;
  logic [3:0]   axi_wstrb     = '0;
  logic         axi_bready    = 1'b1;
  logic         axi_arvalid   = 1'b0;
  logic [7:0]   axi_araddr    = '0;
  logic         axi_rready    = 1'b1;
  logic         scan_en       = 1'b1;
  logic [7:0]   scan_in       = '0;

  // ---------------------------------------------------------------------------
  // Outputs and design
  // ---------------------------------------------------------------------------

  logic         trv_ent_ready;
  logic         trv_ext_ready;
  logic         trv_res_valid;
  logic [329:0] trv_res_data;
  logic         fil_req_valid;
  logic [23:0]  fil_req_inst;
  logic         fil_rsp_ready;
  logic         axi_awready;
  logic         axi_wready;
  logic         axi_bvalid;
  logic [1:0]   axi_bresp;
  logic         axi_arready;
  logic         axi_rvalid;
  logic [31:0]  axi_rdata;
  logic [1:0]   axi_rresp;
  logic [7:0]   scan_out;

  ixu dut (.*);

  // ---------------------------------------------------------------------------
  // Pattern
  // ---------------------------------------------------------------------------

  // Bit k of pattern[n] is driven on scan_in[k] at falling edge n of the
  // chain's clock, counted from 0.
  logic [7:0] pattern [];

  function automatic void make_pattern(input longint unsigned seed);
    longint unsigned state = seed;
    pattern = new[cycles];
    for (int n = 0; n < cycles; n++) begin
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      pattern[n] = state[39:32];
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Shift and compare
  // ---------------------------------------------------------------------------

  int compared   [CHAINS];
  int mismatches [CHAINS];
  int failed_chains = 0;

  // At falling edge n the last flop of a chain of length L holds bit n - L,
  // complemented when the chain's parity is 1.
  task automatic compare(input int k, input int cycle);
    logic expected;
    if (cycle < chain_length[k])
      return;
    expected = pattern[cycle - chain_length[k]][k] ^ chain_parity[k][0];
    compared[k]++;
    if (scan_out[k] !== expected) begin
      mismatches[k]++;
      if (mismatches[k] <= REPORT_LIMIT)
        $display("mismatch chain %0d cycle %0d: scan_out %b, expected %b at %0t ps",
                 k, cycle, scan_out[k], expected, $time);
    end
  endtask

  // Each domain drives and samples its own chains on its own falling edge,
  // away from the rising edges of both clocks.
  task automatic shift(input bit cfg_domain);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      if (cfg_domain)
        @(negedge cfg_clk);
      else
        @(negedge core_clk);
      for (int k = 0; k < CHAINS; k++) begin
        if ((k == CFG_CHAIN) == cfg_domain) begin
          compare(k, cycle);
          scan_in[k] = pattern[cycle][k];
        end
      end
    end
  endtask

  // ---------------------------------------------------------------------------
  // Run
  // ---------------------------------------------------------------------------

  longint unsigned pattern_seed = 64'h9e37_79b9_7f4a_7c15;

  initial begin
    read_chains();
    void'($value$plusargs("pattern_seed=%d", pattern_seed));
    if (pattern_seed == 0)
      $fatal(1, "pattern seed must not be 0");
    make_pattern(pattern_seed);

    fork
      shift(1'b0);
      shift(1'b1);
    join

    for (int k = 0; k < CHAINS; k++) begin
      if (mismatches[k] != 0 || compared[k] < chain_length[k] + MIN_TAIL)
        failed_chains++;
      $display("scan chain %0d: length %0d parity %0d compared %0d mismatches %0d",
               k, chain_length[k], chain_parity[k], compared[k], mismatches[k]);
    end
    $display("scan: %0d of %0d chains deliver the pattern %s", CHAINS - failed_chains, CHAINS,
             failed_chains == 0 ? "PASS" : "FAIL");
    if (failed_chains != 0)
      $error("scan chains do not deliver the pattern");
    $finish;
  end

endmodule
