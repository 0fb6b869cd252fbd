diff -ru a/rtl/top/pool_gather.sv b/rtl/top/pool_gather.sv
--- a/rtl/top/pool_gather.sv
+++ b/rtl/top/pool_gather.sv
@@ -45,6 +45,10 @@
   logic [1:0]   beat_select;
   logic [3:0]   release_head;
   logic         data_clk;
+  (* keep *) logic [3:0] bag_read_if_ready;
+  (* keep *) logic [3:0] bag_read_if_held;
+  (* keep *) logic [3:0] release_if_ready;
+  (* keep *) logic [3:0] release_if_held;
 
   assign result_data[0] = result_data_0;
   assign result_data[1] = result_data_1;
@@ -108,7 +112,7 @@
       bag_popped <= 1'b0;
     end else begin
       bag_write_ptr <= bag_write_ptr + 4'(bag_push);
-      bag_read_ptr <= bag_read_ptr + 4'(start);
+      bag_read_ptr <= pool_ready ? bag_read_if_ready : bag_read_if_held;
       bag_popped <= start;
     end
   end
@@ -118,8 +122,8 @@
   // the next bag once beat 3 is loaded. The beat after 3 is beat 0 of the next
   // bag, which keeps pool_ready off the data select.
   // pool_ready comes from the far west edge and is the last input here, so each decision that
-  // it takes part in is written as its choice between two terms of registers alone: start and
-  // load keep it one gate from their loads, the data clock gate and the bag pointers.
+  // it takes part in is written as its choice between two terms of registers alone. In the
+  // 1.2 GHz grade the data clock gate no longer sees it, and the registers below choose by it.
   assign advance = pool_valid & pool_ready;
   assign start_if_held = ~pool_valid & (&head_valid);
   assign start_if_ready = (~pool_valid | (pool_beat == 2'd3)) & (&head_valid);
@@ -128,10 +132,19 @@
   assign load = pool_ready ? load_if_ready : start_if_held;
   assign beat_select = pool_valid ? pool_beat + 2'd1 : 2'd0;
 
+  // 1.2 GHz grade: the bag pointer's increment and the head releases are built for either value
+  // of pool_ready from registers alone, and pool_ready picks one (kept nets, which synthesis
+  // would otherwise merge back into one chain behind pool_ready).
+  assign bag_read_if_ready = bag_read_ptr + 4'(start_if_ready);
+  assign bag_read_if_held = bag_read_ptr + 4'(start_if_held);
+
   for (genvar p = 0; p < 4; p++) begin : g_release
-    assign release_head[p] = load & (beat_select == 2'(p));
+    assign release_if_ready[p] = load_if_ready & (beat_select == 2'(p));
+    assign release_if_held[p] = start_if_held & (beat_select == 2'(p));
   end
 
+  assign release_head = pool_ready ? release_if_ready : release_if_held;
+
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       pool_valid <= 1'b0;
@@ -148,20 +161,37 @@
     end
   end
 
+  // 1.2 GHz grade: pool_ready is off the data clock gate's enable. The gate opens in every cycle
+  // in which either value of pool_ready would load, and the register holds unless it loads, so
+  // it takes new data in exactly the cycles in which it did before. pool_ready then selects
+  // between two terms of registers alone at the data and bag registers' inputs.
+  logic         data_open;
+  logic [255:0] head_beat;
+  (* keep *) logic [255:0] data_if_ready;
+  (* keep *) logic [255:0] data_if_held;
+  (* keep *) logic [14:0]  bag_if_ready;
+  (* keep *) logic [14:0]  bag_if_held;
+
+  assign data_open = load_if_ready | start_if_held;
+  assign head_beat = head_data[beat_select];
+  assign data_if_ready = load_if_ready ? head_beat : pool_data;
+  assign data_if_held = start_if_held ? head_beat : pool_data;
+  assign bag_if_ready = start_if_ready ? bag_entry[bag_read_ptr] : pool_bag;
+  assign bag_if_held = start_if_held ? bag_entry[bag_read_ptr] : pool_bag;
+
   clock_gate u_data_gate (
       .clk        (clk),
-      .enable     (load),
+      .enable     (data_open),
       .test_enable(scan_en),
       .gated_clk  (data_clk)
   );
 
   always_ff @(posedge data_clk) begin
-    pool_data <= head_data[beat_select];
+    pool_data <= pool_ready ? data_if_ready : data_if_held;
   end
 
   always_ff @(posedge clk) begin
-    if (start)
-      pool_bag <= bag_entry[bag_read_ptr];
+    pool_bag <= pool_ready ? bag_if_ready : bag_if_held;
   end
 
 endmodule
