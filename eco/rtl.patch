diff -ruN a/rtl/hvx_alu.sv b/rtl/hvx_alu.sv
--- a/rtl/hvx_alu.sv
+++ b/rtl/hvx_alu.sv
@@ -50,6 +50,8 @@
   res_ctrl_t   rctl_d;
   logic        is_wr;
   logic        is_cmp;
+  logic        is_add1c;
+  logic [31:0] ones_sum;
 
   // Bit reversal
   function automatic logic [31:0] bitrev(input logic [31:0] v);
@@ -111,13 +113,24 @@
   assign sh_out = (rot & sh_keep) | ({32{sh_fill}} & ~sh_keep);
   assign shift_res = ctrl.right ? bitrev(sh_out) : sh_out;
 
+  // One's complement sums for ADD1C
+  hvx_ones_add u_ones (
+    .a   (opa),
+    .b   (opb),
+    .sum (ones_sum)
+  );
+
+  assign is_add1c = op == OP_ADD1C;
+
   // Results X and Y
-  // Y is B for min and max and the saturation value otherwise. R3 to R4 may pick
-  // it in place of X.
+  // Y is B for min and max, the saturation value for the saturating operations
+  // and the one's complement sum for ADD1C. R3 to R4 may pick it in place of X.
+  // ADD1C goes through Y, whose paths have far more slack than those of X.
   assign x_d = ({32{ctrl.arith}} & sum) | logic_res | ({32{ctrl.shift}} & shift_res);
   assign y_d = ({32{ctrl.y_b}} & opb)
              | {32{ctrl.y_satu}}
-             | ({32{ctrl.y_sats}} & {opa[31], {31{~opa[31]}}});
+             | ({32{ctrl.y_sats}} & {opa[31], {31{~opa[31]}}})
+             | ({32{is_add1c}} & ones_sum);
 
   // Decode the result controls
   // NOP and the reserved operations neither write nor compare.
@@ -176,6 +189,12 @@
         rctl_d.use_lts = 1'b1;
         rctl_d.use_eq = 1'b1;
       end
+      // Both carry selects set make R4 take Y whatever the carry.
+      OP_ADD1C: begin
+        is_wr = 1'b1;
+        rctl_d.y_on_carry = 1'b1;
+        rctl_d.y_on_borrow = 1'b1;
+      end
       default: begin
         is_wr = 1'b0;
       end
diff -ruN a/rtl/hvx_ones_add.sv b/rtl/hvx_ones_add.sv
--- a/rtl/hvx_ones_add.sv
+++ b/rtl/hvx_ones_add.sv
@@ -0,0 +1,49 @@
+// One's complement adder
+
+module hvx_ones_add (
+  input  logic [31:0] a,
+  input  logic [31:0] b,
+  output logic [31:0] sum
+);
+
+  logic [1:0][15:0] generate_bits;
+  logic [1:0][15:0] propagate_bits;
+  logic [1:0][15:0] group_generate;
+  logic [1:0][15:0] group_propagate;
+  logic [1:0][15:0] carry;
+  logic [15:0]      next_generate;
+  logic [15:0]      next_propagate;
+
+  // Add each 16-bit half with its end-around carry
+  // A prefix tree gives the generate and propagate of every bit span from bit 0, and the
+  // carry out of the half, which is the carry in, joins each span in one more step. The
+  // carry never ripples, and the depth stays that of a 16-bit prefix adder plus one gate.
+  always_comb begin
+    for (int h = 0; h < 2; h++) begin
+      generate_bits[h] = a[16*h +: 16] & b[16*h +: 16];
+      propagate_bits[h] = a[16*h +: 16] ^ b[16*h +: 16];
+
+      // Span bit i down to bit 0, in four steps of 1, 2, 4 and 8
+      group_generate[h] = generate_bits[h];
+      group_propagate[h] = propagate_bits[h];
+      for (int step = 1; step < 16; step = step * 2) begin
+        next_generate = group_generate[h];
+        next_propagate = group_propagate[h];
+        for (int i = step; i < 16; i++) begin
+          next_generate[i] = group_generate[h][i] | (group_propagate[h][i] & group_generate[h][i-step]);
+          next_propagate[i] = group_propagate[h][i] & group_propagate[h][i-step];
+        end
+        group_generate[h] = next_generate;
+        group_propagate[h] = next_propagate;
+      end
+
+      // Take the carry out of bit 15 in at bit 0
+      carry[h][0] = group_generate[h][15];
+      for (int i = 1; i < 16; i++) begin
+        carry[h][i] = group_generate[h][i-1] | (group_propagate[h][i-1] & group_generate[h][15]);
+      end
+      sum[16*h +: 16] = propagate_bits[h] ^ carry[h];
+    end
+  end
+
+endmodule
diff -ruN a/rtl/hvx_pkg.sv b/rtl/hvx_pkg.sv
--- a/rtl/hvx_pkg.sv
+++ b/rtl/hvx_pkg.sv
@@ -61,7 +61,8 @@
     OP_LTU  = 5'd22,
     OP_LEU  = 5'd23,
     OP_LTS  = 5'd24,
-    OP_LES  = 5'd25
+    OP_LES  = 5'd25,
+    OP_ADD1C = 5'd26
   } base_op_t;
 
   // Predicate select
