// =============================================================================
// ixu_xcache.sv
// Transform cache, hit stage, miss and fill
// =============================================================================

module ixu_xcache
  import ixu_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset_n,
  input  logic                   reset_pin_n,
  input  logic                   scan_en,
  input  logic                   stall,
  input  logic                   cache_enable,
  input  logic                   invalidate,

  input  logic                   entry_move,
  input  logic [ENTRY_WIDTH-1:0] entry_data,
  output logic                   hit_stage_free,
  output logic                   entry_issue,
  input  logic                   issue_last,

  output logic [0:2][0:2][31:0]  first_rows,
  output logic [0:2][0:3][31:0]  matrix,
  output logic [0:2][31:0]       origin,
  output logic [0:2][31:0]       direction,
  output logic [7:0]             ray,
  output logic [31:0]            tmax,

  output logic                   fil_req_valid,
  input  logic                   fil_req_ready,
  output logic [23:0]            fil_req_inst,
  input  logic                   fil_rsp_valid,
  output logic                   fil_rsp_ready,
  input  logic [FILL_WIDTH-1:0]  fil_rsp_data,

  output logic                   hit_event,
  output logic                   miss_event,
  output logic                   fill_event,
  output logic                   drop_event
);

  typedef enum logic [1:0] {
    STAGE_EMPTY,
    STAGE_LOOKUP,
    STAGE_WAIT,
    STAGE_BUSY
  } stage_t;

  // ---------------------------------------------------------------------------
  // Hit stage register
  // ---------------------------------------------------------------------------

  stage_t      stage;
  logic [23:0] instance_id;
  logic        stage_clk;

  ixu_clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (entry_move),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    ray         <= entry_data[351:344];
    instance_id <= entry_data[343:320];
    origin      <= entry_data[319:224];
    direction   <= entry_data[223:128];
    tmax        <= entry_data[31:0];
  end

  // ---------------------------------------------------------------------------
  // Fill receive register
  // ---------------------------------------------------------------------------

  logic                  response_valid;
  logic                  response_expected;
  logic [23:0]           response_id;
  logic [0:11][31:0]     response_matrix;
  logic                  response_clk;
  logic                  response_transfer;
  logic                  request_transfer;
  logic                  outstanding;
  logic                  stale;

  assign response_transfer = fil_rsp_valid & fil_rsp_ready;
  assign request_transfer  = fil_req_valid & fil_req_ready;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      response_valid <= 1'b0;
    end else begin
      response_valid <= response_transfer | (response_valid & stall);
    end
  end

  always_ff @(posedge clk) begin
    fil_rsp_ready <= reset_pin_n & reset_n & !(response_transfer | (response_valid & stall));
  end

  ixu_clock_gate u_response_gate (
    .clk         (clk),
    .enable      (response_transfer),
    .test_enable (scan_en),
    .gated_clk   (response_clk)
  );

  // Only a response that arrives while the request is outstanding can answer it
  always_ff @(posedge response_clk) begin
    response_expected <= outstanding;
    response_id       <= fil_rsp_data[407:384];
    response_matrix   <= fil_rsp_data[383:0];
  end

  // ---------------------------------------------------------------------------
  // Hit check
  // ---------------------------------------------------------------------------

  logic [255:0]          line_valid;
  logic [31:0]           tag_rdata;
  logic [0:5][63:0]      matrix_rdata;
  logic [0:2][0:3][31:0] read_matrix;
  logic                  lookup;
  logic                  hit;
  logic                  miss;
  logic                  set_valid;

  // The set's valid bit is sampled with the macro read, which keeps the
  // 256-way select off the hit path. An invalidate in between clears it.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      set_valid <= 1'b0;
    end else if (stall) begin
      set_valid <= set_valid & !invalidate;
    end else begin
      set_valid <= line_valid[entry_data[327:320]] & !invalidate;
    end
  end

  assign read_matrix = matrix_rdata;
  assign lookup      = (stage == STAGE_LOOKUP);
  assign hit         = lookup & cache_enable & set_valid & (tag_rdata[15:0] == instance_id[23:8]);
  assign miss        = lookup & !hit;

  // ---------------------------------------------------------------------------
  // Fill response handling
  // ---------------------------------------------------------------------------

  logic answer;
  logic replay;
  logic refetch;
  logic fill_write;

  assign answer     = response_valid & response_expected & (response_id == fil_req_inst) & !stall;
  assign replay     = answer & !(stale | invalidate);
  assign refetch    = answer & (stale | invalidate);
  assign fill_write = replay & cache_enable;

  assign entry_issue = !stall & (hit | replay);
  assign hit_event   = !stall & hit;
  assign miss_event  = !stall & miss;
  assign fill_event  = replay;
  assign drop_event  = (response_valid & !stall & !answer) | refetch;

  // ---------------------------------------------------------------------------
  // Stage sequence
  // ---------------------------------------------------------------------------

  assign hit_stage_free = (stage == STAGE_EMPTY) | ((stage == STAGE_BUSY) & issue_last);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      stage <= STAGE_EMPTY;
    end else if (!stall) begin
      case (stage)
        STAGE_EMPTY: begin
          stage <= entry_move ? STAGE_LOOKUP : STAGE_EMPTY;
        end
        STAGE_LOOKUP: begin
          stage <= hit ? STAGE_BUSY : STAGE_WAIT;
        end
        STAGE_WAIT: begin
          stage <= replay ? STAGE_BUSY : STAGE_WAIT;
        end
        default: begin
          if (issue_last) begin
            stage <= entry_move ? STAGE_LOOKUP : STAGE_EMPTY;
          end
        end
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // Fill request
  // ---------------------------------------------------------------------------

  logic request_clk;

  // An invalidate marks the fill stale from the request's transfer cycle
  // until its response is taken, the receive register included. An
  // invalidate in the cycle in which the response is taken refetches at
  // once, so it leaves the new request unmarked.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      fil_req_valid <= 1'b0;
      outstanding   <= 1'b0;
      stale         <= 1'b0;
    end else begin
      fil_req_valid <= miss_event | refetch | (fil_req_valid & !fil_req_ready);
      outstanding   <= request_transfer | (outstanding & !answer);
      stale         <= (invalidate & ((outstanding & !answer) | request_transfer)) | (stale & !answer);
    end
  end

  ixu_clock_gate u_request_gate (
    .clk         (clk),
    .enable      (miss_event),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    fil_req_inst <= instance_id;
  end

  // ---------------------------------------------------------------------------
  // Valid bits
  // ---------------------------------------------------------------------------

  logic valid_clk;

  ixu_clock_gate u_valid_gate (
    .clk         (clk),
    .enable      (!reset_n | invalidate | fill_write),
    .test_enable (scan_en),
    .gated_clk   (valid_clk)
  );

  always_ff @(posedge valid_clk) begin
    if (!reset_n || invalidate) begin
      line_valid <= '0;
    end else begin
      line_valid[response_id[7:0]] <= 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // Tag and matrix macros
  // ---------------------------------------------------------------------------

  logic       macro_enable;
  logic       macro_write;
  logic [7:0] macro_address;

  // A stalled lookup reads its set again, because the macro output is
  // unknown after a cycle without an access.
  always_comb begin
    if (stall) begin
      macro_enable  = lookup;
      macro_write   = 1'b0;
      macro_address = instance_id[7:0];
    end else begin
      macro_enable  = entry_move | fill_write;
      macro_write   = fill_write;
      macro_address = fill_write ? response_id[7:0] : entry_data[327:320];
    end
  end

  ixu_sram_256x32 u_tag (
    .clk   (clk),
    .ce    (macro_enable),
    .we    (macro_write),
    .addr  (macro_address),
    .wdata ({16'h0000, response_id[23:8]}),
    .rdata (tag_rdata)
  );

  ixu_sram_256x64 u_mat0 (
    .clk   (clk),
    .ce    (macro_enable),
    .we    (macro_write),
    .addr  (macro_address),
    .wdata ({response_matrix[0], response_matrix[1]}),
    .rdata (matrix_rdata[0])
  );

  ixu_sram_256x64 u_mat1 (
    .clk   (clk),
    .ce    (macro_enable),
    .we    (macro_write),
    .addr  (macro_address),
    .wdata ({response_matrix[2], response_matrix[3]}),
    .rdata (matrix_rdata[1])
  );

  ixu_sram_256x64 u_mat2 (
    .clk   (clk),
    .ce    (macro_enable),
    .we    (macro_write),
    .addr  (macro_address),
    .wdata ({response_matrix[4], response_matrix[5]}),
    .rdata (matrix_rdata[2])
  );

  ixu_sram_256x64 u_mat3 (
    .clk   (clk),
    .ce    (macro_enable),
    .we    (macro_write),
    .addr  (macro_address),
    .wdata ({response_matrix[6], response_matrix[7]}),
    .rdata (matrix_rdata[3])
  );

  ixu_sram_256x64 u_mat4 (
    .clk   (clk),
    .ce    (macro_enable),
    .we    (macro_write),
    .addr  (macro_address),
    .wdata ({response_matrix[8], response_matrix[9]}),
    .rdata (matrix_rdata[4])
  );

  ixu_sram_256x64 u_mat5 (
    .clk   (clk),
    .ce    (macro_enable),
    .we    (macro_write),
    .addr  (macro_address),
    .wdata ({response_matrix[10], response_matrix[11]}),
    .rdata (matrix_rdata[5])
  );

  // ---------------------------------------------------------------------------
  // Issued matrix
  // ---------------------------------------------------------------------------

  // A replay takes the matrix from the receive register, so it works with
  // the cache disabled too. The select is a register, keeping the macro
  // output to lane input path at one mux.
  logic [0:2][0:3][31:0] source_matrix;
  logic                  matrix_clk;

  assign source_matrix = (stage == STAGE_WAIT) ? response_matrix : read_matrix;

  for (genvar r = 0; r < 3; r++) begin : g_row
    assign first_rows[r] = source_matrix[r][0:2];
  end

  ixu_clock_gate u_matrix_gate (
    .clk         (clk),
    .enable      ((lookup | replay) & !stall),
    .test_enable (scan_en),
    .gated_clk   (matrix_clk)
  );

  always_ff @(posedge matrix_clk) begin
    matrix <= source_matrix;
  end

endmodule
