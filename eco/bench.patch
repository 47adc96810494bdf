diff -ruN a/tb/bolson_hvx_tb.sv b/tb/bolson_hvx_tb.sv
--- a/tb/bolson_hvx_tb.sv
+++ b/tb/bolson_hvx_tb.sv
@@ -258,7 +258,7 @@
     logic [5:0] opcode;
     logic [6:0] b0 = random_select();
     if (below(8) == 0) opcode = 6'(random32());
-    else opcode = {1'(random32()), 5'(1 + below(25))};
+    else opcode = {1'(random32()), 5'(1 + below(26))};
     if (imm_only) begin
       opcode[OP_IMM_BIT] = 1'b1;
       b0 = 7'(imm_only_word);
@@ -278,7 +278,7 @@
   function automatic actions_t workload_slots();
     actions_t actions;
     for (int s = 0; s < SLOTS; s++) begin
-      logic [5:0] opcode = {1'(below(4) == 0), 5'(1 + below(25))};
+      logic [5:0] opcode = {1'(below(4) == 0), 5'(1 + below(26))};
       logic [6:0] b0 = opcode[OP_IMM_BIT] ? 7'(imm_pool[below(imm_pool.size())]) : 7'(below(72));
       actions[ACT_BITS*s +: ACT_BITS] = make_action(opcode,
           7'(below(72)), 7'(below(72)), 7'(below(72)), 7'(below(72)),
@@ -1351,6 +1351,246 @@
     $display("[%0t] top: both resets in test mode done, %0d vectors out", $realtime, vectors_out);
   endtask
 
+  // ADD1C checks at the east edge
+  // A check either compares the bytes under care, or checks the IPv4 header of the vector sent.
+  localparam int IPV4_BASE = 14;
+
+  typedef struct {
+    bit ipv4;
+    vector_t sent;
+    vector_t value;
+    vector_t care;
+  } edge_check_t;
+
+  edge_check_t edge_q [$];
+  int edge_checked = 0;
+
+  function automatic logic [15:0] ipv4_word(vector_t vector, int index);
+    return {vector[8*(IPV4_BASE + 2*index) +: 8], vector[8*(IPV4_BASE + 2*index + 1) +: 8]};
+  endfunction
+
+  // Sum every header word but the checksum, by folding
+  function automatic logic [15:0] ipv4_sum(vector_t vector);
+    logic [31:0] total = 0;
+    for (int i = 0; i < 10; i++) if (i != 5) total += 32'(ipv4_word(vector, i));
+    while (total > 32'hFFFF) total = (total & 32'hFFFF) + (total >> 16);
+    return total[15:0];
+  endfunction
+
+  function automatic vector_t set_ipv4_word(vector_t vector, int index, logic [15:0] value);
+    vector[8*(IPV4_BASE + 2*index) +: 16] = {value[7:0], value[15:8]};
+    return vector;
+  endfunction
+
+  task automatic check_ipv4(vector_t sent, vector_t received);
+    logic [7:0] ttl_in = sent[8*(IPV4_BASE + 8) +: 8];
+    logic [7:0] ttl_out = received[8*(IPV4_BASE + 8) +: 8];
+    logic [15:0] checksum = ipv4_word(received, 5);
+    for (int i = 0; i < 20; i++)
+      if (i != 8 && i != 10 && i != 11 && received[8*(IPV4_BASE + i) +: 8] !== sent[8*(IPV4_BASE + i) +: 8])
+        report_mismatch("IPv4 header", edge_checked, $sformatf("byte %0d", i), $sformatf("%h", sent[8*(IPV4_BASE + i) +: 8]),
+                        $sformatf("%h", received[8*(IPV4_BASE + i) +: 8]));
+    if (ttl_out !== ttl_in - 8'd1)
+      report_mismatch("IPv4 header", edge_checked, "TTL", $sformatf("%h", ttl_in - 8'd1), $sformatf("%h", ttl_out));
+    if (checksum !== ~ipv4_sum(received))
+      report_mismatch("IPv4 header", edge_checked, "checksum against a full recomputation", $sformatf("%h", ~ipv4_sum(received)),
+                      $sformatf("%h", checksum));
+  endtask
+
+  always @(negedge clk) begin
+    edge_check_t check;
+    if (hv_out_valid === 1'b1 && edge_q.size() > 0) begin
+      check = edge_q.pop_front();
+      if (check.ipv4) check_ipv4(check.sent, hv_out_data);
+      else if ((hv_out_data & check.care) !== (check.value & check.care))
+        report_mismatch("clk cycle", cycle, "ADD1C result bytes", $sformatf("%h", check.value & check.care),
+                        $sformatf("%h", hv_out_data & check.care));
+      edge_checked++;
+    end
+  end
+
+  function automatic vector_t care_word(vector_t care, int first, logic [3:0] mask);
+    for (int j = 0; j < 4; j++) if (mask[j]) care[8*(first + j) +: 8] = 8'hFF;
+    return care;
+  endfunction
+
+  function automatic action_t add1c_action(bit immediate, int a_first, int b_first, int dest, logic [3:0] mask,
+                                           logic [5:0] pred);
+    return make_action({immediate, 5'd26}, 7'(a_first), 7'(a_first + 1), 7'(a_first + 2), 7'(a_first + 3),
+                       7'(b_first), 7'(b_first + 1), 7'(b_first + 2), 7'(b_first + 3), 7'(dest), mask, pred);
+  endfunction
+
+  // Compare the reference model with the worked sums and with folding
+  task automatic check_add1c_reference();
+    int kind;
+    logic [31:0] a, b, sum, result;
+    for (int i = 0; i < ADD1C_PAIRS; i++) begin
+      add1c_pair(i, a, b, sum);
+      operate(5'd26, a, b, kind, result);
+      if (kind != 1 || result !== sum || folded_pair(b, a) !== sum)
+        report_mismatch("ADD1C pair", i, "reference and folded sums", $sformatf("%h", sum),
+                        $sformatf("%h and %h", result, folded_pair(b, a)));
+    end
+    for (int trial = 0; trial < 5000; trial++) begin
+      a = edge_value();
+      b = (below(2) == 0) ? ~a ^ 32'(below(2)) : random32();
+      operate(5'd26, a, b, kind, result);
+      if (result !== folded_pair(a, b))
+        report_mismatch("ADD1C trial", trial, $sformatf("reference sum of %h and %h", a, b), $sformatf("%h", folded_pair(a, b)),
+                        $sformatf("%h", result));
+    end
+  endtask
+
+  // Carries, forms, collisions and the context word in every tile
+  task automatic add1c_directed();
+    for (int n = 0; n < 448; n++) begin
+      stim_t stim;
+      edge_check_t check;
+      logic [31:0] a, b, sum;
+      int variant = n % 4;
+      add1c_pair((n / 4) % ADD1C_PAIRS, a, b, sum);
+      stim.data = place_word(place_word(biased_vector(), 0, a), 4, b);
+      stim.data[8*CTX_BYTE_FLAGS +: 8] = (n % 3 == 0) ? 8'hFC : (n % 3 == 1) ? 8'hA6 : 8'h00;
+      // Clear p3 so that a predicate on it fails
+      stim.data[8*CTX_BYTE_PRED_LO + 3] = 1'b0;
+      stim.parity = parity_of(stim.data);
+      check = '{ipv4: 1'b0, sent: stim.data, value: '0, care: '0};
+      for (int k = 0; k < TILES; k++) begin
+        actions_t actions = '0;
+        int main = (n / 4 + k) % SLOTS;
+        int other = (main + 1 + k % (SLOTS - 1)) % SLOTS;
+        int form = (n / 4 + k) % 3;
+        int dest = 8 + 4 * k;
+        logic [3:0] mask = 4'hF;
+        logic [31:0] result = sum;
+        action_t action;
+        if (variant == 2) begin
+          dest = 64 + k;
+          mask = 4'(1 + (n / 4 + k) % 15);
+        end
+        // Word 30 or 31 as B, or word 0, which reads as zero
+        action = add1c_action(form != 0, 0, 4, dest, mask, 6'h20);
+        if (form == 1) begin
+          logic [31:0] word = cfg_model[k][30 + k % 2];
+          action[ACT_B_SEL +: 7] = 7'(30 + k % 2);
+          result = folded_pair(a, word);
+        end else if (form == 2) begin
+          action[ACT_B_SEL +: 7] = 7'(32 * below(4));
+          result = a;
+        end
+        actions[ACT_BITS*main +: ACT_BITS] = action;
+        if (variant == 3) begin
+          actions = random_slots();
+          for (int s = 0; s < SLOTS; s++)
+            if (below(2) == 0) actions[ACT_BITS*s + ACT_OPCODE +: 5] = 5'd26;
+        end else begin
+          // A lower slot loses the bytes, a higher one takes its own
+          logic [3:0] other_mask = (other > main) ? 4'(1 + below(14)) : 4'hF;
+          actions[ACT_BITS*other +: ACT_BITS] = make_action((other > main) ? 6'd19 : 6'(1 + 25 * below(2)),
+              random_select(), random_select(), random_select(), random_select(),
+              7'(40 + below(20)), 7'(40 + below(20)), 7'(40 + below(20)), 7'(40 + below(20)), 7'(dest), other_mask, 6'h20);
+          if (variant == 1 && main != SLOTS - 1 && other != SLOTS - 1)
+            actions[ACT_BITS*(SLOTS-1) +: ACT_BITS] = add1c_action(1'b0, 4, 0, dest, 4'hF, 6'h03);
+          if (variant != 2) begin
+            check.value = place_word(check.value, dest, result);
+            check.care = care_word(check.care, dest, (other > main) ? ~other_mask : 4'hF);
+          end
+        end
+        stim.actions[k] = actions;
+      end
+      // No slot writes the protected bits of byte 68
+      check.value[8*CTX_BYTE_FLAGS + 2 +: 6] = stim.data[8*CTX_BYTE_FLAGS + 2 +: 6];
+      check.care[8*CTX_BYTE_FLAGS + 2 +: 6] = '1;
+      stim_q.push_back(stim);
+      edge_q.push_back(check);
+    end
+  endtask
+
+  // IPv4 TTL decrement in tile 2, and the checksum brought up to date in tiles 3 to 5
+  // The update is HC' = ~(~HC + ~m + m') over the word m that holds TTL and protocol.
+  task automatic add1c_ipv4();
+    localparam int TTL = IPV4_BASE + 8;
+    localparam int CHECKSUM = IPV4_BASE + 10;
+    for (int n = 0; n < 256; n++) begin
+      stim_t stim;
+      vector_t header = biased_vector();
+      header[8*IPV4_BASE +: 8] = 8'h45;
+      if (n < 16) header[8*TTL +: 8] = (n % 4 == 0) ? 8'h01 : (n % 4 == 1) ? 8'h00 : (n % 4 == 2) ? 8'hFF : 8'h40;
+      if (n % 16 == 5) begin
+        // Checksum 0000 on the way in
+        header = set_ipv4_word(header, 2, 16'h0);
+        header = set_ipv4_word(header, 2, ~ipv4_sum(header));
+      end else if (n % 16 == 9) begin
+        // Checksum 0000 on the way out
+        vector_t after = header;
+        after[8*TTL +: 8] = after[8*TTL +: 8] - 8'd1;
+        after = set_ipv4_word(after, 2, 16'h0);
+        header = set_ipv4_word(header, 2, ~ipv4_sum(after));
+      end
+      header = set_ipv4_word(header, 5, ~ipv4_sum(header));
+      stim.data = header;
+      stim.parity = parity_of(header);
+      for (int k = 0; k < TILES; k++) begin
+        // Keep the other slots off the header and the bytes that carry the sums
+        for (int s = 0; s < SLOTS; s++) begin
+          action_t action = random_action();
+          if (action[4:0] < 5'd20 || action[4:0] > 5'd25) action[ACT_DEST +: 7] = 7'(48 + below(13));
+          stim.actions[k][ACT_BITS*s +: ACT_BITS] = action;
+        end
+      end
+      stim.actions[2][ACT_BITS*(n % SLOTS) +: ACT_BITS] = make_action(6'h22, 7'd72, 7'd72, 7'd72, 7'(TTL),
+          7'(32 * below(4) + 1), random_select(), random_select(), random_select(), 7'(TTL - 3), 4'b1000, 6'h20);
+      stim.actions[2][ACT_BITS*((n + 1) % SLOTS) +: ACT_BITS] = make_action(6'h29, 7'(CHECKSUM), 7'(CHECKSUM + 1), 7'(TTL),
+          7'(TTL + 1), 7'd17, random_select(), random_select(), random_select(), 7'd40, 4'hF, 6'h20);
+      stim.actions[3][ACT_BITS*((n + 2) % SLOTS) +: ACT_BITS] = add1c_action(1'b0, 0, 0, 42, 4'b1100, 6'h20);
+      stim.actions[3][ACT_BITS*((n + 2) % SLOTS) + ACT_A_SEL +: 28] = {7'd41, 7'd40, 7'd72, 7'd72};
+      stim.actions[3][ACT_BITS*((n + 2) % SLOTS) + ACT_B_SEL +: 28] = {7'd43, 7'd42, 7'd72, 7'd72};
+      stim.actions[4][ACT_BITS*((n + 3) % SLOTS) +: ACT_BITS] = make_action(6'd26, 7'd44, 7'd45, 7'd72, 7'd72,
+          7'(TTL), 7'(TTL + 1), 7'd72, 7'd72, 7'd46, 4'b0011, 6'h20);
+      stim.actions[5][ACT_BITS*((n + 4) % SLOTS) +: ACT_BITS] = make_action(6'h29, 7'd46, 7'd47, 7'd72, 7'd72,
+          7'd17, random_select(), random_select(), random_select(), 7'(CHECKSUM), 4'b0011, 6'h20);
+      stim_q.push_back(stim);
+      edge_q.push_back('{ipv4: 1'b1, sent: header, value: '0, care: '0});
+    end
+  endtask
+
+  task automatic run_queue(string label);
+    int checked = edge_checked;
+    traffic_mode = TRAFFIC_QUEUE;
+    while (stim_q.size() > 0) @(posedge clk);
+    drain_pipe();
+    traffic_mode = TRAFFIC_OFF;
+    if (edge_q.size() != 0)
+      report_mismatch("clk cycle", cycle, {label, " vectors still to leave"}, "0", $sformatf("%0d", edge_q.size()));
+    $display("[%0t] top: %s done, %0d vectors checked at the east edge", $realtime, label, edge_checked - checked);
+  endtask
+
+  // Runs alone from power-up, or after another test on a drained pipe
+  task automatic test_add1c(bit after_other);
+    if (after_other) begin
+      traffic_mode = TRAFFIC_OFF;
+      drain_pipe();
+    end else power_up(1'b0, 1'b1);
+    check_add1c_reference();
+    $display("[%0t] top: ADD1C reference checked against worked and folded sums", $realtime);
+
+    // Immediates for the decrement, the complement and the sums
+    for (int k = 0; k < TILES; k++) begin
+      host_write(k, 0, random32() | 32'((1 << SLOTS) - 1));
+      host_write(k, 1, 32'h0000_0001);
+      host_write(k, 17, 32'hFFFF_FFFF);
+      host_write(k, 30, 32'h0001_FFFF);
+      host_write(k, 31, 32'h8000_8001);
+    end
+    host_status(3'b011, 3'b111);
+    host_release();
+
+    add1c_directed();
+    run_queue("ADD1C carries, forms and collisions");
+    add1c_ipv4();
+    run_queue("IPv4 TTL and incremental checksum");
+  endtask
+
   // Power virus
   task automatic test_workload();
     int count = 4000;
@@ -1474,6 +1714,9 @@
   end
 
   // Main
+  string first_test;
+  string later_test = "";
+
   initial begin
     void'($value$plusargs("test=%s", test_name));
     void'($value$plusargs("seed=%d", seed));
@@ -1488,7 +1731,15 @@
     $display("[%0t] top: test %s seed %0d, clk %0.3f ns, ring_clk %0.1f ns", $realtime, test_name, seed, period_ns,
              RING_PERIOD_NS);
 
-    case (test_name)
+    // A list such as parity,add1c runs ADD1C after the first test
+    first_test = test_name;
+    foreach (test_name[i])
+      if (test_name[i] == ",") begin
+        first_test = test_name.substr(0, i - 1);
+        later_test = test_name.substr(i + 1, test_name.len() - 1);
+        break;
+      end
+    case (first_test)
       "traffic": test_traffic();
       "parity": test_parity();
       "ring": test_ring();
@@ -1500,11 +1751,17 @@
       "ring_reset": test_ring_reset();
       "both_reset": test_both_reset();
       "workload": test_workload();
+      "add1c": test_add1c(1'b0);
       default: begin
         $display("BENCH FAIL unknown test %s", test_name);
         $finish;
       end
     endcase
+    if (later_test == "add1c") test_add1c(1'b1);
+    else if (later_test != "") begin
+      $display("BENCH FAIL test %s cannot follow another test", later_test);
+      $finish;
+    end
 
     traffic_mode = TRAFFIC_OFF;
     drain_pipe();
diff -ruN a/tb/hvx_ref_pkg.sv b/tb/hvx_ref_pkg.sv
--- a/tb/hvx_ref_pkg.sv
+++ b/tb/hvx_ref_pkg.sv
@@ -30,6 +30,12 @@
     return 8'h00;
   endfunction
 
+  // Put a word in network order at a byte offset
+  function automatic vector_t place_word(vector_t vector, int first, logic [31:0] value);
+    for (int j = 0; j < 4; j++) vector[8*(first + j) +: 8] = value[31-8*j -: 8];
+    return vector;
+  endfunction
+
   // Action word
   function automatic action_t make_action(logic [5:0] opcode, logic [6:0] a0, a1, a2, a3,
                                           logic [6:0] b0, b1, b2, b3, logic [6:0] dest,
@@ -50,6 +56,12 @@
     return sum[32] ? 32'h8000_0000 : 32'h7FFF_FFFF;
   endfunction
 
+  // One's complement sum of two halfwords
+  function automatic logic [15:0] ones_add16(logic [15:0] a, logic [15:0] b);
+    logic [16:0] sum = {1'b0, a} + {1'b0, b};
+    return sum[15:0] + 16'(sum[16]);
+  endfunction
+
   // Evaluate one operation
   // kind is 0 for no write, 1 for a byte write and 2 for a compare.
   function automatic void operate(logic [4:0] op, logic [31:0] a, logic [31:0] b,
@@ -106,10 +118,47 @@
         kind = 2;
         result = 32'($signed(a) <= $signed(b));
       end
+      5'd26: result = {ones_add16(a[31:16], b[31:16]), ones_add16(a[15:0], b[15:0])};
       default: kind = 0;
     endcase
   endfunction
 
+  // One's complement sums by folding a wide sum
+  function automatic logic [31:0] folded_pair(logic [31:0] a, logic [31:0] b);
+    logic [31:0] high = 32'(a[31:16]) + 32'(b[31:16]);
+    logic [31:0] low = 32'(a[15:0]) + 32'(b[15:0]);
+    while (high > 32'hFFFF) high = (high & 32'hFFFF) + (high >> 16);
+    while (low > 32'hFFFF) low = (low & 32'hFFFF) + (low >> 16);
+    return {high[15:0], low[15:0]};
+  endfunction
+
+  // ADD1C operands with their sums, worked by hand
+  localparam int ADD1C_PAIRS = 14;
+
+  function automatic void add1c_pair(int index, output logic [31:0] a, output logic [31:0] b,
+                                     output logic [31:0] sum);
+    case (index)
+      // Neither half carries, the low half alone, the high half alone, both
+      0: {a, b, sum} = {32'h1234_5678, 32'h1111_2222, 32'h2345_789A};
+      1: {a, b, sum} = {32'h1234_8000, 32'h1111_8001, 32'h2345_0002};
+      2: {a, b, sum} = {32'h8000_1234, 32'h8001_1111, 32'h0002_2345};
+      3: {a, b, sum} = {32'hFFFF_FFFF, 32'h0001_0001, 32'h0001_0001};
+      // FFFF + FFFF, 0001 + FFFF and 0000 + 0000 in both halves
+      4: {a, b, sum} = {32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF};
+      5: {a, b, sum} = {32'h0001_0001, 32'hFFFF_FFFF, 32'h0001_0001};
+      6: {a, b, sum} = {32'h0000_0000, 32'h0000_0000, 32'h0000_0000};
+      // Sums of exactly FFFF, which take no carry
+      7: {a, b, sum} = {32'hFFFF_0000, 32'h0000_FFFF, 32'hFFFF_FFFF};
+      8: {a, b, sum} = {32'h1234_EDCC, 32'hEDCB_1234, 32'hFFFF_0001};
+      // A carry next to a half at FFFF, which must not see it
+      9: {a, b, sum} = {32'hFFFF_8000, 32'h0000_8000, 32'hFFFF_0001};
+      10: {a, b, sum} = {32'h8000_FFFF, 32'h8000_0000, 32'h0001_FFFF};
+      11: {a, b, sum} = {32'h0000_FFFF, 32'h0000_0001, 32'h0000_0001};
+      12: {a, b, sum} = {32'h7FFF_8000, 32'h8000_7FFF, 32'hFFFF_FFFF};
+      default: {a, b, sum} = {32'h8000_8000, 32'h8000_8000, 32'h0001_0001};
+    endcase
+  endfunction
+
   // Apply one tile
   function automatic vector_t tile_step(vector_t vector, actions_t actions, words_t words);
     vector_t result = vector;
diff -ruN a/tb/hvx_tile_tb.sv b/tb/hvx_tile_tb.sv
--- a/tb/hvx_tile_tb.sv
+++ b/tb/hvx_tile_tb.sv
@@ -13,7 +13,7 @@
   localparam int NEVER = 2;
   localparam int MAX_ERRORS = 10;
   localparam int MAX_CASES = 8192;
-  localparam string CASE_FILES [2] = '{"tests/cases/tile_cases_a.hex", "tests/cases/tile_cases_b.hex"};
+  localparam string CASE_FILES [2] = '{"tile_cases_a.hex", "tile_cases_b.hex"};
 
   // Clocks
   real period_ns = 0.68;
@@ -424,7 +424,7 @@
 
   function automatic logic [5:0] random_opcode();
     if (below(8) == 0) return 6'(random32());
-    return {1'(random32()), 5'(1 + below(25))};
+    return {1'(random32()), 5'(1 + below(26))};
   endfunction
 
   function automatic action_t random_action();
@@ -794,8 +794,222 @@
 
   task automatic test_cases();
     string path;
+    string folder = "tests/cases";
+    void'($value$plusargs("case_dir=%s", folder));
     if ($value$plusargs("cases=%s", path)) run_case_file(path);
-    else foreach (CASE_FILES[i]) run_case_file(CASE_FILES[i]);
+    else foreach (CASE_FILES[i]) run_case_file({folder, "/", CASE_FILES[i]});
+  endtask
+
+  // Write a result as a byte-writing slot does
+  function automatic vector_t write_result(vector_t vector, int dest, logic [3:0] mask, logic [31:0] value);
+    for (int j = 0; j < 4; j++)
+      if (mask[j] && dest + j < BYTES) begin
+        if (dest + j == CTX_BYTE_FLAGS) vector[8*(dest + j) +: 2] = value[25-8*j -: 2];
+        else vector[8*(dest + j) +: 8] = value[31-8*j -: 8];
+      end
+    return vector;
+  endfunction
+
+  function automatic action_t add1c_action(bit immediate, int a_first, int b_first, int dest, logic [3:0] mask,
+                                           logic [5:0] pred);
+    return make_action({immediate, 5'd26}, 7'(a_first), 7'(a_first + 1), 7'(a_first + 2), 7'(a_first + 3),
+                       7'(b_first), 7'(b_first + 1), 7'(b_first + 2), 7'(b_first + 3), 7'(dest), mask, pred);
+  endfunction
+
+  // Compare the reference model with the worked sums and with folding
+  task automatic check_add1c_reference();
+    int kind;
+    logic [31:0] a, b, sum, result;
+    for (int i = 0; i < ADD1C_PAIRS; i++) begin
+      add1c_pair(i, a, b, sum);
+      for (int order = 0; order < 2; order++) begin
+        operate(5'd26, order ? b : a, order ? a : b, kind, result);
+        if (kind != 1 || result !== sum)
+          report_mismatch("ADD1C pair", i, "reference model sum", $sformatf("%h", sum), $sformatf("%h", result));
+        if (folded_pair(a, b) !== sum)
+          report_mismatch("ADD1C pair", i, "folded sum", $sformatf("%h", sum), $sformatf("%h", folded_pair(a, b)));
+      end
+    end
+    for (int trial = 0; trial < 20000; trial++) begin
+      a = (below(4) == 0) ? edge_value(below(16)) : random32();
+      b = (below(4) == 0) ? {a[15:0], a[31:16]} ^ 32'(below(3)) : random32();
+      operate(5'd26, a, b, kind, result);
+      if (result !== folded_pair(a, b))
+        report_mismatch("ADD1C trial", trial, $sformatf("reference sum of %h and %h", a, b),
+                        $sformatf("%h", folded_pair(a, b)), $sformatf("%h", result));
+    end
+    $display("[%0t] tile: ADD1C reference checked against worked and folded sums", $realtime);
+  endtask
+
+  task automatic test_add1c();
+    words_t words;
+    logic [31:0] a, b, sum;
+
+    check_add1c_reference();
+
+    // Keep the second operand of each pair as an immediate
+    for (int addr = 1; addr < CFG_WORDS; addr++) words[addr] = random32();
+    for (int i = 0; i < ADD1C_PAIRS; i++) begin
+      add1c_pair(i, a, b, sum);
+      words[1 + i] = b;
+    end
+    words[0] = random32() | 32'((1 << SLOTS) - 1);
+    configure(words);
+
+    // Each pair in each slot, in both forms
+    for (int i = 0; i < ADD1C_PAIRS; i++)
+      for (int s = 0; s < SLOTS; s++)
+        for (int form = 0; form < 3; form++) begin
+          vector_t data = biased_vector();
+          actions_t actions = '0;
+          int a_first = below(29);
+          int b_first = 32 + below(29);
+          int dest = below(61);
+          action_t action;
+          logic [31:0] expected;
+          add1c_pair(i, a, b, sum);
+          data = place_word(data, b_first, b);
+          data = place_word(data, a_first, a);
+          if (form == 0) begin
+            action = add1c_action(1'b0, a_first, b_first, dest, 4'hF, 6'h20);
+            expected = sum;
+          end else begin
+            // Word 0 reads as zero, so A comes back unchanged
+            int word = (form == 1) ? 1 + i : 0;
+            action = add1c_action(1'b1, a_first, 0, dest, 4'hF, 6'h20 | 6'(random32()));
+            action[ACT_B_SEL +: 7] = {2'(random32()), 5'(word)};
+            action[ACT_B_SEL + 7 +: 21] = 21'(random32());
+            expected = (form == 1) ? sum : a;
+          end
+          actions[ACT_BITS*s +: ACT_BITS] = action;
+          send_expecting(data, actions, write_result(data, dest, 4'hF, expected));
+          throttle();
+        end
+    drain_vectors();
+    $display("[%0t] tile: ADD1C pairs in every slot and form done, %0d vectors out", $realtime, vectors_out);
+
+    // Every slot at once
+    for (int n = 0; n < 200; n++) begin
+      vector_t data = biased_vector();
+      vector_t expected;
+      actions_t actions = '0;
+      for (int s = 0; s < SLOTS; s++) begin
+        add1c_pair((n + 3 * s) % ADD1C_PAIRS, a, b, sum);
+        data = place_word(place_word(data, 12 * s + 4, a), 12 * s + 8, b);
+        actions[ACT_BITS*s +: ACT_BITS] = add1c_action(1'b0, 12 * s + 4, 12 * s + 8, 12 * s, 4'hF, 6'h20);
+      end
+      expected = data;
+      for (int s = 0; s < SLOTS; s++) begin
+        add1c_pair((n + 3 * s) % ADD1C_PAIRS, a, b, sum);
+        expected = write_result(expected, 12 * s, 4'hF, sum);
+      end
+      send_expecting(data, actions, expected);
+      throttle();
+    end
+    drain_vectors();
+    $display("[%0t] tile: ADD1C in every slot at once done", $realtime);
+
+    // Masks and offsets at the context word
+    for (int dest = 60; dest < 76; dest++)
+      for (int mask = 0; mask < 16; mask++) begin
+        vector_t data = biased_vector();
+        actions_t actions = '0;
+        int s = (dest + mask) % SLOTS;
+        add1c_pair((dest * 16 + mask) % ADD1C_PAIRS, a, b, sum);
+        data[8*CTX_BYTE_FLAGS +: 8] = (mask % 4 == 0) ? 8'hFC : (mask % 4 == 1) ? 8'h00 : (mask % 4 == 2) ? 8'hA6 : 8'hFF;
+        data = place_word(place_word(data, 0, a), 8, b);
+        actions[ACT_BITS*s +: ACT_BITS] = add1c_action(1'b0, 0, 8, dest, 4'(mask), 6'h20);
+        send_expecting(data, actions, write_result(data, dest, 4'(mask), sum));
+        throttle();
+      end
+    drain_vectors();
+    $display("[%0t] tile: ADD1C masks and offsets 60 to 75 done", $realtime);
+
+    // Collisions, highest acting slot wins
+    for (int low = 0; low < SLOTS; low++)
+      for (int high = 0; high < SLOTS; high++)
+        for (int variant = 0; variant < 8; variant++) begin
+          vector_t data;
+          vector_t expected;
+          actions_t actions = '0;
+          logic [3:0] other_mask;
+          logic [31:0] other;
+          bit add1c_wins;
+          bit other_acts;
+          if (low == high) continue;
+          data = biased_vector();
+          add1c_pair((low * 8 + variant) % ADD1C_PAIRS, a, b, sum);
+          data = place_word(place_word(data, 0, a), 4, b);
+          other = data[8*40 +: 32];
+          other = {other[7:0], other[15:8], other[23:16], other[31:24]};
+          other_mask = 4'(1 + below(15));
+          // Clear p3 so that a predicate on it fails
+          data[8*CTX_BYTE_PRED_LO + 3] = 1'b0;
+          other_acts = (variant % 4 != 3);
+          actions[ACT_BITS*low +: ACT_BITS] = add1c_action(variant[0], 0, variant[0] ? 1 + ((low * 8 + variant) % ADD1C_PAIRS) : 4,
+                                                           20, 4'hF, (variant % 4 == 2) ? 6'h03 : 6'h20);
+          if (variant[0]) actions[ACT_BITS*low + ACT_B_SEL +: 7] = 7'(1 + ((low * 8 + variant) % ADD1C_PAIRS));
+          actions[ACT_BITS*high +: ACT_BITS] = make_action(6'd19, 7'd72, 7'd72, 7'd72, 7'd72, 7'd40, 7'd41, 7'd42, 7'd43,
+                                                           7'd20, other_mask, other_acts ? 6'h20 : 6'h03);
+          add1c_wins = (variant % 4 != 2);
+          expected = data;
+          if (low < high) begin
+            if (add1c_wins) expected = write_result(expected, 20, 4'hF, sum);
+            if (other_acts) expected = write_result(expected, 20, other_mask, other);
+          end else begin
+            if (other_acts) expected = write_result(expected, 20, other_mask, other);
+            if (add1c_wins) expected = write_result(expected, 20, 4'hF, sum);
+          end
+          send_expecting(data, actions, expected);
+          throttle();
+        end
+    for (int trial = 0; trial < 2000; trial++) begin
+      actions_t actions = random_slots();
+      int target = (trial % 3 == 0) ? 68 : (trial % 3 == 1) ? 71 : 66 + below(2);
+      for (int s = 0; s < SLOTS; s++)
+        if (below(2) == 0) begin
+          actions[ACT_BITS*s + ACT_OPCODE +: 5] = 5'd26;
+          actions[ACT_BITS*s + ACT_DEST +: 7] = 7'(target - below(4));
+        end
+      send(biased_vector(), actions);
+      throttle();
+    end
+    drain_vectors();
+    $display("[%0t] tile: ADD1C collisions done, %0d vectors out", $realtime, vectors_out);
+
+    // A disabled slot keeps its last action in its registers, and must write nothing with it
+    for (int s = 0; s < SLOTS; s++)
+      for (int kind = 0; kind < 2; kind++) begin
+        actions_t actions = '0;
+        write_word(0, 32'((1 << SLOTS) - 1));
+        if (kind == 0) actions[ACT_BITS*s +: ACT_BITS] = add1c_action(1'b0, 0, 4, 20, 4'hF, 6'h20);
+        else actions[ACT_BITS*s +: ACT_BITS] = make_action(6'd20, 7'd72, 7'd72, 7'd72, 7'd72, 7'd72, 7'd72, 7'd72, 7'd72,
+                                                          7'(5 + 16 * s), 4'h0, 6'h20);
+        send(place_word(biased_vector(), 0, 32'hFFFF_8000), actions);
+        write_word(0, 32'((1 << SLOTS) - 1) & ~32'(1 << s));
+        for (int n = 0; n < 20; n++) begin
+          vector_t data = biased_vector();
+          data[8*CTX_BYTE_PRED_LO + 5] = 1'b0;
+          actions = '0;
+          actions[ACT_BITS*s +: ACT_BITS] = random_action();
+          send(data, actions);
+        end
+      end
+    drain_vectors();
+    $display("[%0t] tile: disabled slots with a stale ADD1C or compare done", $realtime);
+
+    // Random mix, half of it ADD1C, under new words
+    configure(random_words(1'b1));
+    for (int trial = 0; trial < 3000; trial++) begin
+      actions_t actions = random_slots();
+      for (int s = 0; s < SLOTS; s++)
+        if (below(2) == 0) actions[ACT_BITS*s + ACT_OPCODE +: 5] = 5'd26;
+      if (below(6) == 0) send_gap();
+      send(biased_vector(), actions);
+      throttle();
+    end
+    drain_vectors();
+    $display("[%0t] tile: ADD1C random mix done, %0d vectors out", $realtime, vectors_out);
   endtask
 
   // Power virus
@@ -809,7 +1023,7 @@
     for (int n = 0; n < count; n++) begin
       actions_t actions;
       for (int s = 0; s < SLOTS; s++)
-        actions[ACT_BITS*s +: ACT_BITS] = make_action({1'(random32()), 5'(1 + below(25))},
+        actions[ACT_BITS*s +: ACT_BITS] = make_action({1'(random32()), 5'(1 + below(26))},
             7'(below(72)), 7'(below(72)), 7'(below(72)), 7'(below(72)),
             7'(below(72)), 7'(below(72)), 7'(below(72)), 7'(below(72)),
             7'(below(72)), 4'hF, 6'h20 | 6'(random32() & 31));
@@ -917,6 +1131,7 @@
       "test_mode_reset": test_test_mode_reset();
       "cases": test_cases();
       "workload": test_workload();
+      "add1c": test_add1c();
       default: begin
         $display("BENCH FAIL unknown test %s", test_name);
         $finish;
