--- a/tb/nadir_emt_tb.sv
+++ b/tb/nadir_emt_tb.sv
@@ -250,6 +250,7 @@
   longint count_modifies = 0;
   longint count_not_found = 0;
   longint count_lookup_errors = 0;
+  longint lookup_error_slack = 0;
   longint expansion_slack = 0;
 
   bit retry_enabled = 1;
@@ -284,6 +285,7 @@
     count_modifies = 0;
     count_not_found = 0;
     count_lookup_errors = 0;
+    lookup_error_slack = 0;
     expansion_slack = 0;
     reference.expanded_total = 0;
   endfunction
@@ -323,10 +325,18 @@
   longint lookups_offered = 0;
   longint results_returned = 0;
 
-  // Planted parity fault and MBIST phases
-  bit fault_key_valid = 0;
-  logic [103:0] fault_key = '0;
-  logic [15:0] fault_action = '0;
+  // Planted SRAM fault and the results that it gives
+  typedef struct {
+    logic [103:0] key;
+    logic hit;
+    logic [15:0] action;
+    logic error;
+  } lookup_expect_t;
+
+  lookup_expect_t fixed_results [$];
+  longint expected_errors = 0;
+
+  // MBIST phases
   bit mbist_window = 0;
   bit mbist_clear_pending = 0;
   int mbist_phase = 0;
@@ -442,6 +452,73 @@
     return count + 1;
   endfunction
 
