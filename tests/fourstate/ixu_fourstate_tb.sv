// =============================================================================
// ixu_fourstate_tb.sv
// Known control outputs after reset from X
// =============================================================================

`timescale 1ps / 1ps

module ixu_fourstate_tb;

  localparam int CORE_RESET_CYCLES = 4;
  localparam int CFG_RESET_CYCLES  = 4;
  localparam int CHECK_CYCLES      = 50;
  localparam int REPORT_LIMIT      = 20;

  // ---------------------------------------------------------------------------
  // Clocks and resets
  // ---------------------------------------------------------------------------

  logic core_clk   = 1'b0;
  logic cfg_clk    = 1'b0;
  logic core_rst_n = 1'b0;
  logic cfg_rst_n  = 1'b0;

  // cfg_clk toggles on every core_clk rising edge
  always begin
    #450;
    core_clk = 1'b1;
    cfg_clk  = ~cfg_clk;
    #450;
    core_clk = 1'b0;
  end

  // ---------------------------------------------------------------------------
  // Idle inputs
  // ---------------------------------------------------------------------------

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
  logic         scan_en       = 1'b0;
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
  // Checks
  // ---------------------------------------------------------------------------

  int unknown_count = 0;
  int sample_count  = 0;
  bit check_scan    = 1'b0;

  task automatic check(input string name, input logic [7:0] value);
    sample_count++;
    if ($isunknown(value)) begin
      unknown_count++;
      if (unknown_count <= REPORT_LIMIT)
        $display("unknown %s = %b at %0t ps", name, value, $time);
    end
  endtask

  task automatic check_outputs();
    check("trv_ent_ready", trv_ent_ready);
    check("trv_ext_ready", trv_ext_ready);
    check("trv_res_valid", trv_res_valid);
    check("fil_req_valid", fil_req_valid);
    check("fil_rsp_ready", fil_rsp_ready);
    check("axi_awready",   axi_awready);
    check("axi_wready",    axi_wready);
    check("axi_bvalid",    axi_bvalid);
    check("axi_bresp",     axi_bresp);
    check("axi_arready",   axi_arready);
    check("axi_rvalid",    axi_rvalid);
    check("axi_rresp",     axi_rresp);
    if (check_scan)
      check("scan_out", scan_out);
  endtask

  // ---------------------------------------------------------------------------
  // Run
  // ---------------------------------------------------------------------------

  // Both resets start together and end on the falling edge of core_clk
  // after their last sampled edge, away from both clocks' rising edges.
  initial begin
    check_scan = $test$plusargs("scan_out");

    fork
      begin
        repeat (CORE_RESET_CYCLES) @(posedge core_clk);
        @(negedge core_clk);
        core_rst_n = 1'b1;
      end
      begin
        repeat (CFG_RESET_CYCLES) @(posedge cfg_clk);
        @(negedge core_clk);
        cfg_rst_n = 1'b1;
      end
    join

    repeat (CHECK_CYCLES) begin
      @(negedge core_clk);
      check_outputs();
    end

    $display("fourstate: %0d unknown of %0d samples (0) %s",
             unknown_count, sample_count, unknown_count == 0 ? "PASS" : "FAIL");
    if (unknown_count != 0)
      $error("control outputs unknown after reset");
    $finish;
  end

endmodule
