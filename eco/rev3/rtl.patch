--- a/rtl/top/config_registers.sv
+++ b/rtl/top/config_registers.sv
@@ -23,6 +23,8 @@
     input  logic        stray_fill,
     input  logic        sweep_busy,
     input  logic        invalidate_busy,
+    input  logic        lookup_valid,     // lookup port, as the block sees it
+    input  logic        lookup_ready,
 
     output logic        slot0_valid,
     output logic [3:0]  slot0_table,
@@ -43,13 +45,14 @@
   localparam logic [15:0] ADDR_REPLAY_COUNT = 16'h0030;
   localparam logic [15:0] ADDR_NONRESIDENT_COUNT = 16'h0034;
   localparam logic [15:0] ADDR_MISS_LEVEL = 16'h0038;
-  localparam logic [31:0] ID_VALUE = 32'h454D4302;
+  localparam logic [31:0] ID_VALUE = 32'h454D4303;
 
   logic        request_sync;
   logic        perform;
   logic        perform_write;
   logic [31:0] read_value;
   logic        stray_flag;
+  logic        stall_flag;
   logic [31:0] lookup_count;
   logic [31:0] hit_count;
   logic [31:0] miss_count;
@@ -123,6 +126,18 @@
       stray_flag <= 1'b0;
   end
 
+  // LOOKUP STALL
+  // Set at every edge at which a lookup is offered and held off, outside reset; a stall in the
+  // same cycle as the clearing write leaves the flag set.
+  always_ff @(posedge clk) begin
+    if (!rst_n)
+      stall_flag <= 1'b0;
+    else if (lookup_valid & ~lookup_ready)
+      stall_flag <= 1'b1;
+    else if (perform_write & (address == ADDR_STATUS) & write_data[2])
+      stall_flag <= 1'b0;
+  end
+
   // COUNTERS
   always_ff @(posedge clk) begin
     if (!rst_n) begin
@@ -183,7 +198,7 @@
       ADDR_SLOT0: read_value = {slot0_valid, 27'b0, slot0_table};
       ADDR_SLOT1: read_value = {slot1_valid, 27'b0, slot1_table};
       ADDR_CONTROL: read_value = {31'b0, invalidate_busy};
-      ADDR_STATUS: read_value = {30'b0, sweep_busy, stray_flag};
+      ADDR_STATUS: read_value = {29'b0, stall_flag, sweep_busy, stray_flag};
       ADDR_LOOKUP_COUNT: read_value = lookup_count;
       ADDR_HIT_COUNT: read_value = hit_count;
       ADDR_MISS_COUNT: read_value = miss_count;
--- a/rtl/top/embedding_cache.sv
+++ b/rtl/top/embedding_cache.sv
@@ -584,6 +584,8 @@
       .stray_fill      (stray_fill),
       .sweep_busy      (sweep_busy),
       .invalidate_busy (invalidate_busy),
+      .lookup_valid    (lookup_valid),
+      .lookup_ready    (lookup_ready),
       .slot0_valid     (slot0_valid),
       .slot0_table     (slot0_table),
       .slot1_valid     (slot1_valid),
