--- a/rtl/bank_slice.sv
+++ b/rtl/bank_slice.sv
@@ -22,7 +22,7 @@
   // Compare the stored key
   assign key_match = rdata[VALID_BIT] & (rdata[KEY_MSB:KEY_LSB] == row_key);
 
-  // Check even parity of the word
+  // Check even parity of every word read
   assign word_odd = ^rdata;
 
   // Hash the stored key into the other table
@@ -39,7 +39,7 @@
     free <= ~rdata[VALID_BIT];
     alt_bucket <= alt_hash;
     action <= rdata[ACTION_MSB:ACTION_LSB];
-    parity_error <= key_match & word_odd;
+    parity_error <= word_odd;
   end
 
 endmodule
--- a/rtl/result_merge.sv
+++ b/rtl/result_merge.sv
@@ -79,7 +79,9 @@
   end
 
   assign action_conflict = any_hit & (action_or != action_and);
-  assign parity_fault = |(way_hit & slice_parity_error);
+  // Flag odd parity in any way that the lookup read
+  // A corrupted key or valid bit stops its way from matching, so parity is not qualified by the hit.
+  assign parity_fault = stage3_lookup_read & (|slice_parity_error);
   assign data_error = action_conflict | parity_fault;
 
   // Stage 4 lookup registers
