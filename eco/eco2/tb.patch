--- a/tb/nadir_emt_tb.sv
+++ b/tb/nadir_emt_tb.sv
@@ -336,6 +336,9 @@
   lookup_expect_t fixed_results [$];
   longint expected_errors = 0;
 
+  // Set once the reference holds a word with odd parity, so that lookups check it without a planted fault
+  bit odd_word_stored = 0;
+
   // MBIST phases
   bit mbist_window = 0;
   bit mbist_clear_pending = 0;
@@ -504,7 +507,7 @@
   function automatic bit parity_expected(input logic [103:0] key);
     bit odd;
     odd = 0;
-    if (!bank_fault())
+    if (!bank_fault() && !odd_word_stored)
       return 0;
     for (int bank = 0; bank < BANKS; bank++)
       odd |= ^stored_word(bank, hash(bank >= WAYS, key));
@@ -3047,6 +3050,512 @@
       check_no_overrun();
     endtask
 
+    // ---------------------------------------------------------------------------------------------
+    // Upsets and keys of chosen buckets
+
+    logic [103:0] unit_keys [16];
+    location_t upset_location;
+    logic [127:0] upset_word;
+    int upset_bit;
+
+    // Solve one key for each hash bit
+    function automatic void build_solver();
+      logic [103:0] keys [104];
+      logic [15:0] values [104];
+      int pivots [16];
+      bit used [104];
+      for (int i = 0; i < 104; i++) begin
+        keys[i] = 104'd1 << i;
+        values[i] = {hash(1'b1, keys[i]), hash(1'b0, keys[i])};
+        used[i] = 0;
+      end
+      for (int j = 0; j < 16; j++) begin
+        pivots[j] = -1;
+        for (int i = 0; i < 104 && pivots[j] < 0; i++)
+          if (!used[i] && values[i][j])
+            pivots[j] = i;
+        if (pivots[j] < 0) begin
+          fail("bench: the two hashes together have rank below 16");
+          return;
+        end
+        used[pivots[j]] = 1;
+        for (int i = 0; i < 104; i++)
+          if (i != pivots[j] && values[i][j]) begin
+            values[i] ^= values[pivots[j]];
+            keys[i] ^= keys[pivots[j]];
+          end
+      end
+      for (int j = 0; j < 16; j++) begin
+        unit_keys[j] = keys[pivots[j]];
+        if ({hash(1'b1, unit_keys[j]), hash(1'b0, unit_keys[j])} != 16'd1 << j)
+          fail($sformatf("bench: solver key %0d hashes to the wrong buckets", j));
+      end
+    endfunction
+
+    function automatic logic [103:0] key_with_buckets(input logic [7:0] bucket0, input logic [7:0] bucket1);
+      logic [103:0] key;
+      logic [15:0] target;
+      key = random_key();
+      target = {hash(1'b1, key), hash(1'b0, key)} ^ {bucket1, bucket0};
+      for (int j = 0; j < 16; j++)
+        if (target[j])
+          key ^= unit_keys[j];
+      return key;
+    endfunction
+
+    function automatic logic [7:0] random_bucket();
+      logic [31:0] bits;
+      bits = random32();
+      return bits[7:0];
+    endfunction
+
+    function automatic logic [7:0] other_bucket(input logic [7:0] avoid0, input logic [7:0] avoid1 = 8'd0,
+                                                input logic [7:0] avoid2 = 8'd0);
+      logic [7:0] bucket;
+      bucket = random_bucket();
+      while (bucket == avoid0 || bucket == avoid1 || bucket == avoid2)
+        bucket = random_bucket();
+      return bucket;
+    endfunction
+
+    function automatic location_t stored_at(input logic [103:0] key, input int bank);
+      location_t location;
+      int slot;
+      if (reference.find(key, location, slot) != 1 || bank_of(location) != bank)
+        fail($sformatf("bench: key %h is not stored in bank %0d", key, bank));
+      return location;
+    endfunction
+
+    // Flip one stored bit once
+    // The bank models know only stuck bits, so the flipped value is planted as one until the engine writes
+    // the word again. The reference holds the word as the upset left it.
+    task upset(input location_t location, input int bit_index);
+      logic [127:0] word;
+      wait_lookups();
+      word = reference.read(location);
+      word[bit_index] = !word[bit_index];
+      plant_fault(bank_of(location), location.bucket, bit_index, word[bit_index]);
+      reference.write(location, word);
+      upset_location = location;
+      upset_word = word;
+      upset_bit = bit_index;
+      odd_word_stored = 1;
+      note($sformatf("upset of bit %0d in bank %0d bucket %02h", bit_index, bank_of(location), location.bucket));
+    endtask
+
+    // Drop the planted bit after a write
+    task upset_settle();
+      wait_lookups();
+      if (bank_fault() && reference.read(upset_location) != upset_word) begin
+        note($sformatf("bank %0d bucket %02h written again, planted bit dropped", bank_of(upset_location),
+                       upset_location.bucket));
+        remove_fault();
+      end
+    endtask
+
+    // Drop an upset that the engine left alone. The bank model still holds the word as it was written, so
+    // the reference takes that word back.
+    task upset_undo();
+      logic [127:0] word;
+      wait_lookups();
+      if (reference.read(upset_location) != upset_word)
+        fail("bench: the reference wrote over the upset word");
+      word = upset_word;
+      word[upset_bit] = !word[upset_bit];
+      reference.write(upset_location, word);
+      remove_fault();
+    endtask
+
+    // Check one command's status
+    task command_expect(input logic [1:0] opcode, input logic [103:0] key, input logic [15:0] action,
+                        input logic [2:0] wanted, input string what);
+      logic [2:0] status;
+      command_wait_status(opcode, key, action, status);
+      retry_settle();
+      if (status != wanted)
+        fail($sformatf("%s answered %s, the interface gives %s", what, status_name(status), status_name(wanted)));
+      else
+        note($sformatf("%s: %s", what, status_name(status)));
+    endtask
+
+    task store_keys(input logic [103:0] keys [$], input logic [15:0] action_base);
+      foreach (keys[i])
+        command_expect(OP_INSERT, keys[i], action_base + 16'(i), ST_DONE, $sformatf("insert of key %0d", i));
+    endtask
+
+    // Pick keys clear of the buckets in use
+    function automatic void far_keys(input logic [7:0] bucket0, input logic [7:0] bucket1,
+                                     output logic [103:0] keys [$]);
+      keys.delete();
+      while (keys.size() < 4)
+        keys.push_back(key_with_buckets(other_bucket(bucket0), other_bucket(bucket1)));
+    endfunction
+
+    task expect_expanded(input logic [31:0] count_before, input int records, input string what);
+      logic [31:0] value;
+      ring_read(REG_RECORDS_EXPANDED, value);
+      if (value != count_before + 32'(records))
+        fail($sformatf("%s expanded %0d records, the search rules give %0d", what, value - count_before, records));
+      else
+        note($sformatf("%s expanded %0d records", what, records));
+    endtask
+
+    // ---------------------------------------------------------------------------------------------
+    // Case: valid-bit upset in each bank, run in stash_full_retry
+
+    task run_parity_free_way();
+      logic [103:0] keys [$];
+      logic [103:0] key;
+      logic [103:0] newcomer;
+      logic [7:0] bucket0;
+      logic [7:0] bucket1;
+      location_t location;
+      logic [15:0] action;
+      logic [2:0] status;
+      int counts [8];
+      int inserts;
+
+      build_solver();
+      for (int bank = 0; bank < BANKS; bank++) begin
+        restart_core();
+        bucket0 = random_bucket();
+        bucket1 = random_bucket();
+        note($sformatf("bank %0d: keys of buckets %02h and %02h, the last of them in bank %0d", bank, bucket0,
+                       bucket1, bank));
+
+        // Fill the ways below the bank
+        keys.delete();
+        for (int i = 0; i <= bank; i++)
+          keys.push_back(key_with_buckets(bucket0, bucket1));
+        store_keys(keys, 16'h1000 * 16'(bank + 1));
+        key = keys[bank];
+        location = stored_at(key, bank);
+        action = reference.read(location)[119:104];
+
+        upset(location, 126);
+        expect_lookup(key, 1'b0, 16'd0, 1'b1);
+        look_up_counted(keys, $sformatf("bank %0d valid bit cleared", bank));
+
+        // Insert under lookups until full
+        counts = '{0, 0, 0, 0, 0, 0, 0, 0};
+        inserts = 0;
+        status = ST_DONE;
+        key_focus = keys;
+        keys_on(KEYS_PATTERN, bank % 3);
+        while (status != ST_FULL && inserts < 2 * STASH_DEPTH + BANKS) begin
+          newcomer = key_with_buckets(bucket0, bucket1);
+          command_wait_status(OP_INSERT, newcomer, 16'h8000 | 16'(inserts), status);
+          counts[status]++;
+          inserts++;
+          if (status == ST_DONE || status == ST_STASHED) begin
+            keys.push_back(newcomer);
+            key_focus = keys;
+          end
+        end
+        wait_lookups();
+
+        // Check the statuses
+        note($sformatf("bank %0d: %0d inserts, %0d done, %0d stashed, %0d full", bank, inserts, counts[ST_DONE],
+                       counts[ST_STASHED], counts[ST_FULL]));
+        if (counts[ST_DONE] != BANKS - 1 - bank || counts[ST_STASHED] != STASH_DEPTH || counts[ST_FULL] != 1 ||
+            inserts != BANKS - bank + STASH_DEPTH)
+          fail($sformatf("bank %0d: inserts answered %0d done, %0d stashed, %0d full; the interface gives %0d, %0d, 1",
+                         bank, counts[ST_DONE], counts[ST_STASHED], counts[ST_FULL], BANKS - 1 - bank, STASH_DEPTH));
+        look_up_counted(keys, $sformatf("bank %0d bucket and stash full", bank));
+        check_counters();
+
+        // The way was never written, so it holds the key again once the upset is gone
+        upset_undo();
+        expect_lookup(key, 1'b1, action, 1'b0);
+        look_up_counted(keys, $sformatf("bank %0d upset undone", bank));
+        fixed_results.delete();
+        check_counters();
+      end
+    endtask
+
+    // ---------------------------------------------------------------------------------------------
+    // Case: search over an odd way, run in insert_paths
+
+    task run_parity_expand();
+      logic [103:0] keys [$];
+      logic [103:0] focus [$];
+      logic [103:0] key;
+      logic [103:0] corrupted;
+      logic [103:0] newcomer;
+      logic [103:0] neighbour;
+      logic [103:0] settler;
+      logic [7:0] bucket0;
+      logic [7:0] bucket1;
+      logic [7:0] bucket2;
+      logic [7:0] bucket3;
+      logic [7:0] bucket4;
+      location_t location;
+      logic [31:0] expanded_before;
+      int bit_index;
+
+      build_solver();
+
+      // Way 0 of bucket0 is the first record, and its corrupted key sends the search to a free bucket
+      note("key bit upset in the first record of a search");
+      restart_core();
+      bucket0 = random_bucket();
+      bucket1 = random_bucket();
+      keys.delete();
+      for (int i = 0; i < 8; i++)
+        keys.push_back(key_with_buckets(bucket0, bucket1));
+      store_keys(keys, 16'h2000);
+      key = keys[0];
+      location = stored_at(key, 0);
+      do begin
+        bit_index = random_below(104);
+        corrupted = key ^ (104'd1 << bit_index);
+      end while (hash(1'b0, corrupted) == bucket0 || hash(1'b1, corrupted) == bucket1);
+      bucket2 = hash(1'b1, corrupted);
+      upset(location, bit_index);
+      expect_lookup(key, 1'b0, 16'd0, 1'b1);
+      expect_lookup(corrupted, 1'b0, 16'd0, 1'b0);
+      focus = '{key, corrupted, keys[1], keys[6]};
+      look_up_counted(focus, "key bit upset in place");
+
+      newcomer = key_with_buckets(bucket0, bucket1);
+      ring_read(REG_RECORDS_EXPANDED, expanded_before);
+      command_expect(OP_INSERT, newcomer, 16'h20FF, ST_DONE, "insert whose search expands the corrupted way");
+      upset_settle();
+      expect_expanded(expanded_before, 1, "insert whose search expands the corrupted way");
+
+      // Check the lost key and the moved word
+      neighbour = key_with_buckets(other_bucket(bucket0), bucket2);
+      expect_lookup(key, 1'b0, 16'd0, 1'b0);
+      expect_lookup(corrupted, 1'b1, 16'h2000, 1'b1);
+      expect_lookup(neighbour, 1'b0, 16'd0, 1'b1);
+      expect_lookup(newcomer, 1'b1, 16'h20FF, 1'b0);
+      focus = '{key, corrupted, neighbour, newcomer, keys[1], keys[6]};
+      look_up_counted(focus, "corrupted word moved to table 1");
+      check_counters();
+
+      // The key's own bucket in table 1 is free, so a search moves the word with the cleared valid bit there
+      note("valid bit upset in the first record of a search");
+      restart_core();
+      bucket0 = random_bucket();
+      bucket1 = random_bucket();
+      bucket2 = other_bucket(bucket1);
+      keys.delete();
+      keys.push_back(key_with_buckets(bucket0, bucket2));
+      for (int i = 1; i < 8; i++)
+        keys.push_back(key_with_buckets(bucket0, bucket1));
+      store_keys(keys, 16'h2100);
+      key = keys[0];
+      location = stored_at(key, 0);
+      upset(location, 126);
+      expect_lookup(key, 1'b0, 16'd0, 1'b1);
+      focus = '{key, keys[2], keys[5]};
+      look_up_counted(focus, "valid bit upset in place");
+
+      newcomer = key_with_buckets(bucket0, bucket1);
+      ring_read(REG_RECORDS_EXPANDED, expanded_before);
+      command_expect(OP_INSERT, newcomer, 16'h21FF, ST_DONE, "insert beside the way with the cleared valid bit");
+      upset_settle();
+      expect_expanded(expanded_before, 1, "insert beside the way with the cleared valid bit");
+      neighbour = key_with_buckets(other_bucket(bucket0), bucket2);
+      expect_lookup(key, 1'b0, 16'd0, 1'b1);
+      expect_lookup(neighbour, 1'b0, 16'd0, 1'b1);
+      expect_lookup(newcomer, 1'b1, 16'h21FF, 1'b0);
+      focus = '{key, neighbour, newcomer, keys[3]};
+      look_up_counted(focus, "word with the cleared valid bit moved to table 1");
+
+      // Insert beside the moved word
+      settler = key_with_buckets(bucket0, bucket2);
+      command_expect(OP_INSERT, settler, 16'h2155, ST_DONE, "insert into the bucket that holds the moved word");
+      void'(stored_at(settler, 5));
+      expect_lookup(settler, 1'b1, 16'h2155, 1'b1);
+      focus = '{key, neighbour, settler, newcomer};
+      look_up_counted(focus, "insert beside the moved word");
+      check_counters();
+
+      // The first record's bucket has its only clear valid bit in a word with odd parity, so the search goes
+      // on to the second record
+      note("search that reads a bucket whose only clear valid bit has odd parity");
+      restart_core();
+      bucket0 = random_bucket();
+      bucket1 = random_bucket();
+      bucket2 = other_bucket(bucket1);
+      bucket3 = other_bucket(bucket1, bucket2);
+      bucket4 = other_bucket(bucket0);
+      keys.delete();
+      for (int i = 0; i < 4; i++)
+        keys.push_back(key_with_buckets(bucket4, other_bucket(bucket1, bucket2, bucket3)));
+      for (int i = 0; i < 4; i++)
+        keys.push_back(key_with_buckets(bucket4, bucket2));
+      keys.push_back(key_with_buckets(bucket0, bucket2));
+      keys.push_back(key_with_buckets(bucket0, bucket3));
+      for (int i = 0; i < 6; i++)
+        keys.push_back(key_with_buckets(bucket0, bucket1));
+      store_keys(keys, 16'h2200);
+      key = keys[7];
+      location = stored_at(key, 7);
+      upset(location, 126);
+      expect_lookup(key, 1'b0, 16'd0, 1'b1);
+
+      newcomer = key_with_buckets(bucket0, bucket1);
+      ring_read(REG_RECORDS_EXPANDED, expanded_before);
+      command_expect(OP_INSERT, newcomer, 16'h22FF, ST_DONE, "insert whose first record reads the odd way");
+      upset_settle();
+      expect_expanded(expanded_before, 2, "insert whose first record reads the odd way");
+      void'(stored_at(keys[9], 4));
+      void'(stored_at(newcomer, 1));
+      expect_lookup(key, 1'b0, 16'd0, 1'b1);
+      expect_lookup(keys[8], 1'b1, 16'h2208, 1'b1);
+      expect_lookup(keys[9], 1'b1, 16'h2209, 1'b0);
+      expect_lookup(newcomer, 1'b1, 16'h22FF, 1'b0);
+      focus = '{key, keys[8], keys[9], newcomer, keys[4], keys[12]};
+      look_up_counted(focus, "search passed over the odd way");
+
+      // The odd way was never written, so it holds its key again once the upset is gone
+      upset_undo();
+      expect_lookup(key, 1'b1, 16'h2207, 1'b0);
+      look_up_counted(focus, "upset undone");
+      fixed_results.delete();
+      look_up_all(keys);
+      check_counters();
+      check_no_overrun();
+    endtask
+
+    // ---------------------------------------------------------------------------------------------
+    // Case: odd word kept until the clear, run in delete_modify
+
+    // Walk the recovery table
+    task recovery_steps(input logic [103:0] key, input logic [103:0] mate, input int bank,
+                        input logic [15:0] action_base);
+      logic [103:0] focus [$];
+      focus = '{key, mate};
+
+      fixed_results.delete();
+      expect_lookup(key, 1'b0, 16'd0, 1'b1);
+      look_up_counted(focus, "odd word of the key");
+      command_expect(OP_DELETE, key, 16'd0, ST_NOT_FOUND, "delete of the key");
+      look_up_counted(focus, "after the delete");
+
+      command_expect(OP_INSERT, key, action_base + 16'd1, ST_DONE, "insert of the key");
+      void'(stored_at(key, bank));
+      fixed_results.delete();
+      expect_lookup(key, 1'b1, action_base + 16'd1, 1'b1);
+      look_up_counted(focus, "after the insert");
+
+      command_expect(OP_MODIFY, key, action_base + 16'd2, ST_DONE, "modify of the key");
+      fixed_results.delete();
+      expect_lookup(key, 1'b1, action_base + 16'd2, 1'b1);
+      look_up_counted(focus, "after the modify");
+
+      command_expect(OP_DELETE, key, 16'd0, ST_DONE, "delete of the stored key");
+      fixed_results.delete();
+      expect_lookup(key, 1'b0, 16'd0, 1'b1);
+      look_up_counted(focus, "after the second delete");
+
+      command_expect(OP_INSERT, key, action_base + 16'd3, ST_DONE, "insert of the key again");
+      void'(stored_at(key, bank));
+      fixed_results.delete();
+      expect_lookup(key, 1'b1, action_base + 16'd3, 1'b1);
+      look_up_counted(focus, "after the second insert");
+      fixed_results.delete();
+      check_counters();
+    endtask
+
+    // Clear by MBIST
+    task clear_by_mbist(input logic [103:0] key, input logic [103:0] mate, input logic [7:0] bucket0,
+                        input logic [7:0] bucket1, input logic [15:0] action, input string label);
+      logic [103:0] focus [$];
+      far_keys(bucket0, bucket1, focus);
+      key_focus = focus;
+      keys_on(KEYS_PATTERN, 2);
+      wait_core(30);
+      mbist_start(label);
+      mbist_finish(1);
+      mbist_expect(-1, 0);
+
+      focus = '{key, mate};
+      expect_lookup(key, 1'b0, 16'd0, 1'b0);
+      expect_lookup(mate, 1'b0, 16'd0, 1'b0);
+      look_up_counted(focus, "after the MBIST clear");
+      command_expect(OP_INSERT, key, action, ST_DONE, "insert of the key after the clear");
+      void'(stored_at(key, 0));
+      fixed_results.delete();
+      expect_lookup(key, 1'b1, action, 1'b0);
+      look_up_counted(focus, "key stored after the clear");
+      fixed_results.delete();
+      check_counters();
+    endtask
+
+    task run_parity_stays();
+      logic [103:0] keys [$];
+      logic [103:0] focus [$];
+      logic [103:0] key;
+      logic [7:0] bucket0;
+      logic [7:0] bucket1;
+      logic [7:0] bucket2;
+      location_t location;
+      int bit_index;
+
+      build_solver();
+
+      // Upset an action bit
+      note("action bit upset: hit with result_error until a modify");
+      restart_core();
+      bucket0 = random_bucket();
+      bucket1 = random_bucket();
+      keys.delete();
+      for (int i = 0; i < 2; i++)
+        keys.push_back(key_with_buckets(bucket0, bucket1));
+      store_keys(keys, 16'h3000);
+      key = keys[0];
+      location = stored_at(key, 0);
+      bit_index = 104 + random_below(16);
+      upset(location, bit_index);
+      expect_lookup(key, 1'b1, upset_word[119:104], 1'b1);
+      focus = '{key, keys[1]};
+      look_up_counted(focus, "action bit upset");
+      command_expect(OP_MODIFY, key, 16'h3000, ST_DONE, "modify of the key with its own action");
+      upset_settle();
+      fixed_results.delete();
+      expect_lookup(key, 1'b1, 16'h3000, 1'b0);
+      expect_lookup(keys[1], 1'b1, 16'h3001, 1'b0);
+      look_up_counted(focus, "after the modify");
+      fixed_results.delete();
+      check_counters();
+
+      // Upset a key bit, kept in way 0
+      note("key bit upset: the odd word stays in its way until the MBIST clear");
+      upset(location, random_below(104));
+      recovery_steps(key, keys[1], 2, 16'h3100);
+
+      // The March writes every word before it reads it, so an upset never shows in a run, but the stuck bit
+      // that stands in for it would. The bench drops it before the start, with no lookup or command between.
+      upset_undo();
+      clear_by_mbist(key, keys[1], bucket0, bucket1, 16'h3110, "run after a key bit upset");
+
+      // A search moves the word with the cleared valid bit into way 0 of the key's bucket in table 1, where
+      // the bank holds it as an odd word with no stuck bit
+      note("valid bit upset: the moved odd word stays in its way until the MBIST clear");
+      restart_core();
+      bucket0 = random_bucket();
+      bucket1 = random_bucket();
+      bucket2 = other_bucket(bucket1);
+      keys.delete();
+      keys.push_back(key_with_buckets(bucket0, bucket2));
+      for (int i = 1; i < 8; i++)
+        keys.push_back(key_with_buckets(bucket0, bucket1));
+      store_keys(keys, 16'h3200);
+      key = keys[0];
+      location = stored_at(key, 0);
+      upset(location, 126);
+      keys.push_back(key_with_buckets(bucket0, bucket1));
+      command_expect(OP_INSERT, keys[8], 16'h3208, ST_DONE, "insert that moves the odd word");
+      upset_settle();
+      if (bank_fault())
+        fail("the insert left the upset way unwritten");
+      recovery_steps(key, keys[8], 5, 16'h3300);
+      clear_by_mbist(key, keys[8], bucket0, bucket2, 16'h3310, "run after a valid bit upset");
+    endtask
+
   endclass
 
   bench_steps steps = new();
@@ -3069,9 +3578,18 @@
 
     case (test_name)
       "lookup_line_rate": steps.run_lookup_line_rate();
-      "insert_paths": steps.run_insert_paths();
-      "stash_full_retry": steps.run_stash_full_retry();
-      "delete_modify": steps.run_delete_modify();
+      "insert_paths": begin
+        steps.run_insert_paths();
+        steps.run_parity_expand();
+      end
+      "stash_full_retry": begin
+        steps.run_stash_full_retry();
+        steps.run_parity_free_way();
+      end
+      "delete_modify": begin
+        steps.run_delete_modify();
+        steps.run_parity_stays();
+      end
       "back_to_back": steps.run_back_to_back();
       "ring_access": steps.run_ring_access();
       "mbist": steps.run_mbist();
--- a/tb/nadir_tb_pkg.sv
+++ b/tb/nadir_tb_pkg.sv
@@ -214,10 +214,13 @@
       return stash_key.size();
     endfunction
 
+    // From release 1.3 a way is free only with the valid bit clear and even parity
     function bit free_way(input logic table_number, input logic [7:0] bucket, output location_t location);
+      logic [127:0] word;
       for (int w = 0; w < WAYS; w++) begin
         location = '{table_number: table_number, bucket: bucket, way: w[1:0]};
-        if (!read(location)[126])
+        word = read(location);
+        if (!word[126] && !(^word))
           return 1;
       end
       return 0;
