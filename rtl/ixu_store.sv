// =============================================================================
// ixu_store.sv
// Saved-ray store with written bits and read capture
// =============================================================================

module ixu_store
  import ixu_pkg::*;
(
  input  logic                 clk,
  input  logic                 reset_n,
  input  logic                 scan_en,
  input  logic                 stall,

  input  logic                 save_valid,
  input  logic [7:0]           save_ray,
  input  logic [RAY_WIDTH-1:0] save_data,

  input  logic                 read_valid,
  input  logic [7:0]           read_ray,
  input  logic                 read_delayed,

  output logic                 restore_valid,
  output logic [7:0]           restore_ray,
  output logic                 restore_empty,
  output logic                 restore_delayed,
  output logic [RAY_WIDTH-1:0] restore_data,

  output logic                 empty_event
);

  // ---------------------------------------------------------------------------
  // Macro port
  // ---------------------------------------------------------------------------

  logic                 fetch_valid;
  logic [7:0]           fetch_ray;
  logic                 fetch_delayed;
  logic                 fetch_empty;
  logic                 macro_enable;
  logic                 macro_write;
  logic [7:0]           macro_address;
  logic [RAY_WIDTH-1:0] macro_rdata;

  // A stalled cycle reads the fetch stage's slot again, because the macro
  // output is unknown after a cycle without an access. Saves wait for the
  // stall to end, so the repeated read returns the same word.
  always_comb begin
    if (stall) begin
      macro_enable  = fetch_valid;
      macro_write   = 1'b0;
      macro_address = fetch_ray;
    end else begin
      macro_enable  = save_valid | read_valid;
      macro_write   = save_valid;
      macro_address = save_valid ? save_ray : read_ray;
    end
  end

  ixu_sram_256x64 u_ray0 (
    .clk   (clk),
    .ce    (macro_enable),
    .we    (macro_write),
    .addr  (macro_address),
    .wdata (save_data[319:256]),
    .rdata (macro_rdata[319:256])
  );

  ixu_sram_256x64 u_ray1 (
    .clk   (clk),
    .ce    (macro_enable),
    .we    (macro_write),
    .addr  (macro_address),
    .wdata (save_data[255:192]),
    .rdata (macro_rdata[255:192])
  );

  ixu_sram_256x64 u_ray2 (
    .clk   (clk),
    .ce    (macro_enable),
    .we    (macro_write),
    .addr  (macro_address),
    .wdata (save_data[191:128]),
    .rdata (macro_rdata[191:128])
  );

  ixu_sram_256x64 u_ray3 (
    .clk   (clk),
    .ce    (macro_enable),
    .we    (macro_write),
    .addr  (macro_address),
    .wdata (save_data[127:64]),
    .rdata (macro_rdata[127:64])
  );

  ixu_sram_256x64 u_ray4 (
    .clk   (clk),
    .ce    (macro_enable),
    .we    (macro_write),
    .addr  (macro_address),
    .wdata (save_data[63:0]),
    .rdata (macro_rdata[63:0])
  );

  // ---------------------------------------------------------------------------
  // Written bits
  // ---------------------------------------------------------------------------

  logic [255:0] written;
  logic         written_clk;

  ixu_clock_gate u_written_gate (
    .clk         (clk),
    .enable      (!reset_n | (save_valid & !stall)),
    .test_enable (scan_en),
    .gated_clk   (written_clk)
  );

  always_ff @(posedge written_clk) begin
    if (!reset_n) begin
      written <= '0;
    end else begin
      written[save_ray] <= 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // Fetch stage (macro output valid)
  // ---------------------------------------------------------------------------

  logic fetch_clk;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      fetch_valid <= 1'b0;
    end else if (!stall) begin
      fetch_valid <= read_valid;
    end
  end

  ixu_clock_gate u_fetch_gate (
    .clk         (clk),
    .enable      (read_valid & !stall),
    .test_enable (scan_en),
    .gated_clk   (fetch_clk)
  );

  always_ff @(posedge fetch_clk) begin
    fetch_ray     <= read_ray;
    fetch_delayed <= read_delayed;
    fetch_empty   <= !written[read_ray];
  end

  assign empty_event = fetch_valid & fetch_empty & !stall;

  // ---------------------------------------------------------------------------
  // Capture stage
  // ---------------------------------------------------------------------------

  logic capture_clk;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      restore_valid <= 1'b0;
    end else if (!stall) begin
      restore_valid <= fetch_valid;
    end
  end

  ixu_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (fetch_valid & !stall),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  // An empty slot restores as zeros
  always_ff @(posedge capture_clk) begin
    restore_ray     <= fetch_ray;
    restore_delayed <= fetch_delayed;
    restore_empty   <= fetch_empty;
    restore_data    <= fetch_empty ? '0 : macro_rdata;
  end

endmodule
