diff -ru a/rtl/bank/drain_picker.sv b/rtl/bank/drain_picker.sv
--- a/rtl/bank/drain_picker.sv
+++ b/rtl/bank/drain_picker.sv
@@ -20,6 +20,7 @@
   localparam int GROUP_SLOTS = SLOTS / GROUPS;
   localparam int OFFSET_BITS = SLOT_BITS - GROUP_BITS;
   localparam int HOLD_WAIT = 16;
+  localparam int HOLD_GAP = 16;
 
   logic                   full_pick_valid;
   logic [SLOT_BITS-1:0]   full_pick_slot;
@@ -46,6 +47,7 @@
   logic [3:0]             wait_count;
   logic                   hold_pending;
   logic                   hold_raise;
+  logic [3:0]             hold_gap;
 
   function automatic logic [OFFSET_BITS-1:0] first_offset(input logic [GROUP_SLOTS-1:0] vector);
     logic [GROUP_SLOTS-1:0] below;
@@ -149,7 +151,19 @@
   assign issue_slot = issue_partial ? partial_pick_slot : full_pick_slot;
 
   // hold request for a partial line kept from the mask macro
-  assign hold_raise = partial_pick_valid & ~issue_partial & (wait_count == 4'(HOLD_WAIT - 1)) & ~hold_pending;
+  assign hold_raise = partial_pick_valid & ~issue_partial & (wait_count == 4'(HOLD_WAIT - 1)) & ~hold_pending
+                      & (hold_gap == 4'd0);
+
+  // two hold requests at least HOLD_GAP cycles apart, so a missed bubble does not cost the input another at once
+  always_ff @(posedge clk) begin
+    if (reset) begin
+      hold_gap <= 4'd0;
+    end else if (hold_raise) begin
+      hold_gap <= 4'(HOLD_GAP - 1);
+    end else if (hold_gap != 4'd0) begin
+      hold_gap <= hold_gap - 4'd1;
+    end
+  end
 
   always_ff @(posedge clk) begin
     if (reset) begin