+  // Plant one stuck bit in one word of a table bank
+  // Lookups in flight would straddle the change, so the bench plants and removes faults only between them.
+  function automatic void plant_fault(input int bank, input logic [7:0] bucket, input int bit_index,
+                                      input bit value);
+    if (lookups.size() != 0)
+      fail("bench: fault planted with lookups in flight");
+    sram_fault_pkg::fault_address = int'(bucket);
+    sram_fault_pkg::fault_bit = bit_index;
+    sram_fault_pkg::fault_value = value;
+    sram_fault_pkg::fault_macro = bank;
+    fixed_results.delete();
+  endfunction
+
+  function automatic void remove_fault();
+    if (lookups.size() != 0)
+      fail("bench: fault removed with lookups in flight");
+    sram_fault_pkg::fault_macro = -1;
+    fixed_results.delete();
+  endfunction
+
+  // Result that every lookup of key must return while the fault stays
+  function automatic void expect_lookup(input logic [103:0] key, input logic hit, input logic [15:0] action,
+                                        input logic error);
+    fixed_results.push_back('{key: key, hit: hit, action: action, error: error});
+  endfunction
+
+  function automatic int fixed_result_of(input logic [103:0] key);
+    int index;
+    index = -1;
+    for (int i = 0; i < fixed_results.size(); i++)
+      if (fixed_results[i].key == key)
+        index = i;
+    return index;
+  endfunction
+
+  function automatic bit bank_fault();
+    return sram_fault_pkg::fault_macro >= 0 && sram_fault_pkg::fault_macro < BANKS;
+  endfunction
+
+  // Word of one bank as the bank returns it, through the planted fault
+  function automatic logic [127:0] stored_word(input int bank, input logic [7:0] bucket);
+    logic [127:0] word;
+    word = reference.bank[bank][bucket];
+    if (sram_fault_pkg::fault_macro == bank && sram_fault_pkg::fault_address == int'(bucket))
+      word[sram_fault_pkg::fault_bit] = sram_fault_pkg::fault_value;
+    return word;
+  endfunction
+
+  // Odd parity in any of the eight ways that a lookup of key reads
+  function automatic bit parity_expected(input logic [103:0] key);
+    bit odd;
+    odd = 0;
+    if (!bank_fault())
+      return 0;
+    for (int bank = 0; bank < BANKS; bank++)
+      odd |= ^stored_word(bank, hash(bank >= WAYS, key));
+    return odd;
+  endfunction
+
+  // The same once a clear has written zeros to every way
+  function automatic bit cleared_parity_expected(input logic [103:0] key);
+    int bank;
+    bank = sram_fault_pkg::fault_macro;
+    return bank_fault() && sram_fault_pkg::fault_value &&
+           int'(hash(bank >= WAYS, key)) == sram_fault_pkg::fault_address;
+  endfunction
+
   // Time an MBIST run from the hold. An idle port raises cmd_ready at every second edge, so the hold shows
   // as the first missed pulse, one or two edges after the hold rises. A command or a clear that already
   // keeps the port closed hides the hold, and the run is then timed from the write's response.
@@ -466,6 +543,45 @@
     int count;
     int changing;
     bit match;
+    bit miss_allowed;
+
+    // Release 1.1 flags odd parity in every way read, so a stuck bit raises result_error outside the block too
+    if (mbist_phase == 0 && parity_expected(lookup.key)) begin
+      count = allowed_results(lookup.key, lookup.edge_n, hits, actions, changing);
+      match = 0;
+      miss_allowed = 0;
+      for (int i = 0; i < count; i++) begin
+        match |= hits[i] == snap_result_hit && actions[i] == snap_result_action;
+        miss_allowed |= !hits[i];
+      end
+      if (!snap_result_error) begin
+        fail($sformatf("lookup of %h read a word with odd parity before the MBIST block, result_error low",
+                       lookup.key));
+        return;
+      end
+
+      // A miss may also be the first blocked lookup, which LOOKUP_ERRORS does not count
+      if (snap_result_hit || miss_allowed) begin
+        if (!match)
+          fail($sformatf("lookup of %h with a parity error around an MBIST start returned hit %0d action %h",
+                         lookup.key, snap_result_hit, snap_result_action));
+        else if (!snap_result_hit)
+          lookup_error_slack++;
+        else begin
+          count_lookup_errors++;
+          expected_errors++;
+        end
+        return;
+      end
+    end
+    if (mbist_phase == 2 && snap_result_error && cleared_parity_expected(lookup.key)) begin
+      if (snap_result_hit || snap_result_action != 0)
+        fail($sformatf("lookup of %h through a stuck bit after the MBIST clear returned hit %0d action %h",
+                       lookup.key, snap_result_hit, snap_result_action));
+      count_lookup_errors++;
+      expected_errors++;
+      return;
+    end
 
     // Blocked: miss with error; after it only misses without error
     if (snap_result_error) begin
@@ -501,7 +617,9 @@
     logic [15:0] actions [4];
     int count;
     int changing;
+    int fixed;
     bit match;
+    bit odd;
     if (snap_result_hit)
       count_hits++;
     if (mbist_window && mbist_phase != 3) begin
@@ -510,14 +628,25 @@
     end
     if (snap_result_error)
       count_lookup_errors++;
-    if (fault_key_valid && lookup.key == fault_key) begin
-      if (!snap_result_error || !snap_result_hit || snap_result_action != fault_action)
-        fail($sformatf("lookup of %h through a planted parity fault returned hit %0d action %h error %0d",
-                       lookup.key, snap_result_hit, snap_result_action, snap_result_error));
+
+    // Keys whose result a planted fault fixes
+    fixed = fixed_result_of(lookup.key);
+    if (fixed >= 0) begin
+      expected_errors += longint'(fixed_results[fixed].error);
+      if (snap_result_hit != fixed_results[fixed].hit || snap_result_action != fixed_results[fixed].action ||
+          snap_result_error != fixed_results[fixed].error)
+        fail($sformatf("lookup of %h through a planted fault: hit %0d action %h error %0d, expected %0d %h %0d",
+                       lookup.key, snap_result_hit, snap_result_action, snap_result_error, fixed_results[fixed].hit,
+                       fixed_results[fixed].action, fixed_results[fixed].error));
       return;
     end
-    if (snap_result_error) begin
-      fail($sformatf("lookup of %h sampled at edge %0d has result_error high", lookup.key, lookup.edge_n));
+
+    // Odd parity in any way read raises the error, whether or not that way matches
+    odd = parity_expected(lookup.key);
+    expected_errors += longint'(odd);
+    if (snap_result_error != odd) begin
+      fail($sformatf("lookup of %h sampled at edge %0d has result_error %0d, expected %0d", lookup.key,
+                     lookup.edge_n, snap_result_error, odd));
       return;
     end
     count = allowed_results(lookup.key, lookup.edge_n, hits, actions, changing);
@@ -1264,7 +1393,10 @@
       expect_register(REG_DELETES, 32'(count_deletes));
       expect_register(REG_MODIFIES, 32'(count_modifies));
       expect_register(REG_NOT_FOUND, 32'(count_not_found));
-      expect_register(REG_LOOKUP_ERRORS, 32'(count_lookup_errors));
+      ring_read(REG_LOOKUP_ERRORS, value);
+      if (value < count_lookup_errors || value > count_lookup_errors + lookup_error_slack)
+        fail($sformatf("register %02h reads %0d, expected %0d to %0d", REG_LOOKUP_ERRORS, value, count_lookup_errors,
+                       count_lookup_errors + lookup_error_slack));
       ring_read(REG_RECORDS_EXPANDED, value);
       expanded = reference.expanded_total;
       if (value < expanded || value > expanded + expansion_slack)
@@ -1446,9 +1578,92 @@
     endtask
 
     // ---------------------------------------------------------------------------------------------
+    // Parity faults
+
+    // Look up the focus keys at two in three in each phase, then check that LOOKUP_ERRORS rose by exactly
+    // the number of lookups that read a word with odd parity
+    task look_up_counted(input logic [103:0] focus [$], input string what);
+      logic [31:0] errors_before;
+      longint mark;
+      longint results;
+      ring_read(REG_LOOKUP_ERRORS, errors_before);
+      mark = expected_errors;
+      results = results_returned;
+      for (int phase = 0; phase < 3; phase++) begin
+        key_focus = focus;
+        lookups_for(KEYS_PATTERN, phase, 30);
+      end
+      expect_register(REG_LOOKUP_ERRORS, errors_before + 32'(expected_errors - mark));
+      note($sformatf("%s: %0d lookups at two in three, each answered six edges after its key", what,
+                     results_returned - results));
+      note($sformatf("%s: %0d with result_error, lookup error counter %0d to %0d", what, expected_errors - mark,
+                     errors_before, errors_before + 32'(expected_errors - mark)));
+    endtask
+
+    // Pick a key that the table holds outside one bank
+    function automatic logic [103:0] table_key(input int avoid_bank, output location_t location);
+      logic [103:0] key;
+      int slot;
+      for (int tries = 0; tries < 1000; tries++) begin
+        key = present_keys[random_below(present_keys.size())];
+        if (reference.find(key, location, slot) == 1 && bank_of(location) != avoid_bank)
+          return key;
+      end
+      fail($sformatf("bench: no stored key outside bank %0d", avoid_bank));
+      return key;
+    endfunction
+
+    // Pick a stored key that reads no word with odd parity, and fix its result
+    function automatic logic [103:0] clean_key();
+      logic [103:0] key;
+      location_t location;
+      logic hit;
+      logic [15:0] action;
+      for (int tries = 0; tries < 1000; tries++) begin
+        key = table_key(-1, location);
+        if (!parity_expected(key))
+          break;
+      end
+      reference.lookup(key, hit, action);
+      expect_lookup(key, hit, action, 1'b0);
+      return key;
+    endfunction
+
+    // Draw random keys until one hashes to the bucket
+    function automatic logic [103:0] key_in_bucket(input logic table_number, input logic [7:0] bucket);
+      logic [103:0] key;
+      key = random_key();
+      while (hash(table_number, key) != bucket)
+        key = random_key();
+      return key;
+    endfunction
+
+    // Every way that a lookup of key reads is all zeros, except_bank aside
+    function automatic bit ways_empty(input logic [103:0] key, input int except_bank = -1);
+      for (int bank = 0; bank < BANKS; bank++)
+        if (bank != except_bank && stored_word(bank, hash(bank >= WAYS, key)) != 0)
+          return 0;
+      return 1;
+    endfunction
+
+    // ---------------------------------------------------------------------------------------------
     // Run: lookup_line_rate
 
     task run_lookup_line_rate();
+      logic [103:0] focus [$];
+      logic [103:0] key;
+      logic [2:0] status;
+      location_t location;
+
+      // A cleared way is all zeros, so its parity is even
+      note("lookups of the cleared table miss without result_error");
+      for (int i = 0; i < 4; i++) begin
+        focus.push_back(random_key());
+        expect_lookup(focus[i], 1'b0, 16'd0, 1'b0);
+      end
+      look_up_counted(focus, "cleared table");
+      fixed_results.delete();
+
       note("fill 400 random entries");
       fill_random(400);
 
@@ -1477,6 +1692,29 @@
       key_hit_percent = 100;
       lookups_for(KEYS_PATTERN, 2, 600);
       check_counters();
+
+      note("keys whose eight ways are empty, one of them freed by a delete");
+      focus.delete();
+      while (focus.size() < 3) begin
+        key = random_key();
+        if (ways_empty(key))
+          focus.push_back(key);
+      end
+      for (int tries = 0; tries < 1000; tries++) begin
+        key = table_key(-1, location);
+        if (ways_empty(key, bank_of(location)))
+          break;
+      end
+      command_wait_status(OP_DELETE, key, 16'd0, status);
+      retry_settle();
+      if (!ways_empty(key))
+        fail("bench: the deleted key still shares a bucket with another entry");
+      focus.push_back(key);
+      foreach (focus[i])
+        expect_lookup(focus[i], 1'b0, 16'd0, 1'b0);
+      look_up_counted(focus, "empty buckets");
+      fixed_results.delete();
+      check_counters();
     endtask
 
     // ---------------------------------------------------------------------------------------------
@@ -1488,6 +1726,15 @@
       logic [103:0] focus [$];
       logic [103:0] ignored [$];
       string names [6] = '{"direct", "level1", "level1_table1", "level2", "level3", "fail"};
+      logic [103:0] probe;
+      logic [103:0] expanded;
+      logic [15:0] expanded_action;
+      logic [127:0] word;
+      logic [7:0] bucket;
+      logic [31:0] errors_before;
+      logic [2:0] status;
+      longint mark;
+      int line;
       load_cases("tests/cases/insert_paths.hex");
 
       for (int number = 0; number < 6; number++) begin
@@ -1510,6 +1757,68 @@
             check_no_overrun();
           end
       end
+
+      // The level-1 search expands way 0 of the probe's table-0 bucket and finds way 0 of the bucket that it
+      // reads free. Way 3 there gets a set valid bit, so the engine reads a full way with odd parity, which
+      // neither stops the search nor counts. The key in the expanded way reads that bucket in every lookup.
+      scenario_keys(1, keys);
+      for (int pass = 0; pass < 4; pass++) begin
+        restart_core();
+        line = scenario_start(1);
+        while (case_lines[line][159:156] == ROLE_COMMAND)
+          play_line(line++, 1);
+        probe = case_lines[line][103:0];
+        word = reference.read('{table_number: 1'b0, bucket: hash(1'b0, probe), way: 2'd0});
+        expanded = word[103:0];
+        expanded_action = word[119:104];
+        bucket = hash(1'b1, expanded);
+        if (reference.bank[4][bucket][126] || reference.bank[7][bucket] != 0)
+          fail("bench: the bucket of the level-1 expansion is not free in ways 0 and 3");
+        plant_fault(7, bucket, 126, 1'b1);
+        expect_lookup(expanded, 1'b1, expanded_action, 1'b1);
+        if (parity_expected(probe))
+          fail("bench: the probe's own buckets read the planted fault");
+        ring_read(REG_LOOKUP_ERRORS, errors_before);
+        mark = expected_errors;
+
+        if (pass == 0) begin
+          note("insert whose search reads a way with odd parity, no lookups");
+          play_line(line, 1);
+          expect_register(REG_LOOKUP_ERRORS, errors_before);
+
+          note("modify and delete that read the same bucket");
+          command_wait_status(OP_MODIFY, expanded, 16'h3C3C, status);
+          expect_register(REG_LOOKUP_ERRORS, errors_before);
+          fixed_results.delete();
+          expect_lookup(expanded, 1'b1, 16'h3C3C, 1'b1);
+          focus = '{expanded, probe};
+          look_up_counted(focus, "modified key beside the fault");
+          ring_read(REG_LOOKUP_ERRORS, errors_before);
+          command_wait_status(OP_DELETE, expanded, 16'd0, status);
+          retry_settle();
+          expect_register(REG_LOOKUP_ERRORS, errors_before);
+          fixed_results.delete();
+          expect_lookup(expanded, 1'b0, 16'd0, 1'b1);
+          look_up_counted(focus, "deleted key beside the fault");
+        end else begin
+          note($sformatf("insert whose search reads a way with odd parity, lookups in phase %0d", pass - 1));
+          focus = '{expanded, probe, keys[1], keys[5]};
+          key_focus = focus;
+          keys_on(KEYS_PATTERN, pass - 1);
+          wait_core(6);
+          play_line(line, 1);
+          wait_core(12);
+          wait_lookups();
+          expect_register(REG_LOOKUP_ERRORS, errors_before + 32'(expected_errors - mark));
+          note($sformatf("lookup error counter at %0d, one for each lookup that read the fault",
+                         expected_errors - mark));
+          look_up_counted(focus, "after the insert");
+        end
+        remove_fault();
+        look_up_all(keys);
+        check_counters();
+        check_no_overrun();
+      end
     endtask
 
     // ---------------------------------------------------------------------------------------------
@@ -1669,6 +1978,11 @@
       int slot;
       int bit_index;
       int start;
+      int bank;
+      logic [7:0] bucket;
+      logic [103:0] focus [$];
+      int other_bits [BANKS] = '{3, 104, 121, 127, 126, 100, 119, 127};
+      logic [15:0] action;
       load_cases("tests/cases/stash_fill.hex");
       start = scenario_start(6);
       scenario_keys(6, keys);
@@ -1722,24 +2036,86 @@
       word = reference.read(location);
       bit_index = 104 + random_below(16);
       word[bit_index] = !word[bit_index];
-      fault_action = word[119:104];
-      sram_fault_pkg::fault_address = int'(location.bucket);
-      sram_fault_pkg::fault_bit = bit_index;
-      sram_fault_pkg::fault_value = word[bit_index];
-      sram_fault_pkg::fault_macro = bank_of(location);
-      fault_key = key;
-      fault_key_valid = 1;
+      action = word[119:104];
+      plant_fault(bank_of(location), location.bucket, bit_index, word[bit_index]);
+      expect_lookup(key, 1'b1, action, 1'b1);
       key_focus.delete();
       key_focus.push_back(key);
       key_focus.push_back(random_key());
       key_focus.push_back(present_keys[0]);
       lookups_for(KEYS_PATTERN, 0, 60);
-      sram_fault_pkg::fault_macro = -1;
-      fault_key_valid = 0;
+      remove_fault();
       if (count_lookup_errors == 0)
         fail("no lookup error counted for the planted fault");
       look_up_all(present_keys);
       check_counters();
+
+      note("flipped key bit in the way that holds the key: miss with result_error");
+      key = table_key(-1, location);
+      word = reference.read(location);
+      bit_index = random_below(104);
+      plant_fault(bank_of(location), location.bucket, bit_index, !word[bit_index]);
+      expect_lookup(key, 1'b0, 16'd0, 1'b1);
+      focus = '{key, clean_key()};
+      look_up_counted(focus, $sformatf("key bit %0d in bank %0d", bit_index, bank_of(location)));
+      remove_fault();
+
+      // The key hits in its own way while another way of the same lookup reads with odd parity
+      for (bank = 0; bank < BANKS; bank++) begin
+        note($sformatf("flipped bit %0d in a way of bank %0d that does not match: hit with result_error",
+                       other_bits[bank], bank));
+        key = table_key(bank, location);
+        word = reference.read(location);
+        action = word[119:104];
+        bucket = hash(bank >= WAYS, key);
+        word = reference.bank[bank][bucket];
+        plant_fault(bank, bucket, other_bits[bank], !word[other_bits[bank]]);
+        expect_lookup(key, 1'b1, action, 1'b1);
+        focus = '{key, clean_key()};
+        look_up_counted(focus, $sformatf("non-matching way of bank %0d", bank));
+        remove_fault();
+      end
+
+      note("valid bit cleared in the way that holds the key: miss with result_error");
+      key = table_key(-1, location);
+      plant_fault(bank_of(location), location.bucket, 126, 1'b0);
+      expect_lookup(key, 1'b0, 16'd0, 1'b1);
+      focus = '{key, clean_key()};
+      look_up_counted(focus, $sformatf("valid bit of a stored key in bank %0d", bank_of(location)));
+      remove_fault();
+
+      // A set valid bit makes an empty way read as the all-zero key with action 0 and odd parity
+      note("valid bit set in an empty way: a stored key hits and an absent key misses, both with result_error");
+      bank = -1;
+      while (bank < 0) begin
+        key = table_key(-1, location);
+        for (int n = 0; n < BANKS; n++)
+          if (reference.bank[n][hash(n >= WAYS, key)] == 0)
+            bank = n;
+      end
+      word = reference.read(location);
+      action = word[119:104];
+      bucket = hash(bank >= WAYS, key);
+      plant_fault(bank, bucket, 126, 1'b1);
+      expect_lookup(key, 1'b1, action, 1'b1);
+      focus = '{key, key_in_bucket(bank >= WAYS, bucket), clean_key()};
+      expect_lookup(focus[1], 1'b0, 16'd0, 1'b1);
+      look_up_counted(focus, $sformatf("valid bit of an empty way in bank %0d", bank));
+      remove_fault();
+
+      note("valid bit set in an empty way of bucket 0: the all-zero key hits it with action 0 and result_error");
+      bank = 0;
+      while (bank < BANKS - 1 && reference.bank[bank][0] != 0)
+        bank++;
+      if (reference.bank[bank][0] != 0 || reference.find('0, location, slot) != 0)
+        fail("bench: bucket 0 has no empty way, or the all-zero key is stored");
+      plant_fault(bank, 8'd0, 126, 1'b1);
+      expect_lookup('0, 1'b1, 16'd0, 1'b1);
+      focus = '{104'd0, clean_key()};
+      look_up_counted(focus, $sformatf("phantom entry in bank %0d", bank));
+      remove_fault();
+      look_up_all(present_keys);
+      check_counters();
     endtask
 
     // ---------------------------------------------------------------------------------------------
@@ -2072,6 +2448,8 @@
       logic [103:0] old_keys [$];
       logic [103:0] group [$];
       logic [103:0] focus [$];
+      logic [103:0] key;
+      logic [31:0] errors_before;
       string outcomes;
       logic [2:0] status;
       int start;
@@ -2110,6 +2488,35 @@
         mbist_expect(macro, address);
       end
 
+      // The March reads the stuck word with odd parity while lookups are blocked, and no lookup key reads
+      // that bucket, so LOOKUP_ERRORS must not move
+      note("MBIST with a stuck-at-1 bit in bank 3 under line-rate lookups of other buckets");
+      plant_fault(3, 8'h5A, 77, 1'b1);
+      while (focus.size() < 4) begin
+        key = random_key();
+        if (!parity_expected(key))
+          focus.push_back(key);
+      end
+      ring_read(REG_LOOKUP_ERRORS, errors_before);
+      key_focus = focus;
+      keys_on(KEYS_PATTERN, 2);
+      wait_core(30);
+      mbist_start("stuck bit under lookups of other buckets");
+      mbist_finish(1);
+      mbist_expect(3, 'h5A);
+      expect_register(REG_LOOKUP_ERRORS, errors_before);
+
+      // The clear leaves zeros, which the stuck bit turns into an empty way with odd parity
+      note("lookups after the run that read the stuck word: miss with result_error");
+      focus.delete();
+      focus.push_back(key_in_bucket(1'b0, 8'h5A));
+      expect_lookup(focus[0], 1'b0, 16'd0, 1'b1);
+      focus.push_back(key_in_bucket(1'b0, 8'h5B));
+      expect_lookup(focus[1], 1'b0, 16'd0, 1'b0);
+      look_up_counted(focus, "stuck bit after MBIST");
+      remove_fault();
+      focus.delete();
+
       note("MBIST started during a search that fails into the stash");
       load_cases("tests/cases/stash_fill.hex");
       start = scenario_start(6);
