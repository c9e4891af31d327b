// =============================================================================
// ixu_result.sv
// Result assembly, restore delay, output register and skid buffer
// =============================================================================

module ixu_result
  import ixu_pkg::*;
(
  input  logic                    clk,
  input  logic                    reset_n,
  input  logic                    scan_en,

  input  logic [LANES-1:0]        lane_valid,
  input  logic [LANES-1:0][31:0]  lane_result,

  output logic [1:0]              recip_in_valid,
  output logic [1:0][31:0]        recip_in_x,
  input  logic [1:0]              recip_valid,
  input  logic [1:0][31:0]        recip_result,

  input  logic [ASSEMBLY_STAGE:1] sideband_valid,
  input  logic [7:0]              sideband_ray,
  input  logic [31:0]             sideband_tmax,

  input  logic                    restore_valid,
  input  logic [7:0]              restore_ray,
  input  logic                    restore_empty,
  input  logic                    restore_delayed,
  input  logic [RAY_WIDTH-1:0]    restore_data,

  output logic                    trv_res_valid,
  input  logic                    trv_res_ready,
  output logic [RESULT_WIDTH-1:0] trv_res_data,

  output logic                    stall,
  output logic                    stall_next,
  output logic                    stall_event
);

  localparam int FIRST_ARRIVAL = 1 + LANE_DEPTH;

  // Fields in result order: origin xyz, direction xyz, inverse direction xyz
  localparam int FIELDS = 9;

  function automatic int field_arrival(int field);
    if (field < 3) begin
      return 1 + LANE_DEPTH + (field + 3) / LANES;
    end else if (field < 6) begin
      return 1 + LANE_DEPTH + (field - 3) / LANES;
    end else if (field == 6) begin
      return RECIP_IN_DIR0 + RECIP_DEPTH;
    end else if (field == 7) begin
      return RECIP_IN_DIR1 + RECIP_DEPTH;
    end else begin
      return RECIP_IN_DIR2 + RECIP_DEPTH;
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Stage clock gates
  // ---------------------------------------------------------------------------

  // A register clocked by stage_clk[k] holds a value of the entry that was in
  // sideband stage k in the cycle before.
  logic [ASSEMBLY_STAGE-1:FIRST_ARRIVAL] stage_clk;

  for (genvar k = FIRST_ARRIVAL; k < ASSEMBLY_STAGE; k++) begin : g_stage_gate
    ixu_clock_gate u_gate (
      .clk         (clk),
      .enable      (sideband_valid[k] & !stall),
      .test_enable (scan_en),
      .gated_clk   (stage_clk[k])
    );
  end

  // ---------------------------------------------------------------------------
  // Field delay lines
  // ---------------------------------------------------------------------------

  logic [0:FIELDS-1][31:0] field_source;
  logic [0:FIELDS-1][31:0] field_value;
  logic [31:0]             direction2_value;

  for (genvar f = 0; f < FIELDS; f++) begin : g_field
    localparam int ARRIVAL = field_arrival(f);

    if (f < 3) begin : g_origin
      assign field_source[f] = lane_result[(f + 3) % LANES];
    end else if (f < 6) begin : g_direction
      assign field_source[f] = lane_result[(f - 3) % LANES];
    end else begin : g_inverse
      assign field_source[f] = recip_result[(f == 7) ? 1 : 0];
    end

    if (ARRIVAL == ASSEMBLY_STAGE) begin : g_direct
      assign field_value[f] = field_source[f];
    end else begin : g_delay
      logic [ASSEMBLY_STAGE:ARRIVAL+1][31:0] held;

      for (genvar m = ARRIVAL + 1; m <= ASSEMBLY_STAGE; m++) begin : g_stage
        logic [31:0] value;

        if (m == ARRIVAL + 1) begin : g_capture
          always_ff @(posedge stage_clk[m-1]) begin
            value <= field_source[f];
          end
        end else begin : g_shift
          always_ff @(posedge stage_clk[m-1]) begin
            value <= held[m-1];
          end
        end

        assign held[m] = value;
      end

      assign field_value[f] = held[ASSEMBLY_STAGE];

      // With three lanes dir2 leaves lane 2 together with dir0 and waits one
      // cycle in its first delay stage for reciprocal pipe 0.
      if (f == 5 && ARRIVAL < RECIP_IN_DIR2) begin : g_wait
        assign direction2_value = held[RECIP_IN_DIR2];
      end
    end

    if (f == 5 && ARRIVAL == RECIP_IN_DIR2) begin : g_no_wait
      assign direction2_value = field_source[f];
    end
  end

  // ---------------------------------------------------------------------------
  // Reciprocal pipe inputs
  // ---------------------------------------------------------------------------

  assign recip_in_valid[0] = sideband_valid[RECIP_IN_DIR0] | sideband_valid[RECIP_IN_DIR2];
  assign recip_in_x[0]     = sideband_valid[RECIP_IN_DIR0] ? lane_result[0] : direction2_value;
  assign recip_in_valid[1] = sideband_valid[RECIP_IN_DIR1];
  assign recip_in_x[1]     = lane_result[1 % LANES];

