diff -ruN a/rtl/hvx_egress.sv b/rtl/hvx_egress.sv
--- a/rtl/hvx_egress.sv
+++ b/rtl/hvx_egress.sv
@@ -39,10 +39,12 @@
     end
   end
 
-  // Force drop on parity error
+  // Force drop and mirror on parity error
+  // The parity below follows the forced bits.
   always_comb begin
     marked = staged_data;
     marked[FLAGS_LSB + FLAG_BIT_DROP] = staged_data[FLAGS_LSB + FLAG_BIT_DROP] | staged_data[FLAGS_LSB + FLAG_BIT_PARITY];
+    marked[FLAGS_LSB + FLAG_BIT_MIRROR] = staged_data[FLAGS_LSB + FLAG_BIT_MIRROR] | staged_data[FLAGS_LSB + FLAG_BIT_PARITY];
   end
 
   // Generate even parity per byte
diff -ruN a/rtl/hvx_slot_decode.sv b/rtl/hvx_slot_decode.sv
--- a/rtl/hvx_slot_decode.sv
+++ b/rtl/hvx_slot_decode.sv
@@ -67,7 +67,9 @@
   end
 
   // Evaluate the predicate
-  assign pred_d = psel[PRED_ALWAYS_BIT] | (pred_bits[psel[3:0]] ^ psel[PRED_INVERT_BIT]);
+  // Bit 5 sets the selected bit before the invert, so that bits 5:4 = 10 give
+  // "always" and 11 "never".
+  assign pred_d = (psel[PRED_ALWAYS_BIT] | pred_bits[psel[3:0]]) ^ psel[PRED_INVERT_BIT];
 
   // R1 slot registers
   assign load = valid & slot_en;
