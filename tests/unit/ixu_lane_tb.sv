// =============================================================================
// ixu_lane_tb.sv
// Unit testbench of the dot product lane
// =============================================================================

`timescale 1ns/1ps

module ixu_lane_tb;

  localparam int LANE_DEPTH = 8;
  localparam int MAX_VECTORS = 1 << 20;
  localparam int REPORT_LIMIT = 20;

  // ===========================================================================
  // Clock, reset, design
  // ===========================================================================

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        stall = 1'b0;
  logic        in_valid = 1'b0;
  logic [31:0] operand [7];
  logic        out_valid;
  logic [31:0] out_result;

  always #0.45 clk = ~clk;

  ixu_lane dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (1'b0),
    .stall      (stall),
    .in_valid   (in_valid),
    .in_a0      (operand[0]),
    .in_a1      (operand[1]),
    .in_a2      (operand[2]),
    .in_b0      (operand[3]),
    .in_b1      (operand[4]),
    .in_b2      (operand[5]),
    .in_c       (operand[6]),
    .out_valid  (out_valid),
    .out_result (out_result)
  );

  // ===========================================================================
  // Vectors
  // ===========================================================================

  logic [31:0] words [8*MAX_VECTORS];
  string       vector_file;
  int          vector_count;
  int          stall_percent;
  int          idle_percent;

  // ===========================================================================
  // Scoreboard
  // ===========================================================================

  int          expected_index [$];
  longint      expected_edge [$];
  longint      edge_count = 0;
  int          driven_index = 0;
  int          passed = 0;
  int          failed = 0;
  bit          checking = 1'b0;

  // Inputs and outputs are sampled at the edge, before it updates the design
  always @(posedge clk) begin
    if (checking && !stall) begin
      edge_count++;

      if (out_valid === 1'b1) begin
        if (expected_index.size() == 0) begin
          failed++;
          $display("MISMATCH unexpected result %08h", out_result);
        end else begin
          int     index;
          longint issued;

          index  = expected_index.pop_front();
          issued = expected_edge.pop_front();
          if (out_result === words[8*index+7] && edge_count - issued == LANE_DEPTH) begin
            passed++;
          end else begin
            failed++;
            if (failed <= REPORT_LIMIT) begin
              $display("MISMATCH vector %0d: %08h %08h %08h %08h %08h %08h %08h got %08h expected %08h latency %0d",
                       index, words[8*index], words[8*index+1], words[8*index+2], words[8*index+3],
                       words[8*index+4], words[8*index+5], words[8*index+6], out_result,
                       words[8*index+7], edge_count - issued);
            end
          end
        end
      end else if (out_valid !== 1'b0) begin
        failed++;
        $display("MISMATCH out_valid is %b", out_valid);
      end

      if (in_valid) begin
        expected_index.push_back(driven_index);
        expected_edge.push_back(edge_count);
      end
    end
  end

  // ===========================================================================
  // Stimulus
  // ===========================================================================

  task automatic drive_idle();
    in_valid = 1'b0;
    for (int j = 0; j < 7; j++) begin
      operand[j] = $urandom();
    end
  endtask

  initial begin
    int next;

    if (!$value$plusargs("vectors=%s", vector_file)) begin
      $fatal(1, "no +vectors file given");
    end
    if (!$value$plusargs("count=%d", vector_count)) begin
      $fatal(1, "no +count given");
    end
    if (vector_count <= 0 || vector_count > MAX_VECTORS) begin
      $fatal(1, "count %0d out of range", vector_count);
    end
    if (!$value$plusargs("stall_percent=%d", stall_percent)) begin
      stall_percent = 10;
    end
    if (!$value$plusargs("idle_percent=%d", idle_percent)) begin
      idle_percent = 10;
    end

    for (int i = 0; i < 8 * vector_count; i++) begin
      words[i] = 'x;
    end
    $readmemh(vector_file, words, 0, 8 * vector_count - 1);
    if ($isunknown(words[8*vector_count-1])) begin
      $fatal(1, "vector file %s holds fewer than %0d vectors", vector_file, vector_count);
    end

    // Reset
    drive_idle();
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);
    if (out_valid !== 1'b0) begin
      failed++;
      $display("MISMATCH out_valid %b after reset", out_valid);
    end
    checking = 1'b1;

    // Operations with random stalls and gaps
    next = 0;
    while (next < vector_count) begin
      stall = ($urandom_range(99) < stall_percent);
      if ($urandom_range(99) < idle_percent) begin
        drive_idle();
      end else begin
        in_valid = 1'b1;
        driven_index = next;
        for (int j = 0; j < 7; j++) begin
          operand[j] = words[8*next+j];
        end
      end
      @(posedge clk);
      if (in_valid && !stall) begin
        next++;
      end
      @(negedge clk);
    end

    // Drain
    drive_idle();
    stall = 1'b0;
    repeat (2 * LANE_DEPTH) @(negedge clk);

    if (expected_index.size() != 0) begin
      failed += expected_index.size();
      $display("MISMATCH %0d results missing", expected_index.size());
    end
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0 || passed == 0) begin
      $error("unit testbench failed");
    end
    $finish;
  end

endmodule
