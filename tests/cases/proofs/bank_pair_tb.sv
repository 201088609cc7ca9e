`timescale 1ns/1ps

module bank_pair_tb;

  import compactor_pkg::*;

  localparam logic [TAG_BITS-1:0] SHARED = 32'h0000_1000;
  localparam int LINES = 4;

  logic   clk = 1'b0;
  longint edges = 0;

  always #0.5ns clk = ~clk;

  // shared inputs
  logic                     rst_n = 1'b0;
  logic                     bcast_valid = 1'b0;
  logic [1:0]               bcast_kind = KIND_DATA;
  logic [WAVE_BITS-1:0]     bcast_wave = '0;
  logic [5:0]               bcast_rotate = '0;
  logic [PAYLOAD_BYTES-1:0] bcast_mask = '0;
  logic [TAG_BITS-1:0]      bcast_tag = '0;
  logic [PAYLOAD_BITS-1:0]  bcast_data = '0;
  logic                     drain_ready = 1'b1;

  typedef struct packed {
    logic                  drain_valid;
    logic                  drain_last;
    logic [BEAT_BITS-1:0]  drain_data;
    logic [BEAT_BYTES-1:0] drain_strobe;
    logic [TAG_BITS-1:0]   drain_tag;
    logic [WAVES-1:0]      drain_waves;
    logic [7:0]            status_free;
    logic                  status_hold;
    logic [WAVES-1:0]      status_waves;
  } bank_outputs_t;

  bank_outputs_t            unit_out;
  bank_outputs_t            mutant_out;
  logic [BANK_CHAINS-1:0]   unit_scan;
  logic [BANK_CHAINS-1:0]   mutant_scan;

  gold u_unit (
    .clk (clk), .rst_n (rst_n), .scan_en (1'b0), .scan_in ('0), .scan_out (unit_scan),
    .bcast_valid (bcast_valid), .bcast_kind (bcast_kind), .bcast_wave (bcast_wave), .bcast_rotate (bcast_rotate),
    .bcast_mask (bcast_mask), .bcast_tag (bcast_tag), .bcast_data (bcast_data),
    .drain_valid (unit_out.drain_valid), .drain_ready (drain_ready), .drain_last (unit_out.drain_last),
    .drain_data (unit_out.drain_data), .drain_strobe (unit_out.drain_strobe), .drain_tag (unit_out.drain_tag),
    .drain_waves (unit_out.drain_waves), .status_free (unit_out.status_free), .status_hold (unit_out.status_hold),
    .status_waves (unit_out.status_waves)
  );

  mutant u_mutant (
    .clk (clk), .rst_n (rst_n), .scan_en (1'b0), .scan_in ('0), .scan_out (mutant_scan),
    .bcast_valid (bcast_valid), .bcast_kind (bcast_kind), .bcast_wave (bcast_wave), .bcast_rotate (bcast_rotate),
    .bcast_mask (bcast_mask), .bcast_tag (bcast_tag), .bcast_data (bcast_data),
    .drain_valid (mutant_out.drain_valid), .drain_ready (drain_ready), .drain_last (mutant_out.drain_last),
    .drain_data (mutant_out.drain_data), .drain_strobe (mutant_out.drain_strobe), .drain_tag (mutant_out.drain_tag),
    .drain_waves (mutant_out.drain_waves), .status_free (mutant_out.status_free),
    .status_hold (mutant_out.status_hold), .status_waves (mutant_out.status_waves)
  );

  // compare from the end of the reset, and count drained lines
  bit     differs_expected;
  int     differing = 0;
  longint first_difference = -1;
  int     unit_lines = 0;
  int     mutant_lines = 0;

  always @(posedge clk) begin
    edges <= edges + 1;
    if (edges >= 2 && unit_out !== mutant_out) begin
      differing <= differing + 1;
      if (first_difference < 0) first_difference <= edges;
      if (differing < 6)
        $display("bank_pair: edge %0d drain_valid %b/%b drain_last %b/%b drain_tag %h/%h status_free %0d/%0d",
                 edges, unit_out.drain_valid, mutant_out.drain_valid, unit_out.drain_last, mutant_out.drain_last,
                 unit_out.drain_tag, mutant_out.drain_tag, unit_out.status_free, mutant_out.status_free);
    end
    if (drain_ready && unit_out.drain_valid && unit_out.drain_last) begin
      unit_lines <= unit_lines + 1;
      $display("bank_pair: edge %0d unit drains a line of tag %h", edges, unit_out.drain_tag);
    end
    if (drain_ready && mutant_out.drain_valid && mutant_out.drain_last) begin
      mutant_lines <= mutant_lines + 1;
      $display("bank_pair: edge %0d mutant drains a line of tag %h", edges, mutant_out.drain_tag);
    end
  end

  task automatic idle(int cycles);
    repeat (cycles) begin
      @(negedge clk);
      bcast_valid = 1'b0;
    end
  endtask

  // a whole lane mask at rotation 0 or 32 writes one half of the line
  task automatic send(logic [1:0] kind, logic [TAG_BITS-1:0] tag, logic [5:0] rotate);
    @(negedge clk);
    bcast_valid = 1'b1;
    bcast_kind = kind;
    bcast_wave = '0;
    bcast_rotate = rotate;
    bcast_mask = '1;
    bcast_tag = tag;
    bcast_data = {8{tag}};
  endtask

  initial begin
    differs_expected = $test$plusargs("differs");
    idle(2);
    @(negedge clk) rst_n = 1'b1;
    idle(4);
    send(KIND_OPEN, '0, '0);

    // slots 0 to 83 take half lines of tags of their own, slot 84 one of the shared tag
    for (int slot = 0; slot < 84; slot++) begin
      send(KIND_DATA, 32'h100 + slot, 6'd0);
    end
    send(KIND_DATA, SHARED, 6'd0);
    idle(4);

    // slot 0 fills, drains and is released
    send(KIND_DATA, 32'h100, 6'd32);
    idle(20);

    // slot 84 fills and stays in the drain path
    drain_ready = 1'b0;
    send(KIND_DATA, SHARED, 6'd32);
    idle(6);

    // a second line of the shared tag takes slot 0, follows slot 84 and fills
    send(KIND_DATA, SHARED, 6'd0);
    send(KIND_DATA, SHARED, 6'd32);
    idle(6);

    // a third line of the shared tag, which has to follow slot 0
    send(KIND_DATA, SHARED, 6'd0);
    send(KIND_DATA, SHARED, 6'd32);
    idle(6);

    drain_ready = 1'b1;
    idle(60);

    begin
      int checked;
      int failed;
      checked = 3;
      failed = 0;
      if (unit_lines != LINES) begin
        $display("bank_pair: FAIL the unit drained %0d lines, not %0d", unit_lines, LINES);
        failed++;
      end
      if (mutant_lines != LINES) begin
        $display("bank_pair: FAIL the mutant drained %0d lines, not %0d", mutant_lines, LINES);
        failed++;
      end
      if (differs_expected && differing == 0) begin
        $display("bank_pair: FAIL the outputs never differed");
        failed++;
      end
      if (!differs_expected && differing != 0) begin
        $display("bank_pair: FAIL the outputs differed in %0d cycles", differing);
        failed++;
      end
      if (differing != 0)
        $display("bank_pair: outputs differ in %0d cycles, first at edge %0d", differing, first_difference);
      $display("bank_pair: %0d checked, %0d failed", checked, failed);
    end
    $finish;
  end

endmodule
