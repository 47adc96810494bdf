diff -ruN a/tb/bolson_hvx_tb.sv b/tb/bolson_hvx_tb.sv
--- a/tb/bolson_hvx_tb.sv
+++ b/tb/bolson_hvx_tb.sv
@@ -254,8 +254,12 @@
     endcase
   endfunction
 
+  // Predicate selects drawn by random_action, by bits 5:4
+  int pred_drawn [4] = '{0, 0, 0, 0};
+
   function automatic action_t random_action();
     logic [5:0] opcode;
+    action_t action;
     logic [6:0] b0 = random_select();
     if (below(8) == 0) opcode = 6'(random32());
     else opcode = {1'(random32()), 5'(1 + below(26))};
@@ -264,9 +268,11 @@
       b0 = 7'(imm_only_word);
     end else if (opcode[OP_IMM_BIT])
       b0 = 7'(imm_pool[below(imm_pool.size())]);
-    return make_action(opcode, random_select(), random_select(), random_select(), random_select(),
-                       b0, random_select(), random_select(), random_select(),
-                       random_dest(), 4'(random32()), (below(3) == 0) ? 6'h20 : 6'(random32()));
+    action = make_action(opcode, random_select(), random_select(), random_select(), random_select(),
+                         b0, random_select(), random_select(), random_select(),
+                         random_dest(), 4'(random32()), (below(3) == 0) ? 6'h20 : 6'(random32()));
+    pred_drawn[action[ACT_PRED + 4 +: 2]]++;
+    return action;
   endfunction
 
   function automatic actions_t random_slots();
@@ -275,6 +281,8 @@
     return actions;
   endfunction
 
+  // Every slot acts on every vector of the workload: predicate select bits 5:4 are 10 (always),
+  // never 11, which is "never" from release 1.4
   function automatic actions_t workload_slots();
     actions_t actions;
     for (int s = 0; s < SLOTS; s++) begin
@@ -283,7 +291,7 @@
       actions[ACT_BITS*s +: ACT_BITS] = make_action(opcode,
           7'(below(72)), 7'(below(72)), 7'(below(72)), 7'(below(72)),
           b0, 7'(below(72)), 7'(below(72)), 7'(below(72)),
-          7'(below(72)), 4'hF, 6'h20 | 6'(random32() & 31));
+          7'(below(72)), 4'hF, 6'h20 | 6'(random32() & 15));
     end
     return actions;
   endfunction
@@ -485,6 +493,9 @@
       first_vector_after_reset = cycle;
     end
 
+    if (traffic_mode == TRAFFIC_WORKLOAD && !send)
+      report_mismatch("clk cycle", cycle, "workload vector in every cycle", "1", "0");
+
     index = cycle & (HISTORY - 1);
     // Set the default first, because Verilator 5.046 loses pops written as if-else around pop_front.
     stim = '0;
@@ -512,6 +523,11 @@
       if (traffic_mode == TRAFFIC_SINGLE) single_sent = 1'b1;
       vector = ingress(stim.data, stim.parity);
       for (int k = 0; k < TILES; k++) begin
+        if (traffic_mode == TRAFFIC_WORKLOAD)
+          for (int s = 0; s < SLOTS; s++)
+            if (slot_acts(stim.actions[k][ACT_BITS*s + ACT_PRED +: 6], predicates_of(vector), cfg_model[k][0][s]) !== 1'b1)
+              report_mismatch("clk cycle", cycle, $sformatf("workload tile %0d slot %0d acts (predicate select %h, enables %h)", k, s,
+                              stim.actions[k][ACT_BITS*s + ACT_PRED +: 6], cfg_model[k][0][SLOTS-1:0]), "1", "0");
         vector = tile_step(vector, stim.actions[k], cfg_model[k]);
         rec_flags[index][k] = predicates_of(vector);
         rec_act[index][k] = stim.actions[k];
@@ -860,6 +876,12 @@
       $display("[%0t] top: traffic round %0d, %0d vectors out", $realtime, round, vectors_out);
     end
     traffic_for(300);
+    // The random mix must draw every value of predicate select bits 5:4, "never" (11) among them
+    for (int v = 0; v < 4; v++)
+      if (pred_drawn[v] == 0)
+        report_mismatch("clk cycle", cycle, $sformatf("predicate selects drawn with bits 5:4 = %b", 2'(v)), "> 0", "0");
+    $display("[%0t] top: traffic drew predicate selects 0x %0d, 1x %0d, always %0d, never %0d", $realtime,
+             pred_drawn[0], pred_drawn[1], pred_drawn[2], pred_drawn[3]);
   endtask
 
   // Parity errors and byte 68
@@ -1591,6 +1613,160 @@
     run_queue("IPv4 TTL and incremental checksum");
   endtask
 
+  // Mirror on a parity error (release 1.4)
+  // The egress sets mirror (context bit 25) as well as drop in every vector whose parity error bit
+  // is set, and byte 68's output parity follows the forced bits. A vector without the error keeps
+  // the drop and mirror that the slots wrote. The expected byte 68 is worked here by hand, apart
+  // from the reference model, which checks the whole vector as in every test.
+  typedef struct {
+    int n;
+    bit error;
+    logic [7:0] flags;
+  } flags_check_t;
+
+  flags_check_t flags_q [$];
+  int flags_checked = 0;
+
+  always @(negedge clk) begin
+    flags_check_t check;
+    string what;
+    if (hv_out_valid === 1'b1 && flags_q.size() > 0) begin
+      check = flags_q.pop_front();
+      what = check.error ? "with a parity error (drop and mirror forced)" : "without a parity error (drop and mirror as written)";
+      if (hv_out_data[8*CTX_BYTE_FLAGS +: 8] !== check.flags)
+        report_mismatch("clk cycle", cycle, $sformatf("byte 68 of mirror vector %0d %s", check.n, what), $sformatf("%h", check.flags),
+                        $sformatf("%h", hv_out_data[8*CTX_BYTE_FLAGS +: 8]));
+      if (hv_out_parity[CTX_BYTE_FLAGS] !== ^check.flags)
+        report_mismatch("clk cycle", cycle, $sformatf("hv_out_parity[68] of mirror vector %0d %s", check.n, what),
+                        $sformatf("%b", ^check.flags), $sformatf("%b", hv_out_parity[CTX_BYTE_FLAGS]));
+      flags_checked++;
+    end
+  end
+
+  // A slot that writes bits 1:0 of byte 68 from bits 1:0 of vector byte source, through result byte j
+  function automatic action_t flags_writer(int source, logic [5:0] pred);
+    int j = below(4);
+    action_t action = make_action(6'd19, random_select(), random_select(), random_select(), random_select(),
+                                  random_select(), random_select(), random_select(), random_select(),
+                                  7'(CTX_BYTE_FLAGS - j), 4'(1 << j), pred);
+    action[ACT_B_SEL + 7*j +: 7] = 7'(source);
+    return action;
+  endfunction
+
+  // Runs alone from power-up, or after another test on a drained pipe
+  task automatic test_mirror(bit after_other);
+    localparam int COUNT = 480;
+    int checked = flags_checked;
+    int forced_seen = 0;
+    int kept_seen = 0;
+    int out_before;
+    if (after_other) begin
+      traffic_mode = TRAFFIC_OFF;
+      drain_pipe();
+    end else power_up(1'b0, 1'b1);
+    for (int k = 0; k < TILES; k++) host_write(k, 0, random32() | 32'((1 << SLOTS) - 1));
+    host_status(3'b011, 3'b111);
+    host_release();
+
+    // Byte 68 at the east edge, with and without a parity error, under slots that write drop and
+    // mirror. Bytes 0 to 7 are sources of the flag writes and no slot writes them; the other slots
+    // keep to bytes 8 to 59 and the predicates. From vector COUNT / 2 on, "never" slots above the
+    // flag writers write other values into byte 68 too, which must not land.
+    out_before = vectors_out;
+    for (int n = 0; n < COUNT; n++) begin
+      stim_t stim;
+      int kind = n % 6;
+      int flip;
+      bit error;
+      logic [7:0] flags;
+      stim.data = biased_vector();
+      case (kind)
+        0: stim.data[8*CTX_BYTE_FLAGS + FLAG_BIT_PARITY] = 1'b0;
+        1: begin
+          // No error, drop and mirror set on the way in
+          stim.data[8*CTX_BYTE_FLAGS + FLAG_BIT_PARITY] = 1'b0;
+          stim.data[8*CTX_BYTE_FLAGS +: 2] = 2'b11;
+        end
+        3: stim.data[8*CTX_BYTE_FLAGS + FLAG_BIT_PARITY] = 1'b1;
+        default: ;
+      endcase
+      if (n % 12 >= 6) stim.data[8*CTX_BYTE_FLAGS +: 2] = (kind == 1) ? 2'b11 : 2'b00;
+      stim.parity = parity_of(stim.data);
+      flip = below(BYTES);
+      case (kind)
+        2: stim.parity[flip] = ~stim.parity[flip];
+        4: stim.parity[CTX_BYTE_FLAGS] = ~stim.parity[CTX_BYTE_FLAGS];
+        5: stim.parity = ~stim.parity;
+        default: ;
+      endcase
+
+      // Ingress
+      flags = stim.data[8*CTX_BYTE_FLAGS +: 8];
+      if (stim.parity != parity_of(stim.data)) flags |= 8'h05;
+      error = flags[FLAG_BIT_PARITY];
+
+      for (int k = 0; k < TILES; k++) begin
+        actions_t actions;
+        int writer = -1;
+        for (int s = 0; s < SLOTS; s++) begin
+          action_t action = random_action();
+          action[ACT_DEST +: 7] = 7'(8 + below(49));
+          // No never slot in the first half, which checks the egress alone
+          if (n < COUNT / 2 && action[ACT_PRED + 5]) action[ACT_PRED + 4] = 1'b0;
+          actions[ACT_BITS*s +: ACT_BITS] = action;
+        end
+        // A flag writer in about half the tiles, more often in the last ones
+        if (below(8) < 3 + k / 2) begin
+          writer = below(SLOTS);
+          actions[ACT_BITS*writer +: ACT_BITS] = flags_writer(k, always_pred_top(below(16)));
+          flags[1:0] = stim.data[8*k +: 2];
+        end
+        if (n >= COUNT / 2 && below(2) == 0 && writer < SLOTS - 1) begin
+          // A never slot above, from a source byte that differs in bits 1:0 where one does
+          int never_slot = writer + 1 + below(SLOTS - 1 - writer);
+          int source = below(8);
+          for (int m = 0; m < 8; m++) if (stim.data[8*m +: 2] != flags[1:0]) source = m;
+          actions[ACT_BITS*never_slot +: ACT_BITS] = flags_writer(source, {2'b11, 4'(below(16))});
+        end
+        stim.actions[k] = actions;
+      end
+
+      // Egress
+      if (error && flags[FLAG_BIT_MIRROR] == 1'b0) forced_seen++;
+      if (!error && flags[FLAG_BIT_MIRROR] == 1'b1) kept_seen++;
+      if (flags[FLAG_BIT_PARITY]) flags[1:0] = 2'b11;
+      stim_q.push_back(stim);
+      flags_q.push_back('{n: n, error: error, flags: flags});
+    end
+    traffic_mode = TRAFFIC_QUEUE;
+    while (stim_q.size() > 0) @(posedge clk);
+    drain_pipe();
+    traffic_mode = TRAFFIC_OFF;
+    if (flags_q.size() != 0)
+      report_mismatch("clk cycle", cycle, "mirror vectors still to leave", "0", $sformatf("%0d", flags_q.size()));
+    if (vectors_out - out_before != COUNT)
+      report_mismatch("clk cycle", cycle, "mirror vectors out", $sformatf("%0d", COUNT), $sformatf("%0d", vectors_out - out_before));
+    $display("[%0t] top: mirror, %0d vectors with byte 68 checked at the east edge, %0d with a parity error and mirror clear before the egress, %0d without and mirror set",
+             $realtime, flags_checked - checked, forced_seen, kept_seen);
+    // The stimulus must reach both cases often
+    if (forced_seen < COUNT / 8 || kept_seen < COUNT / 8)
+      report_mismatch("clk cycle", cycle, "mirror vectors whose mirror the egress must force, and that keep a written one",
+                      $sformatf(">= %0d each", COUNT / 8), $sformatf("%0d and %0d", forced_seen, kept_seen));
+
+    // Random traffic with many parity errors, against the reference
+    traffic_mode = TRAFFIC_RANDOM;
+    parity_error_rate = 30;
+    traffic_for(1200);
+    traffic_mode = TRAFFIC_OFF;
+    drain_pipe();
+    parity_error_rate = 0;
+    $display("[%0t] top: mirror, random traffic with parity errors done, %0d vectors out", $realtime, vectors_out);
+  endtask
+
+  function automatic logic [5:0] always_pred_top(int low);
+    return {2'b10, 4'(low)};
+  endfunction
+
   // Power virus
   task automatic test_workload();
     int count = 4000;
@@ -1731,7 +1907,7 @@
     $display("[%0t] top: test %s seed %0d, clk %0.3f ns, ring_clk %0.1f ns", $realtime, test_name, seed, period_ns,
              RING_PERIOD_NS);
 
-    // A list such as parity,add1c runs ADD1C after the first test
+    // A list such as parity,add1c runs ADD1C after the first test, and parity,add1c,mirror the mirror test after it
     first_test = test_name;
     foreach (test_name[i])
       if (test_name[i] == ",") begin
@@ -1752,15 +1928,30 @@
       "both_reset": test_both_reset();
       "workload": test_workload();
       "add1c": test_add1c(1'b0);
+      "mirror": test_mirror(1'b0);
       default: begin
         $display("BENCH FAIL unknown test %s", test_name);
         $finish;
       end
     endcase
-    if (later_test == "add1c") test_add1c(1'b1);
-    else if (later_test != "") begin
-      $display("BENCH FAIL test %s cannot follow another test", later_test);
-      $finish;
+    // Each later test in the list runs after the one before it: add1c, then mirror
+    while (later_test != "") begin
+      string next;
+      int comma;
+      next = later_test;
+      comma = -1;
+      foreach (next[i]) if (comma < 0 && next[i] == ",") comma = i;
+      later_test = "";
+      if (comma >= 0) begin
+        later_test = next.substr(comma + 1, next.len() - 1);
+        next = next.substr(0, comma - 1);
+      end
+      if (next == "add1c") test_add1c(1'b1);
+      else if (next == "mirror") test_mirror(1'b1);
+      else begin
+        $display("BENCH FAIL test %s cannot follow another test", next);
+        $finish;
+      end
     end
 
     traffic_mode = TRAFFIC_OFF;
diff -ruN a/tb/hvx_ref_pkg.sv b/tb/hvx_ref_pkg.sv
--- a/tb/hvx_ref_pkg.sv
+++ b/tb/hvx_ref_pkg.sv
@@ -10,6 +10,9 @@
 
   localparam int BYTE_FLAGS = CTX_BYTE_FLAGS;
 
+  // Predicate select bit 4 with bit 5 set: 0 always, 1 never (release 1.4)
+  localparam int REF_PRED_NEVER_BIT = 4;
+
   // Field access
   function automatic logic [7:0] byte_of(vector_t vector, int index);
     return vector[8*index +: 8];
@@ -159,6 +162,16 @@
     endcase
   endfunction
 
+  // Whether a slot acts, from its predicate select, the predicates of the vector as it entered the
+  // tile and its enable bit. Bit 5 = 1 with bit 4 = 0 is always and with bit 4 = 1 never, with
+  // bits 3:0 ignored; bit 5 = 0 reads p[bits 3:0], inverted when bit 4 is 1.
+  function automatic logic slot_acts(logic [5:0] pred_sel, logic [15:0] pred_in, logic enable);
+    logic acts;
+    if (pred_sel[PRED_ALWAYS_BIT]) acts = !pred_sel[REF_PRED_NEVER_BIT];
+    else acts = pred_in[pred_sel[3:0]] ^ pred_sel[PRED_INVERT_BIT];
+    return acts & enable;
+  endfunction
+
   // Apply one tile
   function automatic vector_t tile_step(vector_t vector, actions_t actions, words_t words);
     vector_t result = vector;
@@ -174,9 +187,7 @@
       int kind;
 
       // Slot enable and predicate
-      if (pred_sel[PRED_ALWAYS_BIT]) acts = 1'b1;
-      else acts = pred_in[pred_sel[3:0]] ^ pred_sel[PRED_INVERT_BIT];
-      acts = acts & words[0][s];
+      acts = slot_acts(pred_sel, pred_in, words[0][s]);
       if (acts !== 1'b1) continue;
 
       // Operands
@@ -216,9 +227,13 @@
     return vector;
   endfunction
 
-  // Egress forced drop
+  // Egress forced drop and mirror (release 1.4), so that the mirror session receives each corrupted
+  // vector; the output parity is taken afterwards, over the forced bits
   function automatic vector_t egress(vector_t vector);
-    if (vector[8*BYTE_FLAGS + FLAG_BIT_PARITY]) vector[8*BYTE_FLAGS + FLAG_BIT_DROP] = 1'b1;
+    if (vector[8*BYTE_FLAGS + FLAG_BIT_PARITY]) begin
+      vector[8*BYTE_FLAGS + FLAG_BIT_DROP] = 1'b1;
+      vector[8*BYTE_FLAGS + FLAG_BIT_MIRROR] = 1'b1;
+    end
     return vector;
   endfunction
 
diff -ruN a/tb/hvx_tile_tb.sv b/tb/hvx_tile_tb.sv
--- a/tb/hvx_tile_tb.sv
+++ b/tb/hvx_tile_tb.sv
@@ -427,12 +427,26 @@
     return {1'(random32()), 5'(1 + below(26))};
   endfunction
 
+  // Predicate selects drawn by random_action, by bits 5:4
+  int pred_drawn [4] = '{0, 0, 0, 0};
+
   function automatic action_t random_action();
-    return make_action(random_opcode(), random_select(), random_select(), random_select(), random_select(),
-                       random_select(), random_select(), random_select(), random_select(),
-                       random_dest(), 4'(random32()), (below(3) == 0) ? 6'h20 : 6'(random32()));
+    action_t action = make_action(random_opcode(), random_select(), random_select(), random_select(), random_select(),
+                                  random_select(), random_select(), random_select(), random_select(),
+                                  random_dest(), 4'(random32()), (below(3) == 0) ? 6'h20 : 6'(random32()));
+    pred_drawn[action[ACT_PRED + 4 +: 2]]++;
+    return action;
   endfunction
 
+  // The random mix must draw every value of predicate select bits 5:4, "never" (11) among them
+  task automatic check_pred_drawn(string label);
+    for (int v = 0; v < 4; v++)
+      if (pred_drawn[v] == 0)
+        report_mismatch(label, vectors_in, $sformatf("predicate selects drawn with bits 5:4 = %b", 2'(v)), "> 0", "0");
+    $display("[%0t] tile: %s drew predicate selects 0x %0d, 1x %0d, always %0d, never %0d", $realtime, label,
+             pred_drawn[0], pred_drawn[1], pred_drawn[2], pred_drawn[3]);
+  endtask
+
   function automatic actions_t random_slots();
     actions_t actions;
     for (int s = 0; s < SLOTS; s++) actions[ACT_BITS*s +: ACT_BITS] = random_action();
@@ -481,7 +495,7 @@
           actions[ACT_BITS*s +: ACT_BITS] = make_action(6'(op),
               7'(4*s), 7'(4*s+1), 7'(4*s+2), 7'(4*s+3),
               (op >= 32) ? 7'(word_index) : 7'(20+4*s), 7'(21+4*s), 7'(22+4*s), 7'(23+4*s),
-              7'(40+4*s), 4'hF, 6'h20 | 6'(random32() & 31));
+              7'(40+4*s), 4'hF, 6'h20 | 6'(random32() & 15));
         end
         send(data, actions);
         checked++;
@@ -617,6 +631,7 @@
       drain_vectors();
       $display("[%0t] tile: random round %0d done, %0d vectors out", $realtime, round, vectors_out);
     end
+    check_pred_drawn("random mix");
   endtask
 
   // Ring frames and resets
@@ -876,7 +891,7 @@
           end else begin
             // Word 0 reads as zero, so A comes back unchanged
             int word = (form == 1) ? 1 + i : 0;
-            action = add1c_action(1'b1, a_first, 0, dest, 4'hF, 6'h20 | 6'(random32()));
+            action = add1c_action(1'b1, a_first, 0, dest, 4'hF, 6'h20 | 6'(random32() & 15));
             action[ACT_B_SEL +: 7] = {2'(random32()), 5'(word)};
             action[ACT_B_SEL + 7 +: 21] = 21'(random32());
             expected = (form == 1) ? sum : a;
@@ -1012,7 +1027,293 @@
     $display("[%0t] tile: ADD1C random mix done, %0d vectors out", $realtime, vectors_out);
   endtask
 
+  // "Never" slots (release 1.4)
+  // A predicate select with bit 5 = 1 and bit 4 = 1 is "never": the slot writes no byte and no
+  // predicate, and squashes no lower slot. Bit 5 = 1 with bit 4 = 0 stays "always", and bits 3:0
+  // are ignored in both. The directed parts below give their expected vectors by hand, apart
+  // from the reference model; the random mix at the end uses the reference.
+  function automatic logic [5:0] never_pred(int low);
+    return {2'b11, 4'(low)};
+  endfunction
+
+  function automatic logic [5:0] always_pred(int low);
+    return {2'b10, 4'(low)};
+  endfunction
+
+  // Word in network order at a byte offset
+  function automatic logic [31:0] word_at(vector_t vector, int first);
+    return {vector[8*first +: 8], vector[8*(first + 1) +: 8], vector[8*(first + 2) +: 8], vector[8*(first + 3) +: 8]};
+  endfunction
+
+  // MOV of the four bytes from b_first
+  function automatic action_t mov_action(int b_first, int dest, logic [3:0] mask, logic [5:0] pred);
+    return make_action(6'd19, random_select(), random_select(), random_select(), random_select(),
+                       7'(b_first), 7'(b_first + 1), 7'(b_first + 2), 7'(b_first + 3), 7'(dest), mask, pred);
+  endfunction
+
+  // Compare of the words at a_first and b_first, on predicate bit_index
+  function automatic action_t compare_action(logic [4:0] op, int a_first, int b_first, int bit_index, logic [5:0] pred);
+    return make_action({1'b0, op}, 7'(a_first), 7'(a_first + 1), 7'(a_first + 2), 7'(a_first + 3),
+                       7'(b_first), 7'(b_first + 1), 7'(b_first + 2), 7'(b_first + 3), 7'(bit_index + 16 * below(8)),
+                       4'(random32()), pred);
+  endfunction
+
+  // A slot that writes nothing whether it acts or not: NOP or a reserved code, other fields random
+  function automatic action_t idle_action();
+    action_t action = random_action();
+    action[ACT_OPCODE +: 5] = (below(2) == 0) ? 5'd0 : 5'(27 + below(5));
+    return action;
+  endfunction
+
+  function automatic actions_t idle_slots();
+    actions_t actions;
+    for (int s = 0; s < SLOTS; s++) actions[ACT_BITS*s +: ACT_BITS] = idle_action();
+    return actions;
+  endfunction
+
+  // Any byte-writing operation in either form, with its destination, mask and predicate select
+  function automatic action_t writer_action(int dest, logic [3:0] mask, logic [5:0] pred);
+    action_t action = random_action();
+    case (below(3))
+      0: action[ACT_OPCODE +: 5] = 5'd19;
+      1: action[ACT_OPCODE +: 5] = 5'd26;
+      default: action[ACT_OPCODE +: 5] = 5'(1 + below(19));
+    endcase
+    action[ACT_DEST +: 7] = 7'(dest);
+    action[ACT_MASK +: 4] = mask;
+    action[ACT_PRED +: 6] = pred;
+    return action;
+  endfunction
+
+  function automatic vector_t set_predicate(vector_t vector, int bit_index, logic value);
+    vector[8*(CTX_BYTE_PRED_LO - bit_index / 8) + bit_index % 8] = value;
+    return vector;
+  endfunction
+
+  function automatic logic get_predicate(vector_t vector, int bit_index);
+    return vector[8*(CTX_BYTE_PRED_LO - bit_index / 8) + bit_index % 8];
+  endfunction
+
+  // Compare outcome, from the reference ALU, which release 1.4 leaves alone
+  function automatic logic compare_outcome(logic [4:0] op, vector_t vector, int a_first, int b_first);
+    int kind;
+    logic [31:0] result;
+    operate(op, word_at(vector, a_first), word_at(vector, b_first), kind, result);
+    return result[0];
+  endfunction
+
+  task automatic test_never();
+    words_t words = random_words(1'b1);
+    int sent_before;
+    configure(words);
+
+    // 1. A "never" slot on the bytes of a lower slot: the lower slot's write stands.
+    // The never slot is a MOV of the complement of the lower slot's word, so any write of
+    // it shows in every bit, even in bits 1:0 of byte 68, or another writing operation.
+    sent_before = vectors_sent;
+    for (int variant = 0; variant < 4; variant++)
+      for (int high = 1; high < SLOTS; high++)
+        for (int low = 0; low < high; low++)
+          for (int low_bits = 0; low_bits < 16; low_bits++) begin
+            vector_t data = biased_vector();
+            actions_t actions = idle_slots();
+            logic [5:0] low_pred;
+            logic [3:0] low_mask = (variant < 2) ? 4'hF : 4'(1 + below(15));
+            int dest;
+            int k = below(16);
+            case ((low_bits + variant) % 6)
+              0: dest = 68;
+              1: dest = 65 + below(3);
+              2: dest = 64;
+              3: dest = 69 + below(3);
+              default: dest = below(61);
+            endcase
+            for (int j = 0; j < 4; j++) data[8*(44 + j) +: 8] = ~data[8*(40 + j) +: 8];
+            // The lower slot acts by always, by p[k] or by not p[k]
+            case (variant % 3)
+              0: low_pred = always_pred(below(16));
+              1: begin
+                low_pred = {2'b00, 4'(k)};
+                data = set_predicate(data, k, 1'b1);
+              end
+              default: begin
+                low_pred = {2'b01, 4'(k)};
+                data = set_predicate(data, k, 1'b0);
+              end
+            endcase
+            actions[ACT_BITS*low +: ACT_BITS] = mov_action(40, dest, low_mask, low_pred);
+            actions[ACT_BITS*high +: ACT_BITS] = (variant == 3) ? writer_action(dest, 4'hF, never_pred(low_bits))
+                                                                : mov_action(44, dest, 4'hF, never_pred(low_bits));
+            send_expecting(data, actions, write_result(data, dest, low_mask, word_at(data, 40)));
+            throttle();
+          end
+    drain_vectors();
+    $display("[%0t] tile: never slots over a lower slot's bytes, %0d vectors", $realtime, vectors_sent - sent_before);
+
+    // 2. A "never" slot on the predicate bit of a lower compare, by a compare or a byte write, and a
+    // never compare on a predicate byte that a lower slot writes
+    sent_before = vectors_sent;
+    for (int variant = 0; variant < 3; variant++)
+      for (int high = 1; high < SLOTS; high++)
+        for (int low = 0; low < high; low++)
+          for (int bit_index = 0; bit_index < 16; bit_index++) begin
+            vector_t data = biased_vector();
+            vector_t expected;
+            actions_t actions = idle_slots();
+            logic [4:0] op = 5'(20 + below(6));
+            logic outcome;
+            int byte_index = CTX_BYTE_PRED_LO - bit_index / 8;
+            int j = below(4);
+            if (below(2) == 0) for (int i = 0; i < 4; i++) data[8*(4 + i) +: 8] = data[8*i +: 8];
+            outcome = compare_outcome(op, data, 0, 4);
+            data = set_predicate(data, bit_index, !outcome);
+            expected = set_predicate(data, bit_index, outcome);
+            actions[ACT_BITS*low +: ACT_BITS] = compare_action(op, 0, 4, bit_index, always_pred(below(16)));
+            if (variant == 0) begin
+              // NE of EQ and the like give the other outcome
+              logic [4:0] other = (op == 5'd20) ? 5'd21 : (op == 5'd21) ? 5'd20 : (op == 5'd22) ? 5'd23 : 5'(op);
+              if (op == 5'd22 || op == 5'd23 || op == 5'd24 || op == 5'd25) begin
+                // A < B against B <= A, swapped operands give the complement
+                other = (op == 5'd22) ? 5'd23 : (op == 5'd23) ? 5'd22 : (op == 5'd24) ? 5'd25 : 5'd24;
+                actions[ACT_BITS*high +: ACT_BITS] = compare_action(other, 4, 0, bit_index, never_pred(below(16)));
+              end else
+                actions[ACT_BITS*high +: ACT_BITS] = compare_action(other, 0, 4, bit_index, never_pred(below(16)));
+            end else if (variant == 1) begin
+              // A byte write of the predicate byte, with every bit against the expected byte
+              logic [7:0] against = ~expected[8*byte_index +: 8];
+              data[8*(48 + j) +: 8] = against;
+              expected[8*(48 + j) +: 8] = against;
+              actions[ACT_BITS*high +: ACT_BITS] = mov_action(48, byte_index - j, 4'(1 << j), never_pred(below(16)));
+            end else begin
+              // The lower slot writes the predicate byte, whose bit is against the never compare's outcome
+              logic [7:0] written = 8'(random32());
+              written[bit_index % 8] = !outcome;
+              data[8*(48 + j) +: 8] = written;
+              expected = data;
+              expected[8*byte_index +: 8] = written;
+              actions[ACT_BITS*low +: ACT_BITS] = mov_action(48, byte_index - j, 4'(1 << j), always_pred(below(16)));
+              actions[ACT_BITS*high +: ACT_BITS] = compare_action(op, 0, 4, bit_index, never_pred(below(16)));
+            end
+            send_expecting(data, actions, expected);
+            throttle();
+          end
+    drain_vectors();
+    $display("[%0t] tile: never slots over a lower compare's predicate bit, %0d vectors", $realtime, vectors_sent - sent_before);
+
+    // 3. A "never" compare writes no predicate; the same compare "always" writes it, and by p[k]
+    // as before. The predicate bit starts at the other outcome, so that a write shows.
+    sent_before = vectors_sent;
+    for (int s = 0; s < SLOTS; s++)
+      for (int bit_index = 0; bit_index < 16; bit_index++)
+        for (int variant = 0; variant < 3; variant++) begin
+          vector_t data = biased_vector();
+          actions_t actions = idle_slots();
+          logic [4:0] op = 5'(20 + below(6));
+          logic [5:0] pred;
+          logic outcome;
+          bit acts;
+          int k = (bit_index + 1 + below(15)) % 16;
+          if (below(3) == 0) for (int i = 0; i < 4; i++) data[8*(12 + i) +: 8] = data[8*(8 + i) +: 8];
+          outcome = compare_outcome(op, data, 8, 12);
+          data = set_predicate(data, bit_index, !outcome);
+          case (variant)
+            0: begin
+              pred = never_pred(bit_index);
+              acts = 1'b0;
+            end
+            1: begin
+              pred = always_pred(bit_index);
+              acts = 1'b1;
+            end
+            default: begin
+              pred = {1'b0, 1'(below(2)), 4'(k)};
+              acts = get_predicate(data, k) ^ pred[4];
+            end
+          endcase
+          actions[ACT_BITS*s +: ACT_BITS] = compare_action(op, 8, 12, bit_index, pred);
+          send_expecting(data, actions, acts ? set_predicate(data, bit_index, outcome) : data);
+          throttle();
+        end
+    drain_vectors();
+    $display("[%0t] tile: never, always and predicated compares alone, %0d vectors", $realtime, vectors_sent - sent_before);
+
+    // 4. "Always" acts whatever bits 3:0 say and whatever p[bits 3:0] holds; "never" writes nothing
+    sent_before = vectors_sent;
+    for (int s = 0; s < SLOTS; s++)
+      for (int low_bits = 0; low_bits < 16; low_bits++)
+        for (int variant = 0; variant < 4; variant++) begin
+          vector_t data = set_predicate(biased_vector(), low_bits, variant[0]);
+          actions_t actions = idle_slots();
+          int dest = (variant < 2) ? below(61) : 64 + below(8);
+          logic [3:0] mask = 4'(1 + below(15));
+          bit never = (low_bits + s) % 4 == 3;
+          actions[ACT_BITS*s +: ACT_BITS] = mov_action(40, dest, mask, never ? never_pred(low_bits) : always_pred(low_bits));
+          for (int j = 0; j < 4; j++) data[8*(40 + j) +: 8] = ~data[8*(dest + j < BYTES ? dest + j : 0) +: 8];
+          send_expecting(data, actions, never ? data : write_result(data, dest, mask, word_at(data, 40)));
+          throttle();
+        end
+    drain_vectors();
+    $display("[%0t] tile: always and never alone in each slot, %0d vectors", $realtime, vectors_sent - sent_before);
+
+    // 5. Every slot on the same bytes, each always, never, or on a predicate: the highest acting
+    // slot wins, and a vector whose slots are all never leaves as it came
+    sent_before = vectors_sent;
+    for (int n = 0; n < 800; n++) begin
+      vector_t data = biased_vector();
+      vector_t expected;
+      actions_t actions;
+      int dest;
+      logic [3:0] mask = (below(2) == 0) ? 4'hF : 4'(1 + below(15));
+      case (below(4))
+        0: dest = 64 + below(8);
+        1: dest = 68;
+        default: dest = 20 + below(41);
+      endcase
+      expected = data;
+      for (int s = 0; s < SLOTS; s++) begin
+        logic [5:0] pred;
+        bit acts;
+        int k = below(16);
+        case ((n < 100) ? 3 : below(5))
+          0: pred = always_pred(below(16));
+          1, 2: pred = {1'b0, 1'(below(2)), 4'(k)};
+          default: pred = never_pred(below(16));
+        endcase
+        acts = pred[5] ? !pred[4] : (get_predicate(data, k) ^ pred[4]);
+        actions[ACT_BITS*s +: ACT_BITS] = mov_action(4 * s, dest, mask, pred);
+        if (acts) expected = write_result(data, dest, mask, word_at(data, 4 * s));
+      end
+      // A write of the predicate bytes changes what a later slot's predicate reads in no case,
+      // since all slots read the vector as it entered the tile.
+      send_expecting(data, actions, expected);
+      throttle();
+    end
+    drain_vectors();
+    $display("[%0t] tile: every slot on the same bytes, %0d vectors", $realtime, vectors_sent - sent_before);
+
+    // 6. Random mix with never slots, near the context word and anywhere, checked by the reference
+    pred_drawn = '{0, 0, 0, 0};
+    for (int round = 0; round < 2; round++) begin
+      configure(random_words(round == 0));
+      for (int trial = 0; trial < 1500; trial++) begin
+        actions_t actions = random_slots();
+        for (int s = 0; s < SLOTS; s++) begin
+          if (below(3) == 0) actions[ACT_BITS*s + ACT_PRED +: 6] = never_pred(below(16));
+          if (below(2) == 0) actions[ACT_BITS*s + ACT_DEST +: 7] = 7'(60 + below(12));
+        end
+        if (below(8) == 0) send_gap();
+        send(biased_vector(), actions);
+        throttle();
+      end
+      drain_vectors();
+    end
+    check_pred_drawn("never mix");
+    $display("[%0t] tile: never random mix done, %0d vectors out", $realtime, vectors_out);
+  endtask
+
   // Power virus
+  // Every slot must act on every vector of the workload: predicate select bits 5:4 are 10
+  // (always) and never 11, which is "never" from release 1.4, and every slot is enabled.
   task automatic test_workload();
     words_t words = random_words(1'b1);
     vector_t data = random_vector();
@@ -1026,8 +1327,12 @@
         actions[ACT_BITS*s +: ACT_BITS] = make_action({1'(random32()), 5'(1 + below(26))},
             7'(below(72)), 7'(below(72)), 7'(below(72)), 7'(below(72)),
             7'(below(72)), 7'(below(72)), 7'(below(72)), 7'(below(72)),
-            7'(below(72)), 4'hF, 6'h20 | 6'(random32() & 31));
+            7'(below(72)), 4'hF, 6'h20 | 6'(random32() & 15));
       data = ~data;
+      for (int s = 0; s < SLOTS; s++)
+        if (slot_acts(actions[ACT_BITS*s + ACT_PRED +: 6], predicates_of(data), cfg_model[0][s]) !== 1'b1)
+          report_mismatch("workload vector", n, $sformatf("slot %0d acts (predicate select %h, enables %h)", s,
+                          actions[ACT_BITS*s + ACT_PRED +: 6], cfg_model[0][SLOTS-1:0]), "1", "0");
       send(data, actions);
       throttle();
       if (n % 1000 == 999) $display("[%0t] tile: workload %0d vectors sent", $realtime, n + 1);
@@ -1035,6 +1340,10 @@
     drain_vectors();
     if (vectors_out != count)
       report_mismatch("clk cycle", cycle, "vectors out", $sformatf("%0d", count), $sformatf("%0d", vectors_out));
+    // A vector in every cycle, so every slot acts on every cycle of the workload
+    if (last_out_cycle - first_out_cycle + 1 != count)
+      report_mismatch("clk cycle", cycle, "cycles from the first workload vector out to the last", $sformatf("%0d", count),
+                      $sformatf("%0d", last_out_cycle - first_out_cycle + 1));
     $display("FIGURE vectors_per_cycle %0.4f", real'(vectors_out) / real'(last_out_cycle - first_out_cycle + 1));
     // Every stage holds a virus vector from the first one out to the last one in.
     $display("FIGURE virus_from_ns %0.3f", first_out_ns);
@@ -1132,6 +1441,7 @@
       "cases": test_cases();
       "workload": test_workload();
       "add1c": test_add1c();
+      "never": test_never();
       default: begin
         $display("BENCH FAIL unknown test %s", test_name);
         $finish;
