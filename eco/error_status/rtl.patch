diff -ru a/rtl/top/axi_write_master.sv b/rtl/top/axi_write_master.sv
--- a/rtl/top/axi_write_master.sv
+++ b/rtl/top/axi_write_master.sv
@@ -21,6 +21,7 @@
   output logic                     response_taken,
   output logic                     response_valid,
   output logic                     response_error,
+  output logic                     error_status,
 
   // address channel
   output logic                     m_axi_awvalid,
@@ -278,4 +279,13 @@
     end
   end
 
+  // any response other than OKAY since the last core reset
+  always_ff @(posedge clk) begin
+    if (core_reset) begin
+      error_status <= 1'b0;
+    end else if (response_valid & response_error) begin
+      error_status <= 1'b1;
+    end
+  end
+
 endmodule
diff -ru a/rtl/top/compactor.sv b/rtl/top/compactor.sv
--- a/rtl/top/compactor.sv
+++ b/rtl/top/compactor.sv
@@ -121,6 +121,7 @@
   logic                                response_taken;
   logic                                response_valid;
   logic                                response_error;
+  logic                                error_status;
   logic [WAVES-1:0]                    release_waves;
   logic                                release_error;
 
@@ -166,6 +167,7 @@
     .wave_bytes         (wave_bytes),
     .retire_event_valid (retire_event_valid),
     .retire_event_wave  (retire_event_wave),
+    .error_status       (error_status),
     .s_axil_awvalid     (s_axil_awvalid),
     .s_axil_awready     (s_axil_awready),
     .s_axil_awaddr      (s_axil_awaddr),
@@ -397,6 +399,7 @@
     .response_taken (response_taken),
     .response_valid (response_valid),
     .response_error (response_error),
+    .error_status   (error_status),
     .m_axi_awvalid  (m_axi_awvalid),
     .m_axi_awready  (m_axi_awready),
     .m_axi_awaddr   (m_axi_awaddr),
diff -ru a/rtl/top/front_end.sv b/rtl/top/front_end.sv
--- a/rtl/top/front_end.sv
+++ b/rtl/top/front_end.sv
@@ -33,6 +33,9 @@
   output logic [WAVES-1:0]                      wave_error,
   output logic [WAVES-1:0][31:0]                wave_bytes,
 
+  // write response status for the register read
+  input  logic                                  error_status,
+
   // AXI4-Lite slave
   input  logic                                  s_axil_awvalid,
   output logic                                  s_axil_awready,
@@ -204,6 +207,7 @@
     .layout_mask    (layout_mask),
     .layout_valid   (layout_valid),
     .dropped_count  (dropped_count),
+    .error_status   (error_status),
     .mask_write     (mask_write),
     .mask_index     (mask_index),
     .valid_write    (valid_write),
diff -ru a/rtl/top/lite_slave.sv b/rtl/top/lite_slave.sv
--- a/rtl/top/lite_slave.sv
+++ b/rtl/top/lite_slave.sv
@@ -27,6 +27,7 @@
   input  logic [LAYOUTS-1:0][PAYLOAD_BYTES-1:0] layout_mask,
   input  logic [LAYOUTS-1:0]                    layout_valid,
   input  logic [31:0]                           dropped_count,
+  input  logic                                  error_status,
 
   // register writes
   output logic                                  mask_write,
@@ -42,6 +43,7 @@
   // word offsets
   localparam logic [9:0] WORD_LAYOUT_VALID = 10'h010;
   localparam logic [9:0] WORD_DROPPED = 10'h011;
+  localparam logic [9:0] WORD_ERROR_STATUS = 10'h012;
 
   logic awready_q;
   logic wready_q;
@@ -111,11 +113,12 @@
     end
   end
 
-  // DROPPED is read-only, so a write to it is answered OKAY and ignored
+  // DROPPED and ERROR_STATUS are read-only, so a write to them is answered OKAY and ignored
   assign mask_write = commit & write_word[9:4] == 6'd0;
   assign mask_index = write_word[3:0];
   assign valid_write = commit & write_word == WORD_LAYOUT_VALID;
-  assign write_mapped = write_word[9:4] == 6'd0 || write_word == WORD_LAYOUT_VALID || write_word == WORD_DROPPED;
+  assign write_mapped = write_word[9:4] == 6'd0 || write_word == WORD_LAYOUT_VALID || write_word == WORD_DROPPED
+                        || write_word == WORD_ERROR_STATUS;
 
   always_ff @(posedge lite_clk) begin
     if (lite_reset) begin
@@ -139,6 +142,8 @@
       read_value = {16'd0, layout_valid};
     end else if (read_word == WORD_DROPPED) begin
       read_value = dropped_count;
+    end else if (read_word == WORD_ERROR_STATUS) begin
+      read_value = {31'd0, error_status};
     end else begin
       read_mapped = 1'b0;
     end