`ifndef SYNTHESIS
  // Lane and reciprocal outputs follow the sideband schedule. The checks wait
  // for a first reset, because a run may start from a random state.
  logic reset_seen;

  initial begin
    reset_seen = 1'b0;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      reset_seen <= 1'b1;
    end
  end

  for (genvar j = 0; j < LANES; j++) begin : g_lane_check
    assert property (@(posedge clk) disable iff (!reset_n || !reset_seen)
                     lane_valid[j] == |sideband_valid[FIRST_ARRIVAL +: PASS_CYCLES]);
  end

  assert property (@(posedge clk) disable iff (!reset_n || !reset_seen)
                   recip_valid[0] == (sideband_valid[RECIP_IN_DIR0 + RECIP_DEPTH]
                                      | sideband_valid[RECIP_IN_DIR2 + RECIP_DEPTH]));

  assert property (@(posedge clk) disable iff (!reset_n || !reset_seen)
                   recip_valid[1] == sideband_valid[RECIP_IN_DIR1 + RECIP_DEPTH]);
`endif

  // ---------------------------------------------------------------------------
  // Restore delay register
  // ---------------------------------------------------------------------------

  logic                    delay_valid;
  logic [RESULT_WIDTH-1:0] delay_data;
  logic                    delay_clk;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      delay_valid <= 1'b0;
    end else if (!stall) begin
      delay_valid <= restore_valid & restore_delayed;
    end
  end

  ixu_clock_gate u_delay_gate (
    .clk         (clk),
    .enable      (restore_valid & restore_delayed & !stall),
    .test_enable (scan_en),
    .gated_clk   (delay_clk)
  );

  always_ff @(posedge delay_clk) begin
    delay_data <= {1'b1, restore_empty, restore_ray, restore_data};
  end

  // ---------------------------------------------------------------------------
  // Result selection
  // ---------------------------------------------------------------------------

  // The slot schedule gives every link cycle to at most one of the three.
  logic                    entry_valid;
  logic                    incoming_valid;
  logic [RESULT_WIDTH-1:0] incoming_data;

  assign entry_valid    = sideband_valid[ASSEMBLY_STAGE];
  assign incoming_valid = !stall & (entry_valid | delay_valid | (restore_valid & !restore_delayed));

  always_comb begin
    if (entry_valid) begin
      incoming_data = {2'b00, sideband_ray, field_value, sideband_tmax};
    end else if (delay_valid) begin
      incoming_data = delay_data;
    end else begin
      incoming_data = {1'b1, restore_empty, restore_ray, restore_data};
    end
  end

  // ---------------------------------------------------------------------------
  // Output register and skid buffer
  // ---------------------------------------------------------------------------

  logic                    output_take;
  logic                    output_clk;
  logic                    skid_clk;
  logic [RESULT_WIDTH-1:0] skid_data;

  // The skid buffer being full is the lockstep stall of the whole pipeline.
  assign output_take = !trv_res_valid | trv_res_ready;
  assign stall_next  = stall ? !trv_res_ready : (incoming_valid & !output_take);
  assign stall_event = trv_res_valid & !trv_res_ready;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      trv_res_valid <= 1'b0;
      stall         <= 1'b0;
    end else begin
      trv_res_valid <= stall | !output_take | incoming_valid;
      stall         <= stall_next;
    end
  end

  ixu_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (stall ? trv_res_ready : (incoming_valid & output_take)),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    trv_res_data <= stall ? skid_data : incoming_data;
  end

  ixu_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (incoming_valid & !output_take),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_data <= incoming_data;
  end

endmodule
