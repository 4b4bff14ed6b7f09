--- a/rtl/bank_slice.sv
+++ b/rtl/bank_slice.sv
@@ -34,9 +34,11 @@
   );
 
   // Register the slice results
+  // From release 1.3 a way whose word has odd parity is never free, so that
+  // no insert or move writes over a word whose valid bit an upset cleared.
   always_ff @(posedge clk) begin
     hit <= key_match;
-    free <= ~rdata[VALID_BIT];
+    free <= ~rdata[VALID_BIT] & ~word_odd;
     alt_bucket <= alt_hash;
     action <= rdata[ACTION_MSB:ACTION_LSB];
     parity_error <= word_odd;
