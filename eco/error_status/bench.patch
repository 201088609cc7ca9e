diff -ru a/tb/compactor_model_pkg.sv b/tb/compactor_model_pkg.sv
--- a/tb/compactor_model_pkg.sv
+++ b/tb/compactor_model_pkg.sv
@@ -128,6 +128,12 @@
     logic [3:0]  strobe;
   } descriptor_event_t;
 
+  // a change of ERROR_STATUS bit 0 and the first lite edge whose read sees it
+  typedef struct {
+    longint      seen_from;
+    bit          value;
+  } status_change_t;
+
   // bytes that one record puts into one bank
   typedef struct {
     longint       serial;
@@ -167,6 +173,7 @@
     bit              response_error_may [int];
 
     int unsigned dropped;
+    status_change_t error_status_changes[$];
     longint      serial;
     longint      capture_cycle;
     int          core_resets;
@@ -261,12 +268,17 @@
       return (address < 12'h040 && address[1:0] == 2'b00) || address == 12'h040;
     endfunction
 
+    // DROPPED and ERROR_STATUS answer a write with OKAY and ignore it
+    function bit write_answered_okay(logic [11:0] address);
+      return register_writable(address) || address == 12'h044 || address == 12'h048;
+    endfunction
+
     function bit register_readable(logic [11:0] address);
-      return register_writable(address) || address == 12'h044;
+      return register_writable(address) || address == 12'h044 || address == 12'h048;
     endfunction
 
-    // expected read data and whether it can be judged
-    function bit read_register(logic [11:0] address, output logic [31:0] data);
+    // expected read data and whether it can be judged, for ERROR_STATUS at the edge of the AR handshake
+    function bit read_register(logic [11:0] address, output logic [31:0] data, input longint read_edge = -1);
       data = '0;
       if (address < 12'h040 && address[1:0] == 2'b00) begin
         data = layout_mask[address >> 2];
@@ -280,9 +292,50 @@
         data = dropped;
         return 1;
       end
+      if (address == 12'h048) begin
+        data = {31'h0, error_status_at(read_edge)};
+        return read_edge >= 0;
+      end
       return 1;
     endfunction
 
+    // ERROR_STATUS bit 0, as seen at the ports. A B handshake at edge h with a response other than OKAY is
+    // registered at h, sets the bit at h+1, and a read whose AR handshake is at h+2 or later returns it. rst_n
+    // sampled low at R1 clears the bit at R1+1, and reads from R1+2 on return 0. lite_rst_n leaves it alone.
+    function void write_response(longint cycle, logic [1:0] response);
+      if (response != 2'b00)
+        error_status_changes.push_back('{cycle + 2, 1'b1});
+    endfunction
+
+    function void clear_error_status(longint cycle);
+      error_status_changes.push_back('{cycle + 2, 1'b0});
+    endfunction
+
+    function bit error_status_at(longint read_edge);
+      bit value;
+      value = 0;
+      foreach (error_status_changes[i])
+        if (error_status_changes[i].seen_from <= read_edge)
+          value = error_status_changes[i].value;
+      return value;
+    endfunction
+
+    // 1 for a read one edge before the bit rises, 2 for a read at the edge from which it is seen set, else 0
+    function int error_status_edge(longint read_edge);
+      bit was_set;
+      was_set = 0;
+      foreach (error_status_changes[i]) begin
+        if (error_status_changes[i].value && !was_set) begin
+          if (error_status_changes[i].seen_from == read_edge + 1)
+            return 1;
+          if (error_status_changes[i].seen_from == read_edge)
+            return 2;
+        end
+        was_set = error_status_changes[i].value;
+      end
+      return 0;
+    endfunction
+
     // lite_rst_n clears every mask, count and valid bit
     function void lite_reset();
       layout_valid = '0;
diff -ru a/tb/compactor_tb.sv b/tb/compactor_tb.sv
--- a/tb/compactor_tb.sv
+++ b/tb/compactor_tb.sv
@@ -344,6 +344,10 @@
   logic [11:0] lite_held_address;
   logic [31:0] lite_held_data;
   logic [3:0]  lite_held_strobe;
+  longint    lite_read_edge = -1;
+  int        error_status_edge_reads [3] = '{default: 0};
+  int        error_status_reads = 0;
+  int        error_status_reads_set = 0;
 
   // generator helpers
   // Bases spread over all 40 address bits, each in a 128 KB region of its own with bits 31:30 at 01. Every
@@ -602,6 +606,7 @@
   function automatic void core_reset_edge();
     if (core_low_edges == 0) begin
       model.core_reset();
+      model.clear_error_status(cycle);
       model.bursts_responded = bursts_issued;
       bursts_open.delete();
       beats_waiting.delete();
@@ -815,6 +820,7 @@
         if (last_response == cycle - 1)
           responses_back_to_back++;
         last_response = cycle;
+        model.write_response(cycle, m_axi_bresp);
         void'(responses.pop_front());
         model.burst_responded();
         last_progress = cycle;
@@ -1420,6 +1426,8 @@
     lite_sample.b = s_axil_bvalid === 1'b1 && s_axil_bready;
     lite_sample.bresp = s_axil_bresp;
     lite_sample.ar = s_axil_arvalid && s_axil_arready === 1'b1;
+    if (lite_sample.ar && !lite_low)
+      lite_read_edge = cycle;
     lite_sample.r = s_axil_rvalid === 1'b1 && s_axil_rready;
     lite_sample.rdata = s_axil_rdata;
     lite_sample.rresp = s_axil_rresp;
@@ -1488,7 +1496,7 @@
     s_axil_bready = 1'b0;
     if (!aborted) begin
       lite_transfers++;
-      if (model.register_writable(address)) begin
+      if (model.write_answered_okay(address)) begin
         if (response !== 2'b00)
           miss($sformatf("AXI4-Lite write to 0x%0h answered %0d", address, response));
       end else if (response !== 2'b10) begin
@@ -1498,16 +1506,17 @@
   endtask
 
   task automatic lite_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response,
-                           output bit aborted);
+                           output bit aborted, input int fixed_delay = -1);
     int ar_delay;
     bit ar_done;
     int waited;
-    ar_delay = int'(rng.below(2));
+    ar_delay = fixed_delay >= 0 ? fixed_delay : int'(rng.below(2));
     ar_done = 0;
     aborted = 0;
     waited = 0;
     data = 'x;
     response = 2'bxx;
+    lite_read_edge = -1;
     lite_drive_point();
     forever begin
       s_axil_arvalid = !ar_done && waited >= ar_delay;
@@ -1541,18 +1550,26 @@
   endtask
 
   // read and compare with the register model
-  task automatic lite_check(input logic [11:0] address);
+  task automatic lite_check(input logic [11:0] address, input int fixed_delay = -1);
     logic [31:0] data;
     logic [31:0] expected;
     logic [1:0] response;
     bit aborted;
     bit judged;
-    lite_read(address, data, response, aborted);
+    lite_read(address, data, response, aborted, fixed_delay);
     if (aborted) begin
       miss($sformatf("AXI4-Lite read of 0x%0h met a reset", address));
       return;
     end
-    judged = model.read_register(address, expected);
+    judged = model.read_register(address, expected, lite_read_edge);
+    if (address == 12'h048) begin
+      if (!judged)
+        miss("AXI4-Lite read of 0x48 with no AR handshake seen");
+      error_status_edge_reads[model.error_status_edge(lite_read_edge)]++;
+      error_status_reads++;
+      if (data[0] === 1'b1)
+        error_status_reads_set++;
+    end
     if (model.register_readable(address)) begin
       if (response !== 2'b00)
         miss($sformatf("AXI4-Lite read of 0x%0h answered %0d", address, response));
@@ -1709,6 +1726,7 @@
   task automatic read_dropped_check();
     wait_cycles(20);
     lite_check(12'h044);
+    lite_check(12'h048);
   endtask
 
   // close what is open, let every wave retire, then judge memory and DROPPED
@@ -1739,6 +1757,8 @@
       if (model.bank_queue[b].size() > 0)
         miss($sformatf("%0d records never reached bank %0d's data macros", model.bank_queue[b].size(), b));
     read_dropped_check();
+    $display("run %s: %0d reads of ERROR_STATUS, %0d of them with bit 0 set", test_name, error_status_reads,
+             error_status_reads_set);
     for (int b = 0; b < BANKS; b++)
       $display("FIGURE latency_bank%0d_cycles %0d", b, latency_max[b]);
     $display("run %s: %0d records captured (%0d void), %0d opens, %0d data, %0d closes, %0d dropped",
@@ -2018,6 +2038,8 @@
     wait_queue_empty();
     wait_retired(3000);
     read_dropped_check();
+    lite_write_checked(12'h048, 32'hFFFF_FFFF, 4'hF);
+    lite_check(12'h048);
 
     // pointers that carry into bits 16, 32 and 38, and one that wraps at 2^40 inside its first record
     address_waves('{40'h01_2345_FFD4, 40'h0A_FFFF_FFB0, 40'h3F_FFFF_FF9C, 40'hFF_FFFF_FFF0});
@@ -2034,6 +2056,7 @@
       gen_state[0] = GEN_CLOSING;
       wait_queue_empty();
       wait_retired(3000);
+      lite_check(12'h048);
       if (planned_responses.size() > 0)
         miss($sformatf("no burst took the planned response %0d", code));
     end
@@ -2136,6 +2159,17 @@
     b_latency_min = 20;
     b_latency_max = 80;
 
+    // ERROR_STATUS set by a SLVERR response, which lite_rst_n and a write of zero leave set
+    planned_responses.push_back(2'b10);
+    push_record(open_record(2, take_base(1)));
+    push_record(next_data(2, 0));
+    push_record(next_data(2, 0));
+    push_record(close_record(2));
+    gen_state[2] = GEN_CLOSING;
+    wait_queue_empty();
+    wait_retired(3000);
+    lite_check(12'h048);
+
     // lite reset alone in mid-wave: waves 0 and 1 are open, only wave 0 meets the empty table, with a record
     // in every cycle around the edge that clears it
     start_waves(2, 0);
@@ -2155,6 +2189,9 @@
     // every mask reads 0, and a layout made valid without its mask appends nothing
     for (int i = 0; i < LAYOUTS; i++)
       lite_check(12'(4 * i));
+    lite_check(12'h048);
+    lite_write_checked(12'h048, 32'h0, 4'hF);
+    lite_check(12'h048);
     lite_write_checked(12'h040, 32'h0000_0200, 4'hF);
     for (int i = 0; i < 6; i++)
       push_record(next_data(1, 9));
@@ -2359,11 +2396,51 @@
     end
     lite_write_checked(12'h010, layout_plan[4], 4'hF);
     wait_cycles(8);
+    error_status_rounds(8);
     $display("run %s: %0d write responses in the cycle after another", test_name, responses_back_to_back);
     if (responses_back_to_back == 0)
       miss("no write response followed another in the next cycle");
   endtask
 
+  // After each core reset ERROR_STATUS reads 0, and one line is answered with an error response. Its handshake
+  // falls at due+1, so reads see the bit from due+3. A read goes to the lite edge at or just before that edge, and
+  // the response latency moves by a cycle in each round, so that rounds read one edge before the rise and at it.
+  task automatic error_status_rounds(int rounds);
+    longint rise;
+    int edge_reads [3];
+    edge_reads = error_status_edge_reads;
+    for (int round = 0; round < rounds; round++) begin
+      core_reset_pulse(CORE_RESET_CYCLES);
+      clear_generator();
+      wait_core_ready(200);
+      lite_check(12'h048);
+      b_latency_min = 2 + round;
+      b_latency_max = 2 + round;
+      planned_responses.push_back(2'(1 + round % 3));
+      push_record(open_record(1, take_base(1)));
+      push_record(next_data(1, 0));
+      push_record(next_data(1, 0));
+      push_record(close_record(1));
+      gen_state[1] = GEN_CLOSING;
+      while (responses.size() == 0)
+        @(negedge clk);
+      rise = responses[0].due + 3;
+      while (cycle < rise - 2)
+        @(negedge clk);
+      // lite_clk is high after a lite edge, so the next lite edge is rise - 1 only while it is low
+      if (lite_clk !== 1'b0)
+        @(negedge clk);
+      lite_check(12'h048, 0);
+      wait_queue_empty();
+      wait_retired(2000);
+      lite_check(12'h048);
+    end
+    $display("run %s: ERROR_STATUS read %0d times one edge before its rise and %0d times at it", test_name,
+             error_status_edge_reads[1] - edge_reads[1], error_status_edge_reads[2] - edge_reads[2]);
+    if (error_status_edge_reads[1] == edge_reads[1] || error_status_edge_reads[2] == edge_reads[2])
+      miss("no read of ERROR_STATUS fell one edge before its rise, or none at it");
+  endtask
+
   // four waves fill the banks behind a stalled L2 until admission stops
   task automatic stalled_fill(longint bases [4]);
     int blocked;
