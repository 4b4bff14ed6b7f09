`timescale 1ns / 1ps

// Release 1.3 against release 2.0 at the ports

module cosim_tb;

  import sram_fault_pkg::*;

  localparam int POOL = 2600;
  localparam int SHOWN = 10;

  integer seed = 1;
  longint cycles = 100000;
  bit fill_only = 0;
  real ring_half_period = 4.0;
  longint core_cycle = 0;
  int mismatches = 0;
  longint first_mismatch = -1;
  bit shifting = 0;
  int unchecked_cycles = 0;

  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic key_valid = 1'b0;
  logic [103:0] key_data = '0;
  logic cmd_valid = 1'b0;
  logic [1:0] cmd_opcode = '0;
  logic [127:0] cmd_entry = '0;
  logic ring_in_valid = 1'b0;
  logic [15:0] ring_in_data = '0;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;

  // Outputs of release 1.3 (old) and 2.0 (new)
  logic old_result_valid, old_result_hit, old_result_error, old_cmd_ready, old_status_valid;
  logic old_ring_out_valid;
  logic [15:0] old_result_action, old_ring_out_data, old_scan_out;
  logic [2:0] old_status_code;
  logic new_result_valid, new_result_hit, new_result_error, new_cmd_ready, new_status_valid;
  logic new_ring_out_valid;
  logic [15:0] new_result_action, new_ring_out_data, new_scan_out;
  logic [2:0] new_status_code;

  r13_nadir_emt dut_old (
    .core_clk(core_clk), .core_rst_n(core_rst_n), .ring_clk(ring_clk), .ring_rst_n(ring_rst_n),
    .key_valid(key_valid), .key_data(key_data),
    .result_valid(old_result_valid), .result_hit(old_result_hit), .result_action(old_result_action),
    .result_error(old_result_error),
    .cmd_valid(cmd_valid), .cmd_opcode(cmd_opcode), .cmd_entry(cmd_entry), .cmd_ready(old_cmd_ready),
    .status_valid(old_status_valid), .status_code(old_status_code),
    .ring_in_valid(ring_in_valid), .ring_in_data(ring_in_data),
    .ring_out_valid(old_ring_out_valid), .ring_out_data(old_ring_out_data),
    .scan_en(scan_en), .scan_in(scan_in), .scan_out(old_scan_out));

  nadir_emt dut_new (
    .core_clk(core_clk), .core_rst_n(core_rst_n), .ring_clk(ring_clk), .ring_rst_n(ring_rst_n),
    .key_valid(key_valid), .key_data(key_data),
    .result_valid(new_result_valid), .result_hit(new_result_hit), .result_action(new_result_action),
    .result_error(new_result_error),
    .cmd_valid(cmd_valid), .cmd_opcode(cmd_opcode), .cmd_entry(cmd_entry), .cmd_ready(new_cmd_ready),
    .status_valid(new_status_valid), .status_code(new_status_code),
    .ring_in_valid(ring_in_valid), .ring_in_data(ring_in_data),
    .ring_out_valid(new_ring_out_valid), .ring_out_data(new_ring_out_data),
    .scan_en(scan_en), .scan_in(scan_in), .scan_out(new_scan_out));

  // Random numbers from one seed
  function automatic logic [31:0] draw();
    return $random(seed);
  endfunction

  function automatic int below(int limit);
    logic [31:0] value;
    value = draw();
    return value % limit;
  endfunction

  // Core clock at 1.000 ns
  always #0.5 core_clk = ~core_clk;

  // Ring clock near 8 ns
  // The period is drawn from the seed within 1% of 8 ns, so that the ring
  // edges drift through every phase of the core clock during a run.
  initial begin
    #0.37;
    forever #(ring_half_period) ring_clk = ~ring_clk;
  end

  // Report a mismatch
  task automatic report_mismatch(input string domain);
    mismatches++;
    if (first_mismatch < 0)
      first_mismatch = core_cycle;
    if (mismatches <= SHOWN)
      $display("[%0t] MISMATCH %s at core cycle %0d: 1.3 rv=%b rh=%b ra=%h re=%b cr=%b sv=%b sc=%h rov=%b rod=%h so=%h, 2.0 rv=%b rh=%b ra=%h re=%b cr=%b sv=%b sc=%h rov=%b rod=%h so=%h",
        $time, domain, core_cycle,
        old_result_valid, old_result_hit, old_result_action, old_result_error, old_cmd_ready,
        old_status_valid, old_status_code, old_ring_out_valid, old_ring_out_data, old_scan_out,
        new_result_valid, new_result_hit, new_result_action, new_result_error, new_cmd_ready,
        new_status_valid, new_status_code, new_ring_out_valid, new_ring_out_data, new_scan_out);
  endtask

  // Compare every output shortly after each edge
  // The comparison pauses from the start of a shift to the end of the reset
  // that follows it. The RTL has no scan chains, so with scan_en high the
  // two releases run their functional logic with every gate open and may
  // differ (release 2.0 holds the other-bucket hash input at zero). The
  // reset and the table clear after it make them equal again.
  always @(posedge core_clk) begin
    core_cycle++;
    #0.1;
    if (shifting)
      unchecked_cycles++;
    else if ({old_result_valid, old_result_hit, old_result_action, old_result_error, old_cmd_ready,
              old_status_valid, old_status_code, old_scan_out} !==
             {new_result_valid, new_result_hit, new_result_action, new_result_error, new_cmd_ready,
              new_status_valid, new_status_code, new_scan_out})
      report_mismatch("core");
  end

  always @(posedge ring_clk) begin
    #0.1;
    if (!shifting && {old_ring_out_valid, old_ring_out_data} !== {new_ring_out_valid, new_ring_out_data})
      report_mismatch("ring");
  end

  // Count what the stimulus reached
  int status_count [8];
  int results = 0;
  int hits = 0;
  int errors = 0;
  int moves = 0;
  int expansions = 0;
  int mbist_runs = 0;
  int core_resets = 0;
  int ring_resets = 0;
  int both_resets = 0;
  int shift_runs = 0;
  int faults = 0;
  int ring_reads = 0;
  int queue_both_ports = 0;
  int bank_gap = 0;
  int bank_gap_max = 0;
  int bank_after_gap = 0;
  int lookup_read_write = 0;
  bit lookup_one = 0;
  bit lookup_two = 0;
  bit read_one = 0;
  bit read_two = 0;
  bit grant_read;
  bit grant_write;

  always @(posedge core_clk) begin
    if (new_status_valid)
      status_count[new_status_code]++;
    if (new_result_valid) begin
      results++;
      if (new_result_hit)
        hits++;
      if (new_result_error)
        errors++;
    end
    if (dut_new.u_insert_engine.u_move_sequencer.done)
      moves++;
    if (dut_new.u_insert_engine.expand_done)
      expansions++;
    if (dut_new.u_mbist_ctrl.mbist_run_done)
      mbist_runs++;
    if (dut_new.u_insert_engine.u_search_queue.u_sram_queue.macro_read === 1'b1 &&
        dut_new.u_insert_engine.u_search_queue.u_sram_queue.macro_write === 1'b1)
      queue_both_ports++;

    // Count a lookup and an engine read, in either order, followed by an engine write
    grant_read = dut_new.eng_grant === 1'b1 && dut_new.eng_req_read != 2'b00;
    grant_write = dut_new.eng_grant === 1'b1 && dut_new.eng_req_write != 8'd0;
    if (grant_write && ((lookup_two && read_one) || (read_two && lookup_one)))
      lookup_read_write++;
    lookup_two = lookup_one;
    read_two = read_one;
    lookup_one = dut_new.u_lookup_front.lookup_read === 1'b1;
    read_one = grant_read;

    // Count bank 2 accesses after a long gated stretch
    if (dut_new.g_bank[2].u_bank.ram_ce === 1'b1) begin
      if (bank_gap > 50)
        bank_after_gap++;
      bank_gap = 0;
    end else begin
      bank_gap++;
      if (bank_gap > bank_gap_max)
        bank_gap_max = bank_gap;
    end
  end

  // Keys and action pointers of the commands
  logic [103:0] pool [POOL];
  logic [15:0] actions [POOL];

  // Key port
  // Keys come in at most two of three cycles, except in rare bursts of
  // about 200 back-to-back keys, and mostly from the pool of command keys.
  logic [1:0] key_history = '0;
  logic burst = 1'b0;

  always @(negedge core_clk) begin
    logic next_valid;
    if (burst ? below(200) == 0 : below(20000) == 0)
      burst = ~burst;
    next_valid = burst ? 1'b1 : (below(100) < 60) && !(key_history == 2'b11);
    key_valid <= next_valid;
    key_history <= {key_history[0], next_valid};
    if (below(10) < 7)
      key_data <= pool[below(POOL)];
    else
      key_data <= {draw(), draw(), draw(), draw()};
  end

  // Command port
  // Each command is held until release 2.0 takes it. Fill runs insert more
  // and delete less, so the table fills and the searches go deep.
  logic taken;

  always @(posedge core_clk)
    taken <= cmd_valid & new_cmd_ready;

  always @(negedge core_clk) begin
    int index;
    int choice;
    logic [31:0] spare;
    if (cmd_valid && taken)
      cmd_valid <= 1'b0;
    if ((!cmd_valid || taken) && below(100) < 60) begin
      index = below(POOL);
      choice = below(100);
      if (fill_only && choice >= 80 && choice < 88 && below(4) != 0)
        choice = 0;
      cmd_valid <= 1'b1;
      if (choice < 80) begin
        cmd_opcode <= 2'd0;
        actions[index] = draw();
      end else if (choice < 88) begin
        cmd_opcode <= 2'd1;
      end else if (choice < 97) begin
        cmd_opcode <= 2'd2;
        actions[index] = draw();
      end else begin
        cmd_opcode <= 2'd3;
      end
      spare = draw();
      cmd_entry <= {spare[7:0], actions[index], pool[index]};
    end
  end

  // Ring master, one access outstanding
  task automatic ring_word(input logic [15:0] word);
    @(negedge ring_clk);
    ring_in_valid <= 1'b1;
    ring_in_data <= word;
  endtask

  task automatic ring_idle();
    @(negedge ring_clk);
    ring_in_valid <= 1'b0;
    ring_in_data <= '0;
  endtask

  // Wait for the response, or at most 60 ring cycles after a lost one
  task automatic ring_wait();
    int count;
    count = 0;
    while (count < 60) begin
      @(posedge ring_clk);
      #0.2;
      count++;
      if (new_ring_out_valid && new_ring_out_data[15:14] == 2'd3) begin
        @(posedge ring_clk);
        @(posedge ring_clk);
        count = 60;
      end else if (new_ring_out_valid && new_ring_out_data[15:14] == 2'd0) begin
        count = 60;
      end
    end
  endtask

  initial begin
    int choice;
    logic [5:0] address;
    logic [31:0] spare;
    @(posedge ring_rst_n);
    forever begin
      repeat (2 + below(8)) @(negedge ring_clk);
      choice = below(1000);
      if (fill_only && choice >= 40 && choice < 75)
        choice = 100;

      // Enumerate
      if (choice < 40) begin
        ring_word({2'd0, 8'd0, 6'd0});

      // Start MBIST with retries on
      end else if (choice < 60) begin
        ring_word({2'd1, 8'd0, 6'h01});
        ring_word(16'h0000);
        ring_word(16'h0005);

      // Clear the counters, retries on or off
      end else if (choice < 75) begin
        ring_word({2'd1, 8'd0, 6'h01});
        ring_word(16'h0000);
        spare = draw();
        ring_word({13'd0, spare[0], 2'b10});

      // Clear the overrun flag
      end else if (choice < 85) begin
        ring_word({2'd1, 8'd0, 6'h02});
        ring_word(16'h0000);
        ring_word(16'h0010);

      // Read a register, counters and status most often
      end else begin
        address = (below(2) == 0) ? 6'(below(4)) : 6'(6'h20 + below(11));
        if (below(8) == 0)
          address = 6'(8 + below(9));
        ring_word({2'd2, 8'd0, address});
        ring_reads++;
      end

      ring_idle();
      ring_wait();
    end
  end

  // Pulse one or both resets at the minimum length or longer
  task automatic pulse_reset(input int kind);
    real length;
    length = (below(3) == 0) ? 128.0 : 128.0 + below(200);
    #(0.013 * below(997));
    if (kind == 0 || kind == 2)
      core_rst_n = 1'b0;
    if (kind == 1 || kind == 2)
      ring_rst_n = 1'b0;
    #(length);
    shifting = 1'b0;
    if (kind == 0) begin
      core_rst_n = 1'b1;
    end else if (kind == 1) begin
      ring_rst_n = 1'b1;
    end else if (below(2) == 0) begin
      core_rst_n = 1'b1;
      #(0.1 * below(100));
      ring_rst_n = 1'b1;
    end else begin
      ring_rst_n = 1'b1;
      #(0.1 * below(100));
      core_rst_n = 1'b1;
    end
  endtask

  // Resets, shifts and faults in mid-traffic
  // The six kinds of event take turns from a random first one, so that a
  // run of six events or more has every kind.
  initial begin
    int kind;
    int event_count;
    logic [31:0] spare;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("cycles=%d", cycles))
      cycles = 100000;
    fill_only = $test$plusargs("fill");
    $display("cosim: seed %0d, %0d core cycles, %0s traffic", seed, cycles, fill_only ? "fill" : "mixed");
    ring_half_period = 3.96 + 0.004 * below(21);
    $display("cosim: ring period %.3f ns", 2.0 * ring_half_period);
    for (int index = 0; index < POOL; index++) begin
      pool[index] = {draw(), draw(), draw(), draw()};
      actions[index] = draw();
    end

    // Power up with both resets low
    #(200.0);
    core_rst_n = 1'b1;
    #(3.3);
    ring_rst_n = 1'b1;

    event_count = below(6);
    forever begin
      #(5000.0 + below(15000));
      if (fill_only)
        continue;
      kind = event_count % 6;
      event_count++;
      if (kind == 0) begin
        pulse_reset(0);
        core_resets++;
      end else if (kind == 1) begin
        pulse_reset(1);
        ring_resets++;
      end else if (kind == 2) begin
        pulse_reset(2);
        both_resets++;

      // Shift random data for 40 cycles, then reset both domains
      end else if (kind == 3) begin
        @(negedge core_clk);
        shifting = 1'b1;
        scan_en = 1'b1;
        repeat (40) begin
          @(negedge core_clk);
          scan_in = draw();
        end
        scan_en = 1'b0;
        shift_runs++;
        pulse_reset(2);
        both_resets++;

      // Plant a stuck-at bit in one macro, or remove it
      end else if (kind == 4) begin
        fault_macro = below(9);
        fault_address = below(256);
        fault_bit = (fault_macro == 8) ? below(64) : below(128);
        spare = draw();
        fault_value = spare[0];
        faults++;
      end else begin
        fault_macro = -1;
      end
    end
  end

  // Name what a run of its kind should have reached and did not
  function automatic string missed();
    string list;
    list = "";
    if (results == 0 || hits == 0 || status_count[0] == 0)
      list = {list, " results"};
    if (!fill_only && (core_resets == 0 || ring_resets == 0 || both_resets == 0 || shift_runs == 0))
      list = {list, " resets"};
    if (!fill_only && faults == 0)
      list = {list, " faults"};
    if (!fill_only && mbist_runs == 0)
      list = {list, " MBIST"};
    if (fill_only && (moves == 0 || expansions == 0))
      list = {list, " moves"};
    if (fill_only && (status_count[1] == 0 || status_count[3] == 0))
      list = {list, " stash"};
    return list;
  endfunction

  // Stop at the cycle count, or early after enough mismatches
  initial begin
    wait (core_cycle >= cycles || mismatches >= SHOWN);
    #0.2;
    $display("cosim: status done %0d, stashed %0d, exists %0d, full %0d, not_found %0d, rejected %0d",
      status_count[0], status_count[1], status_count[2], status_count[3], status_count[4], status_count[5]);
    $display("cosim: results %0d, hits %0d, errors %0d, moves %0d, expansions %0d, MBIST runs %0d",
      results, hits, errors, moves, expansions, mbist_runs);
    $display("cosim: resets core %0d, ring %0d, both %0d, shift runs %0d (%0d cycles not compared), faults planted %0d, ring reads %0d",
      core_resets, ring_resets, both_resets, shift_runs, unchecked_cycles, faults, ring_reads);
    $display("cosim: queue read and write together %0d, lookup, engine read and write in a row %0d, bank 2 longest gap %0d, accesses after 50 idle %0d",
      queue_both_ports, lookup_read_write, bank_gap_max, bank_after_gap);
    $display("cosim: reached %0d of %0d core cycles", core_cycle, cycles);
    if (mismatches != 0)
      $display("COSIM FAIL: %0d mismatches, the first at core cycle %0d", mismatches, first_mismatch);
    else if (core_cycle < cycles)
      $display("COSIM FAIL: stopped at core cycle %0d", core_cycle);
    else if (missed() != "")
      $display("COSIM FAIL: the stimulus did not reach:%s", missed());
    else
      $display("COSIM PASS: every port equal in every compared cycle");
    $finish;
  end

endmodule
