`timescale 1ns / 1ps

// Nadir-EMT top-level testbench

module nadir_emt_tb;

  import nadir_tb_pkg::*;

  localparam longint NEVER = 64'h3fff_ffff_ffff_ffff;
  localparam int CLEAR_CYCLES = 256;
  localparam int STATUS_LIMIT = 2000;
  localparam int RESPONSE_LIMIT = 16;
  localparam int FIRST_COMMAND_LIMIT = 300;
  localparam int ERROR_LIMIT = 20;
  localparam real WATCHDOG_US = 400.0;
  localparam int COMMAND_RACE_CYCLES = 40;
  localparam int MBIST_RACE_CYCLES = 40;
  localparam int MBIST_RACE_HOLD = 300;

  // Run selection and clocks
  string test_name = "";
  real core_period_ns = 1.111;
  real ring_period_ns = 8.0;
  real ring_phase_ns = 0.0;
  real core_high_ns = 0.555;
  real core_low_ns = 0.556;
  realtime last_core_rise = 0.0;
  realtime last_ring_rise = 0.0;
  realtime last_ring_fall = 0.0;
  realtime ring_slot_used = -1.0;

  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic ring_rst_n = 1'b0;

  // Ports
  logic key_valid = 1'b0;
  logic [103:0] key_data = '0;
  logic result_valid;
  logic result_hit;
  logic [15:0] result_action;
  logic result_error;
  logic cmd_valid = 1'b0;
  logic [1:0] cmd_opcode = '0;
  logic [127:0] cmd_entry = '0;
  logic cmd_ready;
  logic status_valid;
  logic [2:0] status_code;
  logic ring_in_valid = 1'b0;
  logic [15:0] ring_in_data = '0;
  logic ring_out_valid;
  logic [15:0] ring_out_data;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  nadir_emt dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .key_valid(key_valid),
    .key_data(key_data),
    .result_valid(result_valid),
    .result_hit(result_hit),
    .result_action(result_action),
    .result_error(result_error),
    .cmd_valid(cmd_valid),
    .cmd_opcode(cmd_opcode),
    .cmd_entry(cmd_entry),
    .cmd_ready(cmd_ready),
    .status_valid(status_valid),
    .status_code(status_code),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // ---------------------------------------------------------------------------------------------
  // Reporting

  int error_count = 0;

  function automatic void fail(input string message);
    error_count++;
    $display("[%0.3f ns] ERROR %s: %s", $realtime, test_name, message);
    if (error_count >= ERROR_LIMIT) begin
      $display("%s: stopped after %0d errors", test_name, error_count);
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  function automatic void note(input string message);
    $display("[%0.1f ns] %s: %s", $realtime, test_name, message);
  endfunction

  // ---------------------------------------------------------------------------------------------
  // Random numbers

  // The bench keeps its own generator so that a run repeats whatever seeds the simulator uses.
  longint unsigned random_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic logic [31:0] random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[47:16];
  endfunction

  function automatic int random_below(input int limit);
    return int'(random32() % limit);
  endfunction

  function automatic logic [103:0] random_key();
    logic [127:0] bits;
    bits = {random32(), random32(), random32(), random32()};
    return bits[103:0];
  endfunction

  // ---------------------------------------------------------------------------------------------
  // Clocks

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("period_ns=%f", core_period_ns));
    core_high_ns = $rtoi(core_period_ns * 500.0 + 0.5) / 1000.0;
    core_low_ns = $rtoi(core_period_ns * 1000.0 + 0.5) / 1000.0 - core_high_ns;
    for (int i = 0; i < test_name.len(); i++)
      random_state = random_state * 64'd1099511628211 + 64'(test_name[i]);
    ring_phase_ns = (random_state % 64'd7919) / 1000.0;
    forever begin
      #(core_low_ns);
      last_core_rise = $realtime;
      core_clk = 1'b1;
      #(core_high_ns);
      core_clk = 1'b0;
    end
  end

  initial begin
    #(ring_phase_ns);
    forever begin
      last_ring_rise = $realtime;
      ring_clk = 1'b1;
      #(ring_period_ns / 2.0);
      last_ring_fall = $realtime;
      ring_clk = 1'b0;
      #(ring_period_ns / 2.0);
    end
  end

  // Stop a run that hangs
  initial begin
    #1;
    #(WATCHDOG_US * 1000.0);
    $display("[%0.1f ns] ERROR %s: watchdog expired after %0.0f us", $realtime, test_name, WATCHDOG_US);
    $display("BENCH FAIL");
    $finish;
  end

  // Keep reset pin changes clear of both clocks' rising edges
  function automatic bit near_edge();
    realtime now;
    realtime since;
    now = $realtime;
    since = now - last_core_rise;
    if (since < 0.06 || core_period_ns - since < 0.06)
      return 1;
    since = now - last_ring_rise;
    if (since < 0.06 || ring_period_ns - since < 0.06)
      return 1;
    return 0;
  endfunction

  // ---------------------------------------------------------------------------------------------
  // Stimulus state

  typedef enum int {KEYS_OFF, KEYS_PATTERN, KEYS_RANDOM, KEYS_EVERY} key_mode_t;

  key_mode_t key_mode = KEYS_OFF;
  int key_phase = 0;
  int key_hit_percent = 50;
  logic [103:0] key_focus [$];
  int key_focus_next = 0;
  int key_cycle = 0;
  logic [1:0] key_recent = 2'b00;

  typedef struct {
    int tag;
    logic [1:0] opcode;
    logic [127:0] entry;
  } command_t;

  command_t command_queue [$];
  int commands_pushed = 0;
  int command_gap = 0;
  int command_wait = 0;
  bit command_taken = 0;
  longint command_offer_edge = 0;

  // Steady window of the sustained run, for the power workload
  realtime steady_start_ns = 0.0;
  realtime steady_end_ns = 0.0;

  // ---------------------------------------------------------------------------------------------
  // Table reference and command records

  flow_table reference = new();

  typedef struct {
    int tag;
    logic [1:0] opcode;
    logic [127:0] entry;
    logic [103:0] key;
    logic [2:0] expected;
    logic [2:0] seen;
    longint offer_edge;
    longint accept_edge;
    longint status_edge;
    realtime accept_time;
    realtime status_time;
    bit discarded;
    bit post_seen;
    logic pre_hit;
    logic [15:0] pre_action;
    logic post_hit;
    logic [15:0] post_action;
    int copies;
    int expanded;
  } command_record_t;

  command_record_t records [$];
  int pending [$];
  logic [103:0] last_moved_keys [$];
  logic [103:0] present_keys [$];

  // Bench copies of the counters, since the last core reset or counter clear
  longint count_lookups = 0;
  longint count_hits = 0;
  longint count_inserts = 0;
  longint count_stashed = 0;
  longint count_full = 0;
  longint count_deletes = 0;
  longint count_modifies = 0;
  longint count_not_found = 0;
  longint count_lookup_errors = 0;
  longint expansion_slack = 0;

  bit retry_enabled = 1;
  bit retry_open = 0;
  bit retry_planned = 0;
  longint retry_round_expansions = 0;
  int retry_expected_count = 0;

  // A command or an MBIST start may meet a retry that places an entry
  bit retry_race = 0;

  function automatic void present_add(input logic [103:0] key);
    present_keys.push_back(key);
  endfunction

  function automatic void present_remove(input logic [103:0] key);
    foreach (present_keys[i])
      if (present_keys[i] == key) begin
        present_keys[i] = present_keys[present_keys.size() - 1];
        void'(present_keys.pop_back());
        return;
      end
  endfunction

  function automatic void clear_counts();
    count_lookups = 0;
    count_hits = 0;
    count_inserts = 0;
    count_stashed = 0;
    count_full = 0;
    count_deletes = 0;
    count_modifies = 0;
    count_not_found = 0;
    count_lookup_errors = 0;
    expansion_slack = 0;
    reference.expanded_total = 0;
  endfunction

  // ---------------------------------------------------------------------------------------------
  // Core-side state

  longint core_edge = 0;
  logic snap_result_valid = 1'b0;
  logic snap_result_hit = 1'b0;
  logic [15:0] snap_result_action = '0;
  logic snap_result_error = 1'b0;
  logic snap_cmd_ready = 1'b0;
  logic snap_status_valid = 1'b0;
  logic [2:0] snap_status_code = '0;
  logic last_cmd_ready = 1'b0;
  bit core_checking = 0;

  longint core_fall_edge = 0;
  longint core_rise_edge = 0;
  longint core_cleanup_edge = NEVER;
  longint core_open_edge = NEVER;
  longint cmd_closed_from = NEVER;
  longint cmd_open_edge = NEVER;
  bit first_ready_pending = 0;
  bit cmd_valid_held = 0;
  longint first_ready_offset = -1;
  longint first_ready_reference = -1;

  // Lookups in flight
  typedef struct {
    logic [103:0] key;
    longint edge_n;
  } lookup_t;

  lookup_t lookups [$];
  longint lookups_offered = 0;
  longint results_returned = 0;

  // Planted parity fault and MBIST phases
  bit fault_key_valid = 0;
  logic [103:0] fault_key = '0;
  logic [15:0] fault_action = '0;
  bit mbist_window = 0;
  bit mbist_clear_pending = 0;
  int mbist_phase = 0;

  // MBIST run time at the ports
  string mbist_label = "";
  bit mbist_timing = 0;
  bit mbist_hold_hidden = 0;
  longint mbist_hold_edge = -1;
  longint mbist_answer_edge = -1;
  longint mbist_blocked_edge = -1;
  longint mbist_unblocked_edge = -1;
  longint mbist_ready_edge = -1;
  longint ready_high_edge = -1;

  always @(negedge core_clk) begin
    snap_result_valid = result_valid;
    snap_result_hit = result_hit;
    snap_result_action = result_action;
    snap_result_error = result_error;
    snap_cmd_ready = cmd_ready;
    snap_status_valid = status_valid;
    snap_status_code = status_code;
  end

  always @(posedge core_clk) begin
    core_edge++;
    if (core_edge == core_cleanup_edge)
      core_cleanup();
    check_results();
    check_statuses();
    check_command_port();
    sample_keys();
    watch_mbist();
    last_cmd_ready = snap_cmd_ready;
  end

  // Reset pin events, called when the pin changes
  function automatic void core_reset_fall();
    core_fall_edge = core_edge;
    core_cleanup_edge = core_edge + 4;
    core_open_edge = NEVER;
    cmd_closed_from = core_edge + 4;
    cmd_open_edge = NEVER;
    first_ready_pending = 0;

    // Keys sampled from two edges before the fall never produce a result
    while (lookups.size() != 0 && lookups[lookups.size() - 1].edge_n >= core_edge - 2)
      void'(lookups.pop_back());
  endfunction

  function automatic void core_reset_rise();
    core_rise_edge = core_edge;
    core_open_edge = core_edge + 5;
    cmd_open_edge = core_edge + 5 + CLEAR_CYCLES;
    first_ready_pending = 1;
    cmd_valid_held = 1;
  endfunction

  // Commands in flight at the fall end here without a status, and the table is empty again
  function automatic void core_cleanup();
    foreach (pending[i])
      records[pending[i]].discarded = 1;
    pending.delete();
    reference.clear();
    present_keys.delete();
    clear_counts();
    retry_enabled = 1;
    retry_open = 0;
    retry_planned = 0;
    mbist_window = 0;
    mbist_clear_pending = 0;
    mbist_timing = 0;
    core_checking = 1;
  endfunction

  // Every (hit, action) that a lookup of key sampled at edge_n may return. A command on the key that was
  // transferred before edge_n and has no status by then may or may not show; once a later lookup has seen
  // its new value, the old one is no longer allowed. changing returns that command's record, or -1.
  function automatic int allowed_results(input logic [103:0] key, input longint edge_n,
                                         output logic hits [4], output logic [15:0] actions [4],
                                         output int changing);
    logic hit;
    logic [15:0] action;
    int count;
    count = 0;
    changing = -1;
    reference.lookup(key, hit, action);
    for (int i = records.size() - 1; i >= 0; i--) begin
      if (records[i].status_edge != 0 && records[i].status_edge <= edge_n)
        break;
      if (records[i].discarded || records[i].key != key)
        continue;
      if (records[i].accept_edge >= edge_n) begin
        hit = records[i].pre_hit;
        action = records[i].pre_action;
        continue;
      end
      if (changing < 0)
        changing = i;
      if (records[i].post_seen)
        break;
      if (count < 3) begin
        hits[count] = hit;
        actions[count] = action;
        count++;
      end
      hit = records[i].pre_hit;
      action = records[i].pre_action;
    end
    hits[count] = hit;
    actions[count] = action;
    return count + 1;
  endfunction

  // Time an MBIST run from the hold. An idle port raises cmd_ready at every second edge, so the hold shows
  // as the first missed pulse, one or two edges after the hold rises. A command or a clear that already
  // keeps the port closed hides the hold, and the run is then timed from the write's response.
  function automatic void watch_mbist();
    if (mbist_timing) begin
      if (snap_cmd_ready && mbist_ready_edge < 0 && (mbist_hold_edge >= 0 || mbist_answer_edge >= 0)) begin
        mbist_ready_edge = core_edge;
      end else if (!snap_cmd_ready && !last_cmd_ready && mbist_hold_edge < 0 && !mbist_hold_hidden) begin
        if (ready_high_edge == core_edge - 2)
          mbist_hold_edge = core_edge;
        else
          mbist_hold_hidden = 1;
      end
    end
    if (snap_cmd_ready)
      ready_high_edge = core_edge;
  endfunction

  function automatic void judge_mbist(input lookup_t lookup);
    logic hits [4];
    logic [15:0] actions [4];
    int count;
    int changing;
    bit match;

    // Blocked: miss with error; after it only misses without error
    if (snap_result_error) begin
      if (snap_result_hit || snap_result_action != 0)
        fail($sformatf("MBIST-blocked lookup of %h returned hit %0d action %h", lookup.key, snap_result_hit,
                       snap_result_action));
      if (mbist_phase == 2)
        fail($sformatf("lookup of %h blocked again after the clear had started", lookup.key));
      else
        mbist_phase = 1;
      mbist_blocked_edge = lookup.edge_n;
      return;
    end
    if (mbist_phase == 0) begin
      count = allowed_results(lookup.key, lookup.edge_n, hits, actions, changing);
      match = 0;
      for (int i = 0; i < count; i++)
        match |= hits[i] == snap_result_hit && actions[i] == snap_result_action;
      if (!match)
        fail($sformatf("lookup of %h around an MBIST start returned hit %0d action %h before any blocked result",
                       lookup.key, snap_result_hit, snap_result_action));
      return;
    end
    if (snap_result_hit)
      fail($sformatf("lookup of %h hit after MBIST blocked the banks", lookup.key));
    if (mbist_phase == 1)
      mbist_unblocked_edge = lookup.edge_n;
    mbist_phase = 2;
  endfunction

  function automatic void judge_result(input lookup_t lookup);
    logic hits [4];
    logic [15:0] actions [4];
    int count;
    int changing;
    bit match;
    if (snap_result_hit)
      count_hits++;
    if (mbist_window && mbist_phase != 3) begin
      judge_mbist(lookup);
      return;
    end
    if (snap_result_error)
      count_lookup_errors++;
    if (fault_key_valid && lookup.key == fault_key) begin
      if (!snap_result_error || !snap_result_hit || snap_result_action != fault_action)
        fail($sformatf("lookup of %h through a planted parity fault returned hit %0d action %h error %0d",
                       lookup.key, snap_result_hit, snap_result_action, snap_result_error));
      return;
    end
    if (snap_result_error) begin
      fail($sformatf("lookup of %h sampled at edge %0d has result_error high", lookup.key, lookup.edge_n));
      return;
    end
    count = allowed_results(lookup.key, lookup.edge_n, hits, actions, changing);
    match = 0;
    for (int i = 0; i < count; i++)
      match |= hits[i] == snap_result_hit && actions[i] == snap_result_action;
    if (!match)
      fail($sformatf("lookup of %h sampled at edge %0d returned hit %0d action %h, expected hit %0d action %h",
                     lookup.key, lookup.edge_n, snap_result_hit, snap_result_action, hits[count - 1],
                     actions[count - 1]));
    else if (changing >= 0 && snap_result_hit == records[changing].post_hit &&
             snap_result_action == records[changing].post_action &&
             (records[changing].pre_hit != records[changing].post_hit ||
              records[changing].pre_action != records[changing].post_action))
      records[changing].post_seen = 1;
  endfunction

  function automatic void check_results();
    bit due;
    while (lookups.size() != 0 && lookups[0].edge_n + 6 < core_edge) begin
      fail($sformatf("result for key %h sampled at edge %0d was skipped", lookups[0].key, lookups[0].edge_n));
      void'(lookups.pop_front());
    end
    due = lookups.size() != 0 && lookups[0].edge_n + 6 == core_edge;
    if (!core_checking) begin
      if (due)
        void'(lookups.pop_front());
      return;
    end
    if (due) begin
      lookup_t lookup;
      lookup = lookups.pop_front();
      if (!snap_result_valid) begin
        fail($sformatf("no result for key %h sampled at edge %0d", lookup.key, lookup.edge_n));
        return;
      end
      results_returned++;
      judge_result(lookup);
    end else if (snap_result_valid) begin
      fail("result_valid high with no lookup six edges before");
    end else if (snap_result_hit || snap_result_error || snap_result_action != 0) begin
      fail("result fields not zero while result_valid is low");
    end
  endfunction

  function automatic void check_statuses();
    int index;
    if (!core_checking)
      return;
    if (!snap_status_valid) begin
      if (snap_status_code != 0)
        fail("status_code not zero while status_valid is low");
      if (pending.size() != 0 && core_edge - records[pending[0]].accept_edge == STATUS_LIMIT)
        fail($sformatf("no status %0d edges after command %0d", STATUS_LIMIT, records[pending[0]].tag));
      return;
    end
    if (pending.size() == 0) begin
      fail($sformatf("status %s with no command waiting for one", status_name(snap_status_code)));
      return;
    end
    index = pending.pop_front();
    records[index].status_edge = core_edge;
    records[index].status_time = $realtime;
    records[index].seen = snap_status_code;
    case (snap_status_code)
      ST_STASHED: count_stashed++;
      ST_FULL: count_full++;
      ST_NOT_FOUND: count_not_found++;
      default: ;
    endcase
    if (snap_status_code != records[index].expected)
      fail($sformatf("command %0d (opcode %0d, key %h) answered %s, expected %s", records[index].tag,
                     records[index].opcode, records[index].key, status_name(snap_status_code),
                     status_name(records[index].expected)));
  endfunction

  // Retry round after a delete: the bench must wait for a round that places an entry
  function automatic void plan_retry_round();
    flow_table trial;
    int placed;
    trial = reference.copy();
    placed = trial.retry_round();
    retry_planned = 1;
    retry_round_expansions = trial.expanded_total - reference.expanded_total;
    retry_expected_count = trial.stash_count();
    expansion_slack += retry_round_expansions;
    if (placed != 0)
      retry_open = 1;
  endfunction

  function automatic void accept_command(input int tag);
    command_record_t record;
    record.tag = tag;
    record.opcode = cmd_opcode;
    record.entry = cmd_entry;
    record.key = cmd_entry[103:0];
    record.accept_edge = core_edge;
    record.accept_time = $realtime;
    record.offer_edge = command_offer_edge;
    record.status_edge = 0;
    record.discarded = 0;
    record.post_seen = 0;
    record.seen = '0;

    if (retry_open && !retry_race)
      fail("bench: command accepted while a retry round that places an entry is still open");
    if (mbist_window && mbist_phase == 1)
      fail($sformatf("command %0d accepted while MBIST still blocks the lookups", tag));
    if (mbist_clear_pending) begin
      reference.clear();
      present_keys.delete();
      mbist_clear_pending = 0;
      mbist_phase = 3;
    end
    retry_planned = 0;

    reference.lookup(record.key, record.pre_hit, record.pre_action);
    record.expected = reference.command(record.opcode, record.entry);
    reference.lookup(record.key, record.post_hit, record.post_action);
    record.copies = reference.last_copies;
    record.expanded = reference.last_expanded;
    last_moved_keys = reference.moved_keys;

    case (record.opcode)
      OP_INSERT: begin
        count_inserts++;
        if (record.expected == ST_DONE || record.expected == ST_STASHED)
          present_add(record.key);
      end
      OP_DELETE: begin
        count_deletes++;
        if (record.expected == ST_DONE) begin
          present_remove(record.key);
          if (retry_enabled && reference.stash_count() != 0)
            plan_retry_round();
        end
      end
      OP_MODIFY: count_modifies++;
      default: ;
    endcase
    records.push_back(record);
    pending.push_back(records.size() - 1);
  endfunction

  function automatic void check_command_port();
    bit transfer;
    transfer = cmd_valid && snap_cmd_ready;
    if (!cmd_valid)
      cmd_valid_held = 0;
    if (!core_checking) begin
      if (transfer)
        command_taken = 1;
      return;
    end
    if (snap_cmd_ready && last_cmd_ready)
      fail("cmd_ready high at two consecutive edges");
    if (snap_cmd_ready && core_edge >= cmd_closed_from && core_edge < cmd_open_edge)
      fail($sformatf("cmd_ready high at edge %0d after a core reset rose at edge %0d (closed until %0d)",
                     core_edge, core_rise_edge, cmd_open_edge));
    if (snap_cmd_ready && pending.size() != 0)
      fail($sformatf("cmd_ready high while command %0d waits for its status", records[pending[0]].tag));
    if (snap_cmd_ready && first_ready_pending && core_edge >= core_rise_edge + 5) begin
      first_ready_pending = 0;
      first_ready_offset = core_edge - core_rise_edge;
      if (first_ready_offset > FIRST_COMMAND_LIMIT)
        fail($sformatf("first cmd_ready after a core reset at edge %0d, later than %0d", first_ready_offset,
                       FIRST_COMMAND_LIMIT));
      if (cmd_valid_held) begin
        if (first_ready_reference < 0) begin
          first_ready_reference = first_ready_offset;
          note($sformatf("first cmd_ready at edge %0d after the core reset rises", first_ready_offset));
        end else if (first_ready_offset != first_ready_reference) begin
          fail($sformatf("first command edge after a core reset moved from %0d to %0d", first_ready_reference,
                         first_ready_offset));
        end
      end
    end
    if (!transfer)
      return;
    command_taken = 1;
    if (core_edge > core_fall_edge && core_edge < cmd_open_edge) begin
      command_record_t record;
      record.tag = command_queue[0].tag;
      record.key = cmd_entry[103:0];
      record.opcode = cmd_opcode;
      record.discarded = 1;
      record.accept_edge = core_edge;
      record.status_edge = 0;
      records.push_back(record);
      return;
    end
    accept_command(command_queue[0].tag);
  endfunction

  function automatic void sample_keys();
    if (!key_valid || core_edge < core_open_edge)
      return;
    lookups.push_back('{key: key_data, edge_n: core_edge});
    lookups_offered++;
    count_lookups++;
  endfunction

  // ---------------------------------------------------------------------------------------------
  // Key driver

  function automatic logic [103:0] next_key();
    if (key_focus.size() != 0) begin
      key_focus_next = (key_focus_next + 1) % key_focus.size();
      return key_focus[key_focus_next];
    end
    if (present_keys.size() != 0 && random_below(100) < key_hit_percent)
      return present_keys[random_below(present_keys.size())];
    return random_key();
  endfunction

  always @(negedge core_clk) begin
    bit offer;
    key_cycle++;
    case (key_mode)
      KEYS_PATTERN: offer = (key_cycle % 3) != key_phase;
      KEYS_RANDOM: offer = random_below(4) != 0 && key_recent != 2'b11;
      KEYS_EVERY: offer = 1;
      default: offer = 0;
    endcase
    key_recent = {key_recent[0], offer};
    key_valid = offer;
    key_data = offer ? next_key() : random_key();
  end

  function automatic void keys_on(input key_mode_t mode, input int phase = 0);
    key_mode = mode;
    key_phase = phase;
  endfunction

  // ---------------------------------------------------------------------------------------------
  // Command driver

  always @(negedge core_clk) begin
    logic [127:0] junk;
    if (command_taken) begin
      command_taken = 0;
      void'(command_queue.pop_front());
      command_wait = command_gap;
    end
    if (command_queue.size() != 0 && command_wait == 0) begin
      if (!cmd_valid)
        command_offer_edge = core_edge + 1;
      cmd_valid = 1'b1;
      cmd_opcode = command_queue[0].opcode;
      cmd_entry = command_queue[0].entry;
    end else begin
      if (command_wait > 0)
        command_wait--;
      junk = {random32(), random32(), random32(), random32()};
      cmd_valid = 1'b0;
      cmd_opcode = junk[1:0];
      cmd_entry = junk;
    end
  end

  // Reserved bits 127:120 carry random bits, which the block must ignore
  function automatic int command_push(input logic [1:0] opcode, input logic [103:0] key,
                                      input logic [15:0] action = 16'd0);
    command_t command;
    logic [31:0] junk;
    junk = random32();
    command.tag = commands_pushed++;
    command.opcode = opcode;
    command.entry = {junk[7:0], action, key};
    command_queue.push_back(command);
    return command.tag;
  endfunction

  function automatic int record_of(input int tag);
    for (int i = records.size() - 1; i >= 0; i--)
      if (records[i].tag == tag)
        return i;
    return -1;
  endfunction

  function automatic bit tag_finished(input int tag);
    int index;
    index = record_of(tag);
    return index >= 0 && (records[index].discarded || records[index].status_edge != 0);
  endfunction

  // ---------------------------------------------------------------------------------------------
  // Ring-side state

  typedef struct {
    longint edge_n;
    logic [15:0] data;
  } ring_word_t;

  typedef struct {
    logic [1:0] status;
    logic [31:0] data;
    longint edge_n;
  } ring_response_t;

  longint ring_edge = 0;
  logic snap_ring_valid = 1'b0;
  logic [15:0] snap_ring_data = '0;
  bit ring_checking = 0;
  longint ring_fall_edge = 0;
  longint ring_cleanup_edge = NEVER;
  longint ring_open_edge = NEVER;
  longint ring_quiet_until = 0;

  bit node_numbered = 0;
  logic [7:0] node_number = '0;
  bit node_busy = 0;
  longint node_access_end = 0;
  int ring_discards = 0;

  bit ring_in_last = 0;
  bit ring_in_consumed = 0;
  ring_word_t ring_expect [$];
  int response_index = 0;
  logic [1:0] response_status = '0;
  logic [31:0] response_data = '0;
  ring_response_t ring_responses [$];

  always @(negedge ring_clk) begin
    snap_ring_valid = ring_out_valid;
    snap_ring_data = ring_out_data;
  end

  always @(posedge ring_clk) begin
    ring_edge++;
    if (ring_edge == ring_cleanup_edge)
      ring_cleanup();
    check_ring_output();
    sample_ring_input();
  end

  function automatic void ring_reset_fall();
    ring_fall_edge = ring_edge;
    ring_open_edge = NEVER;
    ring_cleanup_edge = ring_edge + 3;
    ring_quiet_until = ring_edge + 3;
  endfunction

  function automatic void ring_reset_rise();
    ring_open_edge = ring_edge + 5;
  endfunction

  function automatic void ring_cleanup();
    node_numbered = 0;
    node_busy = 0;
    response_index = 0;
    ring_in_last = 0;
    ring_checking = 1;
  endfunction

  function automatic void check_ring_output();
    bit predicted;
    ring_word_t word;
    predicted = 0;
    if (ring_expect.size() != 0 && ring_expect[0].edge_n == ring_edge) begin
      word = ring_expect.pop_front();
      predicted = 1;
    end
    if (!ring_checking)
      return;
    if (predicted) begin
      if (!snap_ring_valid || snap_ring_data != word.data)
        fail($sformatf("ring_out at ring edge %0d is valid %0d data %h, expected forwarded word %h", ring_edge,
                       snap_ring_valid, snap_ring_data, word.data));
      return;
    end
    if (ring_edge <= ring_quiet_until)
      return;
    if (!snap_ring_valid) begin
      if (response_index != 0) begin
        fail($sformatf("response frame broken after %0d words", response_index));
        response_index = 0;
      end
      return;
    end
    if (!node_busy || ring_edge <= node_access_end + 1) begin
      fail($sformatf("word %h on ring_out at ring edge %0d with nothing to forward and no response due",
                     snap_ring_data, ring_edge));
      return;
    end

    // Response frame from this node
    case (response_index)
      0: begin
        if (ring_edge > node_access_end + RESPONSE_LIMIT + 1)
          fail($sformatf("response header at ring edge %0d, %0d edges after the request's last word", ring_edge,
                         ring_edge - node_access_end));
        if (snap_ring_data[15:14] != KIND_RESPONSE || snap_ring_data[13:6] != node_number ||
            snap_ring_data[5:2] != 4'd0)
          fail($sformatf("response header %h, expected kind 3 from node %0d", snap_ring_data, node_number));
        response_status = snap_ring_data[1:0];
      end
      1: response_data[31:16] = snap_ring_data;
      default: begin
        response_data[15:0] = snap_ring_data;
        ring_responses.push_back('{status: response_status, data: response_data, edge_n: ring_edge});
        ring_responses_seen++;
        last_response_edge = ring_edge;
        response_core_edge = core_edge;
        node_busy = 0;
      end
    endcase
    response_index = (response_index + 1) % 3;
  endfunction

  function automatic void sample_ring_input();
    logic [1:0] kind;
    logic [7:0] node;
    if (!ring_in_valid || ring_edge < ring_open_edge) begin
      ring_in_last = 0;
      return;
    end
    kind = ring_in_data[15:14];
    node = ring_in_data[13:6];
    if (!ring_in_last) begin
      ring_in_consumed = 0;
      if (kind == KIND_ENUMERATE) begin
        ring_expect.push_back('{edge_n: ring_edge + 2, data: {kind, node + 8'd1, ring_in_data[5:0]}});
        node_numbered = 1;
        node_number = node;
      end else if ((kind == KIND_READ || kind == KIND_WRITE) && node_numbered && node == node_number) begin
        ring_in_consumed = 1;
        if (node_busy) begin
          ring_discards++;
        end else begin
          if (ring_edge - last_response_edge < ring_spacing_least)
            ring_spacing_least = ring_edge - last_response_edge;
          node_busy = 1;
          response_index = 0;
          node_access_end = ring_edge + (kind == KIND_WRITE ? 2 : 0);
        end
      end else begin
        ring_expect.push_back('{edge_n: ring_edge + 2, data: ring_in_data});
      end
    end else if (!ring_in_consumed) begin
      ring_expect.push_back('{edge_n: ring_edge + 2, data: ring_in_data});
    end
    ring_in_last = 1;
  endfunction

  // ---------------------------------------------------------------------------------------------
  // Ring master

  int ring_outstanding = 0;
  bit ring_overlap_allowed = 0;
  int ring_frames_sent = 0;
  realtime ring_frame_time = 0.0;
  int ring_responses_seen = 0;
  int sweep_answers [4] = '{0, 0, 0, 0};
  longint last_response_edge = -100;
  longint response_core_edge = -1;
  longint ring_spacing_least = 1000;
  logic [7:0] my_node = 8'h2C;
  int ring_accesses = 0;

  // ---------------------------------------------------------------------------------------------
  // Case files

  localparam logic [3:0] ROLE_COMMAND = 4'd0;
  localparam logic [3:0] ROLE_PROBE = 4'd1;
  localparam logic [3:0] ROLE_SCENARIO = 4'd2;
  localparam logic [3:0] ROLE_END = 4'd15;

  logic [159:0] case_lines [0:255];
  int case_count = 0;

  function automatic int scenario_start(input int number);
    for (int i = 0; i < case_count; i++)
      if (case_lines[i][159:156] == ROLE_SCENARIO && int'(case_lines[i][143:128]) == number)
        return i + 1;
    fail($sformatf("scenario %0d not in the case file", number));
    return case_count;
  endfunction

  // Keys of a scenario's lines, up to its end
  function automatic void scenario_keys(input int number, output logic [103:0] keys [$]);
    keys.delete();
    for (int i = scenario_start(number); i < case_count && case_lines[i][159:156] < ROLE_SCENARIO; i++)
      keys.push_back(case_lines[i][103:0]);
  endfunction

  // ---------------------------------------------------------------------------------------------
  // Procedures

  // Tasks live in a class, because Verilator copies a module task into every caller.
  class bench_steps;

    // ---------------------------------------------------------------------------------------------
    // Clocks

    task avoid_edges();
      while (near_edge())
        #0.02;
    endtask

    // ---------------------------------------------------------------------------------------------
    // Key driver

    task keys_off();
      key_mode = KEYS_OFF;
      repeat (8) @(negedge core_clk);
      key_focus.delete();
    endtask

    // ---------------------------------------------------------------------------------------------
    // Command driver

    task wait_commands(input int limit = 40000);
      int cycles;
      cycles = 0;
      while ((command_queue.size() != 0 || pending.size() != 0 || command_taken) && cycles < limit) begin
        @(negedge core_clk);
        cycles++;
      end
      if (cycles >= limit)
        fail($sformatf("%0d commands still queued and %0d waiting for status after %0d cycles",
                       command_queue.size(), pending.size(), limit));
    endtask

    task command_wait_status(input logic [1:0] opcode, input logic [103:0] key, input logic [15:0] action,
                                       output logic [2:0] status);
      int tag;
      int index;
      tag = command_push(opcode, key, action);
      wait_commands();
      index = record_of(tag);
      status = index >= 0 ? records[index].seen : 3'd7;
    endtask

    task wait_core(input int cycles);
      repeat (cycles) @(negedge core_clk);
    endtask

    task wait_lookups();
      keys_off();
      while (lookups.size() != 0)
        @(negedge core_clk);
    endtask

    // ---------------------------------------------------------------------------------------------
    // Ring master

    // Wait for the next free ring_clk falling edge, which may be the present one
    task ring_slot();
      if ($realtime != last_ring_fall || ring_slot_used == last_ring_fall)
        @(negedge ring_clk);
      ring_slot_used = last_ring_fall;
    endtask

    task ring_send(input logic [15:0] words [$], input bit access);
      logic [31:0] junk;
      assert (ring_outstanding == 0 || ring_overlap_allowed)
      else fail($sformatf("ring master sends a frame with %0d access outstanding", ring_outstanding));
      if (access)
        ring_outstanding++;
      foreach (words[i]) begin
        ring_slot();
        ring_in_valid = 1'b1;
        ring_in_data = words[i];
        if (i == 0) begin
          ring_frame_time = $realtime;
          ring_frames_sent++;
        end
      end
      ring_slot();
      junk = random32();
      ring_in_valid = 1'b0;
      ring_in_data = junk[15:0];
    endtask

    task ring_access(input logic [1:0] kind, input logic [7:0] node, input logic [5:0] address,
                               input logic [31:0] data, output bit answered, output logic [1:0] status,
                               output logic [31:0] value, input int timeout = 48);
      logic [15:0] words [$];
      ring_response_t response;
      words.push_back({kind, node, address});
      if (kind == KIND_WRITE) begin
        words.push_back(data[31:16]);
        words.push_back(data[15:0]);
      end
      if (!ring_overlap_allowed)
        ring_responses.delete();
      ring_send(words, 1);
      ring_accesses++;
      answered = 0;
      status = '0;
      value = '0;
      for (int n = 0; n < timeout && !answered; n++) begin
        @(negedge ring_clk);
        if (ring_responses.size() != 0) begin
          response = ring_responses.pop_front();
          answered = 1;
          status = response.status;
          value = response.data;
        end
      end
      ring_outstanding--;
      if (answered && status == RSP_IN_RESET && value != 0)
        fail($sformatf("response with status 1 carries data %h", value));
      if (answered && kind == KIND_WRITE && value != 0)
        fail($sformatf("write response carries data %h", value));
    endtask

    task ring_read(input logic [5:0] address, output logic [31:0] value);
      bit answered;
      logic [1:0] status;
      ring_access(KIND_READ, my_node, address, '0, answered, status, value);
      if (!answered)
        fail($sformatf("no response to a read of register %02h", address));
      else if (status != RSP_OK)
        fail($sformatf("read of register %02h answered status %0d", address, status));
    endtask

    task ring_write(input logic [5:0] address, input logic [31:0] value);
      bit answered;
      logic [1:0] status;
      logic [31:0] data;
      ring_access(KIND_WRITE, my_node, address, value, answered, status, data);
      if (!answered)
        fail($sformatf("no response to a write of register %02h", address));
      else if (status != RSP_OK)
        fail($sformatf("write of register %02h answered status %0d", address, status));
      if (address == REG_CONTROL && answered && status == RSP_OK)
        retry_enabled = value[CONTROL_RETRY_ENABLE];
    endtask

    task expect_register(input logic [5:0] address, input logic [31:0] expected,
                                   input logic [31:0] mask = 32'hFFFF_FFFF);
      logic [31:0] value;
      ring_read(address, value);
      if ((value & mask) != (expected & mask))
        fail($sformatf("register %02h reads %h, expected %h under mask %h", address, value, expected, mask));
    endtask

    // Send a frame that no node takes and wait until it has passed
    task ring_pass(input logic [15:0] words [$]);
      ring_send(words, 0);
      repeat (4) @(negedge ring_clk);
    endtask

    task ring_enumerate(input logic [7:0] number);
      logic [15:0] words [$];
      words.push_back({KIND_ENUMERATE, number, 6'd0});
      ring_pass(words);
      my_node = number;
    endtask

    task wait_ring(input int cycles);
      repeat (cycles) @(negedge ring_clk);
    endtask

    // ---------------------------------------------------------------------------------------------
    // Register checks

    task read_status(output logic [31:0] value);
      ring_read(REG_STATUS, value);
    endtask

    // Poll STATUS until the bits under mask read as wanted
    task poll_status(input logic [31:0] mask, input logic [31:0] wanted, input int limit,
                               input string what);
      logic [31:0] value;
      int reads;
      reads = 0;
      value = ~wanted;
      while ((value & mask) != (wanted & mask) && reads < limit) begin
        read_status(value);
        reads++;
      end
      if ((value & mask) != (wanted & mask))
        fail($sformatf("STATUS still %h after %0d reads waiting for %s", value, reads, what));
    endtask

    task wait_clear();
      poll_status(32'h1 << STATUS_CLEARING, 32'h0, 100, "the clear to end");
    endtask

    // Wait until a retry round has ended, then let the reference run it too
    task retry_settle();
      logic [31:0] value;
      int reads;
      if (!retry_planned)
        return;
      reads = 0;
      value = '1;
      while ((value[STATUS_ENGINE_BUSY] || int'(value[11:8]) != retry_expected_count) && reads < 400) begin
        read_status(value);
        reads++;
      end
      if (value[STATUS_ENGINE_BUSY] || int'(value[11:8]) != retry_expected_count)
        fail($sformatf("retry round not over after %0d reads: STATUS %h, expected stash count %0d", reads, value,
                       retry_expected_count));
      void'(reference.retry_round());
      expansion_slack -= retry_round_expansions;
      retry_open = 0;
      retry_planned = 0;
    endtask

    // End a retry round that a command may have cut short. The reference follows whichever outcome
    // STATUS shows, because both are allowed.
    task retry_race_settle(output bit placed);
      flow_table trial;
      logic [31:0] value;
      trial = reference.copy();
      void'(trial.retry_round());
      poll_status(32'h1 << STATUS_ENGINE_BUSY, 32'h0, 400, "the retry round to end");
      read_status(value);
      placed = 0;
      if (trial.stash_count() != reference.stash_count() && int'(value[11:8]) == trial.stash_count()) begin
        void'(reference.retry_round());
        expansion_slack -= retry_round_expansions;
        placed = 1;
      end else if (int'(value[11:8]) != reference.stash_count()) begin
        fail($sformatf("STATUS stash_count %0d after a retry round, expected %0d or %0d", value[11:8],
                       reference.stash_count(), trial.stash_count()));
      end
      retry_open = 0;
      retry_planned = 0;
    endtask

    // Rebuild the closed group with one stash entry that a delete of keys[11] lets move in
    task stash_one_entry(input int start, output logic [103:0] group [$]);
      restart_core();
      group.delete();
      for (int i = 0; i < 13; i++) begin
        play_line(start + i, 1);
        group.push_back(case_lines[start + i][103:0]);
      end
    endtask

    task check_counters();
      logic [31:0] value;
      longint expanded;
      expect_register(REG_LOOKUPS, 32'(count_lookups));
      expect_register(REG_HITS, 32'(count_hits));
      expect_register(REG_INSERTS, 32'(count_inserts));
      expect_register(REG_STASH_INSERTS, 32'(count_stashed));
      expect_register(REG_FULL, 32'(count_full));
      expect_register(REG_DELETES, 32'(count_deletes));
      expect_register(REG_MODIFIES, 32'(count_modifies));
      expect_register(REG_NOT_FOUND, 32'(count_not_found));
      expect_register(REG_LOOKUP_ERRORS, 32'(count_lookup_errors));
      ring_read(REG_RECORDS_EXPANDED, value);
      expanded = reference.expanded_total;
      if (value < expanded || value > expanded + expansion_slack)
        fail($sformatf("RECORDS_EXPANDED reads %0d, expected %0d to %0d", value, expanded,
                       expanded + expansion_slack));
      read_status(value);
      if (int'(value[11:8]) != reference.stash_count())
        fail($sformatf("STATUS stash_count %0d, expected %0d", value[11:8], reference.stash_count()));
    endtask

    task check_no_overrun();
      logic [31:0] value;
      read_status(value);
      if (value[STATUS_MOVE_OVERRUN])
        fail("STATUS move_overrun set under a legal lookup pattern");
      expect_register(REG_MOVE_OVERRUNS, 32'd0);
    endtask

    // ---------------------------------------------------------------------------------------------
    // Resets

    task core_reset_assert();
      avoid_edges();
      core_rst_n = 1'b0;
      core_reset_fall();
    endtask

    task core_reset_release();
      avoid_edges();
      core_rst_n = 1'b1;
      core_reset_rise();
    endtask

    task ring_reset_assert();
      avoid_edges();
      ring_rst_n = 1'b0;
      ring_reset_fall();
    endtask

    task ring_reset_release();
      avoid_edges();
      ring_rst_n = 1'b1;
      ring_reset_rise();
    endtask

    task both_reset_assert();
      avoid_edges();
      core_rst_n = 1'b0;
      ring_rst_n = 1'b0;
      core_reset_fall();
      ring_reset_fall();
    endtask

    task both_reset_release();
      avoid_edges();
      core_rst_n = 1'b1;
      ring_rst_n = 1'b1;
      core_reset_rise();
      ring_reset_rise();
    endtask

    // Minimum reset length: 16 ring_clk periods
    task core_reset_pulse(input real length_ns = 128.0);
      core_reset_assert();
      #(length_ns);
      core_reset_release();
    endtask

    task wait_core_open();
      wait_core(5 + CLEAR_CYCLES + 8);
      wait_clear();
    endtask

    task power_up();
      note("power-up with both resets low");
      #(200.0);
      both_reset_release();
      wait_core(5 + CLEAR_CYCLES + 8);
      ring_enumerate(my_node);
      wait_clear();
      expect_register(REG_IDENT, IDENT_VALUE);
      expect_register(REG_CONTROL, 32'h4);
    endtask

    // Core reset in its minimum length, then the ring number is still known and the table is empty
    task restart_core();
      wait_lookups();
      core_reset_pulse();
      wait_core_open();
    endtask

    // ---------------------------------------------------------------------------------------------
    // Case files

    task load_cases(input string path);
      for (int i = 0; i < 256; i++)
        case_lines[i] = {ROLE_END, 156'd0};
      $readmemh(path, case_lines);
      case_count = 0;
      while (case_count < 256 && case_lines[case_count][159:156] != ROLE_END)
        case_count++;
      if (case_count == 0 || case_lines[0][159:156] != ROLE_SCENARIO)
        fail($sformatf("case file %s is missing or empty", path));
      else
        note($sformatf("read %0d lines from %s", case_count, path));
    endtask

    // Issue one case line and compare the answer with the reference and with the model's expectation
    task play_line(input int line, input bit compare_model);
      logic [159:0] word;
      int tag;
      int index;
      word = case_lines[line];
      tag = command_push(word[153:152], word[103:0], word[119:104]);
      wait_commands();
      index = record_of(tag);
      if (index < 0 || records[index].discarded) begin
        fail($sformatf("case line %0d was not answered", line));
        return;
      end
      if (!compare_model)
        return;
      if (records[index].expected != word[150:148] || records[index].copies != int'(word[147:144]) ||
          records[index].expanded != int'(word[143:128]))
        fail($sformatf("case line %0d: reference gives %s, %0d moves, %0d records; the model gave %s, %0d, %0d",
                       line, status_name(records[index].expected), records[index].copies,
                       records[index].expanded, status_name(word[150:148]), word[147:144], word[143:128]));
    endtask

    // Rebuild a scenario from a core reset; lookups of focus keys run across its probe in one phase
    task play_scenario(input int number, input logic [103:0] focus [$], input int phase,
                                 output logic [103:0] moved [$]);
      int line;
      restart_core();
      moved.delete();
      line = scenario_start(number);
      while (line < case_count && case_lines[line][159:156] < ROLE_SCENARIO) begin
        if (case_lines[line][159:156] == ROLE_PROBE) begin
          key_focus = focus;
          if (focus.size() != 0)
            keys_on(KEYS_PATTERN, phase);
          wait_core(6);
          play_line(line, 1);
          moved = last_moved_keys;
          wait_core(12);
          wait_lookups();
        end else begin
          play_line(line, 1);
        end
        line++;
      end
    endtask

    // ---------------------------------------------------------------------------------------------
    // Shared steps

    task fill_random(input int entries);
      int target;
      target = reference.entries() + entries;
      while (reference.entries() + command_queue.size() < target) begin
        void'(command_push(OP_INSERT, random_key(), random32()));
        while (command_queue.size() > 2)
          @(negedge core_clk);
      end
      wait_commands();
    endtask

    task lookups_for(input key_mode_t mode, input int phase, input int cycles);
      keys_on(mode, phase);
      wait_core(cycles);
      wait_lookups();
    endtask

    task look_up_all(input logic [103:0] keys [$]);
      key_focus = keys;
      keys_on(KEYS_PATTERN, 0);
      wait_core(keys.size() * 3 / 2 + 6);
      wait_lookups();
    endtask

    // ---------------------------------------------------------------------------------------------
    // Run: lookup_line_rate

    task run_lookup_line_rate();
      note("fill 400 random entries");
      fill_random(400);

      for (int phase = 0; phase < 3; phase++) begin
        note($sformatf("two lookups in three cycles, phase %0d", phase));
        key_hit_percent = 50;
        lookups_for(KEYS_PATTERN, phase, 1500);
      end

      note("random legal pattern with modifies under way");
      keys_on(KEYS_RANDOM);
      for (int i = 0; i < 40; i++) begin
        void'(command_push(OP_MODIFY, present_keys[random_below(present_keys.size())], random32()));
        wait_core(20);
      end
      wait_commands();
      wait_lookups();

      note("a lookup in every cycle, allowed with the engine idle");
      key_hit_percent = 80;
      lookups_for(KEYS_EVERY, 0, 600);

      note("all misses, then all hits");
      key_hit_percent = 0;
      lookups_for(KEYS_PATTERN, 1, 600);
      key_hit_percent = 100;
      lookups_for(KEYS_PATTERN, 2, 600);
      check_counters();
    endtask

    // ---------------------------------------------------------------------------------------------
    // Run: insert_paths

    task run_insert_paths();
      logic [103:0] keys [$];
      logic [103:0] moved [$];
      logic [103:0] focus [$];
      logic [103:0] ignored [$];
      string names [6] = '{"direct", "level1", "level1_table1", "level2", "level3", "fail"};
      load_cases("tests/cases/insert_paths.hex");

      for (int number = 0; number < 6; number++) begin
        note($sformatf("scenario %s, lookups of every key across the probe", names[number]));
        scenario_keys(number, keys);
        play_scenario(number, keys, 0, moved);
        look_up_all(keys);
        check_counters();
        check_no_overrun();

        // Each moved key is looked up in every lookup slot of its move, in the three phases
        for (int k = 0; k < moved.size(); k++)
          for (int phase = 0; phase < 3; phase++) begin
            note($sformatf("scenario %s, moved key %0d of %0d, phase %0d", names[number], k + 1, moved.size(),
                           phase));
            focus.delete();
            focus.push_back(moved[k]);
            play_scenario(number, focus, phase, ignored);
            look_up_all(keys);
            check_no_overrun();
          end
      end
    endtask

    // ---------------------------------------------------------------------------------------------
    // Run: stash_full_retry

    task run_stash_full_retry();
      logic [103:0] keys [$];
      logic [103:0] stashed [$];
      logic [103:0] focus [$];
      logic [103:0] moved [$];
      logic [2:0] status;
      int start;
      int tag;
      int index;
      longint wait_most;
      longint latency_most;
      string what;
      string outcomes;
      logic [103:0] group [$];
      load_cases("tests/cases/stash_fill.hex");
      start = scenario_start(6);
      scenario_keys(6, keys);

      note("closed group of twelve keys, then inserts that fail into the stash until it is full");
      for (int i = 0; i < keys.size(); i++) begin
        if (case_lines[start + i][159:156] == ROLE_PROBE) begin
          key_focus = stashed;
          if (stashed.size() != 0)
            keys_on(KEYS_PATTERN, i % 3);
        end
        play_line(start + i, 1);
        keys_off();
        if (case_lines[start + i][150:148] == ST_STASHED)
          stashed.push_back(keys[i]);
      end
      look_up_all(keys);
      check_counters();

      note("insert of a stashed key and of a table key");
      command_wait_status(OP_INSERT, stashed[0], 16'h1111, status);
      command_wait_status(OP_INSERT, keys[0], 16'h2222, status);

      note("modify and delete in the stash");
      command_wait_status(OP_MODIFY, stashed[3], 16'hBEEF, status);
      look_up_all(stashed);

      // Every entry left is unplaceable, so the retry round after this delete changes nothing
      wait_most = 0;
      latency_most = 0;
      keys_on(KEYS_PATTERN, 1);
      key_focus = stashed;
      tag = command_push(OP_DELETE, stashed[2]);
      wait_commands();
      wait_core(40);
      note("commands arrive while unplaceable entries are retried");
      for (int i = 0; i < 6; i++) begin
        tag = command_push(OP_MODIFY, keys[i], random32());
        wait_commands();
        index = record_of(tag);
        if (records[index].accept_edge - records[index].offer_edge > wait_most)
          wait_most = records[index].accept_edge - records[index].offer_edge;
        if (records[index].status_edge - records[index].accept_edge > latency_most)
          latency_most = records[index].status_edge - records[index].accept_edge;
        if (i == 2) begin
          tag = command_push(OP_DELETE, stashed[5 - i]);
          wait_commands();
          wait_core(30);
        end
      end
      note($sformatf("longest wait for cmd_ready %0d cycles, longest status latency %0d cycles", wait_most,
                     latency_most));
      if (wait_most > 64)
        fail($sformatf("a command waited %0d cycles behind retries of unplaceable entries", wait_most));
      wait_lookups();
      check_counters();

      note("a delete in the table lets the oldest stash entry move in");
      key_focus.delete();
      key_focus.push_back(stashed[0]);
      key_focus.push_back(keys[0]);
      keys_on(KEYS_PATTERN, 2);
      command_wait_status(OP_DELETE, keys[11], 16'd0, status);
      retry_settle();
      wait_lookups();
      look_up_all(keys);
      look_up_all(stashed);
      check_counters();

      // The stash entry and the key that makes room for it, in each lookup phase
      for (int phase = 0; phase < 3; phase++)
        for (int k = 0; k < 2; k++) begin
          what = k == 0 ? "stash entry" : "moved key";
          note($sformatf("retry of one stash entry, lookups of the %s, phase %0d", what, phase));
          restart_core();
          for (int i = 0; i < 13; i++)
            play_line(start + i, 1);
          focus.delete();
          focus.push_back(k == 0 ? keys[12] : keys[0]);
          key_focus = focus;
          keys_on(KEYS_PATTERN, phase);
          command_wait_status(OP_DELETE, keys[11], 16'd0, status);
          retry_settle();
          wait_core(20);
          wait_lookups();
          look_up_all(keys);
          check_counters();
        end

      // Offer a command right behind the delete, then at each cycle after its status, so that it meets the
      // retry in each of its steps up to the moves. The lookup pattern changes too, because it shifts the
      // retry's bank slots against the cmd_ready cycles.
      note("a command offered at each cycle of a retry that places an entry");
      retry_race = 1;
      outcomes = "";
      for (int offset = 0; offset < COMMAND_RACE_CYCLES; offset++) begin
        bit placed;
        stash_one_entry(start, group);
        focus.delete();
        focus.push_back(keys[12]);
        focus.push_back(keys[offset % 12]);
        key_focus = focus;
        if (offset % 5 < 3)
          keys_on(KEYS_PATTERN, offset % 5);
        else if (offset % 5 == 3)
          keys_on(KEYS_RANDOM);
        tag = command_push(OP_DELETE, keys[11]);
        if (offset > 0) begin
          while (!tag_finished(tag))
            @(negedge core_clk);
          wait_core(offset - 1);
        end
        case (offset % 3)
          0: void'(command_push(OP_MODIFY, keys[offset % 8], random32()));
          1: void'(command_push(OP_MODIFY, random_key(), random32()));
          default: void'(command_push(OP_RESERVED, keys[8], random32()));
        endcase
        wait_commands();
        retry_race_settle(placed);
        outcomes = {outcomes, placed ? "P" : "-"};
        wait_lookups();
        look_up_all(group);
      end
      retry_race = 0;
      note($sformatf("retry placed (P) or preempted (-) by offset: %s", outcomes));
      check_counters();
    endtask

    // ---------------------------------------------------------------------------------------------
    // Run: delete_modify

    task run_delete_modify();
      logic [103:0] keys [$];
      logic [2:0] status;
      logic [103:0] key;
      logic [127:0] word;
      location_t location;
      int slot;
      int bit_index;
      int start;
      load_cases("tests/cases/stash_fill.hex");
      start = scenario_start(6);
      scenario_keys(6, keys);

      note("closed group and two stash entries, then 300 random entries");
      for (int i = 0; i < 14; i++)
        play_line(start + i, 1);
      fill_random(300);

      note("modify and delete of stored keys under lookups of the same keys");
      for (int i = 0; i < 60; i++) begin
        key = present_keys[random_below(present_keys.size())];
        key_focus.delete();
        key_focus.push_back(key);
        key_focus.push_back(present_keys[random_below(present_keys.size())]);
        keys_on(KEYS_PATTERN, i % 3);
        command_wait_status(OP_MODIFY, key, random32(), status);
        wait_core(8);
        if (i % 2 == 0) begin
          command_wait_status(OP_DELETE, key, 16'd0, status);
          retry_settle();
          wait_core(8);
          command_wait_status(OP_DELETE, key, 16'd0, status);
          command_wait_status(OP_MODIFY, key, 16'h0F0F, status);
          if (i % 4 == 0)
            command_wait_status(OP_INSERT, key, random32(), status);
        end
        keys_off();
      end
      wait_lookups();

      note("modify and delete in the stash");
      command_wait_status(OP_MODIFY, keys[12], 16'hA5A5, status);
      look_up_all(keys);
      command_wait_status(OP_DELETE, keys[12], 16'd0, status);
      retry_settle();
      command_wait_status(OP_INSERT, keys[13], 16'd1, status);
      command_wait_status(OP_MODIFY, keys[12], 16'd1, status);
      look_up_all(keys);

      note("reserved opcode on present and absent keys");
      for (int i = 0; i < 6; i++)
        command_wait_status(OP_RESERVED, i % 2 ? present_keys[0] : random_key(), random32(), status);
      look_up_all(present_keys);
      check_counters();

      note("parity error from a planted fault in an action bit");
      key = present_keys[random_below(present_keys.size())];
      while (reference.find(key, location, slot) != 1)
        key = present_keys[random_below(present_keys.size())];
      word = reference.read(location);
      bit_index = 104 + random_below(16);
      word[bit_index] = !word[bit_index];
      fault_action = word[119:104];
      sram_fault_pkg::fault_address = int'(location.bucket);
      sram_fault_pkg::fault_bit = bit_index;
      sram_fault_pkg::fault_value = word[bit_index];
      sram_fault_pkg::fault_macro = bank_of(location);
      fault_key = key;
      fault_key_valid = 1;
      key_focus.delete();
      key_focus.push_back(key);
      key_focus.push_back(random_key());
      key_focus.push_back(present_keys[0]);
      lookups_for(KEYS_PATTERN, 0, 60);
      sram_fault_pkg::fault_macro = -1;
      fault_key_valid = 0;
      if (count_lookup_errors == 0)
        fail("no lookup error counted for the planted fault");
      look_up_all(present_keys);
      check_counters();
    endtask

    // ---------------------------------------------------------------------------------------------
    // Run: back_to_back

    task run_back_to_back();
      logic [103:0] key;
      logic [103:0] recent [$];
      int choice;
      longint first_edge;
      longint last_edge;
      int total;
      note("fill 200 random entries");
      fill_random(200);

      note("400 commands with cmd_valid held high, under lookups");
      keys_on(KEYS_PATTERN, 0);
      key_hit_percent = 60;
      command_gap = 0;
      first_edge = core_edge;
      total = 0;
      for (int i = 0; i < 400; i++) begin
        choice = random_below(100);
        key = present_keys[random_below(present_keys.size())];
        if (choice < 30) begin
          key = random_key();
          void'(command_push(OP_INSERT, key, random32()));
          recent.push_back(key);
        end else if (choice < 38) begin
          void'(command_push(OP_INSERT, key, random32()));
        end else if (choice < 44 && recent.size() != 0) begin
          // The same insert twice in a row: the second finds the first
          key = random_key();
          void'(command_push(OP_INSERT, key, random32()));
          void'(command_push(OP_INSERT, key, random32()));
          total++;
        end else if (choice < 66) begin
          void'(command_push(OP_DELETE, key));
          if (choice < 50) begin
            void'(command_push(OP_DELETE, key));
            total++;
          end
        end else if (choice < 70) begin
          void'(command_push(OP_DELETE, random_key()));
        end else if (choice < 86) begin
          void'(command_push(OP_MODIFY, key, random32()));
        end else if (choice < 92) begin
          void'(command_push(OP_MODIFY, random_key(), random32()));
        end else begin
          void'(command_push(OP_RESERVED, key, random32()));
        end
        total++;
        while (command_queue.size() > 3)
          @(negedge core_clk);
        if (present_keys.size() < 50)
          void'(command_push(OP_INSERT, random_key(), random32()));
      end
      wait_commands();
      last_edge = core_edge;
      wait_lookups();
      note($sformatf("%0d commands answered in %0d cycles", records.size(), last_edge - first_edge));
      if (pending.size() != 0)
        fail("statuses missing at the end of the stream");
      look_up_all(present_keys);
      check_counters();
    endtask

    // ---------------------------------------------------------------------------------------------
    // Run: ring_access

    task run_ring_access();
      logic [15:0] words [$];
      logic [31:0] value;
      logic [31:0] previous;
      logic [1:0] status;
      bit answered;
      longint lower;
      longint upper;
      int crossings;
      int discards;
      logic [5:0] unmapped [8] = '{6'h04, 6'h07, 6'h11, 6'h1F, 6'h2B, 6'h30, 6'h3E, 6'h3F};

      note("identity, control and status after reset");
      expect_register(REG_IDENT, IDENT_VALUE);
      expect_register(REG_CONTROL, 32'h4);
      expect_register(REG_STATUS, 32'h0, 32'h0000_0F3F);
      expect_register(REG_MBIST_FAIL, 32'h0, 32'h1FF);

      note("enumeration again with another number");
      ring_enumerate(8'h51);
      words.delete();
      words.push_back({KIND_READ, 8'h2C, REG_IDENT});
      ring_pass(words);
      expect_register(REG_IDENT, IDENT_VALUE);

      note("frames for other nodes pass unchanged");
      words.delete();
      words.push_back({KIND_READ, 8'h7F, REG_LOOKUPS});
      ring_pass(words);
      words.delete();
      words.push_back({KIND_WRITE, 8'h03, REG_CONTROL});
      words.push_back(16'hDEAD);
      words.push_back(16'hBEEF);
      ring_pass(words);
      words.delete();
      words.push_back({KIND_RESPONSE, 8'h51, 6'd0});
      words.push_back(16'h1234);
      words.push_back(16'h5678);
      ring_pass(words);

      note("control writes, read back at the minimum spacing");
      ring_write(REG_CONTROL, 32'h0);
      expect_register(REG_CONTROL, 32'h0);
      ring_write(REG_CONTROL, 32'hFFFF_FFF8);
      expect_register(REG_CONTROL, 32'h0, 32'h7);
      ring_write(REG_CONTROL, 32'h4);
      expect_register(REG_CONTROL, 32'h4);
      note($sformatf("shortest spacing from a response to the next access: %0d ring cycles", ring_spacing_least));
      if (ring_spacing_least != 1)
        fail("bench: no access was sent in the cycle after a response");

      note("addresses with no register");
      foreach (unmapped[i]) begin
        ring_access(KIND_READ, my_node, unmapped[i], '0, answered, status, value);
        if (!answered || status != RSP_NO_REGISTER)
          fail($sformatf("read of unmapped %02h answered %0d status %0d", unmapped[i], answered, status));
        ring_access(KIND_WRITE, my_node, unmapped[i], 32'h1, answered, status, value);
        if (!answered || status != RSP_NO_REGISTER)
          fail($sformatf("write of unmapped %02h answered %0d status %0d", unmapped[i], answered, status));
      end

      note("writes to read-only registers are ignored");
      ring_write(REG_IDENT, 32'h0);
      ring_write(REG_LOOKUPS, 32'h1234_5678);
      ring_write(REG_MBIST_FAIL, 32'h1FF);
      ring_write(REG_STATUS, 32'h0000_0F2F);
      expect_register(REG_IDENT, IDENT_VALUE);
      expect_register(REG_LOOKUPS, 32'h0);
      expect_register(REG_MBIST_FAIL, 32'h0, 32'h1FF);
      expect_register(REG_STATUS, 32'h0, 32'h0000_0F3F);

      note("counters after traffic, then a counter clear");
      fill_random(60);
      command_wait_status(OP_DELETE, present_keys[0], 16'd0, status);
      command_wait_status(OP_DELETE, random_key(), 16'd0, status);
      command_wait_status(OP_MODIFY, present_keys[1], 16'h77, status);
      command_wait_status(OP_INSERT, present_keys[2], 16'h77, status);
      lookups_for(KEYS_PATTERN, 0, 300);
      check_counters();
      ring_write(REG_CONTROL, (32'h1 << CONTROL_COUNTER_CLEAR) | (32'h1 << CONTROL_RETRY_ENABLE));
      clear_counts();
      check_counters();
      expect_register(REG_CONTROL, 32'h4);

      note("a second request to a node that is still busy is dropped");
      ring_responses.delete();
      discards = ring_discards;
      words.delete();
      words.push_back({KIND_READ, my_node, REG_IDENT});
      ring_send(words, 1);
      ring_overlap_allowed = 1;
      words.delete();
      words.push_back({KIND_READ, my_node, REG_CONTROL});
      ring_send(words, 1);
      ring_overlap_allowed = 0;
      wait_ring(48);
      ring_outstanding -= 2;
      if (ring_responses.size() != 1)
        fail($sformatf("%0d responses to two overlapping reads, expected one", ring_responses.size()));
      else if (ring_responses[0].status != RSP_OK || ring_responses[0].data != IDENT_VALUE)
        fail($sformatf("first of two overlapping reads answered status %0d value %h", ring_responses[0].status,
                       ring_responses[0].data));
      if (ring_discards != discards + 1)
        fail("the second request reached the node while it was idle");
      ring_responses.delete();
      expect_register(REG_IDENT, IDENT_VALUE);

      note("accesses while the core is in reset answer status 1, and frames still pass");
      wait_lookups();
      core_reset_assert();
      wait_ring(5);
      ring_access(KIND_READ, my_node, REG_IDENT, '0, answered, status, value);
      if (!answered || status != RSP_IN_RESET)
        fail($sformatf("read during core reset answered %0d status %0d", answered, status));
      ring_access(KIND_WRITE, my_node, REG_CONTROL, 32'h0, answered, status, value);
      if (!answered || status != RSP_IN_RESET)
        fail($sformatf("write during core reset answered %0d status %0d", answered, status));
      ring_enumerate(8'h52);
      wait_ring(4);
      core_reset_release();
      wait_core_open();
      expect_register(REG_CONTROL, 32'h4);

      note("LOOKUPS read across the carry out of its low half");
      key_hit_percent = 0;
      keys_on(KEYS_EVERY);
      while (count_lookups < 32'h0000_FF00)
        wait_core(256);
      previous = 0;
      crossings = 0;
      while (count_lookups < 32'h0001_0100) begin
        lower = count_lookups - lookups.size();
        ring_read(REG_LOOKUPS, value);
        upper = count_lookups;
        if (value < lower || value > upper || value < previous)
          fail($sformatf("LOOKUPS read %h outside %h to %h (previous %h)", value, lower, upper, previous));
        if (previous[16] != value[16])
          crossings++;
        previous = value;
      end
      wait_lookups();
      if (crossings == 0)
        fail("no LOOKUPS read fell on both sides of the carry");
      check_counters();
    endtask

    // ---------------------------------------------------------------------------------------------
    // Run: mbist

    task mbist_start(input string label = "");
      first_ready_pending = 0;
      mbist_window = 1;
      mbist_phase = 0;
      mbist_clear_pending = 1;

      // Arm the run timer
      mbist_label = label;
      mbist_hold_hidden = 0;
      mbist_hold_edge = -1;
      mbist_answer_edge = -1;
      mbist_blocked_edge = -1;
      mbist_unblocked_edge = -1;
      mbist_ready_edge = -1;
      mbist_timing = 1;

      ring_write(REG_CONTROL, (32'h1 << CONTROL_MBIST_START) | (32'h1 << CONTROL_RETRY_ENABLE));
      mbist_answer_edge = response_core_edge;
    endtask

    // mbist_done stays set from an earlier run, so wait to see the run busy first
    task mbist_finish(input bit expect_block);
      logic [31:0] value;
      longint sent_edge;
      longint busy_sent_edge;
      longint idle_answer_edge;
      longint start_edge;
      longint done_first;
      longint done_last;
      string done_cycles;
      string origin;
      int reads;

      poll_status(32'h1 << STATUS_MBIST_BUSY, 32'h1 << STATUS_MBIST_BUSY, 100, "the MBIST run to start");

      // Poll until mbist_busy falls, noting when the last busy read left and the first idle one came back
      reads = 0;
      value = 32'h1 << STATUS_MBIST_BUSY;
      busy_sent_edge = core_edge;
      while (value[STATUS_MBIST_BUSY] && reads < 400) begin
        sent_edge = core_edge;
        read_status(value);
        reads++;
        if (value[STATUS_MBIST_BUSY])
          busy_sent_edge = sent_edge;
      end
      idle_answer_edge = core_edge;

      poll_status(32'h7, 32'h1 << STATUS_MBIST_DONE, 400, "the MBIST run and its clear to end");
      wait_core(CLEAR_CYCLES + 40);
      poll_status(32'h7, 32'h1 << STATUS_MBIST_DONE, 10, "the clear after MBIST to end");
      wait_lookups();
      if (expect_block && mbist_phase == 0)
        fail("no lookup was answered with the MBIST error while the run held the banks");
      mbist_window = 0;
      if (mbist_clear_pending) begin
        reference.clear();
        present_keys.delete();
        mbist_clear_pending = 0;
      end

      // Report the run time in core cycles. STATUS first reads mbist_done one edge after the edge that
      // samples the first lookup the block lets through, because the clear starts one edge after
      // mbist_done is set and a lookup meets the bank gate one edge after its sample. A gap in the keys
      // leaves a range. mbist_busy falls two edges after mbist_done, which the STATUS reads must bracket.
      mbist_timing = 0;
      if (mbist_blocked_edge < 0 || mbist_unblocked_edge < 0 || mbist_ready_edge < 0 || mbist_answer_edge < 0) begin
        fail($sformatf("%s: MBIST run not timed (blocked %0d, unblocked %0d, ready %0d, response %0d)",
                       mbist_label, mbist_blocked_edge, mbist_unblocked_edge, mbist_ready_edge, mbist_answer_edge));
        return;
      end
      if (mbist_hold_edge > mbist_answer_edge)
        fail($sformatf("%s: hold seen at edge %0d, after the write's response at edge %0d", mbist_label,
                       mbist_hold_edge, mbist_answer_edge));
      if (busy_sent_edge >= mbist_unblocked_edge + 2 || idle_answer_edge <= mbist_blocked_edge + 3)
        fail($sformatf("%s: STATUS read busy from edge %0d and idle by edge %0d, block lifted after edge %0d to %0d",
                       mbist_label, busy_sent_edge, idle_answer_edge, mbist_blocked_edge, mbist_unblocked_edge));
      start_edge = mbist_hold_hidden ? mbist_answer_edge : mbist_hold_edge;
      done_first = mbist_blocked_edge + 2 - start_edge;
      done_last = mbist_unblocked_edge + 1 - start_edge;
      if (done_first == done_last)
        done_cycles = $sformatf("%0d", done_last);
      else
        done_cycles = $sformatf("%0d to %0d", done_first, done_last);
      if (mbist_hold_hidden)
        origin = $sformatf("hold hidden by the closed command port, timed from the write's response at edge %0d",
                           mbist_answer_edge);
      else
        origin = $sformatf("hold at edge %0d, write's response %0d cycles later", mbist_hold_edge,
                           mbist_answer_edge - mbist_hold_edge);
      $display("mbist: %s: %s, mbist_done after %s cycles, cmd_ready after %0d cycles", mbist_label, origin,
               done_cycles, mbist_ready_edge - start_edge);
    endtask

    task mbist_expect(input int failed_macro, input int failed_address);
      logic [31:0] value;
      read_status(value);
      if (value[STATUS_MBIST_FAIL] != (failed_macro >= 0))
        fail($sformatf("STATUS mbist_fail %0d after a run with macro %0d faulty", value[STATUS_MBIST_FAIL],
                       failed_macro));
      expect_register(REG_MBIST_FAIL, failed_macro >= 0 ? 32'h1 << failed_macro : 32'h0, 32'h1FF);
      for (int m = 0; m < 9; m++)
        if (m == failed_macro)
          expect_register(REG_MBIST_ADDR0 + 6'(m), {1'b1, 23'd0, 8'(failed_address)}, 32'h8000_00FF);
        else
          expect_register(REG_MBIST_ADDR0 + 6'(m), 32'h0, 32'h8000_0000);
    endtask

    task run_mbist();
      logic [103:0] keys [$];
      logic [103:0] old_keys [$];
      logic [103:0] group [$];
      logic [103:0] focus [$];
      string outcomes;
      logic [2:0] status;
      int start;
      int tag;

      note("MBIST under line-rate lookups of stored keys");
      fill_random(120);
      old_keys = present_keys;
      key_hit_percent = 90;
      keys_on(KEYS_PATTERN, 0);
      wait_core(30);
      mbist_start("clean run");
      tag = command_push(OP_INSERT, random_key(), 16'h0101);
      mbist_finish(1);
      wait_commands();
      mbist_expect(-1, 0);
      look_up_all(old_keys);
      check_counters();

      // Stuck bit in each macro in turn, each at its own address
      for (int macro = 0; macro < 9; macro++) begin
        int address;
        address = (37 * macro + 'h15) % 128;
        note($sformatf("MBIST with a stuck-at-%0d bit in macro %0d at address %02h", macro % 2, macro, address));
        sram_fault_pkg::fault_address = address;
        sram_fault_pkg::fault_bit = macro == 8 ? 45 : (29 * macro + 13) % 128;
        sram_fault_pkg::fault_value = macro % 2 == 1;
        sram_fault_pkg::fault_macro = macro;

        // Look up in every cycle to time the end of the block to the edge. No command or retry waits for
        // the banks here, so the broken two-in-three rule costs nothing.
        keys_on(KEYS_EVERY);
        mbist_start($sformatf("stuck bit in macro %0d", macro));
        mbist_finish(0);
        sram_fault_pkg::fault_macro = -1;
        mbist_expect(macro, address);
      end

      note("MBIST started during a search that fails into the stash");
      load_cases("tests/cases/stash_fill.hex");
      start = scenario_start(6);
      scenario_keys(6, keys);
      for (int i = 0; i < 12; i++)
        play_line(start + i, 1);
      key_focus = keys;
      keys_on(KEYS_PATTERN, 1);
      tag = command_push(OP_INSERT, keys[12], 16'h5151);
      while (!tag_finished(tag) && record_of(tag) < 0)
        @(negedge core_clk);
      wait_core(60);
      mbist_start("search into the stash");
      void'(command_push(OP_INSERT, keys[13], 16'h5252));
      mbist_finish(1);
      wait_commands();
      if (records[record_of(tag)].seen != ST_STASHED)
        fail("the search under way at the MBIST start did not end in the stash");
      mbist_expect(-1, 0);
      look_up_all(keys);
      check_counters();
      command_wait_status(OP_INSERT, keys[0], 16'h1, status);
      look_up_all(keys);

      // Start a run at each cycle around a retry that places an entry. A retry that has not begun its
      // moves is abandoned and its entry stays in the stash, which STATUS shows while the March runs. The
      // next core reset aborts the run.
      note("MBIST start at each cycle of a retry that places an entry");
      retry_race = 1;
      outcomes = "";
      for (int offset = 0; offset < MBIST_RACE_CYCLES; offset++) begin
        logic [31:0] value;
        stash_one_entry(start, group);
        focus.delete();
        focus.push_back(keys[12]);
        focus.push_back(keys[offset % 12]);
        key_focus = focus;
        keys_on(KEYS_PATTERN, offset % 3);
        @(negedge ring_clk);
        mbist_window = 1;
        mbist_phase = 0;
        fork
          ring_write(REG_CONTROL, (32'h1 << CONTROL_MBIST_START) | (32'h1 << CONTROL_RETRY_ENABLE));
          begin
            wait_core(offset);
            tag = command_push(OP_DELETE, keys[11]);
          end
        join
        wait_core(MBIST_RACE_HOLD);
        wait_lookups();
        read_status(value);
        if (!value[STATUS_MBIST_BUSY])
          fail($sformatf("STATUS %h shows no MBIST run %0d cycles after the start", value, MBIST_RACE_HOLD));
        if (record_of(tag) < 0) begin
          outcomes = {outcomes, "h"};
        end else begin
          if (!tag_finished(tag))
            fail("delete taken before the MBIST start has no status");
          if (int'(value[11:8]) == 0)
            outcomes = {outcomes, "P"};
          else if (int'(value[11:8]) == 1)
            outcomes = {outcomes, "-"};
          else
            fail($sformatf("STATUS stash_count %0d after a retry met an MBIST start", value[11:8]));
        end
      end
      restart_core();
      retry_race = 0;
      note($sformatf("retry placed (P), abandoned (-) or delete held (h) by offset: %s", outcomes));

      note("MBIST requested during the clear after a core reset");
      core_reset_pulse();
      wait_ring(6);
      mbist_start("start during the clear after reset");
      keys_on(KEYS_EVERY);
      mbist_finish(0);
      mbist_expect(-1, 0);
      command_wait_status(OP_INSERT, keys[1], 16'h2, status);
      look_up_all(keys);
      check_counters();
    endtask

    // ---------------------------------------------------------------------------------------------
    // Resets in mid-traffic and across ring transfers

    // Traffic on every port while a reset hits
    task traffic_on();
      key_hit_percent = 60;
      keys_on(KEYS_RANDOM);
      command_gap = 0;
      for (int i = 0; i < 4; i++)
        void'(command_push(i % 2 ? OP_DELETE : OP_INSERT, i % 2 && present_keys.size() != 0 ?
                           present_keys[0] : random_key(), random32()));
    endtask

    // Commands are dropped by the reset; the rest of the queue is issued afterwards
    task traffic_off();
      wait_lookups();
      wait_commands();
    endtask

    // Keys in every cycle and a held command across the closed window
    task window_traffic_on();
      key_hit_percent = 50;
      keys_on(KEYS_EVERY);
      void'(command_push(OP_INSERT, random_key(), random32()));
      void'(command_push(OP_INSERT, random_key(), random32()));
    endtask

    // One access, with a reset asserted a given time after its header; which resets is set by domains
    task reset_across_access(input int domains, input real delay_ns, input bit write);
      bit answered;
      logic [1:0] status;
      logic [31:0] value;
      logic [31:0] control_before;
      logic [31:0] control_new;
      realtime fall_time;
      int frames;
      control_before = retry_enabled ? 32'h4 : 32'h0;
      control_new = control_before ^ 32'h4;
      frames = ring_frames_sent;
      fork
        begin
          ring_access(write ? KIND_WRITE : KIND_READ, my_node, write ? REG_CONTROL : REG_IDENT, control_new,
                      answered, status, value, 80);
        end
        begin
          wait (ring_frames_sent != frames);
          #(delay_ns);
          fall_time = $realtime;
          case (domains)
            1: core_reset_assert();
            2: ring_reset_assert();
            default: both_reset_assert();
          endcase
          #(128.0 - ($realtime - fall_time));
          case (domains)
            1: core_reset_release();
            2: ring_reset_release();
            default: both_reset_release();
          endcase
        end
      join

      // The core side answers or reports its reset; a ring reset drops the access
      sweep_answers[answered ? status : 2'd3]++;
      if (domains == 1) begin
        if (!answered)
          fail($sformatf("access lost when a core reset fell %0.3f ns after its header", delay_ns));
        else if (status == RSP_OK && !write && value != IDENT_VALUE)
          fail($sformatf("IDENT read %h across a core reset", value));
        else if (status != RSP_OK && status != RSP_IN_RESET)
          fail($sformatf("access across a core reset answered status %0d", status));
      end
      wait_ring(6);
      if (domains != 1)
        ring_enumerate(my_node);
      if (domains != 2) begin
        wait_core_open();
        retry_enabled = 1;
        expect_register(REG_CONTROL, 32'h4);
      end else begin
        ring_read(REG_CONTROL, value);
        if (value != control_before && value != control_new)
          fail($sformatf("CONTROL reads %h after a ring reset during its write", value));
        if (value != 32'h4)
          ring_write(REG_CONTROL, 32'h4);
      end
      expect_register(REG_IDENT, IDENT_VALUE);
    endtask

    // Sweep the reset over every core cycle of one ring-to-core transfer, timed first without a reset
    task sweep_access(input int domains);
      bit answered;
      logic [1:0] status;
      logic [31:0] value;
      int steps;
      int responses;
      responses = ring_responses_seen;
      ring_access(KIND_READ, my_node, REG_IDENT, '0, answered, status, value);
      steps = $rtoi((last_ring_fall - ring_frame_time) / core_period_ns) + 4;
      if (!answered)
        fail("no response to the read that times the transfer");
      note($sformatf("reset at each of %0d core cycles across a register access", steps));
      sweep_answers = '{0, 0, 0, 0};
      for (int step = 0; step < steps; step++)
        reset_across_access(domains, 0.3 + step * core_period_ns, step % 2 == 1);
      note($sformatf("answers across the sweep: %0d ok, %0d in reset, %0d dropped", sweep_answers[0],
                     sweep_answers[1], sweep_answers[3]));
    endtask

    // Enumeration frame at each edge of the ring port's closed window; release half a nanosecond after a
    // falling edge, so that a word driven at once is sampled at edge 1
    task ring_window_sweep(input int domains);
      logic [15:0] words [$];
      note("enumeration frame at each edge around the end of a ring reset");
      for (int offset = 1; offset <= 6; offset++) begin
        if (domains == 2)
          ring_reset_assert();
        else
          both_reset_assert();
        #(128.0);
        @(negedge ring_clk);
        #(0.5);
        if (domains == 2)
          ring_reset_release();
        else
          both_reset_release();
        if (offset > 1)
          wait_ring(offset - 1);
        ring_in_valid = 1'b1;
        ring_in_data = {KIND_ENUMERATE, 8'h60 + 8'(offset), 6'd0};
        @(negedge ring_clk);
        ring_in_valid = 1'b0;
        wait_ring(4);

        // A number taken at edge 5 or later answers; otherwise the node still has none
        words.delete();
        words.push_back({KIND_READ, 8'h60 + 8'(offset), REG_IDENT});
        if (offset >= 5) begin
          my_node = 8'h60 + 8'(offset);
          if (domains != 2)
            wait_core_open();
          expect_register(REG_IDENT, IDENT_VALUE);
        end else begin
          ring_pass(words);
          ring_enumerate(8'h2C);
          if (domains != 2)
            wait_core_open();
        end
      end
    endtask

    // Resets of one or both domains at random points of mixed traffic
    task resets_in_traffic(input int domains, input int count);
      for (int i = 0; i < count; i++) begin
        note($sformatf("reset %0d of %0d in mid-traffic", i + 1, count));
        traffic_on();
        wait_core(40 + random_below(200));
        case (domains)
          1: core_reset_pulse();
          2: begin
            ring_reset_assert();
            #(128.0);
            ring_reset_release();
          end
          // The pins may rise in either order
          default: begin
            both_reset_assert();
            #(128.0);
            if (i % 3 == 0) begin
              both_reset_release();
            end else if (i % 3 == 1) begin
              ring_reset_release();
              #(30.0);
              core_reset_release();
            end else begin
              core_reset_release();
              #(30.0);
              ring_reset_release();
            end
          end
        endcase
        wait_core(20);
        traffic_off();
        if (domains != 1)
          ring_enumerate(my_node);
        if (domains != 2)
          wait_core_open();
        look_up_all(present_keys);
        check_counters();
      end
    endtask

    // Keys in every cycle and a held command through a reset at its minimum length
    task reset_window(input int domains);
      note("keys in every cycle and a waiting command across the closed window");
      window_traffic_on();
      wait_core(20);
      case (domains)
        1: core_reset_pulse();
        default: begin
          both_reset_assert();
          #(128.0);
          both_reset_release();
        end
      endcase
      wait_core(24);
      keys_off();
      traffic_off();
      if (domains != 1)
        ring_enumerate(my_node);
      wait_clear();
      check_counters();
    endtask

    // ---------------------------------------------------------------------------------------------
    // Run: reset_core

    task run_reset_core();
      logic [2:0] status;
      logic [31:0] value;
      fill_random(80);

      note("core reset with lookups and commands under way");
      resets_in_traffic(1, 4);
      reset_window(1);
      reset_window(1);

      note("core reset during a command, and again during the clear");
      fill_random(40);
      ring_write(REG_CONTROL, 32'h0);
      void'(command_push(OP_INSERT, random_key(), 16'h1));
      wait_core(3);
      core_reset_pulse();
      wait_core(100);
      core_reset_pulse(300.0);
      wait_core_open();
      expect_register(REG_CONTROL, 32'h4);
      wait_commands();
      check_counters();

      note("core reset during an MBIST run");
      fill_random(20);
      mbist_start();
      wait_core(1000);
      core_reset_pulse();
      wait_core_open();
      wait_lookups();
      read_status(value);
      if (value[2:1] != 2'b00)
        fail($sformatf("STATUS %h after a core reset aborted an MBIST run", value));
      expect_register(REG_MBIST_FAIL, 32'h0, 32'h1FF);
      command_wait_status(OP_INSERT, random_key(), 16'h2, status);

      sweep_access(1);
      check_counters();
    endtask

    // ---------------------------------------------------------------------------------------------
    // Run: reset_ring

    task run_reset_ring();
      logic [15:0] words [$];
      fill_random(80);

      note("ring reset with lookups and commands under way");
      resets_in_traffic(2, 3);

      note("node forgets its number");
      ring_reset_assert();
      #(128.0);
      ring_reset_release();
      wait_ring(8);
      words.push_back({KIND_READ, my_node, REG_IDENT});
      ring_pass(words);
      ring_enumerate(my_node);

      ring_window_sweep(2);

      note("core traffic runs on through ring resets");
      keys_on(KEYS_PATTERN, 0);
      for (int i = 0; i < 20; i++)
        void'(command_push(i % 3 == 2 ? OP_DELETE : OP_INSERT, i % 3 == 2 ? present_keys[0] : random_key(),
                           random32()));
      sweep_access(2);
      traffic_off();
      check_counters();
    endtask

    // ---------------------------------------------------------------------------------------------
    // Run: reset_both

    task run_reset_both();
      fill_random(80);
      note("both resets together in mid-traffic");
      resets_in_traffic(3, 3);
      reset_window(3);
      ring_window_sweep(3);
      sweep_access(3);
      check_counters();
    endtask

    // ---------------------------------------------------------------------------------------------
    // Run: move_overrun

    task run_move_overrun();
      logic [103:0] keys [$];
      logic [103:0] moved [$];
      logic [103:0] focus [$];
      logic [31:0] value;
      int start;
      int line;
      int overruns;
      load_cases("tests/cases/insert_paths.hex");

      // Three moves under every rotation of the densest legal pattern and under random legal patterns
      scenario_keys(4, keys);
      for (int pattern = 0; pattern < 6; pattern++) begin
        note($sformatf("three-move insert under legal pattern %0d", pattern));
        restart_core();
        start = scenario_start(4);
        line = start;
        while (case_lines[line][159:156] == ROLE_COMMAND)
          play_line(line++, 1);
        key_focus = keys;
        keys_on(pattern < 3 ? KEYS_PATTERN : KEYS_RANDOM, pattern % 3);
        play_line(line, 1);
        wait_core(20);
        wait_lookups();
        look_up_all(keys);
        check_no_overrun();
      end

      // Starve the move: a key in every cycle, started at each delay after the probe is accepted
      overruns = 0;
      scenario_keys(1, keys);
      for (int delay = 0; delay < 48 && overruns < 3; delay += 2) begin
        int tag;
        restart_core();
        start = scenario_start(1);
        line = start;
        while (case_lines[line][159:156] == ROLE_COMMAND)
          play_line(line++, 1);
        focus.delete();
        focus.push_back(keys[0]);
        focus.push_back(keys[8]);
        key_focus = focus;
        tag = command_push(OP_INSERT, case_lines[line][103:0], case_lines[line][119:104]);
        while (record_of(tag) < 0)
          @(negedge core_clk);
        wait_core(delay);
        keys_on(KEYS_EVERY);
        wait_core(60);
        keys_off();
        wait_commands();
        wait_lookups();
        look_up_all(keys);
        read_status(value);
        if (value[STATUS_MOVE_OVERRUN]) begin
          overruns++;
          note($sformatf("overrun flagged with the starvation started %0d cycles after the probe", delay));
          expect_register(REG_MOVE_OVERRUNS, 32'd1);
          ring_write(REG_STATUS, 32'h1 << STATUS_MOVE_OVERRUN);
          read_status(value);
          if (value[STATUS_MOVE_OVERRUN])
            fail("move_overrun still set after writing 1 to it");
          expect_register(REG_MOVE_OVERRUNS, 32'd1);
        end else begin
          expect_register(REG_MOVE_OVERRUNS, 32'd0);
        end
      end
      if (overruns == 0)
        fail("no overrun flagged when lookups took every cycle during the moves");
    endtask

    // ---------------------------------------------------------------------------------------------
    // Run: sustained

    task run_sustained();
      int target;
      int steady_inserts;
      int inserts_done;
      int first_tag;
      int last_tag;
      int index;
      longint start_edge;
      longint end_edge;
      longint offered_before;
      longint returned_before;
      longint cycles_per_insert;

      // Retries are off here, so that placements stay predictable while commands are back to back
      ring_write(REG_CONTROL, 32'h0);

      target = 2048 * 9 / 10;
      note($sformatf("fill to %0d entries with inserts back to back", target));
      command_gap = 0;
      while (reference.entries() + command_queue.size() < target) begin
        void'(command_push(OP_INSERT, random_key(), random32()));
        while (command_queue.size() > 2)
          @(negedge core_clk);
      end
      wait_commands();
      note($sformatf("table holds %0d entries, stash %0d", reference.entries(), reference.stash_count()));

      note("steady part: lookups in two of three cycles, inserts and deletes back to back");
      offered_before = lookups_offered;
      returned_before = results_returned;
      key_hit_percent = 50;
      keys_on(KEYS_PATTERN, 0);
      wait_core(12);
      steady_inserts = 400;
      first_tag = commands_pushed;
      for (int i = 0; i < steady_inserts; i++) begin
        int victim;
        void'(command_push(OP_INSERT, random_key(), random32()));
        victim = random_below(present_keys.size());
        void'(command_push(OP_DELETE, present_keys[victim]));
        while (command_queue.size() > 2)
          @(negedge core_clk);
      end
      last_tag = commands_pushed - 1;
      wait_commands();
      keys_off();
      wait_lookups();

      start_edge = records[record_of(first_tag)].accept_edge;
      end_edge = records[record_of(last_tag)].status_edge;
      inserts_done = 0;
      for (int tag = first_tag; tag <= last_tag; tag++) begin
        index = record_of(tag);
        if (records[index].opcode == OP_INSERT && records[index].status_edge != 0)
          inserts_done++;
      end
      steady_start_ns = records[record_of(first_tag)].accept_time;
      steady_end_ns = records[record_of(last_tag)].status_time;
      cycles_per_insert = ((end_edge - start_edge) + inserts_done - 1) / inserts_done;
      note($sformatf("%0d inserts and their deletes in %0d cycles, stash %0d", inserts_done, end_edge - start_edge,
                     reference.stash_count()));
      $display("FIGURE insert_cycles %0d", cycles_per_insert);
      $display("FIGURE lookups_lost %0d", (lookups_offered - offered_before) - (results_returned - returned_before));
      $display("FIGURE steady_start_ns %0.1f", steady_start_ns);
      $display("FIGURE steady_end_ns %0.1f", steady_end_ns);
      if (cycles_per_insert > 112)
        fail($sformatf("%0d cycles for each insert, more than 112", cycles_per_insert));
      check_counters();
      check_no_overrun();
    endtask

  endclass

  bench_steps steps = new();

  // ---------------------------------------------------------------------------------------------
  // Main

  initial begin
    #0;
    if (test_name == "") begin
      $display("no +test=NAME given");
      $display("BENCH FAIL");
      $finish;
    end
    note($sformatf("core_clk %0.3f ns, ring_clk %0.1f ns, ring phase %0.3f ns", core_period_ns, ring_period_ns,
                   ring_phase_ns));
    core_reset_fall();
    ring_reset_fall();
    steps.power_up();

    case (test_name)
      "lookup_line_rate": steps.run_lookup_line_rate();
      "insert_paths": steps.run_insert_paths();
      "stash_full_retry": steps.run_stash_full_retry();
      "delete_modify": steps.run_delete_modify();
      "back_to_back": steps.run_back_to_back();
      "ring_access": steps.run_ring_access();
      "mbist": steps.run_mbist();
      "reset_core": steps.run_reset_core();
      "reset_ring": steps.run_reset_ring();
      "reset_both": steps.run_reset_both();
      "move_overrun": steps.run_move_overrun();
      "sustained": steps.run_sustained();
      default: fail($sformatf("no run named %s", test_name));
    endcase

    // Drain and close
    steps.wait_lookups();
    steps.wait_commands();
    note($sformatf("%0d lookups, %0d commands, %0d ring accesses, %0d errors", results_returned, records.size(),
                   ring_accesses, error_count));
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
