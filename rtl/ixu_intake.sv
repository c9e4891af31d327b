// =============================================================================
// ixu_intake.sv
// Entry and exit intake, store schedule and link slots
// =============================================================================

module ixu_intake
  import ixu_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset_n,
  input  logic                   reset_pin_n,
  input  logic                   scan_en,
  input  logic                   stall,
  input  logic                   stall_next,
  input  logic                   entry_enable,
  input  logic                   exit_enable,

  input  logic                   trv_ent_valid,
  output logic                   trv_ent_ready,
  input  logic [ENTRY_WIDTH-1:0] trv_ent_data,
  input  logic                   trv_ext_valid,
  output logic                   trv_ext_ready,
  input  logic [7:0]             trv_ext_ray,

  input  logic                   hit_stage_free,
  input  logic                   entry_issue,
  output logic                   entry_move,
  output logic [ENTRY_WIDTH-1:0] entry_data,

  output logic                   save_valid,
  output logic [7:0]             save_ray,
  output logic [RAY_WIDTH-1:0]   save_data,
  output logic                   exit_valid,
  output logic [7:0]             exit_ray,
  output logic                   exit_delayed,

  output logic                   entry_event,
  output logic                   exit_event
);

  logic entry_transfer;
  logic exit_transfer;

  assign entry_transfer = trv_ent_valid & trv_ent_ready;
  assign exit_transfer  = trv_ext_valid & trv_ext_ready;
  assign entry_event    = entry_transfer;
  assign exit_event     = exit_transfer;

  // ---------------------------------------------------------------------------
  // Entry intake register
  // ---------------------------------------------------------------------------

  logic intake_valid;
  logic intake_valid_next;
  logic entry_clk;

  assign entry_move        = intake_valid & hit_stage_free & !stall;
  assign intake_valid_next = entry_transfer | (intake_valid & !entry_move);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      intake_valid <= 1'b0;
    end else begin
      intake_valid <= intake_valid_next;
    end
  end

  ixu_clock_gate u_entry_gate (
    .clk         (clk),
    .enable      (entry_transfer),
    .test_enable (scan_en),
    .gated_clk   (entry_clk)
  );

  always_ff @(posedge entry_clk) begin
    entry_data <= trv_ent_data;
  end

  // ---------------------------------------------------------------------------
  // Save schedule and exit gap
  // ---------------------------------------------------------------------------

  // Entries are at least two cycles apart, so the intake register still
  // holds an entry when its save is written two cycles after the transfer.
  logic       fresh;
  logic       fresh_next;
  logic [2:0] pace;
  logic [2:0] pace_next;

  assign fresh_next = stall ? fresh : entry_transfer;

  always_comb begin
    pace_next = pace;
    if (!stall) begin
      if (entry_transfer) begin
        pace_next = 3'(PASS_CYCLES - 1);
      end else if (pace != 3'd0) begin
        pace_next = pace - 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      fresh      <= 1'b0;
      save_valid <= 1'b0;
      pace       <= 3'd0;
    end else begin
      fresh      <= fresh_next;
      save_valid <= stall ? save_valid : fresh;
      pace       <= pace_next;
    end
  end

  assign save_ray  = entry_data[351:344];
  assign save_data = entry_data[RAY_WIDTH-1:0];

  // ---------------------------------------------------------------------------
  // Result link slots
  // ---------------------------------------------------------------------------

  // slot[k] marks link cycle (now + k) as taken. An exit looks only at k = 4
  // and 5, and entries claim LINK_OFFSET - 1 at the edge after their issue,
  // so lower offsets are not kept.
  logic [LINK_OFFSET-1:4] slot;
  logic [LINK_OFFSET-1:4] slot_next;
  logic                   free4_next;
  logic                   free5_next;

  always_comb begin
    slot_next    = {entry_issue, slot[LINK_OFFSET-1:5]};
    slot_next[4] = slot[5] | (exit_transfer & slot[4]);
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      slot <= '0;
    end else if (!stall) begin
      slot <= slot_next;
    end
  end

  assign free4_next = stall ? !slot[4] : !slot_next[4];
  assign free5_next = stall ? !slot[5] : !slot_next[5];

  // ---------------------------------------------------------------------------
  // Exit intake register
  // ---------------------------------------------------------------------------

  logic exit_clk;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      exit_valid <= 1'b0;
    end else if (!stall) begin
      exit_valid <= exit_transfer;
    end
  end

  ixu_clock_gate u_exit_gate (
    .clk         (clk),
    .enable      (exit_transfer),
    .test_enable (scan_en),
    .gated_clk   (exit_clk)
  );

  // A restore whose b+4 link cycle is taken goes through the delay register
  always_ff @(posedge exit_clk) begin
    exit_ray     <= trv_ext_ray;
    exit_delayed <= slot[4];
  end

  // ---------------------------------------------------------------------------
  // Readies
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    trv_ent_ready <= reset_pin_n & reset_n & entry_enable & !stall_next
                     & !intake_valid_next & (pace_next == 3'd0);
    trv_ext_ready <= reset_pin_n & reset_n & exit_enable & !stall_next
                     & !fresh_next & (free4_next | free5_next);
  end

endmodule
