// =============================================================================
// ixu_recip.sv
// FP32 reciprocal, seed table and one Newton step
// =============================================================================

module ixu_recip (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        stall,
  input  logic        in_valid,
  input  logic [31:0] in_x,
  output logic        out_valid,
  output logic [31:0] out_result
);

  localparam int RECIP_DEPTH = 4;

  // Input classes carried to the pack stage
  localparam logic [1:0] CLASS_NORMAL = 2'd0;
  localparam logic [1:0] CLASS_NAN    = 2'd1;
  localparam logic [1:0] CLASS_ZERO   = 2'd2;
  localparam logic [1:0] CLASS_INF    = 2'd3;

  // ===========================================================================
  // Seed tables
  // ===========================================================================

  // A[i] = floor((2^23 + 64 + i) / (128 + 2i))
  function automatic logic [64*17-1:0] seed_a_table();
    for (int i = 0; i < 64; i++) begin
      seed_a_table[17*i +: 17] = 17'((2**23 + 64 + i) / (128 + 2 * i));
    end
  endfunction

  // B[i] = floor((2^23 + (64+i)(65+i)) / (2 (64+i)(65+i)))
  function automatic logic [64*10-1:0] seed_b_table();
    for (int i = 0; i < 64; i++) begin
      seed_b_table[10*i +: 10] = 10'((2**23 + (64 + i) * (65 + i)) / (2 * (64 + i) * (65 + i)));
    end
  endfunction

  localparam logic [64*17-1:0] SEED_A = seed_a_table();
  localparam logic [64*10-1:0] SEED_B = seed_b_table();

  // ===========================================================================
  // Stage control
  // ===========================================================================

  logic [RECIP_DEPTH:1]   valid;
  logic [RECIP_DEPTH-1:0] stage_load;
  logic [RECIP_DEPTH:1]   stage_clk;

  assign stage_load = {valid[RECIP_DEPTH-1:1], in_valid} & {RECIP_DEPTH{~stall}};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
    end else if (!stall) begin
      valid <= {valid[RECIP_DEPTH-1:1], in_valid};
    end
  end

  for (genvar k = 1; k <= RECIP_DEPTH; k++) begin : g_gate
    ixu_clock_gate u_gate (
      .clk         (clk),
      .enable      (stage_load[k-1]),
      .test_enable (scan_en),
      .gated_clk   (stage_clk[k])
    );
  end

  assign out_valid = valid[RECIP_DEPTH];

  // ===========================================================================
  // Stage 1: operand register
  // ===========================================================================

  logic [31:0] s1_x;

  always_ff @(posedge stage_clk[1]) begin
    s1_x <= in_x;
  end

  // ===========================================================================
  // Stage 1 to 2: seed
  // ===========================================================================

  logic [7:0]  exponent;
  logic [22:0] fraction;
  logic [5:0]  index;
  logic [16:0] seed_a;
  logic [9:0]  seed_b;
  logic [17:0] slope;
  logic [16:0] seed;
  logic [1:0]  input_class;

  assign exponent = s1_x[30:23];
  assign fraction = s1_x[22:0];
  assign index    = fraction[22:17];
  assign seed_a   = SEED_A[17*index +: 17];
  assign seed_b   = SEED_B[10*index +: 10];
  assign slope    = seed_b * fraction[16:9];
  assign seed     = seed_a - 17'(slope[17:8]);

  always_comb begin
    if (exponent == 8'hFF) begin
      input_class = (fraction != '0) ? CLASS_NAN : CLASS_INF;
    end else if (exponent == 8'd0) begin
      input_class = CLASS_ZERO;
    end else begin
      input_class = CLASS_NORMAL;
    end
  end

  // ===========================================================================
  // Stage 2
  // ===========================================================================

  logic [16:0] s2_seed;
  logic [22:0] s2_fraction;
  logic [7:0]  s2_exponent;
  logic        s2_sign;
  logic [1:0]  s2_class;

  always_ff @(posedge stage_clk[2]) begin
    s2_seed     <= seed;
    s2_fraction <= fraction;
    s2_exponent <= exponent;
    s2_sign     <= s1_x[31];
    s2_class    <= input_class;
  end

  // ===========================================================================
  // Stage 2 to 3: error term
  // ===========================================================================

  // Et = (X * Y0 - 2^39) >> 11 fits in 17 signed bits for every fraction, so
  // only bits 27 to 11 of the product are formed and the 2^39 drops out.
  logic [27:0] error_product;

  assign error_product = 28'({1'b1, s2_fraction} * s2_seed);

  // ===========================================================================
  // Stage 3
  // ===========================================================================

  logic [16:0] s3_error;
  logic [16:0] s3_seed;
  logic [7:0]  s3_exponent;
  logic        s3_sign;
  logic [1:0]  s3_class;

  always_ff @(posedge stage_clk[3]) begin
    s3_error    <= error_product[27:11];
    s3_seed     <= s2_seed;
    s3_exponent <= s2_exponent;
    s3_sign     <= s2_sign;
    s3_class    <= s2_class;
  end

  // ===========================================================================
  // Stage 3 to 4: Newton step, round, pack
  // ===========================================================================

  logic signed [45:0] refined;
  logic        [24:0] rounded;
  logic        [8:0]  result_exponent;
  logic        [31:0] packed_result;

  // Y1 + 2^19 = Y0 * 2^28 - Y0 * Et + 2^19, then R = bits 44 to 20
  assign refined = $signed({1'b0, s3_seed, 28'd0}) - $signed({1'b0, s3_seed}) * $signed(s3_error)
                 + $signed(46'd524288);
  assign rounded = refined[44:20];

  // 2^(127-ex) when R = 2^24, else 2^(126-ex) times R / 2^23
  assign result_exponent = rounded[24] ? 9'(9'd254 - {1'b0, s3_exponent})
                                       : 9'(9'd253 - {1'b0, s3_exponent});

  always_comb begin
    case (s3_class)
      CLASS_NAN:  packed_result = 32'h7FC0_0000;
      CLASS_ZERO: packed_result = {s3_sign, 8'hFF, 23'd0};
      CLASS_INF:  packed_result = {s3_sign, 31'd0};
      default: begin
        if (result_exponent[8] | (result_exponent == 9'd0)) begin
          packed_result = {s3_sign, 31'd0};
        end else begin
          packed_result = {s3_sign, result_exponent[7:0], rounded[22:0]};
        end
      end
    endcase
  end

  // ===========================================================================
  // Stage 4: result register
  // ===========================================================================

  always_ff @(posedge stage_clk[4]) begin
    out_result <= packed_result;
  end

endmodule
