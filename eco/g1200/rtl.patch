diff -ru a/rtl/top/pool_gather.sv b/rtl/top/pool_gather.sv
--- a/rtl/top/pool_gather.sv
+++ b/rtl/top/pool_gather.sv
@@ -148,20 +148,37 @@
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
