--- a/tb/nadir_emt_tb.sv
+++ b/tb/nadir_emt_tb.sv
@@ -382,7 +382,7 @@
     core_fall_edge = core_edge;
     core_cleanup_edge = core_edge + 4;
     core_open_edge = NEVER;
-    cmd_closed_from = core_edge + 4;
+    cmd_closed_from = core_edge + 3;
     cmd_open_edge = NEVER;
     first_ready_pending = 0;
 
@@ -829,10 +829,12 @@
     end
     if (!transfer)
       return;
-    command_taken = 1;
+
+    // A command driven straight onto the pins has no entry in the queue
+    command_taken = command_queue.size() != 0;
     if (core_edge > core_fall_edge && core_edge < cmd_open_edge) begin
       command_record_t record;
-      record.tag = command_queue[0].tag;
+      record.tag = command_taken ? command_queue[0].tag : -1;
       record.key = cmd_entry[103:0];
       record.opcode = cmd_opcode;
       record.discarded = 1;
@@ -2816,6 +2818,98 @@
       check_counters();
     endtask
 
+    // Insert at edge 3 after core_rst_n falls, in the phase in which an idle port would raise cmd_ready there.
+    // Each edge is read half a cycle ahead, as the port snapshots are.
+    task insert_at_reset_edge();
+      logic [103:0] key;
+      logic [103:0] keys [$];
+      logic [31:0] junk;
+      logic ready_edges [1:4];
+      realtime fall_time;
+      longint upcoming;
+      longint high_after_fall;
+      longint high_after_rise;
+      int statuses;
+      int cycles;
+
+      note("insert at edge 3 of a core reset, with cmd_ready high at edge 1");
+      wait_lookups();
+      wait_commands();
+      key = random_key();
+      junk = random32();
+
+      // Find a cycle that ends with cmd_ready high
+      cycles = 0;
+      do begin
+        @(negedge core_clk);
+        cycles++;
+      end while (!cmd_ready && cycles < STATUS_LIMIT);
+      if (!cmd_ready)
+        fail($sformatf("bench: no cmd_ready on the idle command port in %0d cycles", cycles));
+
+      // Drop the pin in the low half of that cycle
+      #(0.1);
+      core_reset_assert();
+      fall_time = $realtime;
+      ready_edges[1] = cmd_ready;
+      statuses = int'(status_valid);
+
+      fork
+        begin
+          #(128.0 - ($realtime - fall_time));
+          core_reset_release();
+        end
+        begin
+          // Drive the insert for edge 3 once the command driver has idled the pins at this falling edge. The
+          // driver idles them again after edge 3.
+          for (int n = 2; n <= 4; n++) begin
+            @(negedge core_clk);
+            if (n == 3) begin
+              #(0.1);
+              cmd_valid = 1'b1;
+              cmd_opcode = OP_INSERT;
+              cmd_entry = {junk[7:0], junk[31:16], key};
+            end
+            ready_edges[n] = cmd_ready;
+            statuses += int'(status_valid);
+          end
+
+          // Watch the port for the status time limit after edge 3
+          high_after_fall = -1;
+          high_after_rise = -1;
+          while (core_edge < core_fall_edge + 3 + STATUS_LIMIT) begin
+            @(negedge core_clk);
+            upcoming = core_edge + 1;
+            statuses += int'(status_valid);
+            if (cmd_ready && core_rise_edge < core_fall_edge && high_after_fall < 0)
+              high_after_fall = upcoming - core_fall_edge;
+            if (cmd_ready && core_rise_edge > core_fall_edge && high_after_rise < 0)
+              high_after_rise = upcoming - core_rise_edge;
+          end
+        end
+      join
+
+      // Check the port against the reset rules
+      if (!ready_edges[1] || ready_edges[2] || ready_edges[3] || ready_edges[4])
+        fail($sformatf("cmd_ready at edges 1 to 4 after core_rst_n fell is %0d %0d %0d %0d, expected 1 0 0 0",
+                       ready_edges[1], ready_edges[2], ready_edges[3], ready_edges[4]));
+      if (high_after_fall >= 0)
+        fail($sformatf("cmd_ready high at edge %0d after core_rst_n fell, with the pin still low", high_after_fall));
+      if (high_after_rise != 5 + CLEAR_CYCLES)
+        fail($sformatf("first cmd_ready at edge %0d after core_rst_n rose, expected %0d", high_after_rise,
+                       5 + CLEAR_CYCLES));
+      if (statuses != 0)
+        fail($sformatf("%0d statuses within %0d edges of an insert offered at edge 3 of a core reset", statuses,
+                       STATUS_LIMIT));
+      note($sformatf("cmd_ready %0d %0d %0d %0d at edges 1 to 4, first high at edge %0d after the rise, %0d statuses",
+                     ready_edges[1], ready_edges[2], ready_edges[3], ready_edges[4], high_after_rise, statuses));
+
+      // Look the key up after the clear
+      keys.push_back(key);
+      look_up_all(keys);
+      check_counters();
+    endtask
+
     // ---------------------------------------------------------------------------------------------
     // Run: reset_core
 
@@ -2855,6 +2949,8 @@
       expect_register(REG_MBIST_FAIL, 32'h0, 32'h1FF);
       command_wait_status(OP_INSERT, random_key(), 16'h2, status);
 
+      insert_at_reset_edge();
+
       sweep_access(1);
       check_counters();
     endtask
