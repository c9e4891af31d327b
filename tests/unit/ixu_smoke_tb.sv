// =============================================================================
// ixu_smoke_tb.sv
// Directed smoke bench of the ixu top level
// =============================================================================

`timescale 1ps / 1ps

module ixu_smoke_tb;

  import ixu_pkg::*;

  localparam int ENTRY_LATENCY = (LANES == 1) ? 18 : 17;

  typedef logic [0:11][31:0] matrix_t;

  // ---------------------------------------------------------------------------
  // Clocks
  // ---------------------------------------------------------------------------

  logic core_clk = 1'b0;
  logic cfg_clk  = 1'b0;
  int   cycle    = 0;

  // cfg_clk rises with every second core_clk rising edge
  always begin
    #450 core_clk = 1'b1;
    #450 core_clk = 1'b0;
  end

  always begin
    #450 cfg_clk = 1'b1;
    #900 cfg_clk = 1'b0;
    #450;
  end

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
  end

  // ---------------------------------------------------------------------------
  // Design
  // ---------------------------------------------------------------------------

  logic                    core_rst_n = 1'b0;
  logic                    cfg_rst_n  = 1'b0;
  logic                    trv_ent_valid = 1'b0;
  logic                    trv_ent_ready;
  logic [ENTRY_WIDTH-1:0]  trv_ent_data = '0;
  logic                    trv_ext_valid = 1'b0;
  logic                    trv_ext_ready;
  logic [7:0]              trv_ext_ray = '0;
  logic                    trv_res_valid;
  logic                    trv_res_ready = 1'b1;
  logic [RESULT_WIDTH-1:0] trv_res_data;
  logic                    fil_req_valid;
  logic                    fil_req_ready = 1'b0;
  logic [23:0]             fil_req_inst;
  logic                    fil_rsp_valid = 1'b0;
  logic                    fil_rsp_ready;
  logic [FILL_WIDTH-1:0]   fil_rsp_data = '0;
  logic                    axi_awvalid = 1'b0;
  logic                    axi_awready;
  logic [7:0]              axi_awaddr = '0;
  logic                    axi_wvalid = 1'b0;
  logic                    axi_wready;
  logic [31:0]             axi_wdata = '0;
  logic                    axi_bvalid;
  logic                    axi_bready = 1'b1;
  logic [1:0]              axi_bresp;
  logic                    axi_arvalid = 1'b0;
  logic                    axi_arready;
  logic [7:0]              axi_araddr = '0;
  logic                    axi_rvalid;
  logic                    axi_rready = 1'b1;
  logic [31:0]             axi_rdata;
  logic [1:0]              axi_rresp;
  logic [7:0]              scan_out;

  ixu dut (
    .core_clk      (core_clk),
    .cfg_clk       (cfg_clk),
    .core_rst_n    (core_rst_n),
    .cfg_rst_n     (cfg_rst_n),
    .trv_ent_valid (trv_ent_valid),
    .trv_ent_ready (trv_ent_ready),
    .trv_ent_data  (trv_ent_data),
    .trv_ext_valid (trv_ext_valid),
    .trv_ext_ready (trv_ext_ready),
    .trv_ext_ray   (trv_ext_ray),
    .trv_res_valid (trv_res_valid),
    .trv_res_ready (trv_res_ready),
    .trv_res_data  (trv_res_data),
    .fil_req_valid (fil_req_valid),
    .fil_req_ready (fil_req_ready),
    .fil_req_inst  (fil_req_inst),
    .fil_rsp_valid (fil_rsp_valid),
    .fil_rsp_ready (fil_rsp_ready),
    .fil_rsp_data  (fil_rsp_data),
    .axi_awvalid   (axi_awvalid),
    .axi_awready   (axi_awready),
    .axi_awaddr    (axi_awaddr),
    .axi_wvalid    (axi_wvalid),
    .axi_wready    (axi_wready),
    .axi_wdata     (axi_wdata),
    .axi_wstrb     (4'hF),
    .axi_bvalid    (axi_bvalid),
    .axi_bready    (axi_bready),
    .axi_bresp     (axi_bresp),
    .axi_arvalid   (axi_arvalid),
    .axi_arready   (axi_arready),
    .axi_araddr    (axi_araddr),
    .axi_rvalid    (axi_rvalid),
    .axi_rready    (axi_rready),
    .axi_rdata     (axi_rdata),
    .axi_rresp     (axi_rresp),
    .scan_en       (1'b0),
    .scan_in       (8'h00),
    .scan_out      (scan_out)
  );

  // ---------------------------------------------------------------------------
  // Reference values
  // ---------------------------------------------------------------------------

  int errors = 0;

  // Exact values only: normal numbers and zeros
  function automatic logic [31:0] fp(real value);
    logic [63:0] bits;
    bits = $realtobits(value);
    if (bits[62:0] == '0) begin
      return {bits[63], 31'h0};
    end
    return {bits[63], 8'(int'(bits[62:52]) - 1023 + 127), bits[51:29]};
  endfunction

  function automatic real value_of(logic [31:0] bits);
    if (bits[30:0] == '0) begin
      return $bitstoreal({bits[31], 63'h0});
    end
    return $bitstoreal({bits[31], 11'(int'(bits[30:23]) - 127 + 1023), bits[22:0], 29'h0});
  endfunction

  // Powers of two and small integers keep every product and sum exact
  function automatic matrix_t make_matrix(real scale, real shift);
    return {fp(scale), fp(0.0), fp(0.0), fp(shift),
            fp(0.0), fp(2.0 * scale), fp(0.0), fp(shift + 1.0),
            fp(0.0), fp(0.0), fp(0.5 * scale), fp(shift + 2.0)};
  endfunction

  function automatic logic [RAY_WIDTH-1:0] make_ray(int seed);
    real x;
    x = real'(seed % 16 + 1);
    return {fp(x), fp(x + 1.0), fp(x + 2.0),
            fp(0.5), fp(-2.0), fp(4.0),
            fp(2.0), fp(-0.5), fp(0.25),
            fp(100.0 + x)};
  endfunction

  function automatic logic [RAY_WIDTH-1:0] transform(matrix_t m, logic [RAY_WIDTH-1:0] world);
    logic [0:9][31:0] w;
    logic [0:9][31:0] o;
    real              d;
    w = world;
    for (int k = 0; k < 3; k++) begin
      o[k] = fp(value_of(m[4*k]) * value_of(w[0]) + value_of(m[4*k+1]) * value_of(w[1])
                + value_of(m[4*k+2]) * value_of(w[2]) + value_of(m[4*k+3]));
      d = value_of(m[4*k]) * value_of(w[3]) + value_of(m[4*k+1]) * value_of(w[4])
          + value_of(m[4*k+2]) * value_of(w[5]);
      o[3+k] = fp(d);
      o[6+k] = fp(1.0 / d);
    end
    o[9] = w[9];
    return o;
  endfunction

  // ---------------------------------------------------------------------------
  // Fill source
  // ---------------------------------------------------------------------------

  bit          reset_done    = 1'b0;
  matrix_t     memory_matrix [int];
  bit          fill_manual   = 1'b0;
  int          fill_delay    = 6;
  logic [23:0] request_queue [$];

  function automatic matrix_t matrix_for(logic [23:0] inst);
    if (!memory_matrix.exists(int'(inst))) begin
      memory_matrix[int'(inst)] = make_matrix(2.0, real'(inst[3:0]));
    end
    return memory_matrix[int'(inst)];
  endfunction

  task automatic send_response(logic [23:0] inst, matrix_t m);
    @(posedge core_clk);
    #1;
    fil_rsp_valid = 1'b1;
    fil_rsp_data  = {inst, m};
    do begin
      @(negedge core_clk);
    end while (!fil_rsp_ready);
    @(posedge core_clk);
    #1;
    fil_rsp_valid = 1'b0;
  endtask

  // Requests are taken after two cycles and answered fill_delay cycles later
  initial begin
    forever begin
      @(negedge core_clk);
      if (reset_done && fil_req_valid === 1'b1 && !fil_req_ready) begin
        repeat (2) @(posedge core_clk);
        #1;
        fil_req_ready = 1'b1;
        @(negedge core_clk);
        request_queue.push_back(fil_req_inst);
        @(posedge core_clk);
        #1;
        fil_req_ready = 1'b0;
        if (!fill_manual) begin
          fork
            begin
              automatic logic [23:0] inst = request_queue.pop_front();
              repeat (fill_delay) @(posedge core_clk);
              send_response(inst, matrix_for(inst));
            end
          join_none
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Result monitor
  // ---------------------------------------------------------------------------

  typedef struct {
    logic                    kind;
    logic [7:0]              ray;
    logic                    empty;
    logic [RAY_WIDTH-1:0]    data;
    int                      sent;
    int                      latency;
  } expect_t;

  expect_t expected [$];
  int      shown_cycle;
  logic    previous_valid = 1'b0;
  logic    previous_ready = 1'b0;
  int      results_seen   = 0;
  int      worst_restore  = 0;
  bit      measure_restore = 1'b1;

  task automatic expect_result(logic kind, logic [7:0] ray, logic empty,
                               logic [RAY_WIDTH-1:0] data, int sent, int latency);
    expect_t item;
    item.kind    = kind;
    item.ray     = ray;
    item.empty   = empty;
    item.data    = data;
    item.sent    = sent;
    item.latency = latency;
    expected.push_back(item);
  endtask

  initial begin
    forever begin
      @(negedge core_clk);
      if (core_rst_n && trv_res_valid === 1'b1) begin
        if (!previous_valid || previous_ready) begin
          shown_cycle = cycle;
        end
        if (trv_res_ready) begin
          check_result();
        end
      end
      previous_valid = (trv_res_valid === 1'b1);
      previous_ready = trv_res_ready;
    end
  end

  task automatic check_result();
    int found = -1;
    for (int i = 0; i < expected.size(); i++) begin
      if (found < 0 && expected[i].kind == trv_res_data[329] && expected[i].ray == trv_res_data[327:320]) begin
        found = i;
      end
    end
    results_seen++;
    if (found < 0) begin
      $error("cycle %0d: unexpected result kind %0b ray %0d", cycle, trv_res_data[329], trv_res_data[327:320]);
      errors++;
      return;
    end
    if (trv_res_data[328] !== expected[found].empty || trv_res_data[319:0] !== expected[found].data) begin
      $error("cycle %0d: result kind %0b ray %0d: empty %0b data %h, expected empty %0b data %h", cycle,
             trv_res_data[329], trv_res_data[327:320], trv_res_data[328], trv_res_data[319:0],
             expected[found].empty, expected[found].data);
      errors++;
    end
    if (expected[found].kind && measure_restore) begin
      if (shown_cycle - expected[found].sent > worst_restore) begin
        worst_restore = shown_cycle - expected[found].sent;
      end
    end
    if (expected[found].latency > 0 && shown_cycle - expected[found].sent != expected[found].latency) begin
      $error("cycle %0d: kind %0b ray %0d latency %0d, expected %0d", cycle, expected[found].kind,
             expected[found].ray, shown_cycle - expected[found].sent, expected[found].latency);
      errors++;
    end
    expected.delete(found);
  endtask

  // ---------------------------------------------------------------------------
  // Control outputs are never unknown once reset has acted
  // ---------------------------------------------------------------------------

  initial begin
    forever begin
      @(negedge core_clk);
      if (reset_done && $isunknown({trv_ent_ready, trv_ext_ready, trv_res_valid, fil_req_valid,
                                    fil_rsp_ready, axi_awready, axi_wready, axi_bvalid,
                                    axi_arready, axi_rvalid, scan_out})) begin
        $error("cycle %0d: unknown control output", cycle);
        errors++;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Traversal and register drivers
  // ---------------------------------------------------------------------------

  logic [RAY_WIDTH-1:0] saved [256];
  bit                   saved_valid [256];

  // Returns the transfer cycle
  task automatic send_entry(logic [7:0] ray, logic [23:0] inst, logic [RAY_WIDTH-1:0] world,
                            bit hit, output int sent);
    @(posedge core_clk);
    #1;
    trv_ent_valid = 1'b1;
    trv_ent_data  = {ray, inst, world};
    do begin
      @(negedge core_clk);
    end while (!trv_ent_ready);
    sent = cycle;
    expect_result(1'b0, ray, 1'b0, transform(matrix_for(inst), world), sent, hit ? ENTRY_LATENCY : 0);
    @(posedge core_clk);
    saved[ray]       = world;
    saved_valid[ray] = 1'b1;
    #1;
    trv_ent_valid = 1'b0;
  endtask

  task automatic send_exit(logic [7:0] ray);
    int sent;
    @(posedge core_clk);
    #1;
    trv_ext_valid = 1'b1;
    trv_ext_ray   = ray;
    do begin
      @(negedge core_clk);
    end while (!trv_ext_ready);
    sent = cycle;
    expect_result(1'b1, ray, !saved_valid[ray], saved_valid[ray] ? saved[ray] : '0, sent, 0);
    @(posedge core_clk);
    #1;
    trv_ext_valid = 1'b0;
  endtask

  task automatic axi_write(logic [7:0] address, logic [31:0] value);
    @(posedge cfg_clk);
    #1;
    axi_awvalid = 1'b1;
    axi_wvalid  = 1'b1;
    axi_awaddr  = address;
    axi_wdata   = value;
    do begin
      @(negedge cfg_clk);
    end while (!axi_awready);
    @(posedge cfg_clk);
    #1;
    axi_awvalid = 1'b0;
    axi_wvalid  = 1'b0;
    do begin
      @(negedge cfg_clk);
    end while (!axi_bvalid);
    if (axi_bresp !== 2'b00) begin
      $error("write 0x%02h: bresp %b", address, axi_bresp);
      errors++;
    end
    @(posedge cfg_clk);
  endtask

  task automatic axi_read(logic [7:0] address, output logic [31:0] value);
    @(posedge cfg_clk);
    #1;
    axi_arvalid = 1'b1;
    axi_araddr  = address;
    do begin
      @(negedge cfg_clk);
    end while (!axi_arready);
    @(posedge cfg_clk);
    #1;
    axi_arvalid = 1'b0;
    do begin
      @(negedge cfg_clk);
    end while (!axi_rvalid);
    value = axi_rdata;
    if (axi_rresp !== 2'b00) begin
      $error("read 0x%02h: rresp %b", address, axi_rresp);
      errors++;
    end
    @(posedge cfg_clk);
  endtask

  task automatic check_register(logic [7:0] address, logic [31:0] value);
    logic [31:0] seen;
    axi_read(address, seen);
    if (seen !== value) begin
      $error("register 0x%02h reads %0d, expected %0d", address, seen, value);
      errors++;
    end
  endtask

  task automatic drain();
    int guard = 0;
    while (expected.size() != 0 && guard < 400) begin
      @(posedge core_clk);
      guard++;
    end
    if (expected.size() != 0) begin
      $error("cycle %0d: %0d results missing", cycle, expected.size());
      errors++;
      expected.delete();
    end
    repeat (4) @(posedge core_clk);
  endtask

  // ---------------------------------------------------------------------------
  // Both links offered in every cycle
  // ---------------------------------------------------------------------------

  int saturate_entries;
  int saturate_misses;
  int saturate_exits;
  int empty_exits = 0;
  int longest_exit_wait;

  // Entries of instance 0x105 (a hit), rays 60 to 67 entered and exited. The
  // entry offer pauses once for a cycle to move the entry phase.
  task automatic saturate(int cycles, bit pressure);
    int first;
    saturate_entries  = 0;
    saturate_misses   = 0;
    saturate_exits    = 0;
    longest_exit_wait = 0;
    @(posedge core_clk);
    first = cycle + 1;
    fork
      begin
        int                   count = 0;
        logic [7:0]           ray;
        logic [23:0]          inst;
        logic [RAY_WIDTH-1:0] world;
        while (cycle < first + cycles) begin
          ray   = 8'(60 + count % 8);
          inst  = (pressure && count % 7 == 3) ? 24'(32'h000400 + count) : 24'h000105;
          world = make_ray(40 + count);
          #1;
          trv_ent_valid = (cycle != first + cycles / 2);
          trv_ent_data  = {ray, inst, world};
          @(negedge core_clk);
          if (trv_ent_valid && trv_ent_ready) begin
            expect_result(1'b0, ray, 1'b0, transform(matrix_for(inst), world), cycle,
                          pressure ? 0 : ENTRY_LATENCY);
            @(posedge core_clk);
            saved[ray]       = world;
            saved_valid[ray] = 1'b1;
            count++;
            saturate_entries++;
            saturate_misses += (inst != 24'h000105) ? 1 : 0;
          end else begin
            @(posedge core_clk);
          end
        end
        #1;
        trv_ent_valid = 1'b0;
      end
      begin
        int         count = 0;
        int         wait_cycles = 0;
        logic [7:0] ray;
        while (cycle < first + cycles) begin
          ray = 8'(60 + (count * 3) % 8);
          #1;
          trv_ext_valid = 1'b1;
          trv_ext_ray   = ray;
          @(negedge core_clk);
          if (trv_ext_ready) begin
            expect_result(1'b1, ray, !saved_valid[ray], saved_valid[ray] ? saved[ray] : '0, cycle, 0);
            empty_exits += saved_valid[ray] ? 0 : 1;
            count++;
            saturate_exits++;
            wait_cycles = 0;
          end else begin
            wait_cycles++;
            if (wait_cycles > longest_exit_wait) begin
              longest_exit_wait = wait_cycles;
            end
          end
          @(posedge core_clk);
        end
        #1;
        trv_ext_valid = 1'b0;
      end
    join
  endtask

  bit random_pressure = 1'b0;

  initial begin
    forever begin
      @(posedge core_clk);
      #1;
      if (random_pressure) begin
        trv_res_ready = ($urandom_range(0, 2) != 0);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Directed transactions
  // ---------------------------------------------------------------------------

  int          sent;
  logic [31:0] value;
  int          full_entries;
  int          full_exits;

  initial begin : main
    repeat (8) @(posedge core_clk);
    #1;
    core_rst_n = 1'b1;
    cfg_rst_n  = 1'b1;
    repeat (2) @(posedge core_clk);
    reset_done = 1'b1;
    repeat (4) @(posedge core_clk);

    // Registers after reset
    check_register(REG_CTRL, 32'hF);
    check_register(REG_ENTRIES, 0);

    // Entry misses, is filled and replayed, then the same instance hits
    send_entry(8'd5, 24'h000105, make_ray(1), 1'b0, sent);
    drain();
    send_entry(8'd6, 24'h000105, make_ray(2), 1'b1, sent);
    drain();

    // Restore of a saved ray and of an empty slot
    send_exit(8'd5);
    drain();
    send_exit(8'd200);
    drain();

    // Re-entry of one ray: the later save wins
    send_entry(8'd7, 24'h000105, make_ray(3), 1'b1, sent);
    drain();
    send_entry(8'd7, 24'h000105, make_ray(4), 1'b1, sent);
    drain();
    send_exit(8'd7);
    drain();

    // Conflict misses on one set
    for (int i = 0; i < 4; i++) begin
      send_entry(8'(10 + i), (i % 2 == 0) ? 24'h000205 : 24'h000105, make_ray(5 + i), 1'b0, sent);
      drain();
    end

    // Invalidate between a miss and its fill: the stale response is dropped
    fill_manual = 1'b1;
    memory_matrix[24'h000333] = make_matrix(4.0, 3.0);
    fork
      send_entry(8'd20, 24'h000333, make_ray(9), 1'b0, sent);
    join_none
    wait (request_queue.size() == 1);
    axi_write(REG_CTRL, 32'h1F);
    repeat (4) @(posedge core_clk);
    send_response(request_queue.pop_front(), make_matrix(8.0, 5.0));
    wait (request_queue.size() == 1);
    send_response(request_queue.pop_front(), matrix_for(24'h000333));
    fill_manual = 1'b0;
    drain();

    // Entries and exits together, with the result link held back
    measure_restore = 1'b0;
    fork
      begin
        for (int i = 0; i < 6; i++) begin
          send_entry(8'(30 + i), 24'h000105, make_ray(20 + i), 1'b0, sent);
        end
      end
      begin
        for (int i = 0; i < 6; i++) begin
          send_exit(8'(5 + i));
        end
      end
      begin
        repeat (12) @(posedge core_clk);
        #1;
        trv_res_ready = 1'b0;
        repeat (25) @(posedge core_clk);
        #1;
        trv_res_ready = 1'b1;
      end
    join
    drain();
    measure_restore = 1'b1;

    // A response with no request outstanding is dropped
    send_response(24'h000777, make_matrix(2.0, 1.0));
    repeat (4) @(posedge core_clk);
    check_register(REG_DROPS, 2);

    // Full load with a phase change of the entry stream, then with misses
    // and random backpressure
    for (int pass = 0; pass < 2; pass++) begin
      measure_restore = (pass == 0);
      random_pressure = (pass == 1);
      saturate(200 + 100 * pass, pass == 1);
      random_pressure = 1'b0;
      @(posedge core_clk);
      #2;
      trv_res_ready = 1'b1;
      drain();
      measure_restore = 1'b1;
      if (pass == 0) begin
        $display("full load: %0d entries, %0d exits in 200 cycles, longest exit wait %0d",
                 saturate_entries, saturate_exits, longest_exit_wait);
        full_entries = saturate_entries;
        full_exits   = saturate_exits;
        if (saturate_entries * PASS_CYCLES < 200 - 2 * PASS_CYCLES
            || saturate_entries + saturate_exits < 200 - 2 * PASS_CYCLES || longest_exit_wait > 3) begin
          $error("full load throughput or exit wait out of range");
          errors++;
        end
      end else begin
        $display("backpressure: %0d entries, %0d exits in 300 cycles", saturate_entries, saturate_exits);
      end
    end

    // Counters and write to clear
    check_register(REG_ENTRIES, 15 + full_entries + saturate_entries);
    check_register(REG_EXITS, 9 + full_exits + saturate_exits);
    check_register(REG_HITS, 8 + full_entries + saturate_entries - saturate_misses);
    check_register(REG_MISSES, 7 + saturate_misses);
    check_register(REG_FILLS, 7 + saturate_misses);
    check_register(REG_EMPTY, 3 + empty_exits);
    check_register(REG_DROPS, 2);
    axi_read(REG_STALLS, value);
    if (value == 0) begin
      $error("no stall cycles counted");
      errors++;
    end
    axi_write(REG_ENTRIES, 0);
    check_register(REG_ENTRIES, 0);
    check_register(8'h04, 0);

    // Entry enable off holds the entry port
    axi_write(REG_CTRL, 32'hE);
    repeat (4) @(posedge core_clk);
    if (trv_ent_ready !== 1'b0) begin
      $error("entry ready high with entry enable 0");
      errors++;
    end
    axi_write(REG_CTRL, 32'hF);

    // cfg reset alone restores CTRL and leaves the counters alone
    axi_write(REG_CTRL, 32'h3);
    @(posedge cfg_clk);
    #1;
    cfg_rst_n = 1'b0;
    repeat (4) @(posedge cfg_clk);
    #1;
    cfg_rst_n = 1'b1;
    repeat (2) @(posedge cfg_clk);
    check_register(REG_CTRL, 32'hF);
    check_register(REG_DROPS, 2);

    // Core reset alone keeps CTRL and clears counters and written bits
    axi_write(REG_CTRL, 32'hB);
    @(posedge core_clk);
    #1;
    core_rst_n = 1'b0;
    @(negedge core_clk);
    if (trv_ent_ready !== 1'b1 || trv_ext_ready !== 1'b1) begin
      $error("readies low before the reset was sampled");
      errors++;
    end
    @(negedge core_clk);
    if (trv_ent_ready !== 1'b0 || trv_ext_ready !== 1'b0 || fil_rsp_ready !== 1'b0) begin
      $error("readies high after the reset was sampled");
      errors++;
    end
    repeat (4) @(posedge core_clk);
    #1;
    core_rst_n = 1'b1;
    for (int i = 0; i < 256; i++) begin
      saved_valid[i] = 1'b0;
    end
    repeat (3) @(negedge core_clk);
    if (trv_ent_ready !== 1'b1 || trv_ext_ready !== 1'b1) begin
      $error("readies low three cycles after reset");
      errors++;
    end
    check_register(REG_CTRL, 32'hB);
    check_register(REG_EXITS, 0);
    send_exit(8'd5);
    drain();
    check_register(REG_EMPTY, 1);
    axi_write(REG_CTRL, 32'hF);

    $display("results %0d, worst restore latency %0d", results_seen, worst_restore);
    if (worst_restore > 5) begin
      $error("restore latency %0d", worst_restore);
      errors++;
    end
    if (errors == 0) begin
      $display("SMOKE PASS");
    end else begin
      $display("SMOKE FAIL %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #2000000;
    $error("watchdog");
    $finish;
  end

endmodule
