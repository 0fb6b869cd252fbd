--- a/rtl/top/config_registers.sv
+++ b/rtl/top/config_registers.sv
@@ -18,6 +18,7 @@
     input  logic        hit_seen,
     input  logic        miss_seen,
     input  logic        merge_seen,
+    input  logic [15:0] merge_live,       // live miss-merge entries, stale or not
     input  logic [7:0]  status_replays,   // two bits from each partition
     input  logic        stray_fill,
     input  logic        sweep_busy,
@@ -41,7 +42,8 @@
   localparam logic [15:0] ADDR_MERGE_COUNT = 16'h002C;
   localparam logic [15:0] ADDR_REPLAY_COUNT = 16'h0030;
   localparam logic [15:0] ADDR_NONRESIDENT_COUNT = 16'h0034;
-  localparam logic [31:0] ID_VALUE = 32'h454D4301;
+  localparam logic [15:0] ADDR_MISS_LEVEL = 16'h0038;
+  localparam logic [31:0] ID_VALUE = 32'h454D4302;
 
   logic        request_sync;
   logic        perform;
@@ -56,6 +58,10 @@
   logic [31:0] nonresident_count;
   logic [7:0]  replays_seen;
   logic [3:0]  replay_sum;
+  logic [4:0]  live_sum;
+  logic [4:0]  live_count;
+  logic [4:0]  miss_live;
+  logic [4:0]  miss_peak;
 
   // HANDSHAKE
   // Address and data are stable from the cfg_clk edge that raised the request,
@@ -146,6 +152,30 @@
     end
   end
 
+  // MISS MERGE LEVEL
+  // The count of live entries is registered once beside the miss merge, and both fields load
+  // from that register at the same edge, so peak is never below live and equals it after a write.
+  always_comb begin
+    live_sum = '0;
+    for (int e = 0; e < 16; e++)
+      live_sum = live_sum + 5'(merge_live[e]);
+  end
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      live_count <= '0;
+      miss_live <= '0;
+      miss_peak <= '0;
+    end else begin
+      live_count <= live_sum;
+      miss_live <= live_count;
+      if (perform_write & (address == ADDR_MISS_LEVEL))
+        miss_peak <= live_count;
+      else if (live_count > miss_peak)
+        miss_peak <= live_count;
+    end
+  end
+
   // READS
   always_comb begin
     case (address)
@@ -160,6 +190,7 @@
       ADDR_MERGE_COUNT: read_value = merge_count;
       ADDR_REPLAY_COUNT: read_value = replay_count;
       ADDR_NONRESIDENT_COUNT: read_value = nonresident_count;
+      ADDR_MISS_LEVEL: read_value = {19'b0, miss_peak, 3'b0, miss_live};
       default: read_value = '0;
     endcase
   end
--- a/rtl/top/embedding_cache.sv
+++ b/rtl/top/embedding_cache.sv
@@ -251,6 +251,7 @@
   logic [3:0]   fill_entry;
   logic         miss_seen;
   logic         merge_seen;
+  logic [15:0]  merge_live;
 
   miss_merge u_miss_merge (
       .clk            (clk),
@@ -276,7 +277,8 @@
       .fill_entry     (fill_entry),
       .resolve_seen   (resolve_seen),
       .miss_seen      (miss_seen),
-      .merge_seen     (merge_seen)
+      .merge_seen     (merge_seen),
+      .live_entries   (merge_live)
   );
 
   // LOOKUP QUEUE
@@ -577,6 +579,7 @@
       .hit_seen        (hit_seen),
       .miss_seen       (miss_seen),
       .merge_seen      (merge_seen),
+      .merge_live      (merge_live),
       .status_replays  (status_replays),
       .stray_fill      (stray_fill),
       .sweep_busy      (sweep_busy),
--- a/rtl/top/miss_merge.sv
+++ b/rtl/top/miss_merge.sv
@@ -28,7 +28,8 @@
 
     output logic        resolve_seen, // enqueued lookup took no new entry
     output logic        miss_seen,
-    output logic        merge_seen
+    output logic        merge_seen,
+    output logic [15:0] live_entries
 );
 
   localparam int ENTRIES = 16;
@@ -204,4 +205,7 @@
   assign oldest_key = entry_key[oldest_entry];
   assign oldest_stale = entry_stale[oldest_entry];
 
+  // OCCUPANCY
+  assign live_entries = entry_live;
+
 endmodule
