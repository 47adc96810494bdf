diff -ruN a/tb/bolson_hvx_tb.sv b/tb/bolson_hvx_tb.sv
--- a/tb/bolson_hvx_tb.sv
+++ b/tb/bolson_hvx_tb.sv
@@ -559,6 +559,7 @@
   int rsp_count = 0;
   int abort_count = 0;
   bit outstanding = 1'b0;
+  int accept_count = 0;
   bit background_done = 1'b1;
   logic [1:0] req_op;
   int req_tile;
@@ -577,6 +578,7 @@
       if (outstanding)
         report_mismatch("ring_clk cycle", ring_cycle, "ring_req_ready with a request outstanding", "0", "1");
       outstanding = 1'b1;
+      accept_count++;
       req_op = ring_req_op;
       req_tile = int'(ring_req_tile);
       req_addr = int'(ring_req_addr);
@@ -790,8 +792,21 @@
     repeat (count) @(posedge ring_clk);
   endtask
 
-  task automatic wait_outstanding();
-    while (!outstanding) @(posedge ring_clk);
+  // Wait until the master takes the next request
+  // Count acceptances on the falling edge rather than poll the outstanding flag on the rising
+  // one. A status request is answered in the next cycle, so its flag can rise and fall between
+  // two polls, and a poll on the edge that sets it races the monitor.
+  task automatic wait_accepted();
+    int taken = accept_count;
+    int waited = 0;
+    while (accept_count == taken) begin
+      @(negedge ring_clk);
+      waited++;
+      if (waited == 2000) begin
+        report_mismatch("ring_clk cycle", ring_cycle, "request taken within 2000 cycles", "1", "0");
+        return;
+      end
+    end
   endtask
 
   task automatic wait_hold(logic level);
@@ -1009,7 +1024,7 @@
           background_done = 1'b1;
         end
       join_none
-      wait_outstanding();
+      wait_accepted();
       occupied = vectors_inside(cycle);
       $display("[%0t] top: release sent with %0d vectors inside", $realtime, occupied);
       if (occupied == 0) report_mismatch("clk cycle", cycle, "vectors inside when the release was sent", "> 0", "0");
@@ -1181,7 +1196,7 @@
           background_done = 1'b1;
         end
       join_none
-      wait_outstanding();
+      wait_accepted();
       core_reset_request = length;
       wait (background_done);
       clk_cycles(length + 60);
@@ -1198,7 +1213,7 @@
           background_done = 1'b1;
         end
       join_none
-      wait_outstanding();
+      wait_accepted();
       ring_cycles(2);
       core_reset_request = 16;
       violate = 1'b1;
@@ -1234,7 +1249,7 @@
           background_done = 1'b1;
         end
       join_none
-      wait_outstanding();
+      wait_accepted();
       ring_cycles(2);
       ring_reset_request = length;
       wait (background_done);
@@ -1274,7 +1289,7 @@
           background_done = 1'b1;
         end
       join_none
-      wait_outstanding();
+      wait_accepted();
       ring_cycles(1 + below(6));
       ring_reset_request = length;
       wait (background_done);
@@ -1295,7 +1310,7 @@
           background_done = 1'b1;
         end
       join_none
-      wait_outstanding();
+      wait_accepted();
       ring_cycles(1);
       ring_reset_request = length;
       wait (background_done);
@@ -1308,10 +1323,14 @@
   // Both resets at minimum length
   task automatic test_both_reset();
     logic [31:0] value;
+    int first_op;
     power_up(1'b0, 1'b1);
     traffic_mode = TRAFFIC_RANDOM;
+
+    // Take each request type into one of the four rounds
+    first_op = below(4);
     for (int round = 0; round < 4; round++) begin
-      int op = below(4);
+      int op = (first_op + round) % 4;
       traffic_lag = below(5);
       traffic_for(100 + below(200));
       if (round % 2 == 1) begin
@@ -1325,7 +1344,7 @@
           background_done = 1'b1;
         end
       join_none
-      wait_outstanding();
+      wait_accepted();
       ring_cycles(below(4));
       clk_cycles(below(8));
       core_reset_request = 16;
@@ -1342,8 +1361,8 @@
       host_release();
       traffic_for(300);
       host_status(3'b100, 3'b111);
-      $display("[%0t] top: both resets round %0d done, %0d vectors out, %0d discarded", $realtime, round, vectors_out,
-               vectors_discarded);
+      $display("[%0t] top: both resets round %0d after op %0d done, %0d vectors out, %0d discarded", $realtime, round, op,
+               vectors_out, vectors_discarded);
     end
 
     // Both resets in test mode
