// Move step timing harness

`timescale 1ps / 1ps

module move_step_harness;
  import nadir_pkg::*;

  localparam int CORE_HALF = 556;
  localparam int RING_HALF = 4000;
  localparam int MAX_STEPS = 8;
  localparam int MAX_LINES = 4096;
  localparam int RUN_LIMIT = 4000;

  logic                    core_clk = 1'b0;
  logic                    ring_clk = 1'b0;
  logic                    core_rst_n = 1'b0;
  logic                    ring_rst_n = 1'b0;
  logic                    key_valid = 1'b0;
  logic [KEY_WIDTH-1:0]    key_data = 104'h5a_0f1e_2d3c_4b5a_6978_8796_a5b4;
  logic                    result_valid;
  logic                    result_hit;
  logic [ACTION_WIDTH-1:0] result_action;
  logic                    result_error;
  logic                    cmd_valid = 1'b0;
  logic [1:0]              cmd_opcode = 2'd0;
  logic [ENTRY_WIDTH-1:0]  cmd_entry = '0;
  logic                    cmd_ready;
  logic                    status_valid;
  logic [2:0]              status_code;
  logic                    ring_out_valid;
  logic [15:0]             ring_out_data;
  logic [15:0]             scan_out;

  always #(CORE_HALF) core_clk = ~core_clk;
  always #(RING_HALF) ring_clk = ~ring_clk;

  nadir_emt dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .key_valid      (key_valid),
    .key_data       (key_data),
    .result_valid   (result_valid),
    .result_hit     (result_hit),
    .result_action  (result_action),
    .result_error   (result_error),
    .cmd_valid      (cmd_valid),
    .cmd_opcode     (cmd_opcode),
    .cmd_entry      (cmd_entry),
    .cmd_ready      (cmd_ready),
    .status_valid   (status_valid),
    .status_code    (status_code),
    .ring_in_valid  (1'b0),
    .ring_in_data   (16'd0),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (1'b0),
    .scan_in        (16'd0),
    .scan_out       (scan_out)
  );

  // Stimulus from the search script
  logic [131:0] commands [MAX_LINES];
  logic [19:0]  runs [MAX_LINES];
  int           command_count;
  int           run_count;

  // Edge count and the probe's transfer edge
  longint edge_count = 0;
  longint probe_edge = -1;
  longint window_edge = -1;
  logic [15:0] pattern = '0;

  // Step records of the current run
  int     steps;
  longint step_start [MAX_STEPS];
  longint step_grant [MAX_STEPS];
  logic   step_overrun [MAX_STEPS];
  longint baseline_start [MAX_STEPS];
  int     baseline_steps;

  always @(posedge core_clk)
    edge_count <= edge_count + 1;

  // Drive the key for the coming edge, bit n of the pattern being the key sampled at window_edge + n
  always @(negedge core_clk) begin
    longint offset;
    offset = edge_count + 1 - window_edge;
    key_valid <= (window_edge >= 0) && (offset >= 0) && (offset < 16) && pattern[offset[3:0]];
  end

  // Watch the sequencer: a read request loaded (edge A), the write granted, the overrun event
  // State 1 is M_READ, the second value of move_state_t.
  always @(negedge core_clk) begin
    if (dut.u_insert_engine.u_move_sequencer.state == 3'd1 && dut.u_insert_engine.u_move_sequencer.request_free) begin
      if (steps < MAX_STEPS) begin
        step_start[steps] = edge_count + 1;
        step_grant[steps] = -1;
        step_overrun[steps] = 1'b0;
      end
      steps = steps + 1;
    end
    if (dut.u_insert_engine.u_move_sequencer.step_done && steps > 0 && steps <= MAX_STEPS)
      step_grant[steps - 1] = edge_count + 1;
    if (dut.u_insert_engine.ev_overrun && steps > 0 && steps <= MAX_STEPS)
      step_overrun[steps - 1] = 1'b1;
  end

  // Offer one command and return its transfer edge
  task automatic offer(input logic [1:0] opcode, input logic [ENTRY_WIDTH-1:0] entry, output longint transfer);
    int waited;
    @(negedge core_clk);
    cmd_valid = 1'b1;
    cmd_opcode = opcode;
    cmd_entry = entry;
    waited = 0;
    while (!cmd_ready) begin
      @(negedge core_clk);
      waited++;
      if (waited > RUN_LIMIT) begin
        $display("ERROR command not accepted within %0d cycles", RUN_LIMIT);
        $finish;
      end
    end
    transfer = edge_count + 1;
  endtask

  // Wait for the status of the command just transferred
  task automatic await_status(output logic [2:0] code);
    int waited;
    @(negedge core_clk);
    cmd_valid = 1'b0;
    waited = 0;
    while (!status_valid) begin
      @(negedge core_clk);
      waited++;
      if (waited > RUN_LIMIT) begin
        $display("ERROR no status within %0d cycles", RUN_LIMIT);
        $finish;
      end
    end
    code = status_code;
  endtask

  // Reset the core, load the table and insert the probe under the given key window
  task automatic play(input int step, input logic [15:0] keys, output logic [2:0] probe_code);
    longint transfer;
    logic [2:0] code;
    window_edge = -1;
    pattern = keys;
    @(negedge core_clk);
    core_rst_n = 1'b0;
    #(160000);
    core_rst_n = 1'b1;
    for (int i = 0; i < command_count - 1; i++) begin
      offer(commands[i][129:128], commands[i][127:0], transfer);
      await_status(code);
      if (code != ST_DONE) begin
        $display("ERROR table load command %0d answered %0d", i, code);
        $finish;
      end
    end

    // Place the window from the step's start in the run without keys
    steps = 0;
    offer(commands[command_count - 1][129:128], commands[command_count - 1][127:0], probe_edge);
    if (step > 0)
      window_edge = probe_edge + baseline_start[step - 1] - 1;
    await_status(probe_code);
    repeat (4) @(negedge core_clk);
  endtask

  initial begin
    string commands_file;
    string runs_file;
    logic [2:0] code;

    if (!$value$plusargs("commands=%s", commands_file) || !$value$plusargs("command_count=%d", command_count) ||
        !$value$plusargs("runs=%s", runs_file) || !$value$plusargs("run_count=%d", run_count)) begin
      $display("ERROR missing plusargs");
      $finish;
    end
    $readmemh(commands_file, commands, 0, command_count - 1);
    $readmemh(runs_file, runs, 0, run_count - 1);

    // Start both domains
    repeat (20) @(posedge ring_clk);
    ring_rst_n = 1'b1;

    // Run without keys to find each step's start relative to the probe
    play(0, '0, code);
    baseline_steps = steps;
    for (int s = 0; s < steps && s < MAX_STEPS; s++) begin
      baseline_start[s] = step_start[s] - probe_edge;
      $display("BASELINE step %0d start %0d length %0d overrun %0d status %0d", s + 1, baseline_start[s],
               step_grant[s] - step_start[s], step_overrun[s], code);
    end

    // One run for each step and key window
    for (int r = 0; r < run_count; r++) begin
      int step;
      step = int'(runs[r][19:16]);
      if (step < 1 || step > baseline_steps) begin
        $display("ERROR run %0d names step %0d of %0d", r, step, baseline_steps);
        $finish;
      end
      play(step, runs[r][15:0], code);
      if (steps < step || step_grant[step - 1] < 0) begin
        $display("ERROR run %0d step %0d not completed", r, step);
        $finish;
      end
      $display("RUN %0d step %0d pattern %04x start %0d length %0d overrun %0d status %0d steps %0d", r, step,
               runs[r][15:0], step_start[step - 1] - probe_edge, step_grant[step - 1] - step_start[step - 1],
               step_overrun[step - 1], code, steps);
    end
    $display("DONE");
    $finish;
  end

endmodule
