// =============================================================================
// ixu_regs.sv
// AXI4-Lite control register and event counters
// =============================================================================

module ixu_regs
  import ixu_pkg::*;
(
  input  logic                cfg_clk,
  input  logic                cfg_reset_pin_n,
  input  logic                cfg_reset_n,
  input  logic                core_clk,
  input  logic                core_reset_n,
  input  logic                scan_en,

  input  logic                axi_awvalid,
  output logic                axi_awready,
  input  logic [7:0]          axi_awaddr,
  input  logic                axi_wvalid,
  output logic                axi_wready,
  input  logic [31:0]         axi_wdata,
  input  logic [3:0]          axi_wstrb,
  output logic                axi_bvalid,
  input  logic                axi_bready,
  output logic [1:0]          axi_bresp,
  input  logic                axi_arvalid,
  output logic                axi_arready,
  input  logic [7:0]          axi_araddr,
  output logic                axi_rvalid,
  input  logic                axi_rready,
  output logic [31:0]         axi_rdata,
  output logic [1:0]          axi_rresp,

  input  logic [COUNTERS-1:0] events,
  output logic                entry_enable,
  output logic                exit_enable,
  output logic                cache_enable,
  output logic                invalidate
);

  // ---------------------------------------------------------------------------
  // Write channel (cfg_clk)
  // ---------------------------------------------------------------------------

  logic                write_ready;
  logic                write_accept;
  logic                bvalid_next;
  logic [3:0]          control;
  logic                invalidate_flag;
  logic [COUNTERS-1:0] clear_flags;

  assign axi_awready  = write_ready;
  assign axi_wready   = write_ready;
  assign axi_bresp    = 2'b00;
  assign write_accept = axi_awvalid & axi_wvalid & write_ready;
  assign bvalid_next  = write_accept | (axi_bvalid & !axi_bready);

  // Both readies rise only once address and data are both offered, so the
  // two are always taken in the same cycle.
  always_ff @(posedge cfg_clk) begin
    write_ready <= cfg_reset_pin_n & cfg_reset_n & !bvalid_next & axi_awvalid & axi_wvalid;
  end

  always_ff @(posedge cfg_clk) begin
    if (!cfg_reset_n) begin
      axi_bvalid      <= 1'b0;
      control         <= 4'hF;
      invalidate_flag <= 1'b0;
      clear_flags     <= '0;
    end else begin
      axi_bvalid      <= bvalid_next;
      invalidate_flag <= write_accept & (axi_awaddr == REG_CTRL) & axi_wdata[4];
      if (write_accept && axi_awaddr == REG_CTRL) begin
        control <= axi_wdata[3:0];
      end
      for (int i = 0; i < COUNTERS; i++) begin
        clear_flags[i] <= write_accept & (axi_awaddr == REG_ENTRIES + 8'(4 * i));
      end
    end
  end

  assign entry_enable = control[0];
  assign exit_enable  = control[1];
  assign cache_enable = control[2];

  // ---------------------------------------------------------------------------
  // Read channel (cfg_clk)
  // ---------------------------------------------------------------------------

  logic        read_accept;
  logic        rvalid_next;
  logic [31:0] read_value;
  logic [COUNTERS-1:0][31:0] counter;
  logic        rdata_clk;

  assign axi_rresp   = 2'b00;
  assign read_accept = axi_arvalid & axi_arready;
  assign rvalid_next = read_accept | (axi_rvalid & !axi_rready);

  always_ff @(posedge cfg_clk) begin
    axi_arready <= cfg_reset_pin_n & cfg_reset_n & !rvalid_next;
  end

  always_ff @(posedge cfg_clk) begin
    if (!cfg_reset_n) begin
      axi_rvalid <= 1'b0;
    end else begin
      axi_rvalid <= rvalid_next;
    end
  end

  // Counters are read straight across the synchronous clock boundary
  always_comb begin
    read_value = '0;
    if (axi_araddr == REG_CTRL) begin
      read_value = {28'h0, control};
    end
    for (int i = 0; i < COUNTERS; i++) begin
      if (axi_araddr == REG_ENTRIES + 8'(4 * i)) begin
        read_value = counter[i];
      end
    end
  end

  ixu_clock_gate u_rdata_gate (
    .clk         (cfg_clk),
    .enable      (read_accept),
    .test_enable (scan_en),
    .gated_clk   (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    axi_rdata <= read_value;
  end

  // ---------------------------------------------------------------------------
  // Invalidate pulse (core_clk)
  // ---------------------------------------------------------------------------

  // The flag is high for one cfg_clk cycle, which is two core_clk cycles.
  logic invalidate_seen;

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      invalidate_seen <= 1'b0;
      invalidate      <= 1'b0;
    end else begin
      invalidate_seen <= invalidate_flag;
      invalidate      <= invalidate_flag & !invalidate_seen;
    end
  end

  // ---------------------------------------------------------------------------
  // Event counters (core_clk)
  // ---------------------------------------------------------------------------

  logic [COUNTERS-1:0] events_seen;
  logic                count_enable;

  assign count_enable = control[3];

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      events_seen <= '0;
    end else begin
      events_seen <= events;
    end
  end

  for (genvar i = 0; i < COUNTERS; i++) begin : g_counter
    logic        counter_clk;
    logic        counter_clear;
    logic [31:0] value;

    assign counter_clear = !core_reset_n | clear_flags[i];

    ixu_clock_gate u_gate (
      .clk         (core_clk),
      .enable      (counter_clear | (events_seen[i] & count_enable)),
      .test_enable (scan_en),
      .gated_clk   (counter_clk)
    );

    always_ff @(posedge counter_clk) begin
      value <= counter_clear ? 32'h0 : value + 32'h1;
    end

    assign counter[i] = value;
  end

endmodule
