// =============================================================================
// ixu_tb.sv
// Self-checking top-level testbench of ixu
// =============================================================================

`timescale 1ns/1ps

module ixu_tb;

  import ixu_pkg::*;

  // ===========================================================================
  // Constants
  // ===========================================================================

  localparam int PACE          = 6 / LANES;
  localparam int ENTRY_LATENCY = (LANES == 1) ? 18 : 17;
  localparam int RING          = 256;
  localparam int MAX_ERRORS    = 30;
  localparam int LANE_LINES    = 8192;
  localparam int RECIP_LINES   = 8192;
  localparam int STALL_MARGIN  = 4;
  localparam int SETTLE        = 8;

  localparam logic [31:0] CANONICAL_NAN = 32'h7FC0_0000;
  localparam logic [31:0] NEGATIVE_ZERO = 32'h8000_0000;
  localparam logic [31:0] FLOAT_ONE     = 32'h3F80_0000;
  localparam logic [31:0] SENTINEL      = 32'hFFFF_FFFF;

  localparam logic [7:0] ADDR_CTRL     = 8'h00;
  localparam logic [7:0] ADDR_COUNTERS = 8'h10;

  localparam int COUNT_ENTRIES = 0;
  localparam int COUNT_EXITS   = 1;
  localparam int COUNT_HITS    = 2;
  localparam int COUNT_MISSES  = 3;
  localparam int COUNT_FILLS   = 4;
  localparam int COUNT_EMPTY   = 5;
  localparam int COUNT_STALLS  = 6;
  localparam int COUNT_DROPS   = 7;

  // ===========================================================================
  // Ports and design
  // ===========================================================================

  logic         core_clk      = 1'b0;
  logic         cfg_clk       = 1'b0;
  logic         core_rst_n    = 1'b0;
  logic         cfg_rst_n     = 1'b0;

  logic         trv_ent_valid = 1'b0;
  logic         trv_ent_ready;
  logic [351:0] trv_ent_data  = '0;
  logic         trv_ext_valid = 1'b0;
  logic         trv_ext_ready;
  logic [7:0]   trv_ext_ray   = '0;
  logic         trv_res_valid;
  logic         trv_res_ready = 1'b0;
  logic [329:0] trv_res_data;

  logic         fil_req_valid;
  logic         fil_req_ready = 1'b0;
  logic [23:0]  fil_req_inst;
  logic         fil_rsp_valid = 1'b0;
  logic         fil_rsp_ready;
  logic [407:0] fil_rsp_data  = '0;

  logic         axi_awvalid   = 1'b0;
  logic         axi_awready;
  logic [7:0]   axi_awaddr    = '0;
  logic         axi_wvalid    = 1'b0;
  logic         axi_wready;
  logic [31:0]  axi_wdata     = '0;
  logic [3:0]   axi_wstrb     = '0;
  logic         axi_bvalid;
  logic         axi_bready    = 1'b0;
  logic [1:0]   axi_bresp;
  logic         axi_arvalid   = 1'b0;
  logic         axi_arready;
  logic [7:0]   axi_araddr    = '0;
  logic         axi_rvalid;
  logic         axi_rready    = 1'b0;
  logic [31:0]  axi_rdata;
  logic [1:0]   axi_rresp;

  logic         scan_en       = 1'b0;
  logic [7:0]   scan_in       = '0;
  logic [7:0]   scan_out;

  ixu dut (.*);

  // ===========================================================================
  // Records
  // ===========================================================================

  typedef struct {
    logic [351:0] data;
    int           cycle;
    bit           resolved;
    bit           waiting;
    bit           hit;
    int           resolved_cycle;
    logic [329:0] expected;
  } entry_record_t;

  typedef struct {
    logic [329:0] expected;
    int           cycle;
  } restore_record_t;

  typedef struct {
    logic [351:0] data;
    int           earliest;
  } entry_offer_t;

  typedef struct {
    logic [7:0] ray;
    int         earliest;
  } exit_offer_t;

  typedef struct {
    logic [407:0] data;
    int           due;
  } fill_job_t;

  typedef struct {
    int          id;
    logic [7:0]  addr;
    logic [31:0] data;
    logic [3:0]  strb;
    int          address_delay;
    int          data_delay;
    int          response_delay;
  } axi_op_t;

  // ===========================================================================
  // State
  // ===========================================================================

  // Run control
  string test_name   = "workload";
  int    seed        = 1;
  real   period_ns   = 0.9;
  int    cycle       = 0;
  int    cfg_cycle   = 0;
  int    cycle_limit = 150000;
  int    error_count = 0;
  bit    seeded      = 1'b0;
  bit    trace       = 1'b0;

  // Reset requests and pin history
  bit low_before_start   = 1'b1;
  bit core_reset_request = 1'b1;
  bit cfg_reset_request  = 1'b1;
  bit core_pin_low [RING];
  bit cfg_pin_low  [RING];
  int core_fall_cycle = 0;
  int core_rise_cycle = -100;
  int cfg_fall_cycle  = 0;
  int cfg_rise_cycle  = -100;
  int last_cfg_step   = 0;

  // Traversal offers
  entry_offer_t entry_offers [$];
  exit_offer_t  exit_offers  [$];
  bit           entry_offering   = 1'b0;
  bit           exit_offering    = 1'b0;
  int           exit_offer_since = 0;
  bit           auto_entry       = 1'b0;
  bit           auto_exit        = 1'b0;
  int           auto_entry_pct   = 100;
  int           auto_exit_pct    = 100;
  logic [23:0]  auto_pool [$];
  int           auto_ray_low     = 0;
  int           auto_ray_high    = 63;

  // Result link policy: 0 always ready, 1 random, 2 random stretches
  int result_ready_mode = 0;
  int result_ready_pct  = 100;
  int stretch_left      = 0;
  bit stretch_level     = 1'b1;

  // Scoreboards
  entry_record_t   entry_board   [$];
  restore_record_t restore_board [$];
  int              resolve_index = 0;

  // Cache and store models
  bit           cache_valid  [256];
  logic [15:0]  cache_tag    [256];
  logic [383:0] cache_matrix [256];
  bit           store_written [256];
  logic [319:0] store_data    [256];

  // Fill source and outstanding request
  logic [383:0] memory_matrices [int];
  fill_job_t    fill_jobs   [$];
  logic [407:0] fill_inject [$];
  bit           fill_outstanding      = 1'b0;
  logic [23:0]  fill_outstanding_id   = '0;
  bit           fill_stale            = 1'b0;
  bit           fill_request_expected = 1'b0;
  bit           response_active       = 1'b0;
  logic [407:0] response_data         = '0;
  int           fill_release          = -1;
  bit           fill_request_block    = 1'b0;
  int           fill_request_pct      = 100;
  int           fill_latency_low      = 1;
  int           fill_latency_high     = 4;
  int           fill_requests_seen    = 0;
  int           fill_outstanding_cycle = 0;

  // Schedule model: the hit stage, the fill receive register, the link
  // slots and the output register with its skid buffer, in core_clk cycles
  localparam int HIT_EMPTY  = 0;
  localparam int HIT_LOOKUP = 1;
  localparam int HIT_WAIT   = 2;
  localparam int HIT_BUSY   = 3;

  bit           core_known        = 1'b1;
  bit           cfg_known         = 1'b1;
  bit           frozen            = 1'b0;
  bit           frozen_next       = 1'b0;
  int           pipe_time         = 0;
  int           hit_state         = HIT_EMPTY;
  int           issue_time        = 0;
  bit           lookup_valid      = 1'b0;
  bit           receive_valid     = 1'b0;
  bit           receive_pending   = 1'b0;
  int           receive_cycle     = 0;
  bit           receive_expected  = 1'b0;
  logic [407:0] receive_data      = '0;
  bit           link_claimed [RING];
  int           link_kind    [RING];
  bit           out_valid         = 1'b0;
  int           out_kind          = 0;
  bit           skid_valid        = 1'b0;
  int           skid_kind         = 0;
  bit           entry_gap         = 1'b0;
  bit           entry_gap_next    = 1'b0;
  bit           frozen_seen  [RING];
  logic [3:0]   ctrl_history [RING];
  bit           rsp_ready_expected = 1'b0;
  int           invalidate_cycle  = -1;
  bit           issue_seen   [RING];
  bit           hit_check_seen [RING];
  int           race_offsets [int];
  int           hit_offsets  [int];

  // Registers and counters
  logic [3:0]  ctrl_model        = 4'hF;
  int          ctrl_change_cycle = 0;
  int unsigned counter_model [8];

  // AXI master
  axi_op_t      write_queue [$];
  axi_op_t      read_queue  [$];
  axi_op_t      write_op;
  axi_op_t      read_op;
  int           axi_next_id   = 1;
  bit           axi_complete [int];
  bit           axi_aborted  [int];
  logic [31:0]  axi_result   [int];
  int           axi_taken    [int];
  bit           write_active  = 1'b0;
  bit           address_done  = 1'b0;
  bit           data_done     = 1'b0;
  bit           write_waiting = 1'b0;
  int           write_age     = 0;
  int           b_seen        = 0;
  bit           read_active   = 1'b0;
  bit           read_waiting  = 1'b0;
  int           read_age      = 0;
  int           r_seen        = 0;

  // Previous-cycle samples
  bit           prev_res_valid  = 1'b0;
  bit           prev_res_ready  = 1'b0;
  logic [329:0] prev_res_data   = '0;
  bit           prev_req_valid  = 1'b0;
  bit           prev_req_ready  = 1'b0;
  logic [23:0]  prev_req_inst   = '0;
  bit           prev_entry_xfer = 1'b0;
  bit           prev_bvalid     = 1'b0;
  bit           prev_bready     = 1'b0;
  logic [1:0]   prev_bresp      = '0;
  bit           prev_rvalid     = 1'b0;
  bit           prev_rready     = 1'b0;
  logic [31:0]  prev_rdata      = '0;
  logic [1:0]   prev_rresp      = '0;

  // Link history for latency and refusal checks
  bit link_new     [RING];
  int link_source  [RING];
  bit stall_seen   [RING];
  bit entry_seen   [RING];
  bit exit_refused [RING];
  bit exit_enabled [RING];
  int last_stall_cycle = -1000;

  // Statistics
  int  prev_entry_show       = -1;
  int  max_entry_latency     = 0;
  int  uncontended_hits      = 0;
  int  max_restore_latency   = 0;
  int  restores_measured     = 0;
  int  restores_late         = 0;
  int  max_exit_wait         = 0;
  int  entries_transferred   = 0;
  int  exits_transferred     = 0;
  int  results_delivered     = 0;
  int  last_entry_cycle      = -1;
  int  last_exit_cycle       = -1;
  int  last_request_show     = -1;
  int  last_progress         = 0;
  int  window_start          = -1;
  int  window_end            = -1;
  int  window_entries        = 0;
  int  window_exits          = 0;
  bit  core_quiet            = 1'b0;

  // Vector files
  logic [31:0] lane_words  [LANE_LINES * 8];
  logic [31:0] recip_words [RECIP_LINES * 2];
  int          lane_count  = 0;
  int          recip_count = 0;

  // ===========================================================================
  // Clocks
  // ===========================================================================

  // cfg_clk toggles on every core_clk rising edge, so it rises with every
  // second one and both share the first edge.
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.9;
    forever begin
      #(period_ns / 2.0);
      core_clk = 1'b1;
      cfg_clk  = ~cfg_clk;
      #(period_ns / 2.0);
      core_clk = 1'b0;
    end
  end

  // ===========================================================================
  // Small helpers
  // ===========================================================================

  function automatic int slot(input int c);
    return ((c % RING) + RING) % RING;
  endfunction

  function automatic bit core_low(input int c);
    if (c <= 0)
      return low_before_start;
    return core_pin_low[slot(c)];
  endfunction

  function automatic bit cfg_low(input int j);
    if (j <= 0)
      return low_before_start;
    return cfg_pin_low[slot(j)];
  endfunction

  function automatic bit ctrl_settled();
    return (cycle - ctrl_change_cycle > SETTLE) && !cfg_reset_request && cfg_known;
  endfunction

  function automatic string counter_name(input int index);
    case (index)
      COUNT_ENTRIES: return "ENTRIES";
      COUNT_EXITS:   return "EXITS";
      COUNT_HITS:    return "HITS";
      COUNT_MISSES:  return "MISSES";
      COUNT_FILLS:   return "FILLS";
      COUNT_EMPTY:   return "EMPTY";
      COUNT_STALLS:  return "STALLS";
      default:       return "DROPS";
    endcase
  endfunction

  function automatic string field_name(input int word);
    case (word)
      0: return "origin x";
      1: return "origin y";
      2: return "origin z";
      3: return "direction x";
      4: return "direction y";
      5: return "direction z";
      6: return "inverse x";
      7: return "inverse y";
      8: return "inverse z";
      default: return "tmax";
    endcase
  endfunction

  function automatic void finish_run();
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", error_count);
    $finish;
  endfunction

  function automatic void fail(input string message);
    error_count++;
    if (error_count <= MAX_ERRORS)
      $display("ERROR cycle %0d (%0.3f ns): %s", cycle, $realtime, message);
    if (error_count == MAX_ERRORS) begin
      $display("too many errors, run stopped");
      finish_run();
    end
  endfunction

  // Level checks report the first cycle of each episode only
  int level_fail_last [16];

  function automatic void fail_level(input int key, input int spacing, input string message);
    if (cycle - level_fail_last[key] > spacing)
      fail(message);
    level_fail_last[key] = cycle;
  endfunction

  function automatic void note(input string message);
    if (trace)
      $display("cycle %0d: %s", cycle, message);
  endfunction

  function automatic void count_event(input int index);
    if (ctrl_model[3])
      counter_model[index]++;
  endfunction

  // ===========================================================================
  // Number format model
  // ===========================================================================

  function automatic bit is_nan(input logic [31:0] x);
    return x[30:23] == 8'hFF && x[22:0] != 0;
  endfunction

  function automatic bit is_inf(input logic [31:0] x);
    return x[30:23] == 8'hFF && x[22:0] == 0;
  endfunction

  // Subnormal inputs count as zeros
  function automatic bit is_zero(input logic [31:0] x);
    return x[30:23] == 8'h00;
  endfunction

  // The sum is held exactly with the least significant bit at 2^-298.
  function automatic logic [31:0] lane_op(input logic [31:0] a0, input logic [31:0] a1,
                                          input logic [31:0] a2, input logic [31:0] b0,
                                          input logic [31:0] b1, input logic [31:0] b2,
                                          input logic [31:0] c);
    logic [31:0]         a [3];
    logic [31:0]         b [3];
    logic signed [599:0] sum;
    logic [599:0]        term;
    logic [599:0]        magnitude;
    logic [599:0]        remainder;
    logic [599:0]        half;
    logic [47:0]         product;
    logic [24:0]         mantissa;
    bit                  positive_inf;
    bit                  negative_inf;
    bit                  all_negative_zero;
    bit                  sign;
    int                  msb;
    int                  shift;
    int                  exponent;

    a[0] = a0;
    a[1] = a1;
    a[2] = a2;
    b[0] = b0;
    b[1] = b1;
    b[2] = b2;

    // NaN inputs
    if (is_nan(a0) || is_nan(a1) || is_nan(a2) || is_nan(b0) || is_nan(b1) || is_nan(b2) || is_nan(c))
      return CANONICAL_NAN;

    // Products
    positive_inf      = 1'b0;
    negative_inf      = 1'b0;
    all_negative_zero = 1'b1;
    sum               = '0;
    for (int k = 0; k < 3; k++) begin
      sign = a[k][31] ^ b[k][31];
      if (is_inf(a[k]) || is_inf(b[k])) begin
        if (is_zero(a[k]) || is_zero(b[k]))
          return CANONICAL_NAN;
        if (sign)
          negative_inf = 1'b1;
        else
          positive_inf = 1'b1;
        all_negative_zero = 1'b0;
      end else if (is_zero(a[k]) || is_zero(b[k])) begin
        if (!sign)
          all_negative_zero = 1'b0;
      end else begin
        all_negative_zero = 1'b0;
        product = {24'b0, 1'b1, a[k][22:0]} * {24'b0, 1'b1, b[k][22:0]};
        term = '0;
        term[47:0] = product;
        term = term << (int'(a[k][30:23]) + int'(b[k][30:23]) - 2);
        if (sign)
          sum = sum - term;
        else
          sum = sum + term;
      end
    end

    // Offset
    if (is_inf(c)) begin
      if (c[31])
        negative_inf = 1'b1;
      else
        positive_inf = 1'b1;
      all_negative_zero = 1'b0;
    end else if (is_zero(c)) begin
      if (!c[31])
        all_negative_zero = 1'b0;
    end else begin
      all_negative_zero = 1'b0;
      term = '0;
      term[23:0] = {1'b1, c[22:0]};
      term = term << (int'(c[30:23]) + 148);
      if (c[31])
        sum = sum - term;
      else
        sum = sum + term;
    end

    // Infinities
    if (positive_inf && negative_inf)
      return CANONICAL_NAN;
    if (positive_inf)
      return 32'h7F80_0000;
    if (negative_inf)
      return 32'hFF80_0000;

    // Exact zero
    if (sum == 0)
      return all_negative_zero ? NEGATIVE_ZERO : 32'h0000_0000;

    // Round once, nearest even
    sign      = sum[599];
    magnitude = sign ? -sum : sum;
    msb       = 599;
    while (msb >= 31 && magnitude[msb -: 32] == 0)
      msb -= 32;
    while (!magnitude[msb])
      msb--;
    if (msb > 23) begin
      shift     = msb - 23;
      mantissa  = 25'(magnitude >> shift);
      remainder = magnitude & ((600'b1 << shift) - 600'b1);
      half      = 600'b1 << (shift - 1);
      if (remainder > half || (remainder == half && mantissa[0]))
        mantissa = mantissa + 25'd1;
      if (mantissa[24]) begin
        mantissa = mantissa >> 1;
        shift    = shift + 1;
      end
    end else begin
      shift    = msb - 23;
      mantissa = 25'(magnitude << (23 - msb));
    end
    exponent = shift + 23 - 298;
    if (exponent >= 128)
      return {sign, 8'hFF, 23'b0};
    if (exponent < -126)
      return {sign, 31'b0};
    return {sign, 8'(exponent + 127), mantissa[22:0]};
  endfunction

  function automatic logic [31:0] recip_op(input logic [31:0] x);
    longint fraction;
    longint biased_in;
    longint index;
    longint step;
    longint table_a;
    longint table_b;
    longint y0;
    longint significand;
    longint product;
    longint error;
    longint error_top;
    longint y1;
    longint rounded;
    longint biased;

    if (is_nan(x))
      return CANONICAL_NAN;
    if (is_inf(x))
      return {x[31], 31'b0};
    if (is_zero(x))
      return {x[31], 8'hFF, 23'b0};

    fraction    = longint'(x[22:0]);
    biased_in   = longint'(x[30:23]);
    index       = fraction >> 17;
    step        = (fraction >> 9) & 255;
    table_a     = ((longint'(1) << 23) + 64 + index) / (128 + 2 * index);
    table_b     = ((longint'(1) << 23) + (64 + index) * (65 + index)) / (2 * (64 + index) * (65 + index));
    y0          = table_a - ((table_b * step) >> 8);
    significand = (longint'(1) << 23) + fraction;
    product     = significand * y0;
    error       = product - (longint'(1) << 39);
    error_top   = error >>> 11;
    y1          = y0 * (longint'(1) << 28) - y0 * error_top;
    rounded     = (y1 + (longint'(1) << 19)) >>> 20;

    if (rounded == (longint'(1) << 24)) begin
      biased   = 254 - biased_in;
      fraction = 0;
    end else begin
      biased   = 253 - biased_in;
      fraction = rounded & 64'h7F_FFFF;
    end
    if (biased <= 0)
      return {x[31], 31'b0};
    return {x[31], 8'(biased), 23'(fraction)};
  endfunction

  function automatic logic [31:0] matrix_element(input logic [383:0] matrix, input int row,
                                                 input int column);
    return matrix[383 - 32 * (4 * row + column) -: 32];
  endfunction

  function automatic logic [329:0] entry_result(input logic [351:0] entry, input logic [383:0] matrix);
    logic [31:0] origin    [3];
    logic [31:0] direction [3];
    logic [31:0] object_origin    [3];
    logic [31:0] object_direction [3];
    logic [31:0] inverse          [3];

    for (int k = 0; k < 3; k++) begin
      origin[k]    = entry[319 - 32 * k -: 32];
      direction[k] = entry[223 - 32 * k -: 32];
    end
    for (int k = 0; k < 3; k++) begin
      object_origin[k] = lane_op(matrix_element(matrix, k, 0), matrix_element(matrix, k, 1),
                                 matrix_element(matrix, k, 2), origin[0], origin[1], origin[2],
                                 matrix_element(matrix, k, 3));
      object_direction[k] = lane_op(matrix_element(matrix, k, 0), matrix_element(matrix, k, 1),
                                    matrix_element(matrix, k, 2), direction[0], direction[1],
                                    direction[2], NEGATIVE_ZERO);
      inverse[k] = recip_op(object_direction[k]);
    end
    return {1'b0, 1'b0, entry[351:344],
            object_origin[0], object_origin[1], object_origin[2],
            object_direction[0], object_direction[1], object_direction[2],
            inverse[0], inverse[1], inverse[2], entry[31:0]};
  endfunction

  // ===========================================================================
  // Stimulus generators
  // ===========================================================================

  function automatic logic [31:0] random_float(input int low_exponent, input int high_exponent);
    return {1'($urandom), 8'($urandom_range(high_exponent, low_exponent)), 23'($urandom)};
  endfunction

  function automatic logic [31:0] special_float();
    logic sign;
    sign = 1'($urandom);
    case ($urandom_range(15, 0))
      0:       return {sign, 31'b0};
      1:       return {sign, 8'hFF, 23'b0};
      2:       return CANONICAL_NAN;
      3:       return {sign, 8'hFF, 1'b0, 22'($urandom) | 22'd1};
      4:       return {sign, 8'h00, 23'($urandom) | 23'd1};
      5:       return {sign, 31'h7F7F_FFFF};
      6:       return {sign, 8'h01, 23'($urandom)};
      7:       return {sign, FLOAT_ONE[30:0]};
      8:       return random_float(220, 254);
      9:       return random_float(1, 30);
      10:      return {sign, 8'($urandom_range(140, 110)), 23'b0};
      default: return random_float(110, 145);
    endcase
  endfunction

  function automatic logic [383:0] random_matrix();
    logic [383:0] matrix;
    for (int row = 0; row < 3; row++)
      for (int column = 0; column < 4; column++)
        matrix[383 - 32 * (4 * row + column) -: 32] =
          (column == 3) ? random_float(118, 134) : random_float(116, 128);
    return matrix;
  endfunction

  function automatic logic [351:0] make_entry(input logic [7:0] ray, input logic [23:0] instance_id);
    logic [351:0] entry;
    entry[351:344] = ray;
    entry[343:320] = instance_id;
    for (int k = 0; k < 3; k++) begin
      entry[319 - 32 * k -: 32] = random_float(118, 136);
      entry[223 - 32 * k -: 32] = random_float(120, 130);
      entry[127 - 32 * k -: 32] = 32'($urandom);
    end
    entry[31:0] = 32'($urandom);
    return entry;
  endfunction

  function automatic logic [383:0] memory_matrix(input logic [23:0] instance_id);
    if (!memory_matrices.exists(int'(instance_id)))
      memory_matrices[int'(instance_id)] = random_matrix();
    return memory_matrices[int'(instance_id)];
  endfunction

  // ===========================================================================
  // Core-side model
  // ===========================================================================

  function automatic void claim_link(input int link_time, input int kind);
    if (link_claimed[slot(link_time)])
      fail($sformatf("link cycle %0d claimed twice", link_time));
    link_claimed[slot(link_time)] = 1'b1;
    link_kind[slot(link_time)]    = kind;
  endfunction

  // The entry in the hit stage is issued with its matrix in this cycle
  function automatic void issue_entry(input logic [383:0] matrix, input bit hit);
    entry_board[resolve_index].resolved       = 1'b1;
    entry_board[resolve_index].waiting        = 1'b0;
    entry_board[resolve_index].hit            = hit;
    entry_board[resolve_index].resolved_cycle = cycle;
    entry_board[resolve_index].expected       = entry_result(entry_board[resolve_index].data, matrix);
    resolve_index++;
    hit_state  = HIT_BUSY;
    issue_time = pipe_time;
    claim_link(pipe_time + ENTRY_LATENCY - 2, 0);
  endfunction

  function automatic void hit_check(input bit cache_enable);
    logic [23:0] instance_id;
    logic [7:0]  index;
    instance_id = entry_board[resolve_index].data[343:320];
    index       = instance_id[7:0];
    hit_check_seen[slot(cycle)] = 1'b1;
    if (invalidate_cycle >= 0 && cycle - invalidate_cycle >= 0 && cycle - invalidate_cycle <= 3)
      hit_offsets[cycle - invalidate_cycle]++;
    note($sformatf("lookup of instance %h: %s", instance_id,
                   (cache_enable && lookup_valid && cache_tag[index] == instance_id[23:8]) ? "hit" : "miss"));
    if (cache_enable && lookup_valid && cache_tag[index] == instance_id[23:8]) begin
      count_event(COUNT_HITS);
      issue_entry(cache_matrix[index], 1'b1);
    end else begin
      count_event(COUNT_MISSES);
      entry_board[resolve_index].waiting = 1'b1;
      fill_request_expected = 1'b1;
      hit_state = HIT_WAIT;
    end
  endfunction

  // A response in the receive register is used or dropped in the first
  // cycle that no stall freezes.
  function automatic void answer_response(input bit invalidate_now, input bit cache_enable);
    logic [23:0] instance_id;
    logic [7:0]  index;
    int          offset;
    instance_id   = receive_data[407:384];
    index         = instance_id[7:0];
    receive_valid = 1'b0;
    if (!(receive_expected && fill_outstanding && instance_id == fill_outstanding_id)) begin
      note($sformatf("fill response %h dropped", instance_id));
      count_event(COUNT_DROPS);
      return;
    end

    fill_outstanding = 1'b0;
    offset = invalidate_cycle - receive_cycle;
    if (invalidate_cycle >= 0 && offset >= -4 && offset <= 4)
      race_offsets[(fill_stale || invalidate_now) ? offset : 100 + offset]++;
    if (fill_stale || invalidate_now) begin
      note($sformatf("fill response %h stale", instance_id));
      count_event(COUNT_DROPS);
      fill_stale            = 1'b0;
      fill_request_expected = 1'b1;
      return;
    end

    note($sformatf("fill response %h used", instance_id));
    count_event(COUNT_FILLS);
    if (hit_state != HIT_WAIT) begin
      fail($sformatf("fill response %h matches, but no entry waits for it", instance_id));
      return;
    end
    if (cache_enable) begin
      cache_valid[index]  = 1'b1;
      cache_tag[index]    = instance_id[23:8];
      cache_matrix[index] = receive_data[383:0];
    end
    issue_entry(receive_data[383:0], 1'b0);
  endfunction

  // One core_clk cycle of the hit stage, the receive register, the link
  // slots and the output register, after the cycle's transfers are known.
  function automatic void schedule_step(input int c);
    bit invalidate_now;
    bit cache_enable;
    bit last_issue;
    bit free;
    bit moved;
    bit incoming;
    bit take;
    int incoming_kind;
    int intake;

    invalidate_now = c == invalidate_cycle;
    cache_enable   = ctrl_model[2];
    issue_seen[slot(c)]     = 1'b0;
    hit_check_seen[slot(c)] = 1'b0;
    if (invalidate_now)
      for (int back = 1; back <= 3; back++)
        if (hit_check_seen[slot(c - back)])
          hit_offsets[-back]++;

    if (!frozen) begin
      last_issue = hit_state == HIT_BUSY && pipe_time == issue_time + PASS_CYCLES - 1;
      free       = hit_state == HIT_EMPTY || last_issue;
      issue_seen[slot(c)] = hit_state == HIT_BUSY && pipe_time - issue_time < PASS_CYCLES;

      // Hit stage and receive register
      if (hit_state == HIT_LOOKUP)
        hit_check(cache_enable);
      if (receive_valid)
        answer_response(invalidate_now, cache_enable);
      if (hit_state == HIT_BUSY && issue_time == pipe_time)
        issue_seen[slot(c)] = 1'b1;

      // Move from the intake register
      intake = resolve_index + ((hit_state == HIT_LOOKUP || hit_state == HIT_WAIT) ? 1 : 0);
      moved  = 1'b0;
      if (free && intake < entry_board.size() && entry_board[intake].cycle < c) begin
        if (intake != resolve_index)
          fail("model: entry moved past the hit stage");
        lookup_valid = cache_valid[entry_board[intake].data[327:320]] && !invalidate_now;
        hit_state    = HIT_LOOKUP;
        moved        = 1'b1;
      end
      if (!moved && last_issue)
        hit_state = HIT_EMPTY;

      // Output register and skid buffer
      incoming      = link_claimed[slot(pipe_time + 1)];
      incoming_kind = link_kind[slot(pipe_time + 1)];
      link_claimed[slot(pipe_time + 1)] = 1'b0;
      take = !out_valid || trv_res_ready;
      frozen_next = 1'b0;
      if (incoming && take) begin
        out_valid = 1'b1;
        out_kind  = incoming_kind;
      end else if (incoming) begin
        skid_valid  = 1'b1;
        skid_kind   = incoming_kind;
        frozen_next = 1'b1;
      end else if (take) begin
        out_valid = 1'b0;
      end
      pipe_time++;
    end else begin
      if (hit_state == HIT_LOOKUP && invalidate_now)
        lookup_valid = 1'b0;
      frozen_next = !trv_res_ready;
      if (trv_res_ready) begin
        out_kind   = skid_kind;
        skid_valid = 1'b0;
      end
    end

    // The invalidate clears the valid bits at the end of its cycle and marks
    // the outstanding request stale, one taken in this cycle included.
    if (invalidate_now) begin
      note("invalidate reaches the core");
      foreach (cache_valid[i])
        cache_valid[i] = 1'b0;
      if (fill_outstanding)
        fill_stale = 1'b1;
    end
    if (receive_pending) begin
      receive_valid   = 1'b1;
      receive_pending = 1'b0;
    end
  endfunction

  function automatic void flush_core();
    entry_board.delete();
    restore_board.delete();
    resolve_index = 0;
    foreach (cache_valid[i])
      cache_valid[i] = 1'b0;
    foreach (store_written[i])
      store_written[i] = 1'b0;
    foreach (link_claimed[i])
      link_claimed[i] = 1'b0;
    fill_outstanding      = 1'b0;
    fill_stale            = 1'b0;
    fill_request_expected = 1'b0;
    receive_valid         = 1'b0;
    receive_pending       = 1'b0;
    hit_state             = HIT_EMPTY;
    frozen_next           = 1'b0;
    out_valid             = 1'b0;
    skid_valid            = 1'b0;
    entry_gap             = 1'b0;
    entry_gap_next        = 1'b0;
    foreach (counter_model[i])
      counter_model[i] = 0;
    prev_entry_show = -1;
    core_known      = 1'b1;
  endfunction

  function automatic void accept_exit(input int c);
    restore_record_t record;
    logic [7:0]      ray;
    ray = trv_ext_ray;
    record.cycle = c;
    if (store_written[ray]) begin
      record.expected = {1'b1, 1'b0, ray, store_data[ray]};
    end else begin
      record.expected = {1'b1, 1'b1, ray, 320'b0};
      count_event(COUNT_EMPTY);
    end
    count_event(COUNT_EXITS);
    note($sformatf("exit ray %0d, %s", ray, store_written[ray] ? "saved" : "empty"));
    restore_board.push_back(record);
    exits_transferred++;
    last_exit_cycle = c;
    if (c - exit_offer_since > max_exit_wait)
      max_exit_wait = c - exit_offer_since;
    if (c >= window_start && c < window_end)
      window_exits++;

    // Link cycle b+4, or b+5 when b+4 is claimed
    if (frozen)
      fail("exit taken while the pipeline is frozen");
    else if (!link_claimed[slot(pipe_time + 4)])
      claim_link(pipe_time + 4, 1);
    else if (!link_claimed[slot(pipe_time + 5)])
      claim_link(pipe_time + 5, 1);
    else
      fail($sformatf("exit taken with link cycles %0d and %0d both claimed", c + 4, c + 5));
  endfunction

  function automatic void accept_entry(input int c);
    entry_record_t record;
    record.data     = trv_ent_data;
    record.cycle    = c;
    record.resolved = 1'b0;
    record.waiting  = 1'b0;
    record.hit      = 1'b0;
    record.resolved_cycle = c;
    record.expected = '0;
    store_data[trv_ent_data[351:344]]    = trv_ent_data[319:0];
    store_written[trv_ent_data[351:344]] = 1'b1;
    count_event(COUNT_ENTRIES);
    note($sformatf("entry ray %0d instance %h", trv_ent_data[351:344], trv_ent_data[343:320]));
    if (frozen)
      fail("entry taken while the pipeline is frozen");
    entry_board.push_back(record);
    entries_transferred++;
    last_entry_cycle = c;
    if (c >= window_start && c < window_end)
      window_entries++;
  endfunction

  // A response waits in the receive register for the next unfrozen cycle. It
  // can answer only a request taken in an earlier cycle.
  function automatic void fill_response_taken(input logic [407:0] data, input bit expected, input int c);
    note($sformatf("fill response %h taken (outstanding %b %h, stale %b)", data[407:384], fill_outstanding,
                   fill_outstanding_id, fill_stale));
    receive_pending  = 1'b1;
    receive_expected = expected;
    receive_data     = data;
    receive_cycle    = c;
  endfunction

  // ===========================================================================
  // Core-side checks
  // ===========================================================================

  function automatic void report_mismatch(input string kind, input int source_cycle,
                                          input logic [329:0] expected);
    string text;
    text = $sformatf("%s result of ray %0d (transfer cycle %0d) differs:", kind,
                     expected[327:320], source_cycle);
    if (trv_res_data[329:320] !== expected[329:320])
      text = {text, $sformatf(" kind/empty/ray expected %h seen %h;", expected[329:320],
                              trv_res_data[329:320])};
    for (int word = 0; word < 10; word++)
      if (trv_res_data[319 - 32 * word -: 32] !== expected[319 - 32 * word -: 32])
        text = {text, $sformatf(" %s expected %h seen %h;", field_name(word),
                                expected[319 - 32 * word -: 32], trv_res_data[319 - 32 * word -: 32])};
    fail(text);
  endfunction

  function automatic void check_entry_result(input int c, input bit fresh);
    entry_record_t record;
    int            latency;
    bit            uncontended;
    logic [7:0]    index;
    if (entry_board.size() == 0) begin
      fail($sformatf("entry result with no entry in flight: %h", trv_res_data));
      return;
    end
    record = entry_board[0];
    if (!record.resolved) begin
      fail($sformatf("entry result for ray %0d (transfer cycle %0d) came while the model waits for its fill: %h",
                     record.data[351:344], record.cycle, trv_res_data));
      return;
    end
    if (trv_res_data !== record.expected)
      report_mismatch("entry", record.cycle, record.expected);

    // Latency and spacing
    if (fresh) begin
      latency = c - record.cycle;
      if (latency < ENTRY_LATENCY)
        fail($sformatf("entry of ray %0d came back after %0d cycles, below %0d",
                       record.data[351:344], latency, ENTRY_LATENCY));
      if (last_stall_cycle < record.cycle - STALL_MARGIN) begin
        if (prev_entry_show >= 0 && c - prev_entry_show < PACE)
          fail($sformatf("entry results %0d cycles apart, pace is %0d", c - prev_entry_show, PACE));
        uncontended = record.hit &&
                      (prev_entry_show < 0 || prev_entry_show <= record.cycle + ENTRY_LATENCY - PACE);
        if (uncontended) begin
          if (latency != ENTRY_LATENCY)
            fail($sformatf("uncontended hit of ray %0d (transfer cycle %0d) took %0d cycles, expected %0d",
                           record.data[351:344], record.cycle, latency, ENTRY_LATENCY));
          if (latency > max_entry_latency)
            max_entry_latency = latency;
          uncontended_hits++;
        end
      end
      prev_entry_show = c;
    end

    if (trv_res_ready) begin
      note($sformatf("entry result ray %0d", record.data[351:344]));
      void'(entry_board.pop_front());
      resolve_index--;
      results_delivered++;
    end
  endfunction

  function automatic void check_restore_result(input int c, input bit fresh);
    restore_record_t record;
    int              latency;
    if (restore_board.size() == 0) begin
      fail($sformatf("restore with no exit in flight: %h", trv_res_data));
      return;
    end
    record = restore_board[0];
    if (trv_res_data !== record.expected)
      report_mismatch("restore", record.cycle, record.expected);
    if (fresh) begin
      link_source[slot(c)] = record.cycle;
      latency = c - record.cycle;
      if (latency < 4)
        fail($sformatf("restore of ray %0d came back after %0d cycles", record.expected[327:320], latency));
      if (last_stall_cycle < record.cycle - STALL_MARGIN) begin
        if (latency > 5)
          fail($sformatf("restore of ray %0d (transfer cycle %0d) took %0d cycles",
                         record.expected[327:320], record.cycle, latency));
        if (latency == 5 && !link_new[slot(record.cycle + 4)])
          fail($sformatf("restore of ray %0d (transfer cycle %0d) took 5 cycles with link cycle %0d free",
                         record.expected[327:320], record.cycle, record.cycle + 4));
        if (latency > max_restore_latency)
          max_restore_latency = latency;
        if (latency == 5)
          restores_late++;
        restores_measured++;
      end
    end
    if (trv_res_ready) begin
      note($sformatf("restore ray %0d", record.expected[327:320]));
      void'(restore_board.pop_front());
      results_delivered++;
    end
  endfunction

  function automatic void monitor_results(input int c);
    bit fresh;
    link_new[slot(c)]    = 1'b0;
    link_source[slot(c)] = -1;
    if (core_known && c >= 2) begin
      if (trv_res_valid !== out_valid)
        fail_level(12, 1, $sformatf("trv_res_valid %b where the schedule gives %b", trv_res_valid, out_valid));
      else if (out_valid && trv_res_data[329] !== 1'(out_kind))
        fail_level(12, 1, $sformatf("%s on the link where the schedule gives %s",
                                    trv_res_data[329] ? "restore" : "entry result", out_kind ? "a restore" : "an entry result"));
    end
    if (c < 2 || trv_res_valid !== 1'b1)
      return;
    fresh = !(prev_res_valid && !prev_res_ready && !core_low(c - 2));
    if (fresh)
      link_new[slot(c)] = 1'b1;
    last_progress = c;
    if (trv_res_data[329] === 1'b0)
      check_entry_result(c, fresh);
    else if (trv_res_data[329] === 1'b1)
      check_restore_result(c, fresh);
    else
      fail("result kind bit unknown");
  endfunction

  function automatic void monitor_fill_request(input int c);
    bit held;
    if (c < 2 || fil_req_valid !== 1'b1)
      return;
    held = prev_req_valid && !prev_req_ready && !core_low(c - 2);
    if (held)
      return;
    last_request_show = c;
    note($sformatf("fill request %h shown", fil_req_inst));
    if ($isunknown(fil_req_inst))
      fail("fill request instance unknown");
    else if (fill_outstanding)
      fail($sformatf("fill request %h while request %h is outstanding", fil_req_inst, fill_outstanding_id));
    else if (!fill_request_expected || resolve_index >= entry_board.size())
      fail($sformatf("fill request %h with no entry waiting for one", fil_req_inst));
    else if (fil_req_inst !== entry_board[resolve_index].data[343:320])
      fail($sformatf("fill request %h, waiting entry of ray %0d needs %h", fil_req_inst,
                     entry_board[resolve_index].data[351:344], entry_board[resolve_index].data[343:320]));
  endfunction

  function automatic void check_core_levels(input int c, input bit ready_low, input bit valid_low);
    bit expected;
    if (c >= 1) begin
      if ($isunknown({trv_ent_ready, trv_ext_ready, fil_rsp_ready}))
        fail_level(0, 1, $sformatf("core ready unknown: ent %b ext %b fil_rsp %b", trv_ent_ready, trv_ext_ready,
                       fil_rsp_ready));
      else if (ready_low && (trv_ent_ready || trv_ext_ready || fil_rsp_ready))
        fail_level(1, 1, $sformatf("core ready high in reset (pin fell in cycle %0d): ent %b ext %b fil_rsp %b",
                       core_fall_cycle, trv_ent_ready, trv_ext_ready, fil_rsp_ready));
    end
    if (c >= 2) begin
      if ($isunknown({trv_res_valid, fil_req_valid}))
        fail_level(2, 1, $sformatf("core valid unknown: res %b fil_req %b", trv_res_valid, fil_req_valid));
      else if (valid_low && (trv_res_valid || fil_req_valid))
        fail_level(3, 1, $sformatf("core valid high in reset (pin fell in cycle %0d): res %b fil_req %b",
                       core_fall_cycle, trv_res_valid, fil_req_valid));
    end

    // Holding while not taken
    if (!core_low(c - 2) && prev_res_valid && !prev_res_ready)
      if (trv_res_valid !== 1'b1 || trv_res_data !== prev_res_data)
        fail("result changed before it was taken");
    if (!core_low(c - 2) && prev_req_valid && !prev_req_ready)
      if (fil_req_valid !== 1'b1 || fil_req_inst !== prev_req_inst)
        fail("fill request changed before it was taken");

    // Store port gap
    if (prev_entry_xfer && trv_ext_ready === 1'b1)
      fail("trv_ext_ready high in the cycle after an entry transfer");

    // Enables
    if (ctrl_settled() && !ctrl_model[0] && trv_ent_ready === 1'b1)
      fail_level(4, 1, "trv_ent_ready high with entry enable 0");
    if (ctrl_settled() && !ctrl_model[1] && trv_ext_ready === 1'b1)
      fail_level(5, 1, "trv_ext_ready high with exit enable 0");

    // Readies against the schedule
    if (core_known && cfg_known && c >= 3 && !ready_low) begin
      expected = ctrl_history[slot(c - 1)][1] && !frozen && !entry_gap &&
                 !(link_claimed[slot(pipe_time + 4)] && link_claimed[slot(pipe_time + 5)]);
      if (trv_ext_ready !== expected)
        fail_level(13, 1, $sformatf("trv_ext_ready %b where the schedule gives %b (exit enable %b, frozen %b, entry before %b, b+4 %b, b+5 %b claimed)",
                                    trv_ext_ready, expected, ctrl_history[slot(c - 1)][1], frozen, entry_gap,
                                    link_claimed[slot(pipe_time + 4)], link_claimed[slot(pipe_time + 5)]));
      if (frozen && trv_ent_ready !== 1'b0)
        fail_level(14, 1, "trv_ent_ready high while the pipeline is frozen");
      if (fil_rsp_ready !== !receive_valid)
        fail_level(15, 1, $sformatf("fil_rsp_ready %b with the receive register %s", fil_rsp_ready,
                                    receive_valid ? "full" : "free"));
    end

    // Readies one cycle after the logic leaves reset
    if (c == core_rise_cycle + 2) begin
      if (fil_rsp_ready !== 1'b1)
        fail("fil_rsp_ready low one cycle after the logic left reset");
      if (ctrl_settled() && ctrl_model[1] && trv_ext_ready !== 1'b1)
        fail("trv_ext_ready low one cycle after the logic left reset");
    end
  endfunction

  // An exit may be refused only when both link cycles b+4 and b+5 were
  // claimed earlier, so look back five cycles once both are known.
  function automatic void check_exit_refusal(input int c);
    int b;
    b = c - 5;
    if (b < 4 || !exit_refused[slot(b)] || entry_seen[slot(b - 1)])
      return;
    if (!exit_enabled[slot(b)] || !exit_enabled[slot(b - 1)])
      return;
    for (int t = b - STALL_MARGIN; t <= c; t++)
      if (core_low(t) || stall_seen[slot(t)])
        return;
    for (int t = b + 4; t <= b + 5; t++)
      if (!link_new[slot(t)] || link_source[slot(t)] >= b) begin
        fail_level(11, 8, $sformatf("exit refused in cycle %0d although link cycle %0d was free", b, t));
        return;
      end
  endfunction

  // ===========================================================================
  // Core-side agents
  // ===========================================================================

  function automatic bit pick_result_ready();
    case (result_ready_mode)
      0: return 1'b1;
      1: return $urandom_range(99, 0) < result_ready_pct;
      default: begin
        if (stretch_left == 0) begin
          stretch_level = !stretch_level;
          stretch_left  = stretch_level ? $urandom_range(40, 3) : $urandom_range(90, 1);
        end
        stretch_left--;
        return stretch_level;
      end
    endcase
  endfunction

  function automatic void drive_offers(input int c);
    logic [23:0] instance_id;
    entry_offer_t entry;
    exit_offer_t  exit_item;

    if (!entry_offering) begin
      if (entry_offers.size() > 0) begin
        if (entry_offers[0].earliest <= c) begin
          entry          = entry_offers.pop_front();
          trv_ent_data   = entry.data;
          entry_offering = 1'b1;
        end
      end else if (auto_entry && auto_pool.size() > 0 && $urandom_range(99, 0) < auto_entry_pct) begin
        instance_id    = auto_pool[$urandom_range(auto_pool.size() - 1, 0)];
        trv_ent_data   = make_entry(8'($urandom_range(auto_ray_high, auto_ray_low)), instance_id);
        entry_offering = 1'b1;
      end
    end
    trv_ent_valid = entry_offering;

    if (!exit_offering) begin
      if (exit_offers.size() > 0) begin
        if (exit_offers[0].earliest <= c) begin
          exit_item        = exit_offers.pop_front();
          trv_ext_ray      = exit_item.ray;
          exit_offering    = 1'b1;
          exit_offer_since = c;
        end
      end else if (auto_exit && $urandom_range(99, 0) < auto_exit_pct) begin
        trv_ext_ray      = 8'($urandom_range(auto_ray_high, auto_ray_low));
        exit_offering    = 1'b1;
        exit_offer_since = c;
      end
    end
    trv_ext_valid = exit_offering;
  endfunction

  // The fill source is reset with core_rst_n and then drops all it holds.
  function automatic void fill_agent(input int c);
    fill_job_t job;
    bit        outstanding_before;
    if (core_low(c - 1) || !core_known) begin
      fill_jobs.delete();
      fill_inject.delete();
      response_active = 1'b0;
      fil_rsp_valid   = 1'b0;
      fil_req_ready   = 1'b0;
      return;
    end

    // Request side
    outstanding_before = fill_outstanding;
    fil_req_ready = !fill_request_block && $urandom_range(99, 0) < fill_request_pct;
    if (fil_req_valid === 1'b1 && fil_req_ready) begin
      fill_outstanding       = 1'b1;
      fill_outstanding_id    = fil_req_inst;
      fill_outstanding_cycle = c;
      fill_stale            = 1'b0;
      fill_request_expected = 1'b0;
      job.data = {fil_req_inst, memory_matrix(fil_req_inst)};
      job.due  = c + $urandom_range(fill_latency_high, fill_latency_low);
      fill_jobs.push_back(job);
      fill_requests_seen++;
      last_progress = c;
    end

    // Response side
    if (!response_active) begin
      if (fill_inject.size() > 0) begin
        response_data   = fill_inject.pop_front();
        response_active = 1'b1;
      end else if (fill_jobs.size() > 0 && fill_jobs[0].due <= c && fill_release != 0) begin
        job             = fill_jobs.pop_front();
        response_data   = job.data;
        response_active = 1'b1;
        if (fill_release > 0)
          fill_release--;
      end
    end
    fil_rsp_valid = response_active;
    fil_rsp_data  = response_data;
    if (response_active && fil_rsp_ready === 1'b1) begin
      fill_response_taken(response_data, outstanding_before, c);
      response_active = 1'b0;
      last_progress = c;
    end
  endfunction

  // ===========================================================================
  // Core cycle
  // ===========================================================================

  function automatic void core_step();
    int c;
    bit ready_low;
    bit valid_low;
    bit entry_xfer;
    bit exit_xfer;
    bit stalled;

    c = cycle;
    if (!seeded) begin
      void'($urandom(seed));
      seeded = 1'b1;
    end
    frozen = frozen_next;
    frozen_seen[slot(c)]    = frozen;
    ctrl_history[slot(c)] = ctrl_model;

    // Reset pin
    core_rst_n = !core_reset_request;
    core_pin_low[slot(c)] = core_reset_request;
    if (core_reset_request && !core_low(c - 1))
      core_fall_cycle = c;
    if (!core_reset_request && core_low(c - 1))
      core_rise_cycle = c;
    ready_low = core_low(c - 1) || core_low(c - 2);
    valid_low = core_low(c - 2);

    // Result link ready
    trv_res_ready = pick_result_ready();

    // Outputs, once the core reset has acted
    if (core_known) begin
      check_core_levels(c, ready_low, valid_low);
      monitor_results(c);
      monitor_fill_request(c);
    end

    // Traversal transfers, exit before a same-cycle entry
    drive_offers(c);
    exit_xfer  = trv_ext_valid && trv_ext_ready === 1'b1;
    entry_xfer = trv_ent_valid && trv_ent_ready === 1'b1;
    if (exit_xfer)
      accept_exit(c);
    if (entry_xfer)
      accept_entry(c);
    if (exit_xfer) begin
      exit_offering = 1'b0;
      last_progress = c;
    end
    if (entry_xfer) begin
      entry_offering = 1'b0;
      last_progress  = c;
    end

    // Fill links and the schedule
    fill_agent(c);
    if (!frozen)
      entry_gap_next = entry_xfer;
    if (core_known)
      schedule_step(c);

    // Stall cycles
    stalled = core_known && trv_res_valid === 1'b1 && !trv_res_ready;
    if (stalled) begin
      last_stall_cycle = c;
      count_event(COUNT_STALLS);
    end

    // History
    stall_seen[slot(c)]   = stalled;
    entry_seen[slot(c)]   = entry_xfer;
    exit_refused[slot(c)] = trv_ext_valid && !exit_xfer;
    exit_enabled[slot(c)] = ctrl_settled() && ctrl_model[1];
    if (core_known)
      check_exit_refusal(c);

    prev_res_valid  = trv_res_valid === 1'b1;
    prev_res_ready  = trv_res_ready;
    prev_res_data   = trv_res_data;
    prev_req_valid  = fil_req_valid === 1'b1;
    prev_req_ready  = fil_req_ready;
    prev_req_inst   = fil_req_inst;
    prev_entry_xfer = entry_xfer;
    entry_gap       = entry_gap_next;

    // Work in flight is dropped after the one genuine cycle
    if (core_low(c - 1) && !core_low(c - 2))
      flush_core();

    core_quiet = entry_offers.size() == 0 && !entry_offering && exit_offers.size() == 0 &&
                 !exit_offering && !auto_entry && !auto_exit && entry_board.size() == 0 &&
                 restore_board.size() == 0 && trv_res_valid !== 1'b1 && fil_req_valid !== 1'b1 &&
                 !fill_outstanding && !fill_request_expected && !receive_valid && !receive_pending &&
                 fill_jobs.size() == 0 &&
                 !response_active && fill_inject.size() == 0;

    // Watchdog
    if (c > cycle_limit) begin
      fail($sformatf("run exceeded %0d cycles", cycle_limit));
      finish_run();
    end
    if (!core_quiet && c - last_progress > 4000 && !core_reset_request) begin
      fail($sformatf("no progress for 4000 cycles: %0d entries and %0d restores pending, fill outstanding %b",
                     entry_board.size(), restore_board.size(), fill_outstanding));
      finish_run();
    end
  endfunction

  // ===========================================================================
  // AXI master and register checks
  // ===========================================================================

  function automatic void apply_register_write(input axi_op_t op);
    if (op.addr == ADDR_CTRL) begin
      ctrl_model        = op.data[3:0];
      ctrl_change_cycle = cycle;
      if (op.data[4])
        invalidate_cycle = cycle + 2;
    end else if (op.addr >= ADDR_COUNTERS && op.addr <= ADDR_COUNTERS + 8'h1C && op.addr[1:0] == 0) begin
      counter_model[(op.addr - ADDR_COUNTERS) / 4] = 0;
    end
  endfunction

  function automatic void complete_op(input int id, input bit aborted, input logic [31:0] data);
    axi_complete[id] = 1'b1;
    axi_aborted[id]  = aborted;
    axi_result[id]   = data;
  endfunction

  function automatic void cfg_step();
    int j;
    bit ready_low;
    bit valid_low;

    cfg_cycle = cfg_cycle + 1;
    j = cfg_cycle;

    // Reset pin
    cfg_rst_n = !cfg_reset_request;
    cfg_pin_low[slot(j)] = cfg_reset_request;
    if (cfg_reset_request && !cfg_low(j - 1))
      cfg_fall_cycle = cycle;
    if (!cfg_reset_request && cfg_low(j - 1))
      cfg_rise_cycle = cycle;
    if (cfg_reset_request || cfg_low(j - 1))
      ctrl_change_cycle = cycle;
    ready_low = cfg_low(j - 1) || cfg_low(j - 2);
    valid_low = cfg_low(j - 2);
    last_cfg_step = cycle;
    cfg_checks(j, ready_low, valid_low);
    axi_master(j);
  endfunction

  // Levels and responses of the slave, once the cfg reset has acted
  function automatic void cfg_checks(input int j, input bit ready_low, input bit valid_low);
    if (!cfg_known)
      return;
    if ($isunknown({axi_awready, axi_wready, axi_arready}))
      fail_level(6, 2, $sformatf("AXI ready unknown: aw %b w %b ar %b", axi_awready, axi_wready, axi_arready));
    else if (ready_low && (axi_awready || axi_wready || axi_arready))
      fail_level(7, 2, $sformatf("AXI ready high in reset: aw %b w %b ar %b", axi_awready, axi_wready, axi_arready));
    else if (axi_awready !== axi_wready)
      fail_level(8, 2, $sformatf("axi_awready %b and axi_wready %b differ", axi_awready, axi_wready));
    if (j >= 2) begin
      if ($isunknown({axi_bvalid, axi_rvalid}))
        fail_level(9, 2, $sformatf("AXI valid unknown: b %b r %b", axi_bvalid, axi_rvalid));
      else if (valid_low && (axi_bvalid || axi_rvalid))
        fail_level(10, 2, $sformatf("AXI valid high in reset: b %b r %b", axi_bvalid, axi_rvalid));
    end
    if (!cfg_low(j - 2) && prev_bvalid && !prev_bready)
      if (axi_bvalid !== 1'b1 || axi_bresp !== prev_bresp)
        fail("write response changed before it was taken");
    if (!cfg_low(j - 2) && prev_rvalid && !prev_rready)
      if (axi_rvalid !== 1'b1 || axi_rdata !== prev_rdata || axi_rresp !== prev_rresp)
        fail("read response changed before it was taken");
    if (j >= 2 && axi_bvalid === 1'b1) begin
      if (!write_waiting)
        fail("axi_bvalid with no write outstanding");
      if (axi_bresp !== 2'b00)
        fail($sformatf("axi_bresp %b", axi_bresp));
    end
    if (j >= 2 && axi_rvalid === 1'b1) begin
      if (!read_waiting)
        fail("axi_rvalid with no read outstanding");
      if (axi_rresp !== 2'b00)
        fail($sformatf("axi_rresp %b", axi_rresp));
    end
  endfunction

  function automatic void axi_master(input int j);
    bit address_xfer;
    bit data_xfer;

    // Write response
    if (j >= 2 && axi_bvalid === 1'b1 && write_waiting)
      b_seen++;
    axi_bready = write_waiting ? (b_seen >= write_op.response_delay) : 1'($urandom);
    if (j >= 2 && axi_bvalid === 1'b1 && axi_bready && write_waiting) begin
      complete_op(write_op.id, 1'b0, '0);
      write_waiting = 1'b0;
    end

    // Read response
    if (j >= 2 && axi_rvalid === 1'b1 && read_waiting)
      r_seen++;
    axi_rready = read_waiting ? (r_seen >= read_op.response_delay) : 1'($urandom);
    if (j >= 2 && axi_rvalid === 1'b1 && axi_rready && read_waiting) begin
      complete_op(read_op.id, 1'b0, axi_rdata);
      read_waiting = 1'b0;
    end

    // Write address and data
    if (!write_active && !write_waiting && write_queue.size() > 0 && cfg_known) begin
      write_op     = write_queue.pop_front();
      write_active = 1'b1;
      address_done = 1'b0;
      data_done    = 1'b0;
      write_age    = 0;
    end
    if (write_active) begin
      axi_awvalid = !address_done && write_age >= write_op.address_delay;
      axi_wvalid  = !data_done && write_age >= write_op.data_delay;
      axi_awaddr  = write_op.addr;
      axi_wdata   = write_op.data;
      axi_wstrb   = write_op.strb;
      write_age++;
    end else begin
      axi_awvalid = 1'b0;
      axi_wvalid  = 1'b0;
    end
    address_xfer = axi_awvalid && axi_awready === 1'b1;
    data_xfer    = axi_wvalid && axi_wready === 1'b1;
    if (address_xfer != data_xfer)
      fail($sformatf("AXI write address and data taken apart (aw %b w %b)", address_xfer, data_xfer));
    if (address_xfer)
      address_done = 1'b1;
    if (data_xfer)
      data_done = 1'b1;
    if (write_active && address_done && data_done) begin
      axi_taken[write_op.id] = cycle;
      write_active  = 1'b0;
      write_waiting = 1'b1;
      b_seen        = 0;
      note($sformatf("AXI write %02h = %h", write_op.addr, write_op.data));
      apply_register_write(write_op);
    end

    // Read address
    if (!read_active && !read_waiting && read_queue.size() > 0 && cfg_known) begin
      read_op     = read_queue.pop_front();
      read_active = 1'b1;
      read_age    = 0;
    end
    if (read_active) begin
      axi_arvalid = read_age >= read_op.address_delay;
      axi_araddr  = read_op.addr;
      read_age++;
    end else begin
      axi_arvalid = 1'b0;
    end
    if (axi_arvalid && axi_arready === 1'b1) begin
      axi_taken[read_op.id] = cycle;
      read_active  = 1'b0;
      read_waiting = 1'b1;
      r_seen       = 0;
    end

    prev_bvalid = axi_bvalid === 1'b1;
    prev_bready = axi_bready;
    prev_bresp  = axi_bresp;
    prev_rvalid = axi_rvalid === 1'b1;
    prev_rready = axi_rready;
    prev_rdata  = axi_rdata;
    prev_rresp  = axi_rresp;

    // Transactions in flight end with the reset
    if (cfg_low(j - 1) && !cfg_low(j - 2)) begin
      if (write_waiting || (write_active && (address_done || data_done))) begin
        complete_op(write_op.id, 1'b1, '0);
        write_waiting = 1'b0;
        write_active  = 1'b0;
      end
      if (read_waiting) begin
        complete_op(read_op.id, 1'b1, '0);
        read_waiting = 1'b0;
      end
      ctrl_model = 4'hF;
      cfg_known  = 1'b1;
    end
  endfunction

  // ===========================================================================
  // Cycle process
  // ===========================================================================

  initial begin
    foreach (core_pin_low[i]) begin
      core_pin_low[i] = 1'b0;
      cfg_pin_low[i]  = 1'b0;
      link_new[i]     = 1'b0;
      link_source[i]  = -1;
      stall_seen[i]   = 1'b0;
      entry_seen[i]   = 1'b0;
      exit_refused[i] = 1'b0;
      exit_enabled[i] = 1'b0;
      link_claimed[i] = 1'b0;
      link_kind[i]    = 0;
      issue_seen[i]   = 1'b0;
      hit_check_seen[i] = 1'b0;
      frozen_seen[i]  = 1'b0;
      ctrl_history[i] = 4'hF;
    end
    foreach (cache_valid[i]) begin
      cache_valid[i]   = 1'b0;
      cache_tag[i]     = '0;
      cache_matrix[i]  = '0;
      store_written[i] = 1'b0;
      store_data[i]    = '0;
    end
    foreach (counter_model[i])
      counter_model[i] = 0;
    foreach (level_fail_last[i])
      level_fail_last[i] = -100;
  end

  function automatic logic [439:0] output_pins();
    return {trv_ent_ready, trv_ext_ready, trv_res_valid, trv_res_data, fil_req_valid, fil_req_inst, fil_rsp_ready,
            axi_awready, axi_wready, axi_bvalid, axi_bresp, axi_arready, axi_rvalid, axi_rdata, axi_rresp, scan_out};
  endfunction

  // Inputs change a quarter period after the falling edge, away from both
  // edges, and the outputs sampled then must still hold just before the
  // rising edge. A register clocked on the falling edge shows in either.
  logic [439:0] sampled_pins;

  always @(negedge core_clk) begin
    #(period_ns / 4.0);
    cycle = cycle + 1;
    sampled_pins = output_pins();
    core_step();
    if (cfg_clk == 1'b0)
      cfg_step();
    #(period_ns / 5.0);
    if (output_pins() !== sampled_pins)
      fail_level(16, 1, $sformatf("outputs changed between the sample and the rising edge: %h",
                                  output_pins() ^ sampled_pins));
  end

  // ===========================================================================
  // Test helpers
  // ===========================================================================

  function automatic int current_cycle();
    return cycle + 1;
  endfunction

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic wait_until(input int target);
    while (current_cycle() < target)
      @(posedge core_clk);
  endtask

  task automatic wait_quiet(input string where, input int limit = 20000);
    int start;
    int calm;
    start = current_cycle();
    calm  = 0;
    while (calm < 12) begin
      @(posedge core_clk);
      calm = core_quiet ? calm + 1 : 0;
      if (current_cycle() - start > limit) begin
        fail($sformatf("%s: traffic did not drain (%0d entries, %0d restores, %0d offers pending)",
                       where, entry_board.size(), restore_board.size(), entry_offers.size() + exit_offers.size()));
        return;
      end
    end
  endtask

  task automatic offer_entry(input logic [7:0] ray, input logic [23:0] instance_id, input int earliest = 0);
    entry_offer_t offer;
    offer.data     = make_entry(ray, instance_id);
    offer.earliest = earliest;
    entry_offers.push_back(offer);
  endtask

  task automatic offer_entry_data(input logic [351:0] data, input int earliest = 0);
    entry_offer_t offer;
    offer.data     = data;
    offer.earliest = earliest;
    entry_offers.push_back(offer);
  endtask

  task automatic offer_exit(input logic [7:0] ray, input int earliest = 0);
    exit_offer_t offer;
    offer.ray      = ray;
    offer.earliest = earliest;
    exit_offers.push_back(offer);
  endtask

  function automatic int post_write(input logic [7:0] addr, input logic [31:0] data,
                                    input logic [3:0] strb = 4'hF, input int address_delay = 0,
                                    input int data_delay = 0, input int response_delay = 0);
    axi_op_t op;
    op.id             = axi_next_id++;
    op.addr           = addr;
    op.data           = data;
    op.strb           = strb;
    op.address_delay  = address_delay;
    op.data_delay     = data_delay;
    op.response_delay = response_delay;
    write_queue.push_back(op);
    return op.id;
  endfunction

  function automatic int post_read(input logic [7:0] addr, input int address_delay = 0,
                                   input int response_delay = 0);
    axi_op_t op;
    op.id             = axi_next_id++;
    op.addr           = addr;
    op.data           = '0;
    op.strb           = '0;
    op.address_delay  = address_delay;
    op.data_delay     = 0;
    op.response_delay = response_delay;
    read_queue.push_back(op);
    return op.id;
  endfunction

  task automatic wait_op(input int id, input string what);
    int start;
    start = current_cycle();
    while (!axi_complete.exists(id)) begin
      @(posedge core_clk);
      if (current_cycle() - start > 600) begin
        fail($sformatf("AXI %s did not complete", what));
        return;
      end
    end
  endtask

  task automatic axi_write(input logic [7:0] addr, input logic [31:0] data, input logic [3:0] strb = 4'hF,
                           input int address_delay = 0, input int data_delay = 0, input int response_delay = 0);
    int id;
    id = post_write(addr, data, strb, address_delay, data_delay, response_delay);
    wait_op(id, $sformatf("write of 0x%02h", addr));
  endtask

  task automatic axi_read(input logic [7:0] addr, output logic [31:0] data, input int address_delay = 0,
                          input int response_delay = 0);
    int id;
    id = post_read(addr, address_delay, response_delay);
    wait_op(id, $sformatf("read of 0x%02h", addr));
    data = axi_result.exists(id) ? axi_result[id] : 32'hDEAD_BEEF;
  endtask

  task automatic expect_register(input logic [7:0] addr, input logic [31:0] expected, input string where);
    logic [31:0] value;
    axi_read(addr, value);
    if (value !== expected)
      fail($sformatf("%s: register 0x%02h read %h, expected %h", where, addr, value, expected));
  endtask

  task automatic write_ctrl(input logic [31:0] value);
    axi_write(ADDR_CTRL, value);
    wait_cycles(SETTLE + 2);
  endtask

  task automatic check_counters(input string where);
    logic [31:0] value;
    wait_quiet(where);
    for (int i = 0; i < 8; i++) begin
      axi_read(ADDR_COUNTERS + 8'(4 * i), value);
      if (value !== counter_model[i])
        fail($sformatf("%s: %s counter read %0d, expected %0d", where, counter_name(i), value,
                       counter_model[i]));
    end
  endtask

  task automatic pulse_core_reset(input int length);
    core_reset_request = 1'b1;
    wait_cycles(length);
    core_reset_request = 1'b0;
  endtask

  task automatic pulse_cfg_reset(input int length);
    cfg_reset_request = 1'b1;
    wait_cycles(2 * length);
    cfg_reset_request = 1'b0;
  endtask

  task automatic set_pool(input logic [23:0] base, input int size, input int stride);
    auto_pool.delete();
    for (int k = 0; k < size; k++)
      auto_pool.push_back(base + 24'(k * stride));
  endtask

  task automatic warm_pool(input int first_ray);
    foreach (auto_pool[k])
      offer_entry(8'(first_ray + k), auto_pool[k]);
    wait_quiet("warm-up");
  endtask

  task automatic fill_rays(input int low, input int high);
    for (int r = low; r <= high; r++)
      offer_entry(8'(r), auto_pool[r % auto_pool.size()]);
    wait_quiet("ray saves");
  endtask

  task automatic start_run();
    core_reset_request = 1'b1;
    cfg_reset_request  = 1'b1;
    wait_cycles(12);
    core_reset_request = 1'b0;
    cfg_reset_request  = 1'b0;
    wait_cycles(6);
  endtask

  // ===========================================================================
  // Run: workload
  // ===========================================================================

  task automatic run_workload();
    int   start;
    real  idle_start;
    real  idle_end;
    real  partial_start;
    real  partial_end;
    real  full_start;
    real  full_end;

    set_pool(24'h10_0000, 8, 24'h0000_0109);
    warm_pool(100);
    fill_rays(0, 63);

    // Idle window
    idle_start = $realtime;
    wait_cycles(300);
    idle_end = $realtime;

    // Partial-load window
    start = current_cycle() + 2;
    for (int k = 0; k < 40; k++)
      offer_entry(8'($urandom_range(63, 0)), auto_pool[$urandom_range(7, 0)], start + 16 * k);
    for (int k = 0; k < 160; k++)
      offer_exit(8'($urandom_range(63, 0)), start + 4 * k);
    wait_until(start);
    partial_start = $realtime;
    wait_until(start + 640);
    partial_end = $realtime;
    wait_quiet("partial load");

    // Full-load window, counted once the pipeline is in steady state
    auto_entry = 1'b1;
    auto_exit  = 1'b1;
    wait_cycles(200);
    start        = current_cycle();
    window_start = start;
    window_end   = start + 600;
    full_start   = $realtime;
    wait_until(start + 600);
    full_end   = $realtime;
    auto_entry = 1'b0;
    auto_exit  = 1'b0;
    wait_quiet("full load");

    $display("FIGURE lanes %0d", LANES);
    $display("FIGURE full_cycles %0d", window_end - window_start);
    $display("FIGURE full_entries %0d", window_entries);
    $display("FIGURE full_exits %0d", window_exits);
    $display("FIGURE idle_start_ns %0.3f", idle_start);
    $display("FIGURE idle_end_ns %0.3f", idle_end);
    $display("FIGURE partial_start_ns %0.3f", partial_start);
    $display("FIGURE partial_end_ns %0.3f", partial_end);
    $display("FIGURE full_start_ns %0.3f", full_start);
    $display("FIGURE full_end_ns %0.3f", full_end);
    check_counters("workload");
  endtask

  // ===========================================================================
  // Run: latency
  // ===========================================================================

  task automatic run_latency();
    int start;
    int offset;

    set_pool(24'h20_0000, 6, 24'h0000_0101);
    warm_pool(200);
    fill_rays(0, 31);

    // Isolated hits, then hits back to back at the issue pace
    for (int k = 0; k < 8; k++) begin
      offer_entry(8'(k), auto_pool[k % 6], current_cycle() + 2);
      wait_quiet("isolated hit");
    end
    for (int k = 0; k < 24; k++)
      offer_entry(8'(k), auto_pool[k % 6]);
    wait_quiet("paced hits");

    // Partial load with misses, exits every 4 cycles
    start = current_cycle() + 2;
    for (int k = 0; k < 30; k++)
      offer_entry(8'($urandom_range(31, 0)),
                  (k % 4 == 3) ? 24'h21_0000 + 24'(k * 24'h0000_0203) : auto_pool[k % 6], start + 16 * k);
    for (int k = 0; k < 120; k++)
      offer_exit(8'($urandom_range(40, 0)), start + 4 * k);
    wait_quiet("partial load with misses");

    // Entry stream changing phase with exits always offered
    auto_exit     = 1'b1;
    auto_ray_high = 40;
    start  = current_cycle() + 4;
    offset = 0;
    for (int k = 0; k < 60; k++) begin
      if (k % 4 == 0 && k > 0)
        offset++;
      offer_entry(8'($urandom_range(31, 0)), auto_pool[k % 6], start + 2 * k + offset);
    end
    wait_until(start + 140);

    // Misses with a backlog behind them
    for (int k = 0; k < 24; k++)
      offer_entry(8'($urandom_range(31, 0)),
                  (k % 3 == 0) ? 24'h22_0000 + 24'(k * 24'h0000_0301) : auto_pool[k % 6]);
    fill_latency_low  = 3;
    fill_latency_high = 12;
    wait_cycles(300);
    auto_exit = 1'b0;
    wait_quiet("phase changes");

    if (uncontended_hits == 0)
      fail("no uncontended hit measured");
    if (restores_measured == 0)
      fail("no restore measured");
    $display("FIGURE entry_latency %0d", max_entry_latency);
    $display("FIGURE restore_latency %0d", max_restore_latency);
    check_counters("latency");
  endtask

  // ===========================================================================
  // Run: saturate
  // ===========================================================================

  task automatic run_saturate();
    int start;

    set_pool(24'h30_0000, 8, 24'h0000_0111);
    warm_pool(150);
    fill_rays(0, 63);

    // All hits
    auto_entry = 1'b1;
    auto_exit  = 1'b1;
    wait_cycles(100);
    max_exit_wait = 0;
    start         = current_cycle();
    window_start  = start;
    window_end    = start + 1200;
    wait_until(start + 1200);
    if (window_entries * PACE < 1200 - PACE)
      fail($sformatf("saturation: %0d entries in 1200 cycles, expected %0d", window_entries, 1200 / PACE));
    if (window_entries + window_exits < 1200 - 2)
      fail($sformatf("saturation: %0d entries and %0d exits in 1200 cycles", window_entries, window_exits));
    if (max_exit_wait > 4)
      fail($sformatf("saturation: an exit waited %0d cycles", max_exit_wait));
    $display("saturate hits: %0d entries, %0d exits in 1200 cycles, longest exit wait %0d",
             window_entries, window_exits, max_exit_wait);

    // Misses and conflicts
    set_pool(24'h31_0000, 24, 24'h0000_0080);
    fill_latency_low  = 2;
    fill_latency_high = 10;
    max_exit_wait = 0;
    wait_cycles(1500);
    if (max_exit_wait > 4)
      fail($sformatf("saturation with misses: an exit waited %0d cycles", max_exit_wait));
    $display("saturate misses: longest exit wait %0d", max_exit_wait);
    auto_entry = 1'b0;
    auto_exit  = 1'b0;
    check_counters("saturate");
  endtask

  // ===========================================================================
  // Run: reentry and conflict
  // ===========================================================================

  task automatic run_reentry();
    logic [23:0] first;
    logic [23:0] second;
    int          start;
    int          exits_before;

    first  = 24'h00_0105;
    second = 24'h00_0205;

    // One ray saved twice, then restored
    offer_entry(8'd5, first);
    offer_entry(8'd5, second);
    wait_quiet("double save");
    offer_exit(8'd5);
    wait_quiet("restore after double save");
    offer_entry(8'd6, first);
    offer_entry(8'd6, first);
    offer_exit(8'd6);
    offer_exit(8'd6);
    wait_quiet("back-to-back saves");

    // Two instances on one cache set, alternating
    for (int k = 0; k < 10; k++) begin
      offer_entry(8'(10 + k), k[0] ? second : first);
      wait_quiet("conflict");
    end
    for (int k = 0; k < 10; k++)
      offer_entry(8'(10 + k), k[0] ? second : first);
    wait_quiet("conflict burst");

    // Exits of slots never saved
    for (int k = 0; k < 6; k++)
      offer_exit(8'(200 + k));
    wait_quiet("empty restores");

    // Entry and exit of one ray in the same cycle
    start = current_cycle() + 3;
    offer_entry(8'd30, first, start);
    offer_exit(8'd30, start);
    wait_quiet("same cycle");
    if (last_entry_cycle != last_exit_cycle)
      fail($sformatf("same-cycle case not reached: entry %0d exit %0d", last_entry_cycle, last_exit_cycle));

    // Exit one cycle after the entry
    start = current_cycle() + 3;
    offer_entry(8'd31, first, start);
    offer_exit(8'd31, start + 1);
    wait_quiet("exit after entry");
    if (last_entry_cycle != start || last_exit_cycle != start + 2)
      fail($sformatf("exit-after-entry case not reached: entry %0d exit %0d, offered from %0d", last_entry_cycle,
                     last_exit_cycle, start));

    // Exit one cycle before the entry
    start = current_cycle() + 3;
    offer_exit(8'd31, start);
    offer_entry(8'd31, second, start + 1);
    wait_quiet("exit before entry");
    if (last_entry_cycle - last_exit_cycle != 1)
      fail($sformatf("exit-before-entry case not reached: entry %0d exit %0d", last_entry_cycle, last_exit_cycle));

    // Entries and exits of one ray interleaved
    for (int k = 0; k < 12; k++) begin
      offer_entry(8'd40, k[0] ? first : second);
      offer_exit(8'd40);
    end
    wait_quiet("interleaved");

    // Exits keep flowing while an entry waits for its fill
    fill_release = 0;
    offer_entry(8'd50, 24'h05_0505);
    offer_entry(8'd51, first);
    start = current_cycle();
    while (!fill_outstanding && current_cycle() - start < 200)
      wait_cycles(1);
    if (!fill_outstanding)
      fail("fill request did not come");
    exits_before = exits_transferred;
    for (int k = 0; k < 30; k++)
      offer_exit(8'(k));
    wait_cycles(80);
    if (exits_transferred - exits_before != 30)
      fail($sformatf("%0d of 30 exits taken while an entry waited for its fill", exits_transferred - exits_before));
    if (restore_board.size() != 0)
      fail("restores held back behind a waiting entry");
    fill_release = -1;
    wait_quiet("exits during a miss");
    check_counters("reentry");
  endtask

  // ===========================================================================
  // Run: invalidate
  // ===========================================================================

  task automatic wait_outstanding(input string where);
    int start;
    start = current_cycle();
    while (!fill_outstanding && current_cycle() - start < 300)
      @(posedge core_clk);
    if (!fill_outstanding)
      fail($sformatf("%s: no fill request went out", where));
  endtask

  task automatic run_invalidate();
    logic [23:0]  target;
    logic [383:0] second_matrix;

    set_pool(24'h40_0000, 6, 24'h0000_0123);
    warm_pool(100);

    // Invalidate between a miss and its fill
    target = 24'h41_0077;
    void'(memory_matrix(target));
    fill_release = 0;
    offer_entry(8'd1, target);
    offer_entry(8'd2, target);
    offer_entry(8'd3, auto_pool[0]);
    wait_outstanding("stale fill");
    wait_cycles(6);
    second_matrix = random_matrix();
    memory_matrices[int'(target)] = second_matrix;
    write_ctrl(32'h0000_001F);
    fill_release = -1;
    wait_quiet("stale fill");
    if (counter_model[COUNT_DROPS] != 1 || counter_model[COUNT_FILLS] != 8)
      fail($sformatf("stale fill: model shows %0d drops and %0d fills", counter_model[COUNT_DROPS],
                     counter_model[COUNT_FILLS]));
    if (!cache_valid[target[7:0]] || cache_matrix[target[7:0]] !== second_matrix)
      fail("stale fill: the second matrix was not the one used");
    offer_entry(8'd4, target);
    wait_quiet("hit after the second fill");

    // Invalidate at rest: every instance misses again
    write_ctrl(32'h0000_001F);
    foreach (auto_pool[k])
      offer_entry(8'(10 + k), auto_pool[k]);
    wait_quiet("after invalidate");

    // Unexpected responses with nothing outstanding
    fill_inject.push_back({24'h42_0001, random_matrix()});
    fill_inject.push_back({auto_pool[1], random_matrix()});
    wait_quiet("unexpected responses");

    // A response of another instance while a request is outstanding
    fill_release = 0;
    offer_entry(8'd20, 24'h43_0010);
    wait_outstanding("mismatching response");
    fill_inject.push_back({24'h43_0011, random_matrix()});
    wait_cycles(10);
    fill_release = -1;
    wait_quiet("mismatching response");

    // A response for a request that is shown but not yet taken
    fill_request_block = 1'b1;
    offer_entry(8'd21, 24'h43_0020);
    wait_cycles(12);
    if (fil_req_valid !== 1'b1)
      fail("fill request not shown while the source held it off");
    fill_inject.push_back({24'h43_0020, random_matrix()});
    wait_cycles(10);
    fill_request_block = 1'b0;
    wait_quiet("early response");

    // Invalidate while a request is shown but not yet taken
    fill_request_block = 1'b1;
    offer_entry(8'd22, 24'h43_0030);
    wait_cycles(12);
    write_ctrl(32'h0000_001F);
    fill_request_block = 1'b0;
    wait_quiet("invalidate before the request was taken");

    // Cache disabled: one fetch per entry, fills write nothing
    target = auto_pool[2];
    offer_entry(8'd23, target);
    wait_quiet("cached before disable");
    write_ctrl(32'h0000_000B);
    memory_matrices[int'(target)] = random_matrix();
    offer_entry(8'd24, target);
    offer_entry(8'd25, target);
    wait_quiet("cache disabled");
    memory_matrices[int'(target)] = random_matrix();
    offer_entry(8'd26, target);
    wait_quiet("cache disabled, changed matrix");
    write_ctrl(32'h0000_000F);
    offer_entry(8'd27, target);
    wait_quiet("cache enabled again");
    check_counters("invalidate");
  endtask

  // ===========================================================================
  // Run: resets
  // ===========================================================================

  task automatic run_resets();
    int           start;
    int           id;
    logic [23:0]  target;

    set_pool(24'h50_0000, 4, 24'h0000_0107);
    warm_pool(100);

    // Core reset falling in each cycle around an entry and an exit
    for (int k = 0; k < 24; k++) begin
      fill_rays(0, 3);
      start = current_cycle() + 3;
      offer_entry(8'(k % 4), auto_pool[k % 4], start);
      offer_exit(8'((k + 1) % 4), start);
      offer_exit(8'((k + 2) % 4), start + 1);
      wait_until(start + k);
      pulse_core_reset(4);
      offer_entry(8'((k + 3) % 4), auto_pool[(k + 1) % 4]);
      offer_exit(8'((k + 3) % 4));
      wait_quiet("core reset around a handshake");
    end

    // Core reset falling in each cycle around a fill handshake
    fill_latency_low  = 2;
    fill_latency_high = 2;
    for (int k = 0; k < 10; k++) begin
      target = 24'h51_0000 + 24'(k * 24'h0000_0111);
      offer_entry(8'(k), target);
      start = current_cycle();
      while (last_request_show < start && current_cycle() - start < 100)
        wait_cycles(1);
      wait_cycles(k);
      pulse_core_reset(4);
      offer_entry(8'(k), target);
      wait_quiet("core reset around a fill");
    end

    // Fill matrix changing across a core reset
    target = 24'h52_00AA;
    void'(memory_matrix(target));
    fill_release = 0;
    offer_entry(8'd7, target);
    wait_outstanding("matrix across reset");
    pulse_core_reset(4);
    memory_matrices[int'(target)] = random_matrix();
    fill_release = -1;
    offer_entry(8'd8, target);
    wait_quiet("matrix across reset");

    // A response to the request from before a core reset, sent after it
    // with nothing outstanding, is dropped
    target = 24'h52_00BB;
    void'(memory_matrix(target));
    fill_release = 0;
    offer_entry(8'd9, target);
    wait_outstanding("response after reset");
    pulse_core_reset(4);
    fill_release = -1;
    wait_cycles(3);
    fill_inject.push_back({target, random_matrix()});
    wait_cycles(10);
    offer_entry(8'd10, target);
    wait_quiet("response after reset");

    // Core reset alone in mid-traffic
    fill_latency_low  = 1;
    fill_latency_high = 6;
    set_pool(24'h53_0000, 12, 24'h0000_1013);
    auto_entry_pct    = 50;
    auto_exit_pct     = 60;
    result_ready_mode = 1;
    result_ready_pct  = 80;
    auto_entry        = 1'b1;
    auto_exit         = 1'b1;
    wait_cycles(300);
    pulse_core_reset(4);
    wait_cycles(300);
    auto_entry        = 1'b0;
    auto_exit         = 1'b0;
    result_ready_mode = 0;
    check_counters("core reset in traffic");

    // Counters read during a core reset, CTRL kept
    write_ctrl(32'h0000_000F);
    fill_rays(0, 3);
    core_reset_request = 1'b1;
    wait_cycles(4);
    expect_register(ADDR_COUNTERS + 8'h00, 32'd0, "counter during core reset");
    expect_register(ADDR_CTRL, 32'h0000_000F, "CTRL during core reset");
    core_reset_request = 1'b0;
    wait_quiet("after long core reset");
    write_ctrl(32'h0000_000D);
    pulse_core_reset(4);
    wait_cycles(4);
    expect_register(ADDR_CTRL, 32'h0000_000D, "CTRL after core reset");
    write_ctrl(32'h0000_000F);

    // cfg reset falling in each cycle around a write and a read
    auto_entry_pct = 30;
    auto_exit_pct  = 30;
    auto_entry     = 1'b1;
    auto_exit      = 1'b1;
    for (int k = 0; k < 10; k++) begin
      void'(post_write(ADDR_CTRL, 32'h0000_000F, 4'hF, k % 2, 0, k % 3));
      void'(post_read(ADDR_COUNTERS + 8'h04, 0, k % 4));
      wait_cycles(2 * k);
      pulse_cfg_reset(4);
      id = post_read(ADDR_CTRL);
      wait_op(id, "read after cfg reset");
      if (axi_result.exists(id) && !axi_aborted[id] && axi_result[id] !== 32'h0000_000F)
        fail($sformatf("CTRL read %h after cfg reset", axi_result[id]));
      wait_cycles(10);
    end
    auto_entry = 1'b0;
    auto_exit  = 1'b0;
    check_counters("cfg reset in traffic");

    // Both resets together, each at its minimum length
    write_ctrl(32'h0000_0005);
    auto_entry = 1'b1;
    auto_exit  = 1'b1;
    wait_cycles(50);
    void'(post_write(ADDR_CTRL, 32'h0000_000F));
    fork
      pulse_core_reset(4);
      pulse_cfg_reset(4);
    join
    wait_cycles(4);
    expect_register(ADDR_CTRL, 32'h0000_000F, "CTRL after both resets");
    wait_cycles(100);
    auto_entry = 1'b0;
    auto_exit  = 1'b0;
    check_counters("both resets");
    reset_sweeps();
  endtask

  // ===========================================================================
  // Reset sequences
  // ===========================================================================

  // An entry and an exit offered for the first cycle after a core reset must
  // both be taken in it.
  task automatic core_access(input string where);
    int first;
    first = current_cycle() + 2;
    auto_entry = 1'b0;
    auto_exit  = 1'b0;
    offer_entry(8'd60, 24'hB1_0000 + 24'(first % 4096), first);
    offer_exit(8'd61, first);
    wait_until(first + 1);
    if (last_entry_cycle != first || last_exit_cycle != first)
      fail($sformatf("%s: entry taken in cycle %0d and exit in %0d, the core reset ended for cycle %0d", where,
                     last_entry_cycle, last_exit_cycle, first));
  endtask

  // A cfg reset with a CTRL read and write posted while the pin is low. Both
  // are offered from then on and must be taken in the first cfg_clk cycle
  // after the reset.
  task automatic cfg_reset_access(input int length, input logic [3:0] value, input string where);
    int read_id;
    int write_id;
    int first;
    cfg_reset_request = 1'b1;
    wait_cycles(5);
    read_id  = post_read(ADDR_CTRL);
    write_id = post_write(ADDR_CTRL, 32'(value));
    wait_cycles(2 * length - 5);
    cfg_reset_request = 1'b0;
    wait_op(read_id, "read after cfg reset");
    wait_op(write_id, "write after cfg reset");
    first = cfg_rise_cycle + 4;
    if (!axi_taken.exists(read_id) || axi_taken[read_id] != first)
      fail($sformatf("%s: CTRL read taken in cycle %0d, the cfg reset ended for cycle %0d", where,
                     axi_taken.exists(read_id) ? axi_taken[read_id] : -1, first));
    else if (axi_result[read_id] !== 32'h0000_000F)
      fail($sformatf("%s: CTRL read %h after the cfg reset", where, axi_result[read_id]));
    if (!axi_taken.exists(write_id) || axi_taken[write_id] != first)
      fail($sformatf("%s: CTRL write taken in cycle %0d, the cfg reset ended for cycle %0d", where,
                     axi_taken.exists(write_id) ? axi_taken[write_id] : -1, first));
    wait_cycles(4);
  endtask

  task automatic both_resets_access(input string where);
    fork
      begin
        pulse_core_reset(4);
        core_access(where);
      end
      cfg_reset_access(4, 4'hF, where);
    join
  endtask

  // A reset at minimum length falling in each core_clk cycle around an AXI
  // transfer that crosses between the clocks: a counter or CTRL read (core to
  // cfg), a CTRL write that reaches the core or a counter clear (cfg to core).
  int sweep_offsets [string];

  function automatic string transfer_name(input bit core_reset, input int kind);
    string reset_name;
    reset_name = core_reset ? "core" : "cfg";
    case (kind)
      0:       return {reset_name, " reset around a counter read"};
      1:       return {reset_name, " reset around a CTRL read"};
      2:       return {reset_name, " reset around a CTRL write"};
      default: return {reset_name, " reset around a counter clear"};
    endcase
  endfunction

  task automatic sweep_step(input bit core_reset, input int kind, input int offset);
    int          post_cycle;
    int          transfer;
    int          fall;
    int          id;
    int          taken;
    logic [31:0] count_before;
    logic [31:0] seen;
    string       name;

    wait_quiet("reset sweep");
    count_before     = counter_model[COUNT_ENTRIES];
    post_cycle = current_cycle() + 6;
    transfer   = post_cycle + ((post_cycle - last_cfg_step) % 2 == 0 ? 0 : 1) + (kind >= 2 ? 2 : 0);
    fork
      begin
        wait_until(transfer + offset);
        if (core_reset)
          pulse_core_reset(4);
        else
          pulse_cfg_reset(4);
      end
      begin
        wait_until(post_cycle);
        case (kind)
          0:       id = post_read(ADDR_COUNTERS);
          1:       id = post_read(ADDR_CTRL);
          2:       id = post_write(ADDR_CTRL, 32'h0000_001B);
          default: id = post_write(ADDR_COUNTERS, 32'h0);
        endcase
      end
    join
    if (core_reset)
      core_access("access after a core reset");
    wait_op(id, "transfer across a reset");
    wait_quiet("reset sweep access");

    // Outcome by the cycles of the transfer and the falling pin
    fall  = core_reset ? core_fall_cycle : cfg_fall_cycle;
    taken = axi_taken.exists(id) ? axi_taken[id] : -1000;
    name  = $sformatf("%s, pin falling %0d cycles after the transfer", transfer_name(core_reset, kind),
                      fall - taken);
    if (taken >= 0 && fall - taken >= -3 && fall - taken <= 4)
      sweep_offsets[$sformatf("%0d %0d %0d", core_reset, kind, fall - taken)] = 1;

    // A transfer held off by the cfg reset is the access in its first cycle after
    if (!core_reset && taken > fall && taken != cfg_rise_cycle + 4)
      fail($sformatf("%s: taken in cycle %0d, the cfg reset ended for cycle %0d", name, taken, cfg_rise_cycle + 4));
    if (kind <= 1 && !axi_aborted[id]) begin
      if (kind == 0)
        seen = (core_reset && taken >= fall + 2) ? 32'h0 : count_before;
      else
        seen = 32'(ctrl_history[slot(taken)]);
      if (axi_result[id] !== seen)
        fail($sformatf("%s: read %h, expected %h", name, axi_result[id], seen));
    end else if (kind == 3 && !core_reset && taken == fall) begin
      // A write taken in the first cycle of a cfg reset may or may not act
      axi_read(ADDR_COUNTERS, seen);
      if (seen !== counter_model[COUNT_ENTRIES] && seen !== count_before + counter_model[COUNT_ENTRIES])
        fail($sformatf("%s: ENTRIES read %0d", name, seen));
      counter_model[COUNT_ENTRIES] = seen;
    end
    expect_register(ADDR_CTRL, 32'(ctrl_model), name);
    check_counters(name);
    write_ctrl(32'h0000_000F);
  endtask

  task automatic reset_sweeps();
    set_pool(24'hB2_0000, 4, 24'h0000_0113);

    // Each reset alone and both together in mid-traffic
    auto_entry_pct    = 60;
    auto_exit_pct     = 60;
    result_ready_mode = 1;
    result_ready_pct  = 70;
    for (int k = 0; k < 3; k++) begin
      auto_entry = 1'b1;
      auto_exit  = 1'b1;
      wait_cycles(100 + 7 * k);
      case (k)
        0: begin
          pulse_core_reset(4);
          core_access("core reset in traffic");
        end
        1: cfg_reset_access(4, 4'hF, "cfg reset in traffic");
        default: both_resets_access("both resets in traffic");
      endcase
      auto_entry = 1'b0;
      auto_exit  = 1'b0;
      wait_quiet("resets in traffic");
    end
    result_ready_mode = 0;
    check_counters("resets in traffic");

    // Each reset in each cycle around the transfers between the clocks
    fill_rays(0, 3);
    for (int core_reset = 0; core_reset < 2; core_reset++)
      for (int kind = 0; kind < 4; kind++)
        for (int offset = -3; offset <= 4; offset++)
          sweep_step(core_reset[0], kind, offset);
    // The cfg pin falls at cfg_clk edges only, and no AXI transfer is taken
    // while it is low.
    for (int core_reset = 0; core_reset < 2; core_reset++)
      for (int kind = 0; kind < 4; kind++)
        for (int offset = -2; offset <= 2; offset++)
          if ((core_reset || offset == 0 || offset == 2) &&
              !sweep_offsets.exists($sformatf("%0d %0d %0d", core_reset, kind, offset)))
            fail($sformatf("%s: the pin never fell %0d cycles after the transfer", transfer_name(core_reset[0], kind),
                           offset));
  endtask

  // ===========================================================================
  // Run: restart
  // ===========================================================================

  // The block runs from its power-up state with both pins high until the
  // first reset falls a few cycles later. Nothing is judged in a domain
  // before its reset has acted.
  task automatic run_restart();
    set_pool(24'hB0_0000, 4, 24'h0000_0105);
    wait_cycles(2 + seed % 3);
    case (seed % 3)
      0: both_resets_access("both resets from power-up");
      1: begin
        cfg_reset_access(4, 4'hF, "cfg reset from power-up");
        pulse_core_reset(4);
        core_access("core reset after the cfg reset");
      end
      default: begin
        // CTRL is unknown until the cfg reset, so the access waits for it
        pulse_core_reset(4);
        wait_cycles(3);
        cfg_reset_access(4, 4'hF, "cfg reset after the core reset");
        pulse_core_reset(4);
        core_access("core reset after both");
      end
    endcase
    wait_quiet("after power-up");
    check_counters("after power-up");
    warm_pool(100);
    reset_sweeps();
  endtask

  // ===========================================================================
  // Run: counters
  // ===========================================================================

  // Counters are preloaded through the probe bench, just below each bit
  // boundary in turn and below the wrap at 2^32, then counted across it.
  int unsigned preload_value   = 0;
  bit          preload_request = 1'b0;

  task automatic preload_counters(input int unsigned value);
    int start;
    wait_quiet("counter preload");
    preload_value   = value;
    preload_request = 1'b1;
    start = current_cycle();
    while (preload_request && current_cycle() - start < 10)
      wait_cycles(1);
    if (preload_request) begin
      fail("counter preload not served: the counters run needs the probe bench");
      finish_run();
    end
    foreach (counter_model[i])
      counter_model[i] = value;
  endtask

  task automatic run_counters();
    set_pool(24'hC0_0000, 4, 24'h0000_0107);
    warm_pool(100);
    fill_rays(0, 7);
    for (int bit_index = 1; bit_index <= 32; bit_index++) begin
      preload_counters(32'((64'd1 << bit_index) - 64'd2));

      // At least two events of every counter
      for (int k = 0; k < 3; k++) begin
        offer_entry(8'(k), auto_pool[k]);
        offer_exit(8'(k + 4));
        offer_exit(8'(120 + 2 * bit_index + k));
      end
      offer_entry(8'd3, 24'hC1_0000 + 24'(bit_index * 2));
      offer_entry(8'd4, 24'hC1_0001 + 24'(bit_index * 2));
      fill_inject.push_back({24'hC2_0000 + 24'(bit_index), random_matrix()});
      fill_inject.push_back({24'hC3_0000 + 24'(bit_index), random_matrix()});
      result_ready_mode = 2;
      wait_quiet("counter events");
      result_ready_mode = 0;
      if (counter_model[COUNT_STALLS] - ((64'd1 << bit_index) - 64'd2) < 2)
        offer_entry(8'd5, auto_pool[3]);
      check_counters($sformatf("counters across bit %0d", bit_index));
    end
  endtask

  // ===========================================================================
  // Run: fpcorner
  // ===========================================================================

  task automatic load_vectors();
    int bad;
    logic [31:0] result;

    foreach (lane_words[i])
      lane_words[i] = (i % 8 == 7) ? SENTINEL : 32'h0;
    foreach (recip_words[i])
      recip_words[i] = (i % 2 == 1) ? SENTINEL : 32'h0;
    $readmemh("tests/cases/lane_vectors.hex", lane_words);
    $readmemh("tests/cases/recip_vectors.hex", recip_words);
    lane_count = 0;
    while (lane_count < LANE_LINES && lane_words[8 * lane_count + 7] !== SENTINEL)
      lane_count++;
    recip_count = 0;
    while (recip_count < RECIP_LINES && recip_words[2 * recip_count + 1] !== SENTINEL)
      recip_count++;
    if (lane_count < 100 || recip_count < 100)
      fail($sformatf("vector files too short: %0d lane and %0d reciprocal lines", lane_count, recip_count));

    // Own model against the reference vectors
    bad = 0;
    for (int i = 0; i < lane_count; i++) begin
      result = lane_op(lane_words[8 * i], lane_words[8 * i + 1], lane_words[8 * i + 2], lane_words[8 * i + 3],
                       lane_words[8 * i + 4], lane_words[8 * i + 5], lane_words[8 * i + 6]);
      if (result !== lane_words[8 * i + 7]) begin
        bad++;
        if (bad <= 5)
          fail($sformatf("lane model, vector %0d: %h expected %h", i, result, lane_words[8 * i + 7]));
      end
    end
    for (int i = 0; i < recip_count; i++) begin
      result = recip_op(recip_words[2 * i]);
      if (result !== recip_words[2 * i + 1]) begin
        bad++;
        if (bad <= 10)
          fail($sformatf("reciprocal model, vector %0d: recip(%h) = %h expected %h", i, recip_words[2 * i],
                         result, recip_words[2 * i + 1]));
      end
    end
    $display("model checked against %0d lane and %0d reciprocal vectors, %0d differ", lane_count,
             recip_count, bad);
  endtask

  function automatic logic [351:0] vector_entry(input logic [7:0] ray, input logic [23:0] instance_id,
                                                input int origin_line, input int direction_line);
    logic [351:0] entry;
    entry = make_entry(ray, instance_id);
    for (int k = 0; k < 3; k++) begin
      entry[319 - 32 * k -: 32] = lane_words[8 * origin_line + 3 + k];
      entry[223 - 32 * k -: 32] = lane_words[8 * direction_line + 3 + k];
    end
    return entry;
  endfunction

  task automatic run_fpcorner();
    logic [23:0]  instance_id;
    logic [383:0] matrix;
    logic [351:0] entry;
    int           line;
    int           groups;

    load_vectors();
    fill_latency_low  = 1;
    fill_latency_high = 2;

    // Lane vectors: row k of a matrix and origin k of an entry come from one line
    groups = (lane_count + 2) / 3;
    for (int g = 0; g < groups; g++) begin
      instance_id = 24'h60_0000 + 24'(g);
      for (int k = 0; k < 3; k++) begin
        line = (3 * g + k) % lane_count;
        for (int column = 0; column < 3; column++)
          matrix[383 - 32 * (4 * k + column) -: 32] = lane_words[8 * line + column];
        matrix[383 - 32 * (4 * k + 3) -: 32] = lane_words[8 * line + 6];
      end
      memory_matrices[int'(instance_id)] = matrix;
      for (int k = 0; k < 3; k++)
        offer_entry_data(vector_entry(8'(g * 3 + k), instance_id, (3 * g + k) % lane_count,
                                      (3 * g + k + 7) % lane_count));
    end
    wait_quiet("lane vectors", 200000);

    // Reciprocal vectors through the identity, three to an entry
    instance_id = 24'h61_0001;
    matrix = {FLOAT_ONE, 32'h0, 32'h0, 32'h0,
              32'h0, FLOAT_ONE, 32'h0, 32'h0,
              32'h0, 32'h0, FLOAT_ONE, 32'h0};
    memory_matrices[int'(instance_id)] = matrix;
    for (int i = 0; i < recip_count; i += 3) begin
      entry = make_entry(8'(i), instance_id);
      for (int k = 0; k < 3; k++)
        entry[223 - 32 * k -: 32] = recip_words[2 * ((i + k) % recip_count)];
      offer_entry_data(entry);
    end
    wait_quiet("reciprocal vectors", 100000);

    // Zero-sign case: products -0, -0, -0 and offset -0 give -0, then -infinity
    instance_id = 24'h62_0002;
    memory_matrices[int'(instance_id)] = {FLOAT_ONE, 32'h0, 32'h0, FLOAT_ONE,
                                          32'h0, FLOAT_ONE, 32'h0, 32'h0,
                                          32'h0, 32'h0, FLOAT_ONE, 32'h0};
    entry = make_entry(8'd1, instance_id);
    entry[223:128] = {NEGATIVE_ZERO, 32'hBF80_0000, 32'hBF80_0000};
    offer_entry_data(entry);
    wait_quiet("zero sign");

    // Exact cancellation, overflow and underflow
    instance_id = 24'h62_0003;
    memory_matrices[int'(instance_id)] = {32'h7E80_0000, 32'hFE80_0000, 32'h0000_0000, 32'h0080_0000,
                                          32'h7F00_0000, 32'h7F00_0000, 32'h0000_0000, 32'h0000_0000,
                                          32'h0080_0000, 32'h0080_0000, 32'h8080_0000, 32'h8000_0000};
    entry = make_entry(8'd2, instance_id);
    entry[319:224] = {32'h4040_0000, 32'h4040_0000, 32'h0080_0000};
    entry[223:128] = {32'h3F80_0000, 32'h3F80_0000, 32'h3F80_0000};
    offer_entry_data(entry);
    entry = make_entry(8'd3, instance_id);
    entry[319:224] = {32'h7F7F_FFFF, 32'hFF7F_FFFF, 32'h0000_0001};
    entry[223:128] = {32'h0000_0000, 32'h8000_0000, 32'h0000_0000};
    offer_entry_data(entry);
    wait_quiet("cancellation");

    // Random special values in matrices and rays
    for (int m = 0; m < 30; m++) begin
      instance_id = 24'h63_0000 + 24'(m * 24'h0000_0105);
      for (int e = 0; e < 12; e++)
        matrix[383 - 32 * e -: 32] = ($urandom_range(2, 0) == 0) ? random_float(110, 140) : special_float();
      memory_matrices[int'(instance_id)] = matrix;
    end
    for (int k = 0; k < 400; k++) begin
      entry = make_entry(8'(k), 24'h63_0000 + 24'($urandom_range(29, 0) * 24'h0000_0105));
      for (int e = 0; e < 6; e++)
        entry[319 - 32 * e -: 32] = ($urandom_range(2, 0) == 0) ? random_float(110, 140) : special_float();
      offer_entry_data(entry);
      offer_exit(8'($urandom_range(255, 0)));
    end
    wait_quiet("special values");
    check_counters("fpcorner");
  endtask

  // ===========================================================================
  // Run: axi
  // ===========================================================================

  task automatic run_axi();
    logic [31:0] value;
    int          write_id;
    int          read_id;
    int          count;

    // Reset values
    expect_register(ADDR_CTRL, 32'h0000_000F, "CTRL after reset");
    for (int i = 0; i < 8; i++)
      expect_register(ADDR_COUNTERS + 8'(4 * i), 32'h0, "counter after reset");
    for (int addr = 4; addr < 256; addr += 4)
      if (addr < 8'h10 || addr > 8'h2C)
        expect_register(8'(addr), 32'h0, "unused offset");

    // CTRL read back, invalidate and upper bits read as zero
    for (int v = 0; v < 16; v++) begin
      axi_write(ADDR_CTRL, 32'hFFFF_FFE0 | 32'(v) | (v[0] ? 32'h10 : 32'h0));
      expect_register(ADDR_CTRL, 32'(v), "CTRL read back");
    end
    axi_write(ADDR_CTRL, 32'h0000_0005, 4'h0);
    expect_register(ADDR_CTRL, 32'h0000_0005, "CTRL written with wstrb 0");
    axi_read(ADDR_CTRL, value, 2, 3);
    if (value !== 32'h0000_0005)
      fail($sformatf("CTRL delayed read %h", value));
    write_ctrl(32'h0000_000F);

    // A write and a read in flight together
    for (int k = 0; k < 6; k++) begin
      write_id = post_write(ADDR_CTRL, 32'(k[0] ? 32'hF : 32'hD), 4'hF, k % 2, k % 2, k % 3);
      read_id  = post_read(ADDR_CTRL, k % 3, k % 2);
      wait_op(write_id, "concurrent write");
      wait_op(read_id, "concurrent read");
    end
    write_ctrl(32'h0000_000F);

    // Traffic to move every counter
    set_pool(24'h70_0000, 6, 24'h0000_0131);
    warm_pool(100);
    fill_rays(0, 15);
    for (int k = 0; k < 20; k++)
      offer_exit(8'($urandom_range(40, 0)));
    fill_inject.push_back({24'h71_0000, random_matrix()});
    result_ready_mode = 2;
    for (int k = 0; k < 40; k++)
      offer_entry(8'($urandom_range(15, 0)), auto_pool[$urandom_range(5, 0)]);
    wait_quiet("counter traffic");
    result_ready_mode = 0;
    check_counters("counter traffic");
    for (int i = 0; i < 8; i++)
      if (counter_model[i] == 0)
        fail($sformatf("counter traffic left %s at zero", counter_name(i)));

    // Writes to unused offsets change nothing
    for (int addr = 4; addr < 256; addr += 12)
      if (addr < 8'h10 || addr > 8'h2C)
        axi_write(8'(addr), 32'hFFFF_FFFF);
    expect_register(ADDR_CTRL, 32'h0000_000F, "CTRL after unused writes");
    check_counters("after unused writes");

    // Write to clear, one counter at a time
    for (int i = 0; i < 8; i++) begin
      axi_write(ADDR_COUNTERS + 8'(4 * i), 32'(i * 32'h0101_0101 + 1));
      check_counters($sformatf("after clearing %s", counter_name(i)));
    end

    // Entry enable
    write_ctrl(32'h0000_000E);
    count = entries_transferred;
    for (int k = 0; k < 4; k++)
      offer_entry(8'(k), auto_pool[k]);
    wait_cycles(60);
    if (entries_transferred != count)
      fail("entry taken with entry enable 0");
    write_ctrl(32'h0000_000F);
    wait_quiet("entry enable");

    // Exit enable
    write_ctrl(32'h0000_000D);
    count = exits_transferred;
    for (int k = 0; k < 4; k++)
      offer_exit(8'(k));
    wait_cycles(60);
    if (exits_transferred != count)
      fail("exit taken with exit enable 0");
    write_ctrl(32'h0000_000F);
    wait_quiet("exit enable");

    // Cache enable
    write_ctrl(32'h0000_000B);
    for (int k = 0; k < 4; k++)
      offer_entry(8'(k), auto_pool[0]);
    wait_quiet("cache enable");
    write_ctrl(32'h0000_000F);

    // Count enable
    check_counters("before count enable");
    write_ctrl(32'h0000_0007);
    for (int k = 0; k < 8; k++) begin
      offer_entry(8'(k), auto_pool[k % 6]);
      offer_exit(8'(k + 100));
    end
    fill_inject.push_back({24'h71_0001, random_matrix()});
    result_ready_mode = 2;
    wait_quiet("count enable");
    result_ready_mode = 0;
    check_counters("count enable 0");
    write_ctrl(32'h0000_000F);
    for (int k = 0; k < 8; k++)
      offer_entry(8'(k), 24'h72_0000 + 24'(k));
    wait_quiet("count enable 1");
    check_counters("count enable 1");

    // Address and data offered in different cycles
    for (int k = 0; k < 4; k++) begin
      write_id = post_write(ADDR_CTRL, 32'(k[0] ? 32'hF : 32'hD), 4'hF, k % 2, 1 - k % 2, k % 3);
      read_id  = post_read(ADDR_CTRL, k % 3, k % 2);
      wait_op(write_id, "concurrent write, address and data apart");
      wait_op(read_id, "concurrent read");
    end
    axi_write(ADDR_CTRL, 32'h0000_000A, 4'h1, 0, 2);
    expect_register(ADDR_CTRL, 32'h0000_000A, "CTRL written with data after address");
    axi_write(ADDR_CTRL, 32'h0000_0003, 4'hF, 3, 0, 2);
    expect_register(ADDR_CTRL, 32'h0000_0003, "CTRL written with address after data");
    write_ctrl(32'h0000_000F);
  endtask

  // ===========================================================================
  // Run: backpressure
  // ===========================================================================

  task automatic run_backpressure();
    int start;

    set_pool(24'h80_0000, 16, 24'h0000_2011);
    warm_pool(100);
    fill_rays(0, 63);
    fill_latency_low  = 1;
    fill_latency_high = 10;
    fill_request_pct  = 70;

    // Random ready
    auto_entry_pct    = 70;
    auto_exit_pct     = 80;
    result_ready_mode = 1;
    result_ready_pct  = 50;
    auto_entry        = 1'b1;
    auto_exit         = 1'b1;
    wait_cycles(1200);

    // Long stretches
    set_pool(24'h81_0000, 40, 24'h0000_0713);
    result_ready_mode = 2;
    wait_cycles(1500);
    auto_entry        = 1'b0;
    auto_exit         = 1'b0;
    result_ready_mode = 0;
    check_counters("backpressure");

    // Ready low for one cycle at each point after an entry and an exit
    set_pool(24'h80_0000, 16, 24'h0000_2011);
    for (int k = 0; k < 24; k++) begin
      start = current_cycle() + 3;
      offer_entry(8'(k), auto_pool[k % 16], start);
      offer_entry(8'(k + 1), auto_pool[(k + 1) % 16], start);
      offer_exit(8'(k), start);
      offer_exit(8'(k + 2), start + 1);
      offer_exit(8'(k + 3), start + 2);
      wait_until(start + k);
      result_ready_mode = 1;
      result_ready_pct  = 0;
      wait_cycles(1 + k % 3);
      result_ready_mode = 0;
      wait_quiet("single-cycle stall");
    end
    check_counters("single-cycle stalls");
  endtask

  // ===========================================================================
  // Run: random
  // ===========================================================================

  task automatic run_random();
    set_pool(24'h90_0000, 8, 24'h0000_0155);
    warm_pool(200);
    for (int segment = 0; segment < 30; segment++) begin
      set_pool(24'h90_0000 + 24'($urandom_range(3, 0) << 12), $urandom_range(48, 2),
               24'($urandom_range(3, 1) == 1 ? 24'h0000_0100 : 24'h0000_0107));
      auto_entry_pct    = $urandom_range(100, 10);
      auto_exit_pct     = $urandom_range(100, 10);
      auto_ray_low      = $urandom_range(40, 0);
      auto_ray_high     = auto_ray_low + $urandom_range(80, 2);
      result_ready_mode = $urandom_range(2, 0);
      result_ready_pct  = $urandom_range(95, 30);
      fill_latency_low  = $urandom_range(4, 1);
      fill_latency_high = fill_latency_low + $urandom_range(20, 0);
      fill_request_pct  = $urandom_range(100, 40);
      auto_entry        = 1'b1;
      auto_exit         = 1'b1;
      if ($urandom_range(3, 0) == 0)
        fill_inject.push_back({24'h9F_0000 + 24'($urandom_range(255, 0)), random_matrix()});
      wait_cycles($urandom_range(900, 300));
      if ($urandom_range(4, 0) == 0) begin
        pulse_core_reset($urandom_range(8, 4));
        wait_cycles($urandom_range(200, 50));
      end
      auto_entry = 1'b0;
      auto_exit  = 1'b0;
      case ($urandom_range(5, 0))
        0: check_counters($sformatf("random segment %0d", segment));
        1: begin
          wait_quiet("random invalidate");
          write_ctrl(32'h0000_001F);
        end
        2: begin
          wait_quiet("random cache toggle");
          write_ctrl({28'h0, 1'b1, 1'($urandom), 2'b11});
        end
        3: begin
          wait_quiet("random count toggle");
          write_ctrl({28'h0, 1'($urandom), 3'b111});
        end
        default: ;
      endcase
    end
    result_ready_mode = 0;
    wait_quiet("random end");
    write_ctrl(32'h0000_000F);
    check_counters("random");
  endtask

  // ===========================================================================
  // Run: fillrace
  // ===========================================================================

  // Release the held fill response at a fixed cycle and write the invalidate
  // at an offset from it, with the memory changed just before the write.
  task automatic race_window(input int offset, input bit stall, input logic [23:0] target, input int phase = 0);
    int release_cycle;

    release_cycle = current_cycle() + 12 + phase;
    if (stall) begin
      offer_exit(8'd2, release_cycle - 10);
      offer_exit(8'd3, release_cycle - 10);
      offer_exit(8'd4, release_cycle - 9);
    end
    for (int t = release_cycle - 12; t <= release_cycle + 12; t++) begin
      wait_until(t);
      if (stall && t == release_cycle - 6) begin
        result_ready_mode = 1;
        result_ready_pct  = 0;
      end
      if (stall && t == release_cycle + 6)
        result_ready_mode = 0;
      if (t == release_cycle)
        fill_release = -1;
      if (t == release_cycle + offset) begin
        memory_matrices[int'(target)] = random_matrix();
        void'(post_write(ADDR_CTRL, 32'h0000_001F));
      end
    end
    result_ready_mode = 0;
    wait_quiet("invalidate race");

    // The line must not hold the matrix from before the invalidate
    offer_entry(8'd5, target);
    wait_quiet("entry after invalidate race");
  endtask

  task automatic run_fillrace();
    logic [23:0] target;

    set_pool(24'hA0_0000, 4, 24'h0000_0111);
    warm_pool(100);
    fill_latency_low  = 1;
    fill_latency_high = 1;

    // Invalidate near the fill response of a lone miss, in both cfg_clk phases
    for (int stall = 0; stall < 2; stall++)
      for (int phase = 0; phase < 2; phase++)
        for (int offset = -8; offset <= 6; offset++) begin
          target = 24'hA1_0000 + 24'((offset + 8) * 24'h0000_0101 + stall * 24'h0000_8000 + phase * 24'h0000_4000);
          void'(memory_matrix(target));
          fill_release = 0;
          offer_entry(8'd1, target);
          wait_outstanding("invalidate race");
          race_window(offset, stall[0], target, phase);
        end

    // Invalidate while a hit behind the replayed miss waits for the issue pace
    for (int phase = 0; phase < 2; phase++)
      for (int offset = -6; offset <= 4; offset++) begin
        target = 24'hA3_0000 + 24'((offset + 6) * 24'h0000_0107 + phase * 24'h0000_4000);
        void'(memory_matrix(target));
        fill_release = 0;
        offer_entry(8'd20, target);
        offer_entry(8'd21, target);
        wait_outstanding("held hit");
        race_window(offset, 1'b0, target, phase);
      end

    // Entry behind a waiting entry of the same instance, after an invalidate
    for (int latency = 1; latency <= 3; latency++)
      for (int gap = PACE; gap <= PACE + 6; gap++) begin
        target            = 24'hA2_0000 + 24'(latency * 24'h0000_1000 + gap * 24'h0000_0011);
        fill_latency_low  = latency;
        fill_latency_high = latency;
        offer_entry(8'd10, target);
        offer_entry(8'd11, target);
        wait_quiet("behind a miss, first fill");
        memory_matrices[int'(target)] = random_matrix();
        write_ctrl(32'h0000_001F);
        offer_entry(8'd12, target, current_cycle() + 2);
        offer_entry(8'd13, target, current_cycle() + 2 + gap);
        wait_quiet("behind a miss after invalidate");
      end

    // Misses of two instances back to back with an immediate fill source
    fill_latency_low  = 1;
    fill_latency_high = 1;
    for (int gap = PACE; gap <= PACE + 8; gap++) begin
      offer_entry(8'd16, 24'hA4_0000 + 24'(gap * 24'h0000_0203), current_cycle() + 2);
      offer_entry(8'd17, 24'hA4_8000 + 24'(gap * 24'h0000_0205), current_cycle() + 2 + gap);
      offer_entry(8'd18, 24'hA4_8000 + 24'(gap * 24'h0000_0205), current_cycle() + 2 + 2 * gap);
      wait_quiet("back-to-back misses");
    end

    // The same with macro contents from before the core reset
    pulse_core_reset(4);
    wait_cycles(4);
    for (int gap = PACE; gap <= PACE + 4; gap++) begin
      target = 24'hA1_0000 + 24'(gap * 24'h0000_0101);
      memory_matrices[int'(target)] = random_matrix();
      offer_entry(8'd14, target, current_cycle() + 2);
      offer_entry(8'd15, target, current_cycle() + 2 + gap);
      wait_quiet("behind a miss after reset");
    end

    // Every case at the edge of the invalidate's cycle must have been reached
    for (int offset = -4; offset <= 4; offset++)
      if (race_offsets.exists(offset) || race_offsets.exists(100 + offset))
        $display("fillrace: invalidate %0d cycles after the fill response: %0d stale, %0d used", offset,
                 race_offsets.exists(offset) ? race_offsets[offset] : 0,
                 race_offsets.exists(100 + offset) ? race_offsets[100 + offset] : 0);
    for (int offset = -3; offset <= 3; offset++)
      if (hit_offsets.exists(offset))
        $display("fillrace: hit check %0d cycles after the invalidate: %0d", offset, hit_offsets[offset]);
    for (int offset = -2; offset <= 1; offset++)
      if (!race_offsets.exists(offset))
        fail($sformatf("fillrace: no stale response with the invalidate %0d cycles after it", offset));
    if (!race_offsets.exists(102))
      fail("fillrace: no response used with the invalidate 2 cycles after it");
    for (int offset = -1; offset <= 1; offset++)
      if (!hit_offsets.exists(offset))
        fail($sformatf("fillrace: no hit check %0d cycles after an invalidate", offset));
    check_counters("fillrace");
  endtask

  // ===========================================================================
  // Main
  // ===========================================================================

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    trace = $test$plusargs("trace");
    void'($urandom(seed));
    if (test_name == "restart") begin
      core_reset_request = 1'b0;
      cfg_reset_request  = 1'b0;
      core_rst_n         = 1'b1;
      cfg_rst_n          = 1'b1;
      core_known         = 1'b0;
      cfg_known          = 1'b0;
      low_before_start   = 1'b0;
    end else begin
      start_run();
    end
    case (test_name)
      "workload":     run_workload();
      "latency":      run_latency();
      "saturate":     run_saturate();
      "reentry":      run_reentry();
      "invalidate":   run_invalidate();
      "resets":       run_resets();
      "fpcorner":     run_fpcorner();
      "axi":          run_axi();
      "backpressure": run_backpressure();
      "random":       run_random();
      "fillrace":     run_fillrace();
      "restart":      run_restart();
      "counters":     run_counters();
      default:        fail($sformatf("unknown test %s", test_name));
    endcase
    wait_quiet("end of run");
    if (entry_board.size() != 0 || restore_board.size() != 0)
      fail($sformatf("%0d entry and %0d restore results never came", entry_board.size(), restore_board.size()));
    $display("%s: %0d entries, %0d exits, %0d results, %0d fill requests, %0d cycles",
             test_name, entries_transferred, exits_transferred, results_delivered, fill_requests_seen, cycle);
    $display("%s: %0d uncontended hits, %0d restores timed (%0d at 5 cycles), longest exit wait %0d",
             test_name, uncontended_hits, restores_measured, restores_late, max_exit_wait);
    finish_run();
  end

endmodule
