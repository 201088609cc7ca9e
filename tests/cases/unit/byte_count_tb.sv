`timescale 1ns/1ps

module unit_byte_count_tb;

  import compactor_pkg::*;

  // a long life appends 2^24 bytes and a little more
  localparam longint LONG_BYTES = 64'h0100_0000 + 64'd77;
  localparam int SHORT_LIVES = 6;
  localparam longint WATCHDOG_EDGES = 12000000;

  logic   clk = 1'b0;
  longint edges = 0;

  always #0.5ns clk = ~clk;

  // append pointer, fed as the lookup stage feeds it with accepted records
  logic                          core_reset = 1'b1;
  logic                          lookup_valid = 1'b0;
  logic [1:0]                    lookup_kind = KIND_DATA;
  logic [WAVE_BITS-1:0]          lookup_wave = '0;
  logic [WAVES-1:0]              lookup_wave_select = '0;
  logic [5:0]                    lookup_count = '0;
  logic [ADDRESS_BITS-1:0]       lookup_base = '0;
  logic                          pointer_valid;
  logic [1:0]                    pointer_kind;
  logic [WAVE_BITS-1:0]          pointer_wave;
  logic [5:0]                    pointer_count;
  logic [ADDRESS_BITS-1:0]       pointer_start;
  logic [WAVES-1:0][31:0]        wave_bytes;

  append_pointer u_append_pointer (
    .clk                (clk),
    .core_reset         (core_reset),
    .scan_en            (1'b0),
    .lookup_valid       (lookup_valid),
    .lookup_kind        (lookup_kind),
    .lookup_wave        (lookup_wave),
    .lookup_wave_select (lookup_wave_select),
    .lookup_count       (lookup_count),
    .lookup_base        (lookup_base),
    .pointer_valid      (pointer_valid),
    .pointer_kind       (pointer_kind),
    .pointer_wave       (pointer_wave),
    .pointer_count      (pointer_count),
    .pointer_start      (pointer_start),
    .wave_bytes         (wave_bytes)
  );

  // the close marker leaves the lookup stage together with its record; no line is staged
  logic                 close_event_valid;
  logic [WAVE_BITS-1:0] close_event_wave;
  logic                 retire_valid;
  logic                 retire_ready = 1'b0;
  logic [WAVE_BITS-1:0] retire_wave;
  logic [31:0]          retire_bytes;
  logic                 retire_error;
  logic                 retire_event_valid;
  logic [WAVE_BITS-1:0] retire_event_wave;

  assign close_event_valid = lookup_valid && lookup_kind == KIND_CLOSE;
  assign close_event_wave = lookup_wave;

  wave_retire u_wave_retire (
    .clk                (clk),
    .core_reset         (core_reset),
    .close_event_valid  (close_event_valid),
    .close_event_wave   (close_event_wave),
    .status_waves       ('0),
    .counted_waves      ('0),
    .release_waves      ('0),
    .release_error      (1'b0),
    .wave_bytes         (wave_bytes),
    .wave_error         ('0),
    .retire_valid       (retire_valid),
    .retire_ready       (retire_ready),
    .retire_wave        (retire_wave),
    .retire_bytes       (retire_bytes),
    .retire_error       (retire_error),
    .retire_event_valid (retire_event_valid),
    .retire_event_wave  (retire_event_wave)
  );

  // reference: each wave's pointer and byte count, and the life that it is in
  typedef enum int {IDLE, OPEN, CLOSED} phase_t;

  phase_t                  phase [WAVES];
  logic [ADDRESS_BITS-1:0] pointer_model [WAVES];
  longint                  appended [WAVES];
  longint                  target [WAVES];
  int                      lives [WAVES];
  logic [31:0]             expected_bytes [WAVES];
  longint                  appended_issued [WAVES];

  int     failures = 0;
  int     reports = 0;
  int     records = 0;
  longint largest = 0;

  function automatic void summary();
    $display("byte_count: %0d records and %0d reports in %0d edges, %0d bytes at most in one life", records, reports,
             edges, largest);
    $display("byte_count: %0d checked, %0d failed", records + reports, failures);
  endfunction

  task automatic fail(string message);
    failures++;
    if (failures <= 20)
      $error("FAIL edge %0d: %s", edges, message);
    if (failures == 100) begin
      summary();
      $finish;
    end
  endtask

  // the record of the last cycle, expected at the pointer stage now
  bit                      expect_record = 0;
  logic [1:0]              expect_kind;
  logic [WAVE_BITS-1:0]    expect_wave;
  logic [5:0]              expect_count;
  logic [ADDRESS_BITS-1:0] expect_start;

  always @(posedge clk) begin
    int w;
    edges++;
    if (!core_reset) begin
      if (pointer_valid !== expect_record)
        fail($sformatf("pointer_valid %b, expected %b", pointer_valid, expect_record));
      else if (expect_record && (pointer_kind !== expect_kind || pointer_wave !== expect_wave
                                 || pointer_count !== expect_count || pointer_start !== expect_start))
        fail($sformatf("wave %0d record of kind %0d and %0d bytes starts at 0x%010h, expected kind %0d, %0d bytes at 0x%010h",
                       pointer_wave, pointer_kind, pointer_count, pointer_start, expect_kind, expect_count,
                       expect_start));

      if (retire_valid === 1'b1 && retire_ready) begin
        reports++;
        if (int'(retire_wave) >= WAVES || phase[retire_wave] != CLOSED) begin
          fail($sformatf("report of wave %0d, which is not closed", retire_wave));
        end else begin
          if (retire_bytes !== expected_bytes[retire_wave])
            fail($sformatf("wave %0d reported 0x%08h bytes after appending %0d, expected 0x%08h", retire_wave,
                           retire_bytes, appended[retire_wave], expected_bytes[retire_wave]));
          if (retire_error !== 1'b0)
            fail($sformatf("wave %0d reported an error", retire_wave));
          phase[retire_wave] = IDLE;
        end
      end
    end

    // the record offered in this cycle, sampled at this edge
    expect_record = !core_reset && lookup_valid;
    records += expect_record;
    if (expect_record) begin
      w = int'(lookup_wave);
      expect_kind = lookup_kind;
      expect_wave = lookup_wave;
      expect_count = lookup_count;
      if (lookup_kind == KIND_OPEN) begin
        expect_start = lookup_base;
        pointer_model[w] = lookup_base;
        appended[w] = 0;
      end else begin
        expect_start = pointer_model[w];
        if (lookup_kind == KIND_DATA) begin
          pointer_model[w] += ADDRESS_BITS'(lookup_count);
          appended[w] += lookup_count;
        end else begin
          expected_bytes[w] = 32'(appended[w]);
          if (appended[w] > largest)
            largest = appended[w];
        end
      end
    end

    if (edges > WATCHDOG_EDGES) begin
      fail("watchdog");
      summary();
      $finish;
    end
  end

  // stimulus at the falling edge: a wave drawn each cycle, so records of one wave also come back to back, and idle cycles
  function automatic int pick_count(int w);
    longint left = target[w] - appended_issued[w];
    int count = $urandom_range(99) < 80 ? 32 : $urandom_range(32);
    if (left < count)
      count = int'(left);
    return count;
  endfunction

  task automatic offer(int w, logic [1:0] kind, int count, logic [ADDRESS_BITS-1:0] base);
    lookup_valid = 1'b1;
    lookup_kind = kind;
    lookup_wave = WAVE_BITS'(w);
    lookup_wave_select = '0;
    lookup_wave_select[w] = 1'b1;
    lookup_count = 6'(count);
    lookup_base = base;
    // the payload of a record that is not an open reaches the base input too
    if (kind != KIND_OPEN)
      lookup_base = {$urandom, $urandom};
  endtask

  task automatic next_life(int w);
    logic [ADDRESS_BITS-1:0] base;
    // the first life of each wave is long, and one of them wraps the pointer past 2^40
    if (lives[w] == 0)
      target[w] = LONG_BYTES + 64'(w);
    else
      target[w] = $urandom_range(5000);
    base = {$urandom, $urandom};
    if (lives[w] == 0 && w == 1)
      base = 40'hff_ff80_0011;
    lives[w]++;
    phase[w] = OPEN;
    appended_issued[w] = 0;
    offer(w, KIND_OPEN, $urandom_range(32), base);
  endtask

  task automatic step();
    int w;
    lookup_valid = 1'b0;
    lookup_wave_select = '0;
    retire_ready = $urandom_range(99) < 70;
    if ($urandom_range(99) < 5)
      return;
    w = $urandom_range(WAVES - 1);
    case (phase[w])
      IDLE:
        if (lives[w] <= SHORT_LIVES)
          next_life(w);
      OPEN:
        if (appended_issued[w] == target[w]) begin
          phase[w] = CLOSED;
          offer(w, KIND_CLOSE, $urandom_range(32), '0);
        end else begin
          int count = pick_count(w);
          appended_issued[w] += count;
          offer(w, KIND_DATA, count, '0);
        end
      default: ;
    endcase
  endtask

  function automatic bit finished();
    for (int w = 0; w < WAVES; w++)
      if (phase[w] != IDLE || lives[w] <= SHORT_LIVES)
        return 0;
    return 1;
  endfunction

  initial begin
    for (int w = 0; w < WAVES; w++) begin
      phase[w] = IDLE;
      lives[w] = 0;
    end
    repeat (2) @(negedge clk);
    core_reset = 1'b0;
    while (!finished()) begin
      @(negedge clk);
      step();
    end
    @(negedge clk);
    lookup_valid = 1'b0;
    repeat (20) @(negedge clk);

    if (largest < LONG_BYTES)
      fail($sformatf("the longest life appended %0d bytes", largest));
    summary();
    $finish;
  end

endmodule
