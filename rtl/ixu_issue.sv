// =============================================================================
// ixu_issue.sv
// Pass sequencing over the lanes and ray sideband
// =============================================================================

module ixu_issue
  import ixu_pkg::*;
(
  input  logic                              clk,
  input  logic                              reset_n,
  input  logic                              scan_en,
  input  logic                              stall,

  input  logic                              start,
  input  logic [0:2][0:2][31:0]             first_rows,
  input  logic [0:2][0:3][31:0]             matrix,
  input  logic [0:2][31:0]                  origin,
  input  logic [0:2][31:0]                  direction,
  input  logic [7:0]                        ray,
  input  logic [31:0]                       tmax,
  output logic                              issue_last,

  output logic [LANES-1:0]                  lane_valid,
  output logic [LANES-1:0][0:2][31:0]       lane_a,
  output logic [LANES-1:0][0:2][31:0]       lane_b,
  output logic [LANES-1:0][31:0]            lane_c,

  output logic [ASSEMBLY_STAGE:1]           sideband_valid,
  output logic [7:0]                        sideband_ray,
  output logic [31:0]                       sideband_tmax
);

  // ---------------------------------------------------------------------------
  // Step counter
  // ---------------------------------------------------------------------------

  // Step 0 is the first issue cycle, taken straight from the hit stage.
  logic [2:0] step;
  logic       issuing;

  assign issuing    = start | (step != 3'd0);
  assign issue_last = (step == 3'(PASS_CYCLES - 1));

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      step <= 3'd0;
    end else if (!stall) begin
      if (start) begin
        step <= 3'd1;
      end else if (issue_last) begin
        step <= 3'd0;
      end else if (step != 3'd0) begin
        step <= step + 3'd1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Lane input registers
  // ---------------------------------------------------------------------------

  logic lane_clk;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      lane_valid <= '0;
    end else if (!stall) begin
      lane_valid <= {LANES{issuing}};
    end
  end

  ixu_clock_gate u_lane_gate (
    .clk         (clk),
    .enable      (issuing & !stall),
    .test_enable (scan_en),
    .gated_clk   (lane_clk)
  );

  // Lane j in step k takes pass k*LANES+j: dir rows 0 to 2, then origin rows
  for (genvar j = 0; j < LANES; j++) begin : g_lane
    logic [0:2][31:0] next_a;
    logic [0:2][31:0] next_b;
    logic [31:0]      next_c;

    always_comb begin
      next_a = first_rows[j];
      next_b = direction;
      next_c = DIRECTION_OFFSET;
      for (int k = 1; k < PASS_CYCLES; k++) begin
        if (step == 3'(k)) begin
          next_a = matrix[(k * LANES + j) % 3][0:2];
          if (k * LANES + j >= 3) begin
            next_b = origin;
            next_c = matrix[(k * LANES + j) % 3][3];
          end
        end
      end
    end

    always_ff @(posedge lane_clk) begin
      lane_a[j] <= next_a;
      lane_b[j] <= next_b;
      lane_c[j] <= next_c;
    end
  end

  // ---------------------------------------------------------------------------
  // Ray sideband
  // ---------------------------------------------------------------------------

  logic [ASSEMBLY_STAGE:1][39:0] sideband_stage;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      sideband_valid <= '0;
    end else if (!stall) begin
      sideband_valid <= {sideband_valid[ASSEMBLY_STAGE-1:1], start};
    end
  end

  for (genvar k = 1; k <= ASSEMBLY_STAGE; k++) begin : g_sideband
    logic        stage_clk;
    logic [39:0] value;

    if (k == 1) begin : g_first
      ixu_clock_gate u_gate (
        .clk         (clk),
        .enable      (start & !stall),
        .test_enable (scan_en),
        .gated_clk   (stage_clk)
      );

      always_ff @(posedge stage_clk) begin
        value <= {ray, tmax};
      end
    end else begin : g_next
      ixu_clock_gate u_gate (
        .clk         (clk),
        .enable      (sideband_valid[k-1] & !stall),
        .test_enable (scan_en),
        .gated_clk   (stage_clk)
      );

      always_ff @(posedge stage_clk) begin
        value <= sideband_stage[k-1];
      end
    end

    assign sideband_stage[k] = value;
  end

  assign {sideband_ray, sideband_tmax} = sideband_stage[ASSEMBLY_STAGE];

endmodule
