`timescale 1ns/1ps

module unit_wave_retire_tb;

  import compactor_pkg::*;

  localparam int LIVES_RANDOM = 24;
  localparam int DEEP_LINES = 190;
  localparam longint WATCHDOG_EDGES = 400000;

  logic   clk = 1'b0;
  longint edges = 0;

  always #0.5ns clk = ~clk;

  // design ports
  logic                        core_reset = 1'b1;
  logic                        close_event_valid = 1'b0;
  logic [WAVE_BITS-1:0]        close_event_wave = '0;
  logic [BANKS-1:0][WAVES-1:0] status_waves = '0;
  logic [1:0][WAVES-1:0]       counted_waves = '0;
  logic [WAVES-1:0]            release_waves = '0;
  logic                        release_error = 1'b0;
  logic [WAVES-1:0][31:0]      wave_bytes = '0;
  logic [WAVES-1:0]            wave_error = '0;
  logic                        retire_valid;
  logic                        retire_ready = 1'b0;
  logic [WAVE_BITS-1:0]        retire_wave;
  logic [31:0]                 retire_bytes;
  logic                        retire_error;
  logic                        retire_event_valid;
  logic [WAVE_BITS-1:0]        retire_event_wave;

  wave_retire dut (.*);

  // the environment's view of each wave
  typedef enum int {IDLE, OPEN, CLOSED} phase_t;

  phase_t       phase [WAVES];
  logic [31:0]  final_bytes [WAVES];
  logic         final_error [WAVES];
  bit           response_failed [WAVES];
  int           unreleased [WAVES];
  longint       close_edge [WAVES];
  longint       last_release_edge [WAVES];
  int           lines_planned [WAVES];
  bit           deep_life [WAVES];
  bit           deep_done [WAVES];
  logic [31:0]  plan [WAVES][$];
  int           lives [WAVES];

  // lines in a bank, then counted and waiting for their response
  typedef struct {
    logic [WAVES-1:0] waves;
    int               bank;
    longint           leave_edge;
  } line_t;

  line_t            in_bank [$];
  int               bank_lines [BANKS][WAVES];
  logic [WAVES-1:0] in_flight [$];
  longint           counted_edge [$];
  bit               hold_responses = 0;

  int failures = 0;
  int reports = 0;
  int handshakes = 0;
  int deep_reports = 0;
  int deep_peak = 0;
  int resets = 0;

  function automatic void summary();
    $display("wave_retire: %0d reports and %0d handshakes in %0d edges, %0d lines of one wave at most in flight", reports,
             handshakes, edges, deep_peak);
    $display("wave_retire: %0d checked, %0d failed", reports, failures);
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

  // planned byte counts: every bit set and clear in each wave, the 2^24 boundary, the full width, then random
  initial begin
    for (int w = 0; w < WAVES; w++) begin
      plan[w].push_back(32'h0100_0000);
      plan[w].push_back(32'h00ff_ffff);
      plan[w].push_back(32'hffff_ffff);
      plan[w].push_back(32'h0000_0000);
      for (int b = 0; b < 32; b++) begin
        plan[w].push_back(32'd1 << b);
        plan[w].push_back(~(32'd1 << b));
      end
      plan[w].push_back(32'h0100_0020);
      plan[w].push_back(32'hffff_ffe0);
      for (int i = 0; i < LIVES_RANDOM; i++)
        plan[w].push_back($urandom);
    end
  end

  function automatic void update_status();
    for (int b = 0; b < BANKS; b++)
      for (int w = 0; w < WAVES; w++)
        status_waves[b][w] = bank_lines[b][w] != 0;
  endfunction

  function automatic void clear_environment();
    in_bank.delete();
    in_flight.delete();
    counted_edge.delete();
    for (int w = 0; w < WAVES; w++) begin
      phase[w] = IDLE;
      unreleased[w] = 0;
      response_failed[w] = 0;
      last_release_edge[w] = 0;
      for (int b = 0; b < BANKS; b++)
        bank_lines[b][w] = 0;
    end
    hold_responses = 0;
    update_status();
  endfunction

  // the earliest edge at which the wave can be reported: the closed bit is set six edges after the marker is
  // sampled, and a wave is reported at the edge after it is idle
  function automatic longint ready_edge(int w);
    longint edge_value = close_edge[w] + 7;
    if (last_release_edge[w] + 1 > edge_value)
      edge_value = last_release_edge[w] + 1;
    return edge_value;
  endfunction

  // checks at each edge, on the values of the cycle before it
  logic                 previous_valid = 1'b0;
  logic                 previous_ready = 1'b0;
  logic [WAVE_BITS-1:0] previous_wave;
  logic [31:0]          previous_bytes;
  logic                 previous_error;
  logic                 previous_reset = 1'b1;

  always @(posedge clk) begin
    bit handshake;
    int w;
    edges++;

    if (core_reset) begin
      if (retire_valid !== 1'b0)
        fail($sformatf("retire_valid is %b in reset", retire_valid));
    end else if ($isunknown({retire_valid, retire_event_valid})) begin
      fail("retire_valid or retire_event_valid unknown");
    end else begin
      handshake = retire_valid && retire_ready;

      if (retire_event_valid !== handshake)
        fail($sformatf("retire_event_valid %b at a handshake of %b", retire_event_valid, handshake));
      if (handshake && retire_event_wave !== retire_wave)
        fail($sformatf("retire_event_wave %0d for a report of wave %0d", retire_event_wave, retire_wave));

      // a report holds with its payload until it is taken
      if (previous_valid && !previous_ready && !previous_reset) begin
        if (!retire_valid)
          fail($sformatf("report of wave %0d withdrawn before its handshake", previous_wave));
        else if (retire_wave !== previous_wave || retire_bytes !== previous_bytes || retire_error !== previous_error)
          fail($sformatf("report changed before its handshake: wave %0d bytes 0x%08h error %b, then %0d 0x%08h %b",
                         previous_wave, previous_bytes, previous_error, retire_wave, retire_bytes, retire_error));
      end

      // a new report, raised at the previous edge
      if (retire_valid && !previous_valid) begin
        reports++;
        w = int'(retire_wave);
        if (w >= WAVES) begin
          fail($sformatf("report of wave %0d", w));
        end else if (phase[w] != CLOSED) begin
          fail($sformatf("report of wave %0d, which is %s", w, phase[w].name()));
        end else begin
          if (edges - 1 < close_edge[w] + 7)
            fail($sformatf("wave %0d reported %0d edges after its close", w, edges - 1 - close_edge[w]));
          if (unreleased[w] != 0 || edges - 1 < last_release_edge[w] + 1)
            fail($sformatf("wave %0d reported with %0d lines unanswered", w, unreleased[w]));
          if (retire_bytes !== final_bytes[w])
            fail($sformatf("wave %0d reported 0x%08h bytes, expected 0x%08h", w, retire_bytes, final_bytes[w]));
          if (retire_error !== (final_error[w] | response_failed[w]))
            fail($sformatf("wave %0d reported error %b, expected %b", w, retire_error, final_error[w] | response_failed[w]));
          if (deep_life[w] && !deep_done[w]) begin
            deep_reports++;
            deep_done[w] = 1;
          end
        end
      end

      // no wave may wait once it is ready and the port is free
      if (!retire_valid && !previous_valid && !previous_reset) begin
        for (int v = 0; v < WAVES; v++)
          if (phase[v] == CLOSED && unreleased[v] == 0 && ready_edge(v) <= edges - 1)
            fail($sformatf("wave %0d ready since edge %0d and not reported", v, ready_edge(v)));
      end

      if (handshake && int'(retire_wave) < WAVES && phase[retire_wave] == CLOSED) begin
        handshakes++;
        phase[retire_wave] = IDLE;
        response_failed[retire_wave] = 0;
      end
    end

    previous_valid = retire_valid;
    previous_ready = retire_ready;
    previous_wave = retire_wave;
    previous_bytes = retire_bytes;
    previous_error = retire_error;
    previous_reset = core_reset;

    if (edges > WATCHDOG_EDGES) begin
      fail("watchdog");
      summary();
      $finish;
    end
  end

  // stimulus, applied at the falling edge
  task automatic open_wave(int w);
    phase[w] = OPEN;
    final_bytes[w] = plan[w].pop_front();
    final_error[w] = $urandom_range(99) < 10;
    deep_life[w] = !deep_done[w] && lives[w] >= 3;
    lines_planned[w] = deep_life[w] ? DEEP_LINES : $urandom_range(5);
    wave_bytes[w] = $urandom;
    wave_error[w] = 1'b0;
    lives[w]++;
  endtask

  task automatic add_line(int w);
    line_t line;
    line.waves = '0;
    line.waves[w] = 1'b1;
    // now and then a line shared with another open wave
    for (int v = 0; v < WAVES; v++)
      if (v != w && phase[v] == OPEN && $urandom_range(99) < 15)
        line.waves[v] = 1'b1;
    line.bank = $urandom_range(BANKS - 1);
    // some lines stay in their bank well past the close
    line.leave_edge = edges + ($urandom_range(99) < 10 ? $urandom_range(20, 60) : $urandom_range(3));
    for (int v = 0; v < WAVES; v++)
      if (line.waves[v]) begin
        bank_lines[line.bank][v]++;
        unreleased[v]++;
      end
    in_bank.push_back(line);
    lines_planned[w]--;
  endtask

  task automatic step();
    int w;
    bit side_busy [2];
    bit closing = 0;
    bit deep_active = 0;

    close_event_valid = 1'b0;
    counted_waves = '0;
    release_waves = '0;
    release_error = 1'b0;

    // open idle waves, and let open ones grow, take lines and close; a deep life runs alone
    for (w = 0; w < WAVES; w++)
      if (deep_life[w] && phase[w] != IDLE)
        deep_active = 1;
    for (w = 0; w < WAVES; w++) begin
      case (phase[w])
        IDLE: begin
          wave_bytes[w] = $urandom;
          if (!deep_active && plan[w].size() != 0 && $urandom_range(99) < 30) begin
            open_wave(w);
            deep_active = deep_life[w];
          end
        end
        OPEN: begin
          if (lines_planned[w] > 0 && (deep_life[w] || !deep_active) && $urandom_range(99) < (deep_life[w] ? 90 : 40)) begin
            add_line(w);
          end else if (lines_planned[w] == 0 && !closing && $urandom_range(99) < 25) begin
            closing = 1;
            phase[w] = CLOSED;
            close_edge[w] = edges + 1;
            wave_bytes[w] = final_bytes[w];
            wave_error[w] = final_error[w];
            close_event_valid = 1'b1;
            close_event_wave = WAVE_BITS'(w);
          end else begin
            wave_bytes[w] = $urandom;
            wave_error[w] = $urandom_range(99) < 5;
          end
        end
        default: ;
      endcase
    end

    // lines leave their bank one a side each cycle, counted at the edge that drops them from the report
    // deep lives hold their responses until every line is counted
    hold_responses = 0;
    for (w = 0; w < WAVES; w++)
      if (deep_life[w] && phase[w] != IDLE && (lines_planned[w] > 0 || in_bank.size() > 0))
        hold_responses = 1;
    for (int index = 0; index < in_bank.size(); index++) begin
      int side;
      side = in_bank[index].bank % 2;
      if (!side_busy[side] && in_bank[index].leave_edge <= edges && $urandom_range(99) < 50) begin
        side_busy[side] = 1;
        counted_waves[side] = in_bank[index].waves;
        for (int v = 0; v < WAVES; v++)
          if (in_bank[index].waves[v])
            bank_lines[in_bank[index].bank][v]--;
        in_flight.push_back(in_bank[index].waves);
        counted_edge.push_back(edges + 1);
        in_bank.delete(index);
        index--;
      end
    end
    update_status();
    for (w = 0; w < WAVES; w++)
      if (deep_life[w] && phase[w] != IDLE && unreleased[w] - bank_count(w) > deep_peak)
        deep_peak = unreleased[w] - bank_count(w);

    // responses in order, one a cycle
    if (!hold_responses && in_flight.size() != 0 && counted_edge[0] + 2 <= edges + 1 && $urandom_range(99) < 60) begin
      release_waves = in_flight.pop_front();
      void'(counted_edge.pop_front());
      release_error = $urandom_range(99) < 8;
      for (int v = 0; v < WAVES; v++)
        if (release_waves[v]) begin
          unreleased[v]--;
          last_release_edge[v] = edges + 1;
          if (release_error)
            response_failed[v] = 1;
        end
    end

    // the consumer, with long stalls now and then
    if ($urandom_range(99) < 3)
      retire_ready = 1'b0;
    else if (!retire_ready)
      retire_ready = $urandom_range(99) < 10;
    else
      retire_ready = $urandom_range(99) < 70;
  endtask

  function automatic int bank_count(int w);
    int total = 0;
    for (int b = 0; b < BANKS; b++)
      total += bank_lines[b][w];
    return total;
  endfunction

  function automatic bit finished();
    for (int w = 0; w < WAVES; w++)
      if (plan[w].size() != 0 || phase[w] != IDLE)
        return 0;
    return 1;
  endfunction

  // counts of waves cut off by the reset are planned again
  task automatic core_reset_pulse();
    @(negedge clk);
    for (int w = 0; w < WAVES; w++)
      if (phase[w] != IDLE)
        plan[w].push_front(final_bytes[w]);
    core_reset = 1'b1;
    close_event_valid = 1'b0;
    counted_waves = '0;
    release_waves = '0;
    release_error = 1'b0;
    clear_environment();
    repeat (2) @(negedge clk);
    core_reset = 1'b0;
    resets++;
  endtask

  initial begin
    clear_environment();
    for (int w = 0; w < WAVES; w++) begin
      lives[w] = 0;
      deep_done[w] = 0;
    end
    repeat (2) @(negedge clk);
    core_reset = 1'b0;

    // a core reset in mid-traffic, then traffic until every planned count is reported
    while (!finished()) begin
      @(negedge clk);
      step();
      if (resets == 0 && handshakes == 40)
        core_reset_pulse();
    end
    repeat (20) @(negedge clk);

    if (deep_reports < WAVES || deep_peak < 128)
      fail($sformatf("%0d of %0d waves retired after a deep life, with at most %0d lines in flight", deep_reports, WAVES,
                     deep_peak));
    summary();
    $finish;
  end

endmodule
