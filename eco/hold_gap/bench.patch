diff -ru a/tb/compactor_tb.sv b/tb/compactor_tb.sv
--- a/tb/compactor_tb.sv
+++ b/tb/compactor_tb.sv
@@ -1255,6 +1255,78 @@
     return -1;
   endfunction
 
+  // Hold requests as the ports show them. With room in every bank, ray_ready low at exactly one edge is a request
+  // that a bank registered three edges earlier. It is given to the one bank that held a closed partial line within
+  // HOLD_LOOKBACK cycles, and is not judged when no bank or more than one did.
+  localparam int HOLD_GAP = 16;
+  localparam int HOLD_LOOKBACK = 8;
+  localparam int HOLD_ROOM_MARGIN = 16;
+
+  longint partial_waiting [BANKS] = '{default: -1000};
+  longint hold_request [BANKS] = '{default: -1000};
+  bit     ready_history [2] = '{default: 1'b1};
+  int     hold_requests_judged = 0;
+  int     hold_gaps_judged = 0;
+  longint hold_gap_shortest = -1;
+
+  function automatic bit partial_line_waiting(int bank);
+    for (int s = 0; s < SLOTS; s++)
+      if (slot_state[bank][s] == SLOT_STAGED && slot_mask[bank][s] != '1) begin
+        bit closed;
+        closed = 1;
+        for (int w = 0; w < WAVES; w++)
+          if (slot_waves[bank][s][w] && !model.close_cycle.exists(slot_incarnation[bank][s][w]))
+            closed = 0;
+        if (closed || slot_forcible[bank][s])
+          return 1;
+      end
+    return 0;
+  endfunction
+
+  always @(posedge clk) begin
+    bit     ready_now;
+    bit     roomy;
+    int     candidates;
+    int     bank;
+    longint request;
+    ready_now = ray_ready === 1'b1;
+    if (!core_reset_seen || rst_n !== 1'b1)
+      for (int b = 0; b < BANKS; b++)
+        hold_request[b] = -1000;
+    for (int b = 0; b < BANKS; b++)
+      if (slots_held[b] > 0 && partial_line_waiting(b))
+        partial_waiting[b] = cycle;
+
+    if (ready_history[1] && !ready_history[0] && ready_now && rst_n === 1'b1 && core_high_edges >= 10) begin
+      request = cycle - 1;
+      roomy = 1;
+      candidates = 0;
+      bank = -1;
+      for (int b = 0; b < BANKS; b++) begin
+        if (slots_held[b] > SLOTS - ADMIT_FREE_SLOTS - HOLD_ROOM_MARGIN)
+          roomy = 0;
+        if (partial_waiting[b] >= request - HOLD_LOOKBACK) begin
+          candidates++;
+          bank = b;
+        end
+      end
+      if (roomy && candidates == 1) begin
+        hold_requests_judged++;
+        if (hold_request[bank] >= 0) begin
+          hold_gaps_judged++;
+          if (hold_gap_shortest < 0 || request - hold_request[bank] < hold_gap_shortest)
+            hold_gap_shortest = request - hold_request[bank];
+          if (request - hold_request[bank] < HOLD_GAP)
+            miss($sformatf("bank %0d asked for a hold %0d cycles after its previous request, expected at least %0d (ray_ready low at edges %0d and %0d)",
+                           bank, request - hold_request[bank], HOLD_GAP, hold_request[bank], request));
+        end
+        hold_request[bank] = request;
+      end
+    end
+    ready_history[1] = ready_history[0];
+    ready_history[0] = ready_now;
+  end
+
   always @(negedge clk) begin
     macro_monitor_pkg::write_event_t by_bank [BANKS][$];
     bit discard;
@@ -1754,6 +1826,8 @@
              model.partial_bursts_judged, model.pressure_excused);
     $display("run %s: %0d allocations judged for the lowest free slot (%0d decided), %0d lines checked in the write buffer",
              test_name, allocations_judged, allocations_decided, lines_checked_in_ring);
+    $display("run %s: %0d hold requests given to one bank, %0d gaps between requests of one bank judged, the shortest %0d cycles",
+             test_name, hold_requests_judged, hold_gaps_judged, hold_gap_shortest);
     for (int b = 0; b < BANKS; b++)
       if (bank_writes_checked[b] == 0)
         miss($sformatf("no merge seen in bank %0d", b));
@@ -2559,6 +2633,7 @@
     hold_round(0);
     hold_round(3);
     successor_sweep(1);
+    stalled_hold_round(2);
   endtask
 
   // A closed partial line whose every cycle at the mask port goes to the one-byte records of wave 2 behind
@@ -2597,6 +2672,45 @@
     wait_retired(4000);
   endtask
 
+  // A closed partial line whose hold bubbles are lost: behind a stalled L2 the bank's drain path is full, so its data
+  // read port stays busy, and one-byte records of two waves keep the mask port from the line. The bank keeps asking
+  // for holds while those records last, and each request must come at least HOLD_GAP cycles after the one before.
+  task automatic stalled_hold_round(int bank);
+    longint line_base;
+    int gaps_before;
+    settle();
+    aw_ready_percent = 0;
+    w_ready_percent = 0;
+
+    // full lines fill the write buffer ring and the drain path of every bank
+    push_record(open_record(1, take_base(1)));
+    for (int i = 0; i < 2 * (RING_LINES + 8 * BANKS); i++)
+      push_record(next_data(1, 0));
+    push_record(close_record(1));
+    wait_queue_empty();
+    wait_cycles(20);
+
+    gaps_before = hold_gaps_judged;
+    line_base = take_base(1) + 64 * bank;
+    push_record(open_record(2, line_base + 4 * 64));
+    push_record(open_record(3, line_base + 8 * 64));
+    push_record(open_record(0, line_base));
+    push_record(next_data(0, 0));
+    push_record(close_record(0));
+    for (int i = 0; i < 120; i++)
+      push_record(next_data(2 + i % 2, 1));
+    push_record(close_record(2));
+    push_record(close_record(3));
+    for (int w = 0; w < 4; w++)
+      gen_state[w] = GEN_CLOSING;
+    wait_queue_empty();
+    aw_ready_percent = 100;
+    w_ready_percent = 100;
+    wait_retired(5000);
+    if (hold_gaps_judged == gaps_before)
+      miss($sformatf("bank %0d: no two hold requests seen while its partial line waited behind a stalled L2", bank));
+  endtask
+
   // A successor at every depth from slot 2 up: a full line of waves 0 and 3 leaves from the lowest free slot, a
   // closed partial line of wave 2 takes that slot again, and a full line of wave 1 at the same address stacks
   // above the halves that wave 3 leaves behind. One-byte records of wave 3 keep the mask port from the partial
