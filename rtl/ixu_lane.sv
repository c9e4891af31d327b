// =============================================================================
// ixu_lane.sv
// Fused three-term FP32 dot product lane
// =============================================================================

module ixu_lane (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        stall,
  input  logic        in_valid,
  input  logic [31:0] in_a0,
  input  logic [31:0] in_a1,
  input  logic [31:0] in_a2,
  input  logic [31:0] in_b0,
  input  logic [31:0] in_b1,
  input  logic [31:0] in_b2,
  input  logic [31:0] in_c,
  output logic        out_valid,
  output logic [31:0] out_result
);

  localparam int LANE_DEPTH = 8;

  // Frame bit i weighs 2^(i-298). Bits 0 to 555 hold every product of two
  // normal values and every normal offset, and bit 556 is the sign.
  localparam int FRAME  = 557;
  localparam int BLOCKS = 9;

  // Special flags carried to the pack stage
  localparam int SPECIAL_NAN      = 3;
  localparam int SPECIAL_INF      = 2;
  localparam int SPECIAL_INF_SIGN = 1;
  localparam int SPECIAL_NEG_ZERO = 0;

  // ===========================================================================
  // Stage control
  // ===========================================================================

  logic [LANE_DEPTH:1]   valid;
  logic [LANE_DEPTH-1:0] stage_load;
  logic [LANE_DEPTH:1]   stage_clk;

  assign stage_load = {valid[LANE_DEPTH-1:1], in_valid} & {LANE_DEPTH{~stall}};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
    end else if (!stall) begin
      valid <= {valid[LANE_DEPTH-1:1], in_valid};
    end
  end

  for (genvar k = 1; k <= LANE_DEPTH; k++) begin : g_gate
    ixu_clock_gate u_gate (
      .clk         (clk),
      .enable      (stage_load[k-1]),
      .test_enable (scan_en),
      .gated_clk   (stage_clk[k])
    );
  end

  assign out_valid = valid[LANE_DEPTH];

  // ===========================================================================
  // Operand decode ahead of stage 1
  // ===========================================================================

  // The operands arrive straight from registers, so the flush, the Booth
  // digits and the special cases are formed here to shorten stage 1.
  logic [2:0][31:0] operand_a;
  logic [2:0][31:0] operand_b;
  logic [2:0][23:0] multiplicand;
  logic [2:0][12:0] digit_negative;
  logic [2:0][12:0] digit_single;
  logic [2:0][12:0] digit_double;
  logic [2:0]       product_sign;
  logic [2:0][8:0]  product_offset;
  logic [2:0]       product_zero;
  logic [2:0]       product_inf;
  logic [2:0]       product_invalid;
  logic [2:0]       operand_nan;

  assign operand_a = {in_a2, in_a1, in_a0};
  assign operand_b = {in_b2, in_b1, in_b0};

  for (genvar k = 0; k < 3; k++) begin : g_decode
    logic [7:0]  a_exp;
    logic [7:0]  b_exp;
    logic        a_zero;
    logic        b_zero;
    logic        a_inf;
    logic        b_inf;
    logic [23:0] b_sig;

    // Unpack, flush subnormals
    assign a_exp  = operand_a[k][30:23];
    assign b_exp  = operand_b[k][30:23];
    assign a_zero = (a_exp == 8'd0);
    assign b_zero = (b_exp == 8'd0);
    assign a_inf  = (a_exp == 8'hFF) & (operand_a[k][22:0] == '0);
    assign b_inf  = (b_exp == 8'hFF) & (operand_b[k][22:0] == '0);
    assign b_sig  = b_zero ? '0 : {1'b1, operand_b[k][22:0]};

    assign multiplicand[k] = a_zero ? '0 : {1'b1, operand_a[k][22:0]};

    assign operand_nan[k] = ((a_exp == 8'hFF) & (operand_a[k][22:0] != '0))
                          | ((b_exp == 8'hFF) & (operand_b[k][22:0] != '0));

    // Product class
    assign product_zero[k]    = a_zero | b_zero;
    assign product_inf[k]     = a_inf | b_inf;
    assign product_invalid[k] = (a_inf & b_zero) | (a_zero & b_inf);
    assign product_sign[k]    = operand_a[k][31] ^ operand_b[k][31];

    // Frame position of the product's lowest bit, ea + eb - 2
    assign product_offset[k] = product_zero[k] ? 9'd0 : 9'({1'b0, a_exp} + {1'b0, b_exp} - 9'd2);

    ixu_booth_encode u_encode (
      .multiplier (b_sig),
      .negative   (digit_negative[k]),
      .single     (digit_single[k]),
      .double     (digit_double[k])
    );
  end

  // Special results
  logic       c_inf;
  logic       c_nan;
  logic       positive_inf;
  logic       negative_inf;
  logic [3:0] special;

  assign c_inf        = (in_c[30:23] == 8'hFF) & (in_c[22:0] == '0);
  assign c_nan        = (in_c[30:23] == 8'hFF) & (in_c[22:0] != '0);
  assign positive_inf = (|(product_inf & ~product_sign)) | (c_inf & ~in_c[31]);
  assign negative_inf = (|(product_inf & product_sign)) | (c_inf & in_c[31]);

  assign special[SPECIAL_NAN]      = (|operand_nan) | c_nan | (|product_invalid) | (positive_inf & negative_inf);
  assign special[SPECIAL_INF]      = positive_inf | negative_inf;
  assign special[SPECIAL_INF_SIGN] = negative_inf;
  assign special[SPECIAL_NEG_ZERO] = (&product_zero) & (&product_sign) & (in_c[30:23] == 8'd0) & in_c[31];

  // ===========================================================================
  // Stage 1: operand registers
  // ===========================================================================

  logic [2:0][23:0] s1_multiplicand;
  logic [2:0][12:0] s1_negative;
  logic [2:0][12:0] s1_single;
  logic [2:0][12:0] s1_double;
  logic [2:0]       s1_sign;
  logic [2:0][8:0]  s1_offset;
  logic [31:0]      s1_c;
  logic [3:0]       s1_special;

  always_ff @(posedge stage_clk[1]) begin
    s1_multiplicand <= multiplicand;
    s1_negative     <= digit_negative;
    s1_single       <= digit_single;
    s1_double       <= digit_double;
    s1_sign         <= product_sign;
    s1_offset       <= product_offset;
    s1_c            <= in_c;
    s1_special      <= special;
  end

  // ===========================================================================
  // Stage 1 to 2: partial products to carry-save
  // ===========================================================================

  logic [2:0][47:0] product_sum;
  logic [2:0][47:0] product_carry;

  for (genvar k = 0; k < 3; k++) begin : g_product
    ixu_booth_mul u_mul (
      .multiplicand  (s1_multiplicand[k]),
      .negative      (s1_negative[k]),
      .single        (s1_single[k]),
      .double        (s1_double[k]),
      .product_sum   (product_sum[k]),
      .product_carry (product_carry[k])
    );
  end

  // Offset term as a two's complement field
  logic [7:0]  c_exp;
  logic        c_zero;
  logic        c_negative;
  logic [24:0] c_magnitude;
  logic [24:0] c_field;
  logic [8:0]  c_offset;

  assign c_exp       = s1_c[30:23];
  assign c_zero      = (c_exp == 8'd0);
  assign c_negative  = s1_c[31] & ~c_zero;
  assign c_magnitude = c_zero ? '0 : {2'b01, s1_c[22:0]};
  assign c_field     = c_negative ? -c_magnitude : c_magnitude;
  assign c_offset    = 9'({1'b0, c_exp} + 9'd148);

  // ===========================================================================
  // Stage 2
  // ===========================================================================

  logic [2:0][47:0] s2_sum;
  logic [2:0][47:0] s2_carry;
  logic [2:0]       s2_sign;
  logic [2:0][8:0]  s2_offset;
  logic [24:0]      s2_c_field;
  logic             s2_c_negative;
  logic [8:0]       s2_c_offset;
  logic [3:0]       s2_special;

  always_ff @(posedge stage_clk[2]) begin
    s2_sum        <= product_sum;
    s2_carry      <= product_carry;
    s2_sign       <= s1_sign;
    s2_offset     <= s1_offset;
    s2_c_field    <= c_field;
    s2_c_negative <= c_negative;
    s2_c_offset   <= c_offset;
    s2_special    <= s1_special;
  end

  // ===========================================================================
  // Stage 2 to 3: resolve products, fine alignment
  // ===========================================================================

  // A negative product is entered as its bitwise complement over the whole
  // frame, and the missing +1 of each is added at frame bit 0 in stage 3.
  logic [2:0][110:0]       fine_window;
  logic [2:0][BLOCKS-1:0]  block_select;

  for (genvar k = 0; k < 3; k++) begin : g_fine
    logic [47:0]  product;
    logic [173:0] extended;
    logic [173:0] shifted;

    assign product  = s2_sum[k] + s2_carry[k];
    assign extended = {{63{s2_sign[k]}}, product ^ {48{s2_sign[k]}}, {63{s2_sign[k]}}};
    assign shifted  = extended << s2_offset[k][5:0];

    assign fine_window[k]  = shifted[173:63];
    assign block_select[k] = BLOCKS'(1) << s2_offset[k][8:6];
  end

  // Offset term: zero below, sign above
  logic [150:0]       c_extended;
  logic [150:0]       c_shifted;
  logic [87:0]        c_window;
  logic [BLOCKS-1:0]  c_select;
  logic [BLOCKS-1:0]  c_above;

  assign c_extended = {{63{s2_c_negative}}, s2_c_field, 63'd0};
  assign c_shifted  = c_extended << s2_c_offset[5:0];
  assign c_window   = c_shifted[150:63];
  assign c_select   = BLOCKS'(1) << s2_c_offset[8:6];
  assign c_above    = {BLOCKS{1'b1}} << (4'(s2_c_offset[8:6]) + 4'd2);

  // ===========================================================================
  // Stage 3
  // ===========================================================================

  logic [2:0][110:0]      s3_window;
  logic [2:0]             s3_sign;
  logic [2:0][BLOCKS-1:0] s3_select;
  logic [87:0]            s3_c_window;
  logic                   s3_c_negative;
  logic [BLOCKS-1:0]      s3_c_select;
  logic [BLOCKS-1:0]      s3_c_above;
  logic [3:0]             s3_special;

  always_ff @(posedge stage_clk[3]) begin
    s3_window     <= fine_window;
    s3_sign       <= s2_sign;
    s3_select     <= block_select;
    s3_c_window   <= c_window;
    s3_c_negative <= s2_c_negative;
    s3_c_select   <= c_select;
    s3_c_above    <= c_above;
    s3_special    <= s2_special;
  end

  // ===========================================================================
  // Stage 3 to 4: block placement, compression, wide add
  // ===========================================================================

  logic [3:0][BLOCKS*64-1:0] placed;

  always_comb begin
    for (int k = 0; k < 3; k++) begin
      logic [63:0]       low_half;
      logic [63:0]       high_half;
      logic [63:0]       fill;
      logic [BLOCKS-1:0] high_select;

      low_half    = s3_window[k][63:0];
      high_half   = {{17{s3_sign[k]}}, s3_window[k][110:64]};
      fill        = {64{s3_sign[k]}};
      high_select = {s3_select[k][BLOCKS-2:0], 1'b0};

      for (int b = 0; b < BLOCKS; b++) begin
        placed[k][64*b +: 64] = ({64{s3_select[k][b]}} & low_half)
                              | ({64{high_select[b]}} & high_half)
                              | ({64{~(s3_select[k][b] | high_select[b])}} & fill);
      end
    end

    for (int b = 0; b < BLOCKS; b++) begin
      logic [BLOCKS-1:0] high_select;

      high_select = {s3_c_select[BLOCKS-2:0], 1'b0};

      placed[3][64*b +: 64] = ({64{s3_c_select[b]}} & s3_c_window[63:0])
                            | ({64{high_select[b]}} & {{40{s3_c_negative}}, s3_c_window[87:64]})
                            | ({64{s3_c_above[b]}} & {64{s3_c_negative}});
    end
  end

  // Three +1 corrections of the complemented products
  logic [FRAME-1:0] compress_sum;
  logic [FRAME-1:0] compress_carry;
  logic [FRAME-1:0] frame_sum;

  ixu_compress42 #(.WIDTH(FRAME)) u_frame_compress (
    .in0      (placed[0][FRAME-1:0]),
    .in1      (placed[1][FRAME-1:0]),
    .in2      (placed[2][FRAME-1:0]),
    .in3      (placed[3][FRAME-1:0]),
    .chain_in (s3_sign[0]),
    .sum      (compress_sum),
    .carry    (compress_carry)
  );

  assign frame_sum = compress_sum + {compress_carry[FRAME-1:1], s3_sign[1]} + FRAME'(s3_sign[2]);

  // ===========================================================================
  // Stage 4
  // ===========================================================================

  logic [FRAME-1:0] s4_sum;
  logic [3:0]       s4_special;

  always_ff @(posedge stage_clk[4]) begin
    s4_sum     <= frame_sum;
    s4_special <= s3_special;
  end

  // ===========================================================================
  // Stage 4 to 5: find the leading block
  // ===========================================================================

  // A negative sum is searched in its complement. The magnitude is the
  // complement plus one, which stage 6 adds back when no lower bit is set.
  logic                    sum_sign;
  logic [BLOCKS*64-1:0]    ones_complement;
  logic [BLOCKS*64-1:0]    sum_padded;
  logic [BLOCKS*64+63:0]   window_source;
  logic [BLOCKS-1:0]       block_nonzero;
  logic [BLOCKS-1:0]       block_sticky;
  logic [BLOCKS-1:0]       top_select;
  logic [BLOCKS-1:0]       lower_sticky;
  logic [127:0]            top_window;
  logic [3:0]              top_block;
  logic                    sticky_below;
  logic                    complement_zero;

  assign sum_sign        = s4_sum[FRAME-1];
  assign ones_complement = (BLOCKS*64)'(s4_sum ^ {FRAME{sum_sign}});
  assign sum_padded      = (BLOCKS*64)'(s4_sum);

  // Under block 0 lie the zeros below the frame, complemented with the sign
  assign window_source = {ones_complement, {64{sum_sign}}};

  always_comb begin
    logic higher;
    logic lower;

    for (int b = 0; b < BLOCKS; b++) begin
      block_nonzero[b] = |ones_complement[64*b +: 64];
      block_sticky[b]  = |sum_padded[64*b +: 64];
    end

    // One-hot top block
    higher = 1'b0;
    for (int b = BLOCKS - 1; b >= 0; b--) begin
      top_select[b] = block_nonzero[b] & ~higher;
      higher        = higher | block_nonzero[b];
    end

    // Sticky of the blocks under the two selected ones
    lower = 1'b0;
    for (int b = 0; b < BLOCKS; b++) begin
      lower_sticky[b] = lower;
      if (b > 0) begin
        lower = lower | block_sticky[b-1];
      end
    end

    top_window   = '0;
    top_block    = '0;
    sticky_below = 1'b0;
    for (int b = 0; b < BLOCKS; b++) begin
      top_window   = top_window | ({128{top_select[b]}} & window_source[64*b +: 128]);
      top_block    = top_block | ({4{top_select[b]}} & 4'(b));
      sticky_below = sticky_below | (top_select[b] & lower_sticky[b]);
    end

    complement_zero = ~higher;
  end

  // ===========================================================================
  // Stage 5
  // ===========================================================================

  logic [127:0] s5_window;
  logic         s5_sign;
  logic [3:0]   s5_top_block;
  logic         s5_sticky_below;
  logic         s5_zero;
  logic [3:0]   s5_special;

  always_ff @(posedge stage_clk[5]) begin
    s5_window       <= top_window;
    s5_sign         <= sum_sign;
    s5_top_block    <= top_block;
    s5_sticky_below <= sticky_below;
    s5_zero         <= complement_zero;
    s5_special      <= s4_special;
  end

  // ===========================================================================
  // Stage 5 to 6: normalize
  // ===========================================================================

  logic [5:0]   leading_zeros;
  logic [127:0] sum_window;
  logic [102:0] below_field;
  logic [127:0] normalized;
  logic [24:0]  field;
  logic         sticky;
  logic [9:0]   exponent;

  ixu_lzc #(.WIDTH_LOG(6)) u_lzc (
    .value (s5_window[127:64]),
    .count (leading_zeros)
  );

  // Field of the complement, sticky of the sum itself
  assign normalized = s5_window << leading_zeros;
  assign field      = normalized[127:103];

  // Sticky masks the unshifted window, so it runs beside the shifter
  assign sum_window  = s5_window ^ {128{s5_sign}};
  assign below_field = {103{1'b1}} >> leading_zeros;
  assign sticky      = s5_sticky_below | (|(sum_window[102:0] & below_field));

  // Biased exponent of the leading one, 64 * block + 63 - zeros - 171
  assign exponent = {s5_top_block, 6'd0} - 10'(leading_zeros) - 10'd108;

  // ===========================================================================
  // Stage 6
  // ===========================================================================

  logic [24:0] s6_field;
  logic        s6_sticky;
  logic        s6_sign;
  logic [9:0]  s6_exponent;
  logic        s6_zero;
  logic [3:0]  s6_special;

  always_ff @(posedge stage_clk[6]) begin
    s6_field    <= field;
    s6_sticky   <= sticky;
    s6_sign     <= s5_sign;
    s6_exponent <= exponent;
    s6_zero     <= s5_zero;
    s6_special  <= s5_special;
  end

  // ===========================================================================
  // Stage 6 to 7: magnitude and rounding
  // ===========================================================================

  logic [25:0] magnitude;
  logic        round_up;
  logic        overflow;
  logic        overflow_carry;
  logic        underflow;
  logic        underflow_carry;

  assign magnitude = {1'b0, s6_field} + {25'd0, s6_sign & ~s6_sticky};

  // Round to nearest even on the guard bit
  assign round_up = magnitude[0] & (s6_sticky | magnitude[1]);

  // Range tests for both outcomes of the rounding carry
  assign overflow        = $signed(s6_exponent) >= $signed(10'd255);
  assign overflow_carry  = $signed(s6_exponent) >= $signed(10'd254);
  assign underflow       = $signed(s6_exponent) <= $signed(10'd0);
  assign underflow_carry = $signed(s6_exponent) <= $signed(-10'sd1);

  // ===========================================================================
  // Stage 7
  // ===========================================================================

  logic [24:0] s7_magnitude;
  logic        s7_round_up;
  logic [7:0]  s7_exponent;
  logic        s7_sign;
  logic        s7_zero;
  logic        s7_zero_sign;
  logic [1:0]  s7_overflow;
  logic [1:0]  s7_underflow;
  logic [3:0]  s7_special;

  always_ff @(posedge stage_clk[7]) begin
    s7_magnitude <= magnitude[25:1];
    s7_round_up  <= round_up;
    s7_exponent  <= s6_exponent[7:0];
    s7_sign      <= s6_sign;
    s7_zero      <= s6_zero;
    s7_zero_sign <= (s6_zero & ~s6_sign) ? s6_special[SPECIAL_NEG_ZERO] : s6_sign;
    s7_overflow  <= {overflow_carry, overflow};
    s7_underflow <= {underflow_carry, underflow};
    s7_special   <= s6_special;
  end

  // ===========================================================================
  // Stage 7 to 8: round and pack
  // ===========================================================================

  // A magnitude of exactly 2^25 comes from a negative sum that is a power of
  // two. It has no guard bit and carries like a rounding overflow.
  logic [24:0] rounded;
  logic        carry_out;
  logic [31:0] packed_result;

  assign rounded   = {1'b0, s7_magnitude[23:0]} + 25'(s7_round_up);
  assign carry_out = s7_magnitude[24] | rounded[24];

  always_comb begin
    if (s7_special[SPECIAL_NAN]) begin
      packed_result = 32'h7FC0_0000;
    end else if (s7_special[SPECIAL_INF]) begin
      packed_result = {s7_special[SPECIAL_INF_SIGN], 8'hFF, 23'd0};
    end else if (s7_zero | s7_underflow[carry_out]) begin
      packed_result = {s7_zero_sign, 31'd0};
    end else if (s7_overflow[carry_out]) begin
      packed_result = {s7_sign, 8'hFF, 23'd0};
    end else begin
      packed_result = {s7_sign, s7_exponent + 8'(carry_out), rounded[22:0]};
    end
  end

  // ===========================================================================
  // Stage 8: result register
  // ===========================================================================

  always_ff @(posedge stage_clk[8]) begin
    out_result <= packed_result;
  end

endmodule
