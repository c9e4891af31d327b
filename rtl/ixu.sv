// =============================================================================
// ixu.sv
// Instance transform and ray-restore unit
// =============================================================================

module ixu
  import ixu_pkg::*;
(
  input  logic                    core_clk,
  input  logic                    cfg_clk,
  input  logic                    core_rst_n,
  input  logic                    cfg_rst_n,

  input  logic                    trv_ent_valid,
  output logic                    trv_ent_ready,
  input  logic [ENTRY_WIDTH-1:0]  trv_ent_data,
  input  logic                    trv_ext_valid,
  output logic                    trv_ext_ready,
  input  logic [7:0]              trv_ext_ray,
  output logic                    trv_res_valid,
  input  logic                    trv_res_ready,
  output logic [RESULT_WIDTH-1:0] trv_res_data,

  output logic                    fil_req_valid,
  input  logic                    fil_req_ready,
  output logic [23:0]             fil_req_inst,
  input  logic                    fil_rsp_valid,
  output logic                    fil_rsp_ready,
  input  logic [FILL_WIDTH-1:0]   fil_rsp_data,

  input  logic                    axi_awvalid,
  output logic                    axi_awready,
  input  logic [7:0]              axi_awaddr,
  input  logic                    axi_wvalid,
  output logic                    axi_wready,
  input  logic [31:0]             axi_wdata,
  input  logic [3:0]              axi_wstrb,
  output logic                    axi_bvalid,
  input  logic                    axi_bready,
  output logic [1:0]              axi_bresp,
  input  logic                    axi_arvalid,
  output logic                    axi_arready,
  input  logic [7:0]              axi_araddr,
  output logic                    axi_rvalid,
  input  logic                    axi_rready,
  output logic [31:0]             axi_rdata,
  output logic [1:0]              axi_rresp,

  input  logic                    scan_en,
  input  logic [7:0]              scan_in,
  output logic [7:0]              scan_out
);

  // Chains are stitched after placement
  assign scan_out = 8'h00;

  // ---------------------------------------------------------------------------
  // Reset samplers
  // ---------------------------------------------------------------------------

  logic core_reset_n;
  logic cfg_reset_n;

  ixu_reset_sampler u_core_reset (
    .clk         (core_clk),
    .reset_pin_n (core_rst_n),
    .reset_n     (core_reset_n)
  );

  ixu_reset_sampler u_cfg_reset (
    .clk         (cfg_clk),
    .reset_pin_n (cfg_rst_n),
    .reset_n     (cfg_reset_n)
  );

  // ---------------------------------------------------------------------------
  // Nets between units
  // ---------------------------------------------------------------------------

  logic                          stall;
  logic                          stall_next;
  logic                          entry_enable;
  logic                          exit_enable;
  logic                          cache_enable;
  logic                          invalidate;
  logic [COUNTERS-1:0]           events;

  logic                          entry_move;
  logic [ENTRY_WIDTH-1:0]        entry_data;
  logic                          hit_stage_free;
  logic                          entry_issue;
  logic                          issue_last;

  logic                          save_valid;
  logic [7:0]                    save_ray;
  logic [RAY_WIDTH-1:0]          save_data;
  logic                          exit_valid;
  logic [7:0]                    exit_ray;
  logic                          exit_delayed;

  logic [0:2][0:2][31:0]         first_rows;
  logic [0:2][0:3][31:0]         matrix;
  logic [0:2][31:0]              origin;
  logic [0:2][31:0]              direction;
  logic [7:0]                    ray;
  logic [31:0]                   tmax;

  logic [LANES-1:0]              lane_in_valid;
  logic [LANES-1:0][0:2][31:0]   lane_a;
  logic [LANES-1:0][0:2][31:0]   lane_b;
  logic [LANES-1:0][31:0]        lane_c;
  logic [LANES-1:0]              lane_out_valid;
  logic [LANES-1:0][31:0]        lane_result;

  logic [1:0]                    recip_in_valid;
  logic [1:0][31:0]              recip_in_x;
  logic [1:0]                    recip_out_valid;
  logic [1:0][31:0]              recip_result;

  logic [ASSEMBLY_STAGE:1]       sideband_valid;
  logic [7:0]                    sideband_ray;
  logic [31:0]                   sideband_tmax;

  logic                          restore_valid;
  logic [7:0]                    restore_ray;
  logic                          restore_empty;
  logic                          restore_delayed;
  logic [RAY_WIDTH-1:0]          restore_data;

  // ---------------------------------------------------------------------------
  // Intake and hazard
  // ---------------------------------------------------------------------------

  ixu_intake u_intake (
    .clk            (core_clk),
    .reset_n        (core_reset_n),
    .reset_pin_n    (core_rst_n),
    .scan_en        (scan_en),
    .stall          (stall),
    .stall_next     (stall_next),
    .entry_enable   (entry_enable),
    .exit_enable    (exit_enable),
    .trv_ent_valid  (trv_ent_valid),
    .trv_ent_ready  (trv_ent_ready),
    .trv_ent_data   (trv_ent_data),
    .trv_ext_valid  (trv_ext_valid),
    .trv_ext_ready  (trv_ext_ready),
    .trv_ext_ray    (trv_ext_ray),
    .hit_stage_free (hit_stage_free),
    .entry_issue    (entry_issue),
    .entry_move     (entry_move),
    .entry_data     (entry_data),
    .save_valid     (save_valid),
    .save_ray       (save_ray),
    .save_data      (save_data),
    .exit_valid     (exit_valid),
    .exit_ray       (exit_ray),
    .exit_delayed   (exit_delayed),
    .entry_event    (events[EVENT_ENTRY]),
    .exit_event     (events[EVENT_EXIT])
  );

  // ---------------------------------------------------------------------------
  // Transform cache
  // ---------------------------------------------------------------------------

  ixu_xcache u_xcache (
    .clk            (core_clk),
    .reset_n        (core_reset_n),
    .reset_pin_n    (core_rst_n),
    .scan_en        (scan_en),
    .stall          (stall),
    .cache_enable   (cache_enable),
    .invalidate     (invalidate),
    .entry_move     (entry_move),
    .entry_data     (entry_data),
    .hit_stage_free (hit_stage_free),
    .entry_issue    (entry_issue),
    .issue_last     (issue_last),
    .first_rows     (first_rows),
    .matrix         (matrix),
    .origin         (origin),
    .direction      (direction),
    .ray            (ray),
    .tmax           (tmax),
    .fil_req_valid  (fil_req_valid),
    .fil_req_ready  (fil_req_ready),
    .fil_req_inst   (fil_req_inst),
    .fil_rsp_valid  (fil_rsp_valid),
    .fil_rsp_ready  (fil_rsp_ready),
    .fil_rsp_data   (fil_rsp_data),
    .hit_event      (events[EVENT_HIT]),
    .miss_event     (events[EVENT_MISS]),
    .fill_event     (events[EVENT_FILL]),
    .drop_event     (events[EVENT_DROP])
  );

  // ---------------------------------------------------------------------------
  // Issue
  // ---------------------------------------------------------------------------

  ixu_issue u_issue (
    .clk            (core_clk),
    .reset_n        (core_reset_n),
    .scan_en        (scan_en),
    .stall          (stall),
    .start          (entry_issue),
    .first_rows     (first_rows),
    .matrix         (matrix),
    .origin         (origin),
    .direction      (direction),
    .ray            (ray),
    .tmax           (tmax),
    .issue_last     (issue_last),
    .lane_valid     (lane_in_valid),
    .lane_a         (lane_a),
    .lane_b         (lane_b),
    .lane_c         (lane_c),
    .sideband_valid (sideband_valid),
    .sideband_ray   (sideband_ray),
    .sideband_tmax  (sideband_tmax)
  );

  // ---------------------------------------------------------------------------
  // Transform lanes and reciprocal pipes
  // ---------------------------------------------------------------------------

  for (genvar k = 0; k < LANES; k++) begin : g_lane
    ixu_lane u_lane (
      .clk        (core_clk),
      .rst_n      (core_reset_n),
      .scan_en    (scan_en),
      .stall      (stall),
      .in_valid   (lane_in_valid[k]),
      .in_a0      (lane_a[k][0]),
      .in_a1      (lane_a[k][1]),
      .in_a2      (lane_a[k][2]),
      .in_b0      (lane_b[k][0]),
      .in_b1      (lane_b[k][1]),
      .in_b2      (lane_b[k][2]),
      .in_c       (lane_c[k]),
      .out_valid  (lane_out_valid[k]),
      .out_result (lane_result[k])
    );
  end

  ixu_recip u_recip0 (
    .clk        (core_clk),
    .rst_n      (core_reset_n),
    .scan_en    (scan_en),
    .stall      (stall),
    .in_valid   (recip_in_valid[0]),
    .in_x       (recip_in_x[0]),
    .out_valid  (recip_out_valid[0]),
    .out_result (recip_result[0])
  );

  ixu_recip u_recip1 (
    .clk        (core_clk),
    .rst_n      (core_reset_n),
    .scan_en    (scan_en),
    .stall      (stall),
    .in_valid   (recip_in_valid[1]),
    .in_x       (recip_in_x[1]),
    .out_valid  (recip_out_valid[1]),
    .out_result (recip_result[1])
  );

  // ---------------------------------------------------------------------------
  // Result
  // ---------------------------------------------------------------------------

  ixu_result u_result (
    .clk             (core_clk),
    .reset_n         (core_reset_n),
    .scan_en         (scan_en),
    .lane_valid      (lane_out_valid),
    .lane_result     (lane_result),
    .recip_in_valid  (recip_in_valid),
    .recip_in_x      (recip_in_x),
    .recip_valid     (recip_out_valid),
    .recip_result    (recip_result),
    .sideband_valid  (sideband_valid),
    .sideband_ray    (sideband_ray),
    .sideband_tmax   (sideband_tmax),
    .restore_valid   (restore_valid),
    .restore_ray     (restore_ray),
    .restore_empty   (restore_empty),
    .restore_delayed (restore_delayed),
    .restore_data    (restore_data),
    .trv_res_valid   (trv_res_valid),
    .trv_res_ready   (trv_res_ready),
    .trv_res_data    (trv_res_data),
    .stall           (stall),
    .stall_next      (stall_next),
    .stall_event     (events[EVENT_STALL])
  );

  // ---------------------------------------------------------------------------
  // Saved-ray store
  // ---------------------------------------------------------------------------

  ixu_store u_store (
    .clk             (core_clk),
    .reset_n         (core_reset_n),
    .scan_en         (scan_en),
    .stall           (stall),
    .save_valid      (save_valid),
    .save_ray        (save_ray),
    .save_data       (save_data),
    .read_valid      (exit_valid),
    .read_ray        (exit_ray),
    .read_delayed    (exit_delayed),
    .restore_valid   (restore_valid),
    .restore_ray     (restore_ray),
    .restore_empty   (restore_empty),
    .restore_delayed (restore_delayed),
    .restore_data    (restore_data),
    .empty_event     (events[EVENT_EMPTY])
  );

  // ---------------------------------------------------------------------------
  // Registers
  // ---------------------------------------------------------------------------

  ixu_regs u_regs (
    .cfg_clk         (cfg_clk),
    .cfg_reset_pin_n (cfg_rst_n),
    .cfg_reset_n     (cfg_reset_n),
    .core_clk        (core_clk),
    .core_reset_n    (core_reset_n),
    .scan_en         (scan_en),
    .axi_awvalid     (axi_awvalid),
    .axi_awready     (axi_awready),
    .axi_awaddr      (axi_awaddr),
    .axi_wvalid      (axi_wvalid),
    .axi_wready      (axi_wready),
    .axi_wdata       (axi_wdata),
    .axi_wstrb       (axi_wstrb),
    .axi_bvalid      (axi_bvalid),
    .axi_bready      (axi_bready),
    .axi_bresp       (axi_bresp),
    .axi_arvalid     (axi_arvalid),
    .axi_arready     (axi_arready),
    .axi_araddr      (axi_araddr),
    .axi_rvalid      (axi_rvalid),
    .axi_rready      (axi_rready),
    .axi_rdata       (axi_rdata),
    .axi_rresp       (axi_rresp),
    .events          (events),
    .entry_enable    (entry_enable),
    .exit_enable     (exit_enable),
    .cache_enable    (cache_enable),
    .invalidate      (invalidate)
  );

endmodule
