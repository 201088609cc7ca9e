module compactor_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import compactor_pkg::*;
  import compactor_model_pkg::*;

  localparam int RUN_CYCLE_LIMIT = 40000;
  localparam int STALL_LIMIT = 1500;
  localparam int MERGE_LATENCY = 6;
  localparam int WORKLOAD_B_LATENCY = 256;
  localparam int CORE_RESET_CYCLES = 2;
  localparam int LITE_RESET_CYCLES = 2;
  localparam longint FILLER_WAVE = 9;

  // every line staged in the banks and the write buffer can drain ahead of an eligible line, two beats
  // each, at one beat per ready cycle of the L2; half of the ready cycles may be lost to address stalls,
  // the response FIFO and partial lines waiting for the mask port
  localparam int STAGED_LINES = BANKS * SLOTS + 64;
  localparam int LINE_DRAIN_BOUND = 2 * 2 * STAGED_LINES + 400;
  localparam int RETIRE_BOUND = LINE_DRAIN_BOUND + 800;
  localparam int FILL_RECORDS = 1088;
  localparam int OVERLAP_STALL_LINES = 280;
  localparam int DEEP_FILL_RECORDS = 1200;
  // a held partial line is picked about 8 edges after its close, loses 16 cycles at the mask port, and the
  // empty cycle reaches the input 3 edges after the request, so about 27 records pass first
  localparam int HOLD_BUBBLE_RECORDS = 32;

  // clocks
  real    period_ns;
  logic   clk;
  logic   lite_clk;
  longint cycle;

  initial begin
    period_ns = 1.0;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk = 1'b0;
    lite_clk = 1'b0;
    cycle = 0;
    forever begin
      #(period_ns / 2.0);
      cycle = cycle + 1;
      clk = 1'b1;
      lite_clk = ~lite_clk;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

  // design ports
  logic                    rst_n;
  logic                    lite_rst_n;
  logic                    ray_valid;
  logic                    ray_ready;
  logic [RECORD_BITS-1:0]  ray_data;
  logic                    retire_valid;
  logic                    retire_ready;
  logic [WAVE_BITS-1:0]    retire_wave;
  logic [31:0]             retire_bytes;
  logic                    retire_error;
  logic                    m_axi_awvalid;
  logic                    m_axi_awready;
  logic [ADDRESS_BITS-1:0] m_axi_awaddr;
  logic [7:0]              m_axi_awlen;
  logic [2:0]              m_axi_awsize;
  logic [1:0]              m_axi_awburst;
  logic                    m_axi_wvalid;
  logic                    m_axi_wready;
  logic [BEAT_BITS-1:0]    m_axi_wdata;
  logic [BEAT_BYTES-1:0]   m_axi_wstrb;
  logic                    m_axi_wlast;
  logic                    m_axi_bvalid;
  logic                    m_axi_bready;
  logic [1:0]              m_axi_bresp;
  logic                    s_axil_awvalid;
  logic                    s_axil_awready;
  logic [11:0]             s_axil_awaddr;
  logic                    s_axil_wvalid;
  logic                    s_axil_wready;
  logic [31:0]             s_axil_wdata;
  logic [3:0]              s_axil_wstrb;
  logic                    s_axil_bvalid;
  logic                    s_axil_bready;
  logic [1:0]              s_axil_bresp;
  logic                    s_axil_arvalid;
  logic                    s_axil_arready;
  logic [11:0]             s_axil_araddr;
  logic                    s_axil_rvalid;
  logic                    s_axil_rready;
  logic [31:0]             s_axil_rdata;
  logic [1:0]              s_axil_rresp;
  logic                    scan_en;
  logic [ALL_CHAINS-1:0]   scan_in;
  logic [ALL_CHAINS-1:0]   scan_out;

  compactor dut (
    .clk            (clk),
    .lite_clk       (lite_clk),
    .rst_n          (rst_n),
    .lite_rst_n     (lite_rst_n),
    .ray_valid      (ray_valid),
    .ray_ready      (ray_ready),
    .ray_data       (ray_data),
    .retire_valid   (retire_valid),
    .retire_ready   (retire_ready),
    .retire_wave    (retire_wave),
    .retire_bytes   (retire_bytes),
    .retire_error   (retire_error),
    .m_axi_awvalid  (m_axi_awvalid),
    .m_axi_awready  (m_axi_awready),
    .m_axi_awaddr   (m_axi_awaddr),
    .m_axi_awlen    (m_axi_awlen),
    .m_axi_awsize   (m_axi_awsize),
    .m_axi_awburst  (m_axi_awburst),
    .m_axi_wvalid   (m_axi_wvalid),
    .m_axi_wready   (m_axi_wready),
    .m_axi_wdata    (m_axi_wdata),
    .m_axi_wstrb    (m_axi_wstrb),
    .m_axi_wlast    (m_axi_wlast),
    .m_axi_bvalid   (m_axi_bvalid),
    .m_axi_bready   (m_axi_bready),
    .m_axi_bresp    (m_axi_bresp),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // run settings
  string        test_name;
  int unsigned  seed;
  random_source rng;
  compactor_model model;

  int misses;

  bit reported [string];

  // a repeated fault of one kind is counted and printed once
  function automatic void miss_once(string kind, string text);
    if (!reported.exists(kind)) begin
      reported[kind] = 1;
      miss(text);
    end
  endfunction

  function automatic void miss(string text);
    misses++;
    $display("MISS cycle %0d: %s", cycle, text);
    if (misses >= 10) begin
      $display("BENCH FAIL");
      $error("%0d misses, run stopped", misses);
      $finish;
    end
  endfunction

  // ray driver, retire sink and L2 settings
  typedef enum int {GEN_NONE, GEN_WORKLOAD, GEN_RANDOM, GEN_ONE_BANK, GEN_FILLER} generator_t;

  generator_t generator;
  int ray_gap_percent;
  int retire_ready_percent;
  int retire_hold_percent;
  int aw_ready_percent;
  int w_ready_percent;
  bit wready_after_aw;
  int b_latency_min;
  int b_latency_max;
  int b_error_percent;

  // core and lite reset tracking, as sampled at their edges
  bit     core_reset_seen;
  bit     lite_reset_seen;
  int     core_low_edges;
  int     core_high_edges;
  int     lite_low_edges;
  int     lite_high_edges;
  bit     core_sampled_low_previous;
  bit     lite_sampled_low_previous;
  longint core_reset_count;
  longint lite_reset_count;

  // ray driver state
  typedef struct {
    bit                     idle;
    logic [RECORD_BITS-1:0] data;
  } ray_item_t;

  ray_item_t ray_queue[$];
  bit        idle_presented;
  longint    payload_serial;
  longint    records_captured;
  longint    records_void;
  int        stall_cycles;
  longint    last_progress;

  // values for the next cycle, applied at the falling edge so no clock edge sees them change
  logic                   ray_valid_drive;
  logic [RECORD_BITS-1:0] ray_data_drive;
  logic                   retire_ready_drive;
  logic                   m_axi_awready_drive;
  logic                   m_axi_wready_drive;
  logic                   m_axi_bvalid_drive;
  logic [1:0]             m_axi_bresp_drive;

  // retire sink
  int     retire_hold_left;
  logic   retire_ready_last;
  logic   awready_last;
  logic   wready_last;
  logic   lite_bready_last;
  logic   lite_rready_last;
  bit     input_noise;
  ray_item_t front_items[$];
  int     reopen_consecutive;
  bit     reopen_armed [16];
  longint reopen_base [16];
  longint reopen_cycle [16];
  logic [RECORD_BITS-1:0] retire_follow [16][$];
  logic   retire_valid_previous;
  logic [WAVE_BITS-1:0] retire_wave_previous;
  logic [31:0] retire_bytes_previous;
  logic   retire_error_previous;
  bit     retire_seen [16];
  int     retire_wait [16];

  // L2 model
  typedef struct {
    longint unsigned address;
    int              burst;
    bit              error;
    int              beats;
    logic [63:0]     strobes;
    bit              advanced;
  } burst_t;

  typedef struct {
    logic [BEAT_BITS-1:0]  data;
    logic [BEAT_BYTES-1:0] strobe;
    logic                  last;
  } beat_t;

  typedef struct {
    int     burst;
    bit     error;
    longint due;
  } response_t;

  burst_t    bursts_open[$];
  beat_t     beats_waiting[$];
  response_t responses[$];
  int        bursts_issued;
  int        bursts_with_error;
  logic      awvalid_previous;
  logic      wvalid_previous;
  logic [ADDRESS_BITS-1:0] awaddr_previous;
  logic [BEAT_BITS-1:0]    wdata_previous;
  logic [BEAT_BYTES-1:0]   wstrb_previous;
  logic      wlast_previous;

  // throughput window
  longint window_start;
  longint window_end;
  longint window_records;
  longint window_bytes;
  longint window_beats;
  longint window_bytes_in;

  // write buffer ring, counted from its macro traffic
  longint ring_writes;
  longint ring_reads;

  // staged lines seen in the bank macros
  bit slot_loaded [BANKS][SLOTS];
  bit bank_empty [BANKS];
  longint wave_data_captured [16];
  longint ready_drops;

  // merge latency per bank
  int     latency_max [BANKS];
  longint bank_writes_checked [BANKS];

  // generator state, the bench's own view of each wave
  typedef enum int {GEN_FREE, GEN_OPEN, GEN_CLOSING} gen_wave_t;

  gen_wave_t gen_state [16];
  int        gen_left [16];
  int        gen_layout [16];
  longint    gen_next_base;
  int        gen_open_target;
  int        gen_length_min;
  int        gen_length_max;
  int        gen_error_percent;
  bit        layout_blocked [LAYOUTS];
  longint    layout_last_use [LAYOUTS];
  int        layout_choices[$];
  int        layout_invalid;

  // lite master and checks
  logic      lite_bvalid_previous;
  logic [1:0] lite_bresp_previous;
  logic      lite_rvalid_previous;
  logic [31:0] lite_rdata_previous;
  logic [1:0] lite_rresp_previous;
  int        lite_transfers;

  // generator helpers
  function automatic longint take_base(bit aligned);
    longint base;
    base = gen_next_base;
    gen_next_base += 64'h1_0000;
    if (!aligned)
      base += rng.below(64);
    return base;
  endfunction

  function automatic void push_record(logic [RECORD_BITS-1:0] record);
    ray_item_t item;
    item.idle = 0;
    item.data = record;
    ray_queue.push_back(item);
  endfunction

  function automatic void push_idle(int cycles);
    ray_item_t item;
    item.idle = 1;
    item.data = '0;
    for (int i = 0; i < cycles; i++)
      ray_queue.push_back(item);
  endfunction

  function automatic logic [RECORD_BITS-1:0] next_data(int wave, int layout);
    payload_serial++;
    return data_record(wave, layout, payload_serial);
  endfunction

  function automatic int free_wave();
    int candidates[$];
    for (int w = 0; w < WAVES; w++)
      if (gen_state[w] == GEN_FREE && !reopen_armed[w])
        candidates.push_back(w);
    if (candidates.size() == 0)
      return -1;
    return candidates[rng.below(candidates.size())];
  endfunction

  function automatic int open_wave_pick();
    int candidates[$];
    for (int w = 0; w < WAVES; w++)
      if (gen_state[w] == GEN_OPEN)
        candidates.push_back(w);
    if (candidates.size() == 0)
      return -1;
    return candidates[rng.below(candidates.size())];
  endfunction

  function automatic int open_count();
    int total;
    total = 0;
    for (int w = 0; w < WAVES; w++)
      if (gen_state[w] == GEN_OPEN)
        total++;
    return total;
  endfunction

  function automatic int pick_layout();
    int candidates[$];
    foreach (layout_choices[i])
      if (!layout_blocked[layout_choices[i]])
        candidates.push_back(layout_choices[i]);
    if (candidates.size() == 0)
      return 0;
    return candidates[rng.below(candidates.size())];
  endfunction

  function automatic void open_new_wave(int wave, longint base, int length, int layout);
    push_record(open_record(wave, base));
    gen_state[wave] = GEN_OPEN;
    gen_left[wave] = length;
    gen_layout[wave] = layout;
  endfunction

  // workload: long waves of full records, ray_valid never low
  function automatic void generate_workload();
    int wave;
    if (open_count() < gen_open_target) begin
      wave = free_wave();
      if (wave >= 0) begin
        open_new_wave(wave, take_base(1), int'(rng.range(gen_length_min, gen_length_max)), 0);
        return;
      end
    end
    wave = open_wave_pick();
    if (wave < 0) begin
      push_record(next_data(int'(FILLER_WAVE), 0));
      return;
    end
    if (gen_left[wave] == 0) begin
      push_record(close_record(wave));
      gen_state[wave] = GEN_CLOSING;
      return;
    end
    push_record(next_data(wave, 0));
    gen_left[wave]--;
  endfunction

  // random traffic with protocol errors
  function automatic void generate_random();
    int wave;
    int other;
    int layout;

    if (rng.chance(gen_error_percent)) begin
      case (rng.below(6))
        0: begin
          wave = free_wave();
          if (wave >= 0)
            push_record(next_data(wave, pick_layout()));
        end
        1: begin
          wave = open_wave_pick();
          if (wave >= 0)
            push_record(open_record(wave, take_base(1)));
        end
        2: begin
          wave = rng.chance(50) ? open_wave_pick() : free_wave();
          if (wave >= 0)
            push_record(make_record(KIND_INVALID, wave, pick_layout(), '1));
        end
        3: push_record(make_record(2'(rng.below(4)), int'(rng.range(WAVES, 15)), pick_layout(), '0));
        4: begin
          wave = open_wave_pick();
          if (wave >= 0)
            push_record(next_data(wave, layout_invalid));
        end
        default: begin
          wave = free_wave();
          if (wave >= 0)
            push_record(close_record(wave));
        end
      endcase
      if (ray_queue.size() > 0)
        return;
    end

    if (open_count() < gen_open_target && rng.chance(15)) begin
      wave = free_wave();
      if (wave >= 0) begin
        longint base;
        other = open_wave_pick();
        if (other >= 0 && rng.chance(20))
          base = model.wave_pointer[other] + rng.below(40);
        else
          base = take_base(rng.chance(40));
        open_new_wave(wave, base, int'(rng.range(gen_length_min, gen_length_max)), pick_layout());
        return;
      end
    end

    wave = open_wave_pick();
    if (wave < 0) begin
      push_idle(1);
      return;
    end
    if (gen_left[wave] == 0) begin
      push_record(close_record(wave));
      gen_state[wave] = GEN_CLOSING;
      if (rng.chance(gen_error_percent * 3)) begin
        case (rng.below(3))
          0: push_record(next_data(wave, pick_layout()));
          1: push_record(close_record(wave));
          default: push_record(open_record(wave, take_base(1)));
        endcase
      end
      return;
    end
    layout = rng.chance(60) ? gen_layout[wave] : pick_layout();
    if (layout_blocked[layout])
      layout = pick_layout();
    push_record(next_data(wave, layout));
    gen_left[wave]--;
  endfunction

  // partial lines in bank 0 from many short waves, one full-record wave beside them
  function automatic void generate_one_bank();
    int wave;
    if (gen_state[0] == GEN_FREE && !reopen_armed[0]) begin
      open_new_wave(0, take_base(1), 100000, 0);
      return;
    end
    if (open_count() < gen_open_target) begin
      wave = free_wave();
      if (wave > 0) begin
        longint base;
        base = take_base(1) + rng.below(24);
        base = base & ~longint'(64'hC0);
        open_new_wave(wave, base, int'(rng.range(1, 3)), int'(rng.range(4, 6)));
        return;
      end
    end
    wave = open_wave_pick();
    if (wave < 0) begin
      push_idle(1);
      return;
    end
    if (wave != 0 && rng.chance(50))
      wave = 0;
    if (gen_left[wave] == 0) begin
      push_record(close_record(wave));
      gen_state[wave] = GEN_CLOSING;
      return;
    end
    push_record(next_data(wave, gen_layout[wave]));
    gen_left[wave]--;
  endfunction

  function automatic void refill();
    case (generator)
      GEN_WORKLOAD: generate_workload();
      GEN_RANDOM: generate_random();
      GEN_ONE_BANK: generate_one_bank();
      GEN_FILLER: push_record(next_data(int'(FILLER_WAVE), 0));
      default: ;
    endcase
  endfunction

  function automatic logic [RECORD_BITS-1:0] noise();
    logic [RECORD_BITS-1:0] value;
    for (int i = 0; i < RECORD_BITS / 64; i++)
      value[64*i +: 64] = rng.next64();
    return value;
  endfunction

  function automatic void clear_generator();
    for (int w = 0; w < 16; w++) begin
      gen_state[w] = GEN_FREE;
      gen_left[w] = 0;
      reopen_armed[w] = 0;
      retire_follow[w].delete();
    end
    ray_queue.delete();
  endfunction

  // reset edges of the core domain
  function automatic void core_reset_edge();
    if (core_low_edges == 0) begin
      model.core_reset();
      model.bursts_responded = bursts_issued;
      bursts_open.delete();
      beats_waiting.delete();
      responses.delete();
      core_reset_count++;
    end
    core_reset_seen = 1;
  endfunction

  // retire handshake
  function automatic void retire_handshake();
    string problem;
    int wave;
    wave = int'(retire_wave);
    problem = model.retire(wave, retire_bytes, retire_error);
    if (problem != "")
      miss(problem);
    if (wave < 16) begin
      gen_state[wave] = GEN_FREE;
      retire_seen[wave] = 1;
      if (reopen_armed[wave]) begin
        reopen_armed[wave] = 0;
        reopen_cycle[wave] = cycle;
        front_items.push_back('{0, open_record(wave, reopen_base[wave])});
        while (retire_follow[wave].size() > 0)
          front_items.push_back('{0, retire_follow[wave].pop_front()});
      end
    end
    last_progress = cycle;
  endfunction

  // L2 write channel
  function automatic void apply_waiting_beats();
    while (beats_waiting.size() > 0 && bursts_open.size() > 0) begin
      string problem;
      beat_t beat;
      burst_t burst;
      response_t response;
      beat = beats_waiting.pop_front();
      burst = bursts_open[0];
      if (beat.last !== (burst.beats == 1))
        miss($sformatf("wlast %b on beat %0d of the burst to 0x%0h", beat.last, burst.beats, burst.address));
      problem = model.apply_beat(burst.address + 32 * burst.beats, beat.data, beat.strobe, burst.burst,
                                 burst.error);
      if (problem != "")
        miss(problem);
      if (model.beat_advanced)
        bursts_open[0].advanced = 1;
      bursts_open[0].strobes[32 * burst.beats +: 32] = beat.strobe;
      bursts_open[0].beats++;
      if (bursts_open[0].beats == 2) begin
        // every slot drains once and holds bytes newer than any earlier slot of its line
        if (!bursts_open[0].advanced)
          miss_once("stale_burst", $sformatf("burst to 0x%0h carries no byte newer than the L2 already holds",
                                             burst.address));
        problem = model.line_burst(longint'(burst.address >> 6), bursts_open[0].strobes);
        if (problem != "")
          miss(problem);
        response.burst = burst.burst;
        response.error = burst.error;
        // the response handshake can fall exactly the drawn number of edges after the last beat's
        response.due = cycle + rng.range(b_latency_min, b_latency_max) - 1;
        if (responses.size() > 0 && responses[$].due > response.due)
          response.due = responses[$].due;
        responses.push_back(response);
        void'(bursts_open.pop_front());
      end
    end
  endfunction

  function automatic void address_handshake();
    burst_t burst;
    if (m_axi_awlen !== 8'd1 || m_axi_awsize !== 3'd5 || m_axi_awburst !== 2'b01)
      miss($sformatf("burst shape len %0d size %0d type %0d", m_axi_awlen, m_axi_awsize, m_axi_awburst));
    if (m_axi_awaddr[5:0] !== 6'd0)
      miss($sformatf("awaddr 0x%0h is not 64-byte aligned", m_axi_awaddr));
    burst.address = longint'(m_axi_awaddr) & ~longint'(63);
    burst.burst = bursts_issued;
    burst.error = rng.chance(b_error_percent);
    burst.beats = 0;
    burst.strobes = '0;
    burst.advanced = 0;
    if (burst.error)
      bursts_with_error++;
    bursts_issued++;
    bursts_open.push_back(burst);
    apply_waiting_beats();
  endfunction

  function automatic void data_handshake();
    beat_t beat;
    beat.data = m_axi_wdata;
    beat.strobe = m_axi_wstrb;
    beat.last = m_axi_wlast;
    if ($isunknown(m_axi_wstrb) || $isunknown(m_axi_wlast))
      miss("unknown wstrb or wlast on a W handshake");
    for (int i = 0; i < BEAT_BYTES; i++)
      if (m_axi_wstrb[i] && $isunknown(m_axi_wdata[8*i +: 8]))
        miss($sformatf("unknown strobed byte %0d on a W handshake", i));
    if (window_start <= cycle && cycle < window_end) begin
      window_bytes += count_ones({32'h0, m_axi_wstrb});
      window_beats++;
    end
    beats_waiting.push_back(beat);
    apply_waiting_beats();
    last_progress = cycle;
  endfunction

  // ray capture
  function automatic void capture();
    longint appended_before;
    logic [1:0] kind;
    int layout;
    kind = ray_data[KIND_LSB +: 2];
    layout = int'(ray_data[LAYOUT_LSB +: 4]);
    if (kind == KIND_DATA) begin
      layout_last_use[layout] = cycle;
      wave_data_captured[int'(ray_data[WAVE_LSB +: 4])]++;
    end
    if (kind == KIND_OPEN && reopen_cycle[int'(ray_data[WAVE_LSB +: 4])] == cycle - 1)
      reopen_consecutive++;
    appended_before = model.data_bytes;
    model.capture(ray_data, cycle);
    records_captured++;
    if (window_start <= cycle && cycle < window_end) begin
      window_records++;
      window_bytes_in += model.data_bytes - appended_before;
    end
    last_progress = cycle;
  endfunction

  // clk domain: observe, check, then drive the next cycle
  always @(posedge clk) begin
    bit core_low;
    bit core_active;

    core_low = (rst_n === 1'b0);
    core_active = core_reset_seen && !core_low && core_high_edges >= 4;

    // ready outputs fall right after the edge that samples reset
    if (core_reset_seen && core_sampled_low_previous) begin
      if (ray_ready !== 1'b0)
        miss_once("ray_ready_reset", "ray_ready high in the cycle after rst_n was sampled low");
      if (m_axi_bready !== 1'b0)
        miss_once("bready_reset", "m_axi_bready high in the cycle after rst_n was sampled low");
    end
    if (core_reset_seen && core_low_edges >= 2) begin
      if (m_axi_awvalid !== 1'b0 || m_axi_wvalid !== 1'b0)
        miss_once("master_valid_reset", "AXI4 master valid high two cycles into rst_n");
    end
    if (core_active) begin
      if ($isunknown({ray_ready, retire_valid, m_axi_awvalid, m_axi_wvalid, m_axi_bready}))
        miss("unknown control output after reset");
      if (retire_valid === 1'b1 && $isunknown({retire_wave, retire_bytes, retire_error}))
        miss("unknown retire payload");
      if (m_axi_awvalid === 1'b1 && $isunknown(m_axi_awaddr))
        miss("unknown awaddr");
    end

    // valid held with a stable payload until the handshake
    if (core_active && core_high_edges >= 6) begin
      if (retire_valid_previous && !retire_ready_last && retire_valid !== 1'b1)
        miss("retire_valid fell before its handshake");
      else if (retire_valid_previous && !retire_ready_last &&
               {retire_wave, retire_bytes, retire_error} !==
               {retire_wave_previous, retire_bytes_previous, retire_error_previous})
        miss("retire payload changed while waiting for retire_ready");
      if (awvalid_previous && !awready_last && m_axi_awvalid !== 1'b1)
        miss("m_axi_awvalid fell before its handshake");
      else if (awvalid_previous && !awready_last && m_axi_awaddr !== awaddr_previous)
        miss("m_axi_awaddr changed while waiting for m_axi_awready");
      if (wvalid_previous && !wready_last && m_axi_wvalid !== 1'b1)
        miss("m_axi_wvalid fell before its handshake");
      else if (wvalid_previous && !wready_last &&
               {m_axi_wdata, m_axi_wstrb, m_axi_wlast} !== {wdata_previous, wstrb_previous, wlast_previous})
        miss("W payload changed while waiting for m_axi_wready");
    end

    // reset sampled at this edge
    if (core_low) begin
      core_reset_edge();
      if (ray_valid && ray_ready === 1'b1)
        records_void++;
    end else if (core_reset_seen) begin
      if (retire_valid === 1'b1 && retire_ready)
        retire_handshake();
      if (ray_valid && ray_ready === 1'b1)
        capture();
      if (m_axi_awvalid === 1'b1 && m_axi_awready)
        address_handshake();
      if (m_axi_wvalid === 1'b1 && m_axi_wready)
        data_handshake();
      if (m_axi_bvalid && m_axi_bready === 1'b1) begin
        void'(responses.pop_front());
        model.burst_responded();
        last_progress = cycle;
      end
    end

    // with every wave idle, no bank holds a line
    if (core_active && !model.any_wave_busy())
      for (int b = 0; b < BANKS; b++)
        bank_empty[b] = 1;
    if (core_active && ray_valid && ray_ready === 1'b0)
      ready_drops++;

    // drain and retire bounds, counted in cycles in which the L2 is ready on W
    if (core_active && !core_low && m_axi_wready)
      model.l2_ticks++;
    if (core_active && cycle % 64 == 0) begin
      string problem;
      problem = model.overdue_line(LINE_DRAIN_BOUND);
      if (problem != "")
        miss_once("overdue_line", problem);
    end
    for (int w = 0; w < WAVES; w++) begin
      if (!core_active || model.wave_state[w] != WAVE_CLOSED) begin
        retire_wait[w] = 0;
      end else if (m_axi_wready && !(retire_valid === 1'b1 && !retire_ready)) begin
        retire_wait[w]++;
        if (retire_wait[w] == RETIRE_BOUND)
          miss($sformatf("wave %0d closed and not retired in %0d ready cycles", w, RETIRE_BOUND));
      end
    end

    // no-progress watchdogs
    if (ray_valid && ray_ready !== 1'b1 && core_active)
      stall_cycles++;
    else
      stall_cycles = 0;
    if (stall_cycles > STALL_LIMIT)
      miss($sformatf("ray_ready low for %0d cycles with a record waiting", stall_cycles));
    if (core_active && cycle - last_progress > 4000 && (model.any_wave_busy() || ray_valid))
      miss("no record, beat or retire for 4000 cycles");
    if (cycle > RUN_CYCLE_LIMIT) begin
      miss("run cycle limit reached");
      $display("BENCH FAIL");
      $error("watchdog");
      $finish;
    end

    // history for the next edge
    retire_valid_previous <= (retire_valid === 1'b1) && !core_low;
    retire_wave_previous <= retire_wave;
    retire_bytes_previous <= retire_bytes;
    retire_error_previous <= retire_error;
    retire_ready_last <= retire_ready;
    awvalid_previous <= (m_axi_awvalid === 1'b1) && !core_low;
    awaddr_previous <= m_axi_awaddr;
    awready_last <= m_axi_awready;
    wvalid_previous <= (m_axi_wvalid === 1'b1) && !core_low;
    wdata_previous <= m_axi_wdata;
    wstrb_previous <= m_axi_wstrb;
    wlast_previous <= m_axi_wlast;
    wready_last <= m_axi_wready;
    core_sampled_low_previous <= core_low;
    if (core_low) begin
      core_low_edges <= core_low_edges + 1;
      core_high_edges <= 0;
    end else begin
      core_low_edges <= 0;
      if (core_high_edges < 1000000)
        core_high_edges <= core_high_edges + 1;
    end

    // retire sink
    if (input_noise) begin
      retire_ready_drive = rng.chance(50);
    end else if (core_low) begin
      retire_ready_drive = 1'b0;
    end else if (retire_hold_left > 0) begin
      retire_hold_left--;
      retire_ready_drive = 1'b0;
    end else if (rng.chance(retire_hold_percent)) begin
      retire_hold_left = int'(rng.range(20, 200));
      retire_ready_drive = 1'b0;
    end else begin
      retire_ready_drive = rng.chance(retire_ready_percent);
    end

    // L2 ready and response channels
    if (input_noise) begin
      m_axi_awready_drive = rng.chance(50);
      m_axi_wready_drive = rng.chance(50);
      m_axi_bvalid_drive = rng.chance(50);
      m_axi_bresp_drive = 2'(rng.below(4));
    end else if (core_low) begin
      m_axi_awready_drive = 1'b0;
      m_axi_wready_drive = 1'b0;
      m_axi_bvalid_drive = 1'b0;
      m_axi_bresp_drive = 2'b00;
    end else begin
      bit aw_seen;
      m_axi_awready_drive = rng.chance(aw_ready_percent);
      aw_seen = bursts_open.size() > 0;
      m_axi_wready_drive = rng.chance(w_ready_percent) && (!wready_after_aw || aw_seen);
      if (responses.size() > 0 && responses[0].due <= cycle) begin
        m_axi_bvalid_drive = 1'b1;
        m_axi_bresp_drive = responses[0].error ? 2'b10 : 2'b00;
      end else begin
        m_axi_bvalid_drive = 1'b0;
        m_axi_bresp_drive = 2'b00;
      end
    end

    // ray driver; the head leaves the queue only if it was the record presented
    if (ray_valid && ray_ready === 1'b1) begin
      if (ray_queue.size() > 0 && !ray_queue[0].idle && ray_queue[0].data === ray_data)
        void'(ray_queue.pop_front());
    end else if (idle_presented) begin
      if (ray_queue.size() > 0 && ray_queue[0].idle)
        void'(ray_queue.pop_front());
    end
    while (front_items.size() > 0)
      ray_queue.push_front(front_items.pop_back());
    if (ray_queue.size() == 0 && !core_low)
      refill();
    idle_presented <= 1'b0;
    if (input_noise) begin
      ray_valid_drive = rng.chance(50);
      ray_data_drive = noise();
    end else if (ray_valid && ray_ready !== 1'b1 && ray_queue.size() > 0 && !ray_queue[0].idle) begin
      ray_valid_drive = 1'b1;
      ray_data_drive = ray_queue[0].data;
    end else if (ray_queue.size() > 0 && ray_queue[0].idle) begin
      ray_valid_drive = 1'b0;
      ray_data_drive = noise();
      idle_presented <= 1'b1;
    end else if (ray_queue.size() > 0 && !rng.chance(ray_gap_percent)) begin
      ray_valid_drive = 1'b1;
      ray_data_drive = ray_queue[0].data;
      if (ray_queue[0].data[KIND_LSB +: 2] == KIND_DATA)
        layout_last_use[int'(ray_queue[0].data[LAYOUT_LSB +: 4])] = cycle;
    end else begin
      ray_valid_drive = 1'b0;
      ray_data_drive = noise();
    end
  end

  always @(negedge clk) begin
    ray_valid = ray_valid_drive;
    ray_data = ray_data_drive;
    retire_ready = retire_ready_drive;
    m_axi_awready = m_axi_awready_drive;
    m_axi_wready = m_axi_wready_drive;
    m_axi_bvalid = m_axi_bvalid_drive;
    m_axi_bresp = m_axi_bresp_drive;
  end

  // merged writes seen in the macros, matched to the records of each bank
  function automatic int bank_of_path(string path);
    for (int i = 0; i + 6 < path.len(); i++)
      if (path.substr(i, i + 5) == "u_bank" && path.getc(i + 6) >= "0" && path.getc(i + 6) <= "3")
        return int'(path.getc(i + 6) - "0");
    return -1;
  endfunction

  function automatic bit path_has(string path, string word);
    for (int i = 0; i + word.len() <= path.len(); i++)
      if (path.substr(i, i + word.len() - 1) == word)
        return 1;
    return 0;
  endfunction

  // the first number after g_data, so that g_data[3], \g_data[3] and g_data_3 all read as column 3
  function automatic int column_of_path(string path);
    int column;
    for (int i = 0; i + 6 <= path.len(); i++)
      if (path.substr(i, i + 5) == "g_data") begin
        int k;
        k = i + 6;
        while (k < path.len() && (path.getc(k) < "0" || path.getc(k) > "9") && path.getc(k) != ".")
          k++;
        if (k >= path.len() || path.getc(k) == ".")
          return -1;
        column = 0;
        while (k < path.len() && path.getc(k) >= "0" && path.getc(k) <= "9") begin
          column = 10 * column + int'(path.getc(k) - "0");
          k++;
        end
        return column;
      end
    return -1;
  endfunction

  function automatic void match_bank_writes(int bank, macro_monitor_pkg::write_event_t writes[$]);
    bank_write_t expected;
    logic [63:0] covered;
    int latency;

    if (model.bank_queue[bank].size() == 0) begin
      miss($sformatf("data macro write in bank %0d with no record expected there", bank));
      return;
    end
    expected = model.bank_queue[bank].pop_front();
    if (bank_empty[bank] && writes[0].address != 0)
      miss_once("empty_bank_slot", $sformatf("first line staged in empty bank %0d took slot %0d, not the lowest free slot 0",
                                             bank, writes[0].address));
    bank_empty[bank] = 0;
    latency = int'(cycle - expected.capture_cycle);
    if (latency > latency_max[bank])
      latency_max[bank] = latency;
    if (latency != MERGE_LATENCY)
      miss($sformatf("record %0d reached bank %0d's data macros %0d cycles after capture, expected %0d",
                     expected.serial, bank, latency, MERGE_LATENCY));
    bank_writes_checked[bank]++;

    // the column comes from the instance path, because equal bytes in two columns make a guess
    // from the data depend on the order in which the macros log their writes
    covered = '0;
    foreach (writes[i]) begin
      logic [7:0] byte_mask;
      int column;
      bit fits;
      if (writes[i].address != writes[0].address)
        miss($sformatf("bank %0d data macros written at different addresses in one cycle", bank));
      for (int j = 0; j < 8; j++) begin
        byte_mask = writes[i].mask[8*j +: 8];
        if (byte_mask != 8'h00 && byte_mask != 8'hFF)
          miss($sformatf("bank %0d data macro write with a partial byte mask %02h", bank, byte_mask));
      end
      column = column_of_path(writes[i].path);
      if (column < 0 || column > 7) begin
        miss($sformatf("data macro path without a column: %s", writes[i].path));
        continue;
      end
      fits = 1;
      for (int j = 0; j < 8; j++)
        if (writes[i].mask[8*j +: 8] == 8'hFF &&
            (!expected.positions[8*column + j] || covered[8*column + j] ||
             expected.values[8*(8*column + j) +: 8] !== writes[i].data[8*j +: 8]))
          fits = 0;
      if (!fits)
        miss($sformatf("bank %0d data macro %0d write of record %0d: bytes not in the record's expected place",
                       bank, column, expected.serial));
      for (int j = 0; j < 8; j++)
        if (writes[i].mask[8*j +: 8] == 8'hFF)
          covered[8*column + j] = 1'b1;
    end
    if (covered !== expected.positions)
      miss($sformatf("bank %0d wrote byte set %016h of record %0d, expected %016h", bank, covered,
                     expected.serial, expected.positions));
  endfunction

  always @(negedge clk) begin
    macro_monitor_pkg::write_event_t by_bank [BANKS][$];
    bit discard;
    for (int b = 0; b < BANKS; b++)
      by_bank[b].delete();
    discard = !core_reset_seen || rst_n !== 1'b1 || core_high_edges < 4;
    if (discard) begin
      ring_writes = 0;
      ring_reads = 0;
      for (int b = 0; b < BANKS; b++)
        for (int slot = 0; slot < SLOTS; slot++)
          slot_loaded[b][slot] = 0;
    end

    // beat 0 of a line leaves the write buffer ring only once both of its beats are in it; reads are taken
    // before the writes of the same edge, which the read does not see
    while (macro_monitor_pkg::read_events.size() > 0) begin
      macro_monitor_pkg::read_event_t read_entry;
      read_entry = macro_monitor_pkg::read_events.pop_front();
      if (!discard && path_has(read_entry.path, "buffer_sram_tag")) begin
        if (ring_reads % 2 == 0 && ring_writes < ring_reads + 2)
          miss_once("ring_read", $sformatf("write buffer read beat 0 of a line at ring entry %0d with %0d of its beats written",
                                           read_entry.address, ring_writes - ring_reads));
        ring_reads++;
      end

      // only drains read the data macros, and a slot is drained once for each line staged in it
      if (!discard && path_has(read_entry.path, "data_sram") && column_of_path(read_entry.path) == 0) begin
        int bank;
        bank = bank_of_path(read_entry.path);
        if (bank >= 0 && read_entry.address < SLOTS) begin
          if (!slot_loaded[bank][read_entry.address])
            miss_once("drain_twice", $sformatf("bank %0d drained slot %0d with no line staged in it since its last drain",
                                               bank, read_entry.address));
          slot_loaded[bank][read_entry.address] = 0;
        end
      end
    end

    while (macro_monitor_pkg::write_events.size() > 0) begin
      macro_monitor_pkg::write_event_t event_entry;
      int bank;
      event_entry = macro_monitor_pkg::write_events.pop_front();
      if (!discard && path_has(event_entry.path, "buffer_sram_tag")) begin
        ring_writes++;
      end
      if (!discard && path_has(event_entry.path, "data_sram") && event_entry.mask == '0)
        miss_once("empty_write", $sformatf("data macro write with an empty mask: %s", event_entry.path));
      if (!discard && path_has(event_entry.path, "data_sram") && event_entry.mask != '0) begin
        bank = bank_of_path(event_entry.path);
        if (bank < 0)
          miss($sformatf("data macro path without a bank: %s", event_entry.path));
        else begin
          by_bank[bank].push_back(event_entry);
          if (event_entry.address < SLOTS)
            slot_loaded[bank][event_entry.address] = 1;
        end
      end
    end
    if (discard)
      for (int b = 0; b < BANKS; b++)
        model.bank_queue[b].delete();
    for (int b = 0; b < BANKS; b++)
      if (by_bank[b].size() > 0)
        match_bank_writes(b, by_bank[b]);
  end

  // handshakes seen at the last lite edge, for the master
  typedef struct {
    bit          reset;
    bit          aw;
    bit          w;
    bit          b;
    logic [1:0]  bresp;
    bit          ar;
    bit          r;
    logic [31:0] rdata;
    logic [1:0]  rresp;
  } lite_sample_t;

  lite_sample_t lite_sample;

  // lite domain checks
  always @(posedge lite_clk) begin
    bit lite_low;
    lite_low = (lite_rst_n === 1'b0);
    if (lite_reset_seen && lite_sampled_low_previous) begin
      if (s_axil_awready !== 1'b0 || s_axil_wready !== 1'b0 || s_axil_arready !== 1'b0)
        miss_once("lite_ready_reset", "AXI4-Lite ready high in the cycle after lite_rst_n was sampled low");
    end
    if (lite_reset_seen && lite_low_edges >= 2) begin
      if (s_axil_bvalid !== 1'b0 || s_axil_rvalid !== 1'b0)
        miss_once("lite_valid_reset", "AXI4-Lite bvalid or rvalid high two cycles into lite_rst_n");
    end
    if (lite_reset_seen && !lite_low && lite_high_edges >= 3) begin
      if ($isunknown({s_axil_awready, s_axil_wready, s_axil_arready, s_axil_bvalid, s_axil_rvalid}))
        miss("unknown AXI4-Lite control output after reset");
      if (lite_bvalid_previous && !lite_bready_last && s_axil_bvalid !== 1'b1)
        miss("s_axil_bvalid fell before its handshake");
      else if (lite_bvalid_previous && !lite_bready_last && s_axil_bresp !== lite_bresp_previous)
        miss("s_axil_bresp changed while waiting for bready");
      if (lite_rvalid_previous && !lite_rready_last && s_axil_rvalid !== 1'b1)
        miss("s_axil_rvalid fell before its handshake");
      else if (lite_rvalid_previous && !lite_rready_last &&
               {s_axil_rdata, s_axil_rresp} !== {lite_rdata_previous, lite_rresp_previous})
        miss("R payload changed while waiting for rready");
    end
    if (lite_low) begin
      if (lite_low_edges == 0) begin
        model.lite_reset();
        lite_reset_count++;
      end
      lite_reset_seen = 1;
      lite_low_edges <= lite_low_edges + 1;
      lite_high_edges <= 0;
    end else begin
      lite_low_edges <= 0;
      if (lite_high_edges < 1000000)
        lite_high_edges <= lite_high_edges + 1;
    end
    lite_sampled_low_previous <= lite_low;
    lite_sample.reset = lite_low;
    lite_sample.aw = s_axil_awvalid && s_axil_awready === 1'b1;
    lite_sample.w = s_axil_wvalid && s_axil_wready === 1'b1;
    lite_sample.b = s_axil_bvalid === 1'b1 && s_axil_bready;
    lite_sample.bresp = s_axil_bresp;
    lite_sample.ar = s_axil_arvalid && s_axil_arready === 1'b1;
    lite_sample.r = s_axil_rvalid === 1'b1 && s_axil_rready;
    lite_sample.rdata = s_axil_rdata;
    lite_sample.rresp = s_axil_rresp;
    lite_bvalid_previous <= (s_axil_bvalid === 1'b1) && !lite_low;
    lite_bresp_previous <= s_axil_bresp;
    lite_bready_last <= s_axil_bready;
    lite_rvalid_previous <= (s_axil_rvalid === 1'b1) && !lite_low;
    lite_rdata_previous <= s_axil_rdata;
    lite_rresp_previous <= s_axil_rresp;
    lite_rready_last <= s_axil_rready;
  end

  // lite inputs change half a clk cycle after a lite edge, or at once when no edge is near
  task automatic lite_drive_point();
    if (clk !== 1'b0)
      @(negedge clk);
  endtask

  // AXI4-Lite master; a transfer that meets lite_rst_n is abandoned
  task automatic lite_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                            output logic [1:0] response, output bit aborted);
    int aw_delay;
    int w_delay;
    bit aw_done;
    bit w_done;
    int waited;
    aw_delay = int'(rng.below(3));
    w_delay = int'(rng.below(3));
    aw_done = 0;
    w_done = 0;
    aborted = 0;
    response = 2'bxx;
    waited = 0;
    lite_drive_point();
    forever begin
      s_axil_awvalid = !aw_done && waited >= aw_delay;
      s_axil_awaddr = address;
      s_axil_wvalid = !w_done && waited >= w_delay;
      s_axil_wdata = data;
      s_axil_wstrb = strobe;
      s_axil_bready = rng.chance(70);
      @(posedge lite_clk);
      @(negedge clk);
      if (lite_sample.reset) begin
        aborted = 1;
        break;
      end
      if (lite_sample.aw)
        aw_done = 1;
      if (lite_sample.w)
        w_done = 1;
      if (lite_sample.b) begin
        if (!aw_done || !w_done)
          miss("AXI4-Lite write response before its address and data were taken");
        response = lite_sample.bresp;
        break;
      end
      waited++;
      if (waited > 200) begin
        miss($sformatf("AXI4-Lite write to 0x%0h not answered", address));
        break;
      end
    end
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    s_axil_bready = 1'b0;
    if (!aborted) begin
      lite_transfers++;
      if (model.register_writable(address)) begin
        if (response !== 2'b00)
          miss($sformatf("AXI4-Lite write to 0x%0h answered %0d", address, response));
        model.write_register(address, data, strobe);
      end else if (response !== 2'b10) begin
        miss($sformatf("AXI4-Lite write to 0x%0h answered %0d, expected SLVERR", address, response));
      end
    end
  endtask

  task automatic lite_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response,
                           output bit aborted);
    int ar_delay;
    bit ar_done;
    int waited;
    ar_delay = int'(rng.below(2));
    ar_done = 0;
    aborted = 0;
    waited = 0;
    data = 'x;
    response = 2'bxx;
    lite_drive_point();
    forever begin
      s_axil_arvalid = !ar_done && waited >= ar_delay;
      s_axil_araddr = address;
      s_axil_rready = rng.chance(70);
      @(posedge lite_clk);
      @(negedge clk);
      if (lite_sample.reset) begin
        aborted = 1;
        break;
      end
      if (lite_sample.ar)
        ar_done = 1;
      if (lite_sample.r) begin
        if (!ar_done)
          miss("AXI4-Lite read data before its address was taken");
        data = lite_sample.rdata;
        response = lite_sample.rresp;
        break;
      end
      waited++;
      if (waited > 200) begin
        miss($sformatf("AXI4-Lite read of 0x%0h not answered", address));
        break;
      end
    end
    s_axil_arvalid = 1'b0;
    s_axil_rready = 1'b0;
    if (!aborted)
      lite_transfers++;
  endtask

  // read and compare with the register model
  task automatic lite_check(input logic [11:0] address);
    logic [31:0] data;
    logic [31:0] expected;
    logic [1:0] response;
    bit aborted;
    bit judged;
    lite_read(address, data, response, aborted);
    if (aborted) begin
      miss($sformatf("AXI4-Lite read of 0x%0h met a reset", address));
      return;
    end
    judged = model.read_register(address, expected);
    if (model.register_readable(address)) begin
      if (response !== 2'b00)
        miss($sformatf("AXI4-Lite read of 0x%0h answered %0d", address, response));
      if (judged && data !== expected)
        miss($sformatf("AXI4-Lite read of 0x%0h gave 0x%0h, expected 0x%0h", address, data, expected));
    end else begin
      if (response !== 2'b10 || data !== 32'h0)
        miss($sformatf("AXI4-Lite read of unmapped 0x%0h gave 0x%0h response %0d", address, data, response));
    end
  endtask

  task automatic lite_write_checked(input logic [11:0] address, input logic [31:0] data,
                                    input logic [3:0] strobe);
    logic [1:0] response;
    bit aborted;
    lite_write(address, data, strobe, response, aborted);
    if (aborted)
      miss($sformatf("AXI4-Lite write to 0x%0h met a reset", address));
  endtask

  // descriptor table
  logic [31:0] layout_plan [LAYOUTS];

  function automatic void plan_layouts();
    layout_plan[0] = 32'hFFFF_FFFF;
    layout_plan[1] = 32'h0000_0001;
    layout_plan[2] = 32'h0000_0000;
    layout_plan[3] = 32'h8000_0001;
    layout_plan[4] = 32'h0000_000F;
    layout_plan[5] = 32'h0000_0F0F;
    layout_plan[6] = 32'hF000_00F1;
    layout_plan[7] = 32'h0000_FFFF;
    layout_plan[8] = 32'hFFFF_0000;
    for (int i = 9; i < LAYOUTS; i++)
      layout_plan[i] = 32'(rng.next64());
    layout_invalid = LAYOUTS - 1;
    layout_choices.delete();
    for (int i = 0; i < LAYOUTS - 1; i++)
      layout_choices.push_back(i);
  endfunction

  task automatic program_layouts();
    for (int i = 0; i < LAYOUTS; i++)
      lite_write_checked(12'(4 * i), layout_plan[i], 4'hF);
    lite_write_checked(12'h040, 32'h0000_7FFF, 4'hF);
    lite_check(12'h040);
  endtask

  // resets
  // resets change between edges; each is sampled low at exactly the given number of its own edges
  task automatic core_reset_pulse(int edges);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (edges)
      @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic lite_reset_pulse(int edges);
    @(posedge lite_clk);
    @(negedge clk);
    lite_rst_n = 1'b0;
    repeat (edges)
      @(posedge lite_clk);
    @(negedge clk);
    lite_rst_n = 1'b1;
  endtask

  task automatic both_reset_pulse();
    @(posedge lite_clk);
    @(negedge clk);
    rst_n = 1'b0;
    lite_rst_n = 1'b0;
    repeat (2)
      @(posedge lite_clk);
    @(negedge clk);
    rst_n = 1'b1;
    lite_rst_n = 1'b1;
  endtask

  task automatic wait_core_ready(int limit);
    int waited;
    waited = 0;
    while (ray_ready !== 1'b1 || rst_n !== 1'b1) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        miss("ray_ready did not rise after reset");
        return;
      end
    end
  endtask

  task automatic wait_cycles(int count);
    repeat (count)
      @(posedge clk);
  endtask

  task automatic wait_queue_empty();
    int waited;
    waited = 0;
    while (ray_queue.size() > 0 || ray_valid) begin
      @(posedge clk);
      waited++;
      if (waited > 20000) begin
        miss("queued records were not taken");
        return;
      end
    end
  endtask

  task automatic wait_retired(int limit);
    int waited;
    waited = 0;
    while (model.any_wave_busy()) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        for (int w = 0; w < WAVES; w++)
          if (model.wave_state[w] != WAVE_IDLE)
            miss($sformatf("wave %0d never retired (%s)", w, model.wave_state[w].name()));
        return;
      end
    end
  endtask

  task automatic wait_l2_idle(int limit);
    int waited;
    waited = 0;
    while (responses.size() > 0 || bursts_open.size() > 0 || beats_waiting.size() > 0 ||
           m_axi_awvalid === 1'b1 || m_axi_wvalid === 1'b1) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        miss("L2 traffic did not finish");
        return;
      end
    end
  endtask

  // sends full records through a fresh wave so every bank sees merges
  task automatic bank_sweep(int wave);
    longint base;
    base = take_base(0);
    push_record(open_record(wave, base));
    for (int i = 0; i < 10; i++)
      push_record(next_data(wave, 0));
    push_record(close_record(wave));
    gen_state[wave] = GEN_CLOSING;
    wait_queue_empty();
  endtask

  task automatic read_dropped_check();
    wait_cycles(20);
    lite_check(12'h044);
  endtask

  // close what is open, let every wave retire, then judge memory and DROPPED
  task automatic finish_run();
    int checked;
    string problem;
    generator = GEN_NONE;
    wait_queue_empty();
    wait_cycles(2);
    for (int w = 0; w < WAVES; w++)
      if (model.wave_state[w] == WAVE_OPEN)
        push_record(close_record(w));
    wait_queue_empty();
    retire_ready_percent = 100;
    retire_hold_percent = 0;
    retire_hold_left = 0;
    wait_retired(20000);
    if (model.wave_state[0] == WAVE_IDLE) begin
      bank_sweep(0);
      wait_retired(5000);
    end
    wait_l2_idle(5000);
    wait_cycles(20);
    problem = model.check_memory(checked);
    if (problem != "")
      miss(problem);
    for (int b = 0; b < BANKS; b++)
      if (model.bank_queue[b].size() > 0)
        miss($sformatf("%0d records never reached bank %0d's data macros", model.bank_queue[b].size(), b));
    read_dropped_check();
    for (int b = 0; b < BANKS; b++)
      $display("FIGURE latency_bank%0d_cycles %0d", b, latency_max[b]);
    $display("run %s: %0d records captured (%0d void), %0d opens, %0d data, %0d closes, %0d dropped",
             test_name, records_captured, records_void, model.opens_accepted, model.data_accepted,
             model.closes_accepted, model.dropped);
    $display("run %s: %0d retires (%0d with error), %0d bursts (%0d error responses), %0d bytes written",
             test_name, model.retires_seen, model.retires_with_error, bursts_issued, bursts_with_error,
             model.bytes_written);
    $display("run %s: %0d bytes checked at the end, %0d at retire; merges checked per bank %0d %0d %0d %0d",
             test_name, checked, model.bytes_checked_at_retire, bank_writes_checked[0],
             bank_writes_checked[1], bank_writes_checked[2], bank_writes_checked[3]);
    $display("run %s: %0d partial first bursts judged, %0d excused by bank pressure", test_name,
             model.partial_bursts_judged, model.pressure_excused);
    for (int b = 0; b < BANKS; b++)
      if (bank_writes_checked[b] == 0)
        miss($sformatf("no merge seen in bank %0d", b));
    if (model.retires_seen == 0)
      miss("no wave retired in this run");
    if (misses == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("%0d misses", misses);
    end
    $finish;
  endtask

  // runs
  task automatic run_workload();
    real records_rate;
    real bytes_rate;
    generator = GEN_WORKLOAD;
    gen_open_target = 4;
    gen_length_min = 1000;
    gen_length_max = 1200;
    b_latency_min = WORKLOAD_B_LATENCY;
    void'($value$plusargs("b_latency=%d", b_latency_min));
    b_latency_max = b_latency_min;
    window_start = cycle + 600;
    window_end = window_start + 2400;
    while (cycle < window_end)
      @(posedge clk);
    records_rate = real'(window_records) / real'(window_end - window_start);
    bytes_rate = real'(window_bytes) / real'(window_end - window_start);
    $display("FIGURE records_per_cycle %0.4f", records_rate);
    $display("FIGURE bytes_out_per_cycle %0.3f", bytes_rate);
    generator = GEN_NONE;
    $display("run workload: %0d bytes in and %0d bytes out over the %0d-cycle window", window_bytes_in,
             window_bytes, window_end - window_start);
    if (records_rate < 1.0)
      miss($sformatf("records_per_cycle %0.4f below 1.0", records_rate));
    if (bytes_rate < 31.8)
      miss($sformatf("bytes_out_per_cycle %0.3f below 31.8", bytes_rate));
  endtask

  // rewrites a layout in use while its records are held back
  task automatic rewrite_layout(int layout);
    logic [31:0] value;
    logic [3:0] strobe;
    layout_blocked[layout] = 1;
    while (cycle - layout_last_use[layout] < 6 ||
           (ray_valid && int'(ray_data[LAYOUT_LSB +: 4]) == layout))
      @(posedge clk);
    value = 32'(rng.next64());
    strobe = rng.chance(70) ? 4'hF : 4'(rng.range(1, 15));
    lite_write_checked(12'(4 * layout), value, strobe);
    if (rng.chance(30)) begin
      logic [31:0] valid_bits;
      valid_bits = {16'h0, model.layout_valid};
      lite_write_checked(12'h040, valid_bits, 4'b0011);
    end
    wait_cycles(6);
    layout_blocked[layout] = 0;
  endtask

  // the L2 stops both write channels while the open waves send full records, so the write buffer ring
  // fills and the banks back up
  task automatic l2_stall(int cycles);
    int saved_aw;
    int saved_w;
    int saved_gap;
    int blocked;
    int longest;
    int saved_length_min;
    int saved_length_max;
    generator_t saved_generator;
    saved_generator = generator;
    saved_length_min = gen_length_min;
    saved_length_max = gen_length_max;
    generator = GEN_WORKLOAD;
    gen_length_min = 1000;
    gen_length_max = 1000;
    for (int w = 0; w < WAVES; w++)
      if (gen_state[w] == GEN_OPEN)
        gen_left[w] = 1000;
    saved_aw = aw_ready_percent;
    saved_w = w_ready_percent;
    saved_gap = ray_gap_percent;
    aw_ready_percent = 0;
    w_ready_percent = 0;
    ray_gap_percent = 0;
    blocked = 0;
    longest = 0;
    repeat (cycles) begin
      @(posedge clk);
      if (ray_ready !== 1'b1)
        blocked++;
      else
        blocked = 0;
      if (blocked > longest)
        longest = blocked;
    end
    aw_ready_percent = saved_aw;
    w_ready_percent = saved_w;
    ray_gap_percent = saved_gap;
    generator = saved_generator;
    gen_length_min = saved_length_min;
    gen_length_max = saved_length_max;
    for (int w = 0; w < WAVES; w++)
      if (gen_state[w] == GEN_OPEN && gen_left[w] > 20)
        gen_left[w] = 20;
    $display("run %s: L2 stalled for %0d cycles from cycle %0d, ray_ready low for up to %0d", test_name, cycles,
             cycle - cycles, longest);
    if (longest < 100)
      miss($sformatf("an L2 stall of %0d cycles did not back the lines up into the banks", cycles));
  endtask

  task automatic run_random(int cycles);
    longint stop;
    bit stalled;
    generator = GEN_RANDOM;
    gen_open_target = 5;
    gen_length_min = 0;
    gen_length_max = 60;
    gen_error_percent = 3;
    ray_gap_percent = 10;
    stop = cycle + cycles;
    stalled = 0;
    while (cycle < stop) begin
      int pause;
      pause = int'(rng.range(100, 300));
      wait_cycles(pause);
      if (!stalled && cycle > stop - cycles / 2) begin
        l2_stall(1300);
        stalled = 1;
      end
      rewrite_layout(int'(rng.range(3, LAYOUTS - 2)));
      if (rng.chance(50)) begin
        lite_check(12'(4 * rng.below(LAYOUTS)));
        lite_check(12'h040);
      end
      if (rng.chance(20)) begin
        logic [1:0] response;
        bit aborted;
        logic [11:0] address;
        address = rng.chance(50) ? 12'h048 : 12'(12'h100 + 4 * rng.below(700));
        lite_write(address, 32'(rng.next64()), 4'hF, response, aborted);
        lite_check(address);
      end
    end
  endtask

  // R1 and the protocol errors, each pair in consecutive cycles
  task automatic run_protocol();
    int wave;
    retire_ready_percent = 100;

    // open then data, then data every cycle
    push_record(open_record(0, take_base(0)));
    for (int i = 0; i < 12; i++)
      push_record(next_data(0, i % 2 == 0 ? 0 : 7));
    push_record(close_record(0));

    // open then close: a wave with no bytes
    push_record(open_record(1, take_base(1)));
    push_record(close_record(1));

    // close then data, close then close, close then open
    push_record(open_record(2, take_base(0)));
    push_record(next_data(2, 5));
    push_record(close_record(2));
    push_record(next_data(2, 0));
    push_record(close_record(2));
    push_record(open_record(2, take_base(0)));

    // open then open
    push_record(open_record(3, take_base(1)));
    push_record(open_record(3, take_base(0)));
    push_record(next_data(3, 0));
    push_record(next_data(3, 3));
    push_record(close_record(3));

    // data and close before open, bad kind on an idle wave
    push_record(next_data(4, 0));
    push_record(close_record(4));
    push_record(make_record(KIND_INVALID, 4, 0, '1));
    push_record(open_record(4, take_base(0)));
    push_record(next_data(4, 0));
    push_record(close_record(4));

    // bad kind in an open wave
    push_record(open_record(5, take_base(1)));
    push_record(next_data(5, 0));
    push_record(make_record(KIND_INVALID, 5, 0, '0));
    push_record(next_data(5, 0));
    push_record(close_record(5));

    // wave IDs beyond WAVES
    for (int w = WAVES; w < 16; w++)
      push_record(make_record(2'(w % 4), w, 0, '1));

    // invalid descriptor in an open wave
    push_record(open_record(6, take_base(1)));
    push_record(next_data(6, 0));
    push_record(next_data(6, layout_invalid));
    push_record(next_data(6, 4));
    push_record(close_record(6));
    for (int w = 0; w < 7; w++)
      gen_state[w] = GEN_CLOSING;
    wait_queue_empty();
    wait_retired(3000);
    read_dropped_check();

    // retire then open: the open goes in the cycle after the retire handshake
    for (int round = 0; round < 3; round++) begin
      wave = round + 1;
      push_record(open_record(wave, take_base(round == 1)));
      for (int i = 0; i < 5; i++)
        push_record(next_data(wave, 0));
      push_record(close_record(wave));
      reopen_armed[wave] = 1;
      reopen_base[wave] = take_base(round == 2);
      retire_follow[wave].push_back(next_data(wave, 0));
      retire_follow[wave].push_back(next_data(wave, 1));
      retire_follow[wave].push_back(close_record(wave));
      reopen_cycle[wave] = -1;
      wait_queue_empty();
      while (reopen_cycle[wave] < 0)
        @(posedge clk);
      wait_queue_empty();
      wait_retired(3000);
      if (model.opens_accepted == 0)
        miss("no open accepted");
    end

    if (reopen_consecutive != 3)
      miss($sformatf("%0d of 3 opens followed their retire handshake in the next cycle", reopen_consecutive));

    // open, data, close of several waves interleaved cycle by cycle
    for (int w = 0; w < 4; w++)
      push_record(open_record(w, take_base(w % 2 == 1)));
    for (int i = 0; i < 16; i++)
      push_record(next_data(i % 4, i % 3 == 0 ? 0 : 6));
    for (int w = 0; w < 4; w++)
      push_record(close_record(w));
    wait_queue_empty();
    wait_retired(3000);
    read_dropped_check();
  endtask

  // traffic that leaves no drop or descriptor use in flight
  task automatic start_waves(int count, bit aligned);
    for (int w = 0; w < count; w++) begin
      push_record(open_record(w, take_base(aligned)));
      gen_state[w] = GEN_OPEN;
    end
  endtask

  // R3 and R5 on the lite side
  task automatic run_lite_reset();
    logic [1:0] response;
    logic [31:0] data;
    bit aborted;

    retire_ready_percent = 100;
    b_latency_min = 20;
    b_latency_max = 80;

    // lite reset alone in mid-wave: waves 0 and 1 are open, only wave 0 meets the empty table
    start_waves(2, 0);
    for (int i = 0; i < 40; i++)
      push_record(next_data(i % 2, i % 3 == 0 ? 0 : 7));
    wait_queue_empty();
    generator = GEN_FILLER;
    wait_cycles(3);
    lite_reset_pulse(LITE_RESET_CYCLES);
    wait_cycles(6);
    generator = GEN_NONE;
    wait_queue_empty();
    for (int i = 0; i < 6; i++)
      push_record(next_data(0, 0));
    wait_queue_empty();
    program_layouts();
    wait_cycles(4);
    for (int i = 0; i < 8; i++)
      push_record(next_data(i % 2, 0));
    push_record(close_record(0));
    push_record(close_record(1));
    wait_queue_empty();
    wait_retired(4000);
    if (!retire_seen[0] || !retire_seen[1])
      miss("lite reset case did not retire both waves");

    // lite reset asserted in each cycle of a write and of a read, then an access at once
    for (int offset = 0; offset < 8; offset++) begin
      fork
        begin
          lite_write(12'h010, 32'hA5A5_0000 + offset, 4'hF, response, aborted);
        end
        begin
          @(posedge lite_clk);
          repeat (offset)
            @(posedge lite_clk);
          lite_reset_pulse(LITE_RESET_CYCLES);
        end
      join
      // first lite cycle after the reset: a write, then read-backs
      lite_write_checked(12'h000 + 12'(4 * (offset % 4)), 32'h1234_0000 + offset, 4'hF);
      lite_check(12'h040);
      lite_check(12'h000 + 12'(4 * (offset % 4)));
      fork
        begin
          lite_read(12'h000 + 12'(4 * (offset % 4)), data, response, aborted);
          if (!aborted && data !== model.layout_mask[offset % 4])
            miss($sformatf("mask read before a lite reset gave 0x%0h", data));
        end
        begin
          repeat (offset)
            @(posedge lite_clk);
          lite_reset_pulse(LITE_RESET_CYCLES);
        end
      join
      lite_check(12'h040);
      lite_write_checked(12'h040, 32'h0000_00FF, 4'b0001);
      lite_check(12'h040);
    end
    program_layouts();

    // writes honour wstrb, unmapped offsets answer SLVERR
    lite_write_checked(12'h008, 32'hDEAD_BEEF, 4'b0101);
    lite_check(12'h008);
    lite_write_checked(12'h040, 32'hFFFF_0000, 4'b1100);
    lite_check(12'h040);
    lite_check(12'h04C);
    lite_check(12'hFFC);
    lite_write(12'h080, 32'h1, 4'hF, response, aborted);
    program_layouts();

    // a wave after the resets
    start_waves(3, 1);
    for (int i = 0; i < 30; i++)
      push_record(next_data(i % 3, i % 4 == 0 ? 0 : 8));
    wait_queue_empty();
  endtask

  // R4 and R5 on the core side
  task automatic run_core_reset();
    logic [1:0] response;
    logic [31:0] data;
    bit aborted;
    longint bases [4];
    logic [31:0] dropped_before;

    retire_ready_percent = 100;
    b_latency_min = 60;
    b_latency_max = 120;

    // mid-traffic: partial and full lines, bursts and responses outstanding
    for (int w = 0; w < 4; w++) begin
      bases[w] = take_base(w % 2 == 1);
      push_record(open_record(w, bases[w]));
      gen_state[w] = GEN_OPEN;
    end
    for (int i = 0; i < 200; i++)
      push_record(next_data(i % 4, i % 5 == 0 ? 7 : 0));
    while (ray_queue.size() > 60)
      @(posedge clk);
    core_reset_pulse(CORE_RESET_CYCLES);
    clear_generator();
    wait_core_ready(200);

    // the same addresses again, with new bytes
    for (int w = 0; w < 4; w++) begin
      push_record(open_record(w, bases[w]));
      gen_state[w] = GEN_OPEN;
    end
    for (int i = 0; i < 120; i++)
      push_record(next_data(i % 4, i % 7 == 0 ? 5 : 0));
    for (int w = 0; w < 4; w++)
      push_record(close_record(w));
    wait_queue_empty();
    wait_retired(4000);
    wait_l2_idle(4000);

    // a reset while every slot holds a line, then the same slots filled again
    for (int w = 0; w < 4; w++)
      bases[w] = take_base(w % 2 == 0);
    stalled_fill(bases);
    core_reset_pulse(CORE_RESET_CYCLES);
    clear_generator();
    aw_ready_percent = 100;
    w_ready_percent = 100;
    wait_core_ready(200);
    stalled_fill(bases);
    aw_ready_percent = 100;
    w_ready_percent = 100;
    for (int w = 0; w < 4; w++)
      push_record(close_record(w));
    wait_queue_empty();
    wait_retired(5000);
    wait_l2_idle(4000);

    // reset asserted in each cycle of a short wave's life, then a record in the first cycle after
    b_latency_min = 2;
    b_latency_max = 2;
    for (int offset = 0; offset < 40; offset++) begin
      longint base;
      base = take_base(offset % 3 == 0);
      push_record(open_record(1, base));
      push_record(next_data(1, 0));
      push_record(next_data(1, 0));
      push_record(next_data(1, 7));
      push_record(close_record(1));
      gen_state[1] = GEN_CLOSING;
      wait_cycles(offset);
      @(negedge clk);
      rst_n = 1'b0;
      wait_cycles(1);
      clear_generator();
      push_record(open_record(2, base));
      push_record(next_data(2, 0));
      push_record(next_data(2, 8));
      push_record(close_record(2));
      gen_state[2] = GEN_CLOSING;
      wait_cycles(3);
      @(negedge clk);
      rst_n = 1'b1;
      wait_queue_empty();
      wait_retired(2000);
      wait_l2_idle(2000);
    end

    // reset asserted in each cycle of a DROPPED read and of a descriptor write
    for (int offset = 0; offset < 10; offset++) begin
      for (int i = 0; i < 3; i++)
        push_record(make_record(KIND_DATA, 12, 0, '0));
      wait_queue_empty();
      wait_cycles(10);
      dropped_before = model.dropped;
      fork
        begin
          lite_read(12'h044, data, response, aborted);
          if (aborted || response !== 2'b00 || (data !== 32'd0 && data !== dropped_before))
            miss($sformatf("DROPPED read across a core reset gave %0d response %0d", data, response));
        end
        begin
          wait_cycles(offset);
          core_reset_pulse(CORE_RESET_CYCLES);
        end
      join
      clear_generator();
      wait_core_ready(200);
      read_dropped_check();
      fork
        lite_write_checked(12'h010, layout_plan[4] ^ 32'(offset << 8), 4'hF);
        begin
          wait_cycles(offset);
          core_reset_pulse(CORE_RESET_CYCLES);
        end
      join
      lite_check(12'h010);
      wait_core_ready(200);
    end
    lite_write_checked(12'h010, layout_plan[4], 4'hF);
    wait_cycles(8);
  endtask

  // four waves fill the banks behind a stalled L2 until admission stops
  task automatic stalled_fill(longint bases [4]);
    int blocked;
    aw_ready_percent = 0;
    w_ready_percent = 0;
    for (int w = 0; w < 4; w++) begin
      push_record(open_record(w, bases[w]));
      gen_state[w] = GEN_OPEN;
    end
    for (int i = 0; i < DEEP_FILL_RECORDS; i++) begin
      push_record(next_data(i % 4, i % 9 == 0 ? 7 : 0));
      if (i % 5 == 0)
        push_idle(1);
    end
    blocked = 0;
    while ((ray_queue.size() > 0 || ray_valid) && blocked < 100) begin
      @(posedge clk);
      blocked = ray_ready !== 1'b1 ? blocked + 1 : 0;
    end
    if (blocked < 100)
      miss("a stalled fill did not stop admission");
  endtask

  // random start, both resets together, and both in each cycle of a lite transfer
  task automatic run_both_resets();
    logic [1:0] response;
    logic [31:0] data;
    bit aborted;

    retire_ready_percent = 90;
    b_latency_min = 5;
    b_latency_max = 60;
    generator = GEN_RANDOM;
    gen_open_target = 4;
    gen_length_min = 5;
    gen_length_max = 40;
    gen_error_percent = 0;
    ray_gap_percent = 5;
    wait_cycles(300);

    // together in mid-traffic, at the minimum length
    both_reset_pulse();
    clear_generator();
    generator = GEN_NONE;
    wait_core_ready(200);
    program_layouts();
    generator = GEN_RANDOM;
    wait_cycles(300);

    // together in each cycle of a descriptor write and a DROPPED read, then an access at once
    generator = GEN_NONE;
    wait_queue_empty();
    for (int offset = 0; offset < 8; offset++) begin
      fork
        lite_write(12'h014, 32'h0F0F_0000 + offset, 4'hF, response, aborted);
        begin
          repeat (offset)
            @(posedge clk);
          both_reset_pulse();
        end
      join
      clear_generator();
      push_record(open_record(0, take_base(0)));
      gen_state[0] = GEN_OPEN;
      lite_check(12'h040);
      program_layouts();
      push_record(next_data(0, 0));
      push_record(close_record(0));
      gen_state[0] = GEN_CLOSING;
      fork
        lite_read(12'h044, data, response, aborted);
        begin
          repeat (offset)
            @(posedge clk);
          both_reset_pulse();
        end
      join
      clear_generator();
      lite_check(12'h044);
      program_layouts();
      wait_core_ready(200);
    end

    generator = GEN_RANDOM;
    wait_cycles(300);
  endtask

  // case (a): two waves on one base, halves interleaved, over 1024 lines
  task automatic run_overlap();
    longint base;
    retire_ready_percent = 100;
    b_latency_min = 30;
    b_latency_max = 120;
    base = take_base(1);
    push_record(open_record(0, base));
    push_record(open_record(1, base));
    gen_state[0] = GEN_OPEN;
    gen_state[1] = GEN_OPEN;
    for (int line = 0; line < 1024; line++) begin
      while (ray_queue.size() > 40)
        @(posedge clk);
      push_record(next_data(0, 0));
      push_record(next_data(1, 0));
      push_record(next_data(0, 0));
      push_idle(int'(rng.range(1, 3)));
      push_record(next_data(1, 0));
    end
    wait_queue_empty();
    stalled_overlap(OVERLAP_STALL_LINES, 0);
    stalled_overlap(OVERLAP_STALL_LINES, 1);
  endtask

  // the same halves behind a stalled L2, so the banks hold a full line and its successor in slots all the
  // way up. A gap of zero puts wave 1's high half into the full slot as the record behind the filling
  // one, which moves the following slots by one. Wave 1 closes before the L2 comes back, unless admission
  // has stopped first, so every successor is ready and must still wait for its full predecessor. With
  // shifted, wave 2 holds a partial line in bank 0 throughout.
  task automatic stalled_overlap(int lines, bit shifted);
    longint base;
    int blocked;
    settle();
    aw_ready_percent = 0;
    w_ready_percent = 0;
    if (shifted) begin
      push_record(open_record(2, take_base(1) + 8));
      push_record(next_data(2, 4));
      gen_state[2] = GEN_OPEN;
    end
    base = take_base(1);
    push_record(open_record(0, base));
    push_record(open_record(1, base));
    gen_state[0] = GEN_OPEN;
    gen_state[1] = GEN_OPEN;
    for (int line = 0; line < lines; line++) begin
      while (ray_queue.size() > 40)
        @(posedge clk);
      push_record(next_data(0, 0));
      push_idle(int'(rng.below(2)));
      push_record(next_data(1, 0));
      push_record(next_data(0, 0));
      push_idle(int'(rng.below(4)));
      push_record(next_data(1, 0));
    end
    push_record(close_record(1));
    gen_state[1] = GEN_CLOSING;
    blocked = 0;
    while ((ray_queue.size() > 0 || ray_valid) && blocked < 200) begin
      @(posedge clk);
      blocked = ray_ready !== 1'b1 ? blocked + 1 : 0;
    end
    wait_cycles(20);
    aw_ready_percent = 100;
    w_ready_percent = 100;
    wait_queue_empty();
    wait_cycles(200);
    push_record(close_record(0));
    gen_state[0] = GEN_CLOSING;
    if (shifted) begin
      push_record(close_record(2));
      gen_state[2] = GEN_CLOSING;
    end
    wait_queue_empty();
    wait_retired(5000);
  endtask

  // case (b): a closed partial line, its successor full behind it, the mask port busy
  task automatic run_predecessor();
    retire_ready_percent = 100;
    b_latency_min = 10;
    b_latency_max = 40;
    for (int round = 0; round < 8; round++) begin
      longint line_base;
      line_base = take_base(1) + 64 * (round % 4);
      push_record(open_record(2, line_base + 4 * 64));
      push_record(open_record(0, line_base));
      push_record(next_data(0, 0));
      push_record(close_record(0));
      for (int i = 0; i < 48; i++) begin
        push_record(next_data(2, 1));
        if (i == 2)
          push_record(open_record(1, line_base));
        if (i == 4 || i == 6)
          push_record(next_data(1, 0));
        if (i == 8)
          push_record(close_record(1));
      end
      push_record(close_record(2));
      for (int w = 0; w < 3; w++)
        gen_state[w] = GEN_CLOSING;
      wait_queue_empty();
      wait_retired(4000);
    end
    hold_round(0);
    hold_round(3);
  endtask

  // A closed partial line whose every cycle at the mask port goes to the one-byte records of wave 2 behind
  // it, with no marker between them to leave the port free. Its bank must ask for a hold, and the top must
  // leave exactly one input cycle empty, long before those records end.
  task automatic hold_round(int bank);
    longint line_base;
    longint records_before;
    longint drops_before;
    int     bubble_records;
    line_base = take_base(1) + 64 * bank;
    push_record(open_record(2, line_base + 4 * 64));
    push_record(open_record(0, line_base));
    push_record(next_data(0, 0));
    push_record(close_record(0));
    for (int i = 0; i < 48; i++)
      push_record(next_data(2, 1));
    push_record(close_record(2));
    gen_state[0] = GEN_CLOSING;
    gen_state[2] = GEN_CLOSING;

    records_before = wave_data_captured[2];
    drops_before = ready_drops;
    bubble_records = -1;
    while (ray_queue.size() > 0 || ray_valid) begin
      @(negedge clk);
      if (bubble_records < 0 && ready_drops > drops_before)
        bubble_records = int'(wave_data_captured[2] - records_before);
    end
    if (bubble_records < 0 || bubble_records > HOLD_BUBBLE_RECORDS)
      miss($sformatf("bank %0d: first empty input cycle after %0d records of wave 2, expected within %0d",
                     bank, bubble_records, HOLD_BUBBLE_RECORDS));
    if (ready_drops - drops_before != 1)
      miss($sformatf("bank %0d: %0d empty input cycles for one held partial line, expected 1",
                     bank, ready_drops - drops_before));
    wait_retired(4000);
  endtask

  // every wave closed and retired, nothing left in the L2 model
  task automatic settle();
    generator = GEN_NONE;
    wait_queue_empty();
    wait_cycles(2);
    for (int w = 0; w < WAVES; w++)
      if (model.wave_state[w] == WAVE_OPEN)
        push_record(close_record(w));
    wait_queue_empty();
    wait_retired(20000);
    wait_l2_idle(5000);
    for (int w = 0; w < WAVES; w++)
      gen_state[w] = GEN_FREE;
  endtask

  // full lines fill every bank behind a stalled L2 until the partial lines of waves 1 to 3 take slots 120
  // to 122 of the given bank. Wave early_wave (1 or 3) closes at once and the other of the two after the
  // banks have drained, so its line must stay until its own close. With hold_open, wave 2 stays open for
  // longer than the drain bound. Wave 2's line then takes more records and stays open for a while, so a
  // line that drains partial behind them is judged with its wave still open. FILL_RECORDS places the
  // partial lines there with the present write buffer and drain path, and the checks hold wherever they
  // land.
  task automatic fill_bank(int bank, bit hold_open, int early_wave);
    int blocked;
    settle();
    aw_ready_percent = 0;
    w_ready_percent = 0;
    ray_gap_percent = 0;
    push_record(open_record(0, take_base(1) + 64 * ((bank + 1) % BANKS)));
    gen_state[0] = GEN_OPEN;
    for (int i = 0; i < FILL_RECORDS; i++)
      push_record(next_data(0, 0));
    for (int w = 1; w < 4; w++) begin
      push_record(open_record(w, take_base(1) + 64 * bank + 16));
      push_record(next_data(w, 4));
      gen_state[w] = GEN_OPEN;
      if (w == early_wave)
        push_record(close_record(w));
    end
    push_record(next_data(0, 0));

    // admission stops with the bank full, and nothing drains
    blocked = 0;
    while (blocked < 200) begin
      @(posedge clk);
      blocked = ray_ready !== 1'b1 ? blocked + 1 : 0;
    end
    aw_ready_percent = 100;
    w_ready_percent = 100;
    wait_queue_empty();
    wait_cycles(600);
    push_record(close_record(4 - early_wave));
    wait_queue_empty();
    // wave 0 trickles on to keep the watchdog fed
    for (int i = 0; i < (hold_open ? (LINE_DRAIN_BOUND + 300) / 50 : 4); i++) begin
      push_record(next_data(0, 0));
      wait_cycles(50);
    end
    for (int i = 0; i < 40; i++)
      push_record(next_data(2, 4));
    wait_queue_empty();
    wait_cycles(100);
    push_record(close_record(0));
    push_record(close_record(2));
    wait_queue_empty();
    wait_retired(5000);
  endtask

  // R9: short waves whose partial lines all sit in bank 0, a full-record wave beside them
  task automatic run_one_bank();
    real records_rate;
    generator = GEN_ONE_BANK;
    gen_open_target = 7;
    retire_ready_percent = 100;
    b_latency_min = 20;
    b_latency_max = 60;
    window_start = cycle + 300;
    window_end = window_start + 2000;
    while (cycle < window_end)
      @(posedge clk);
    records_rate = real'(window_records) / real'(window_end - window_start);
    $display("FIGURE one_bank_records_per_cycle %0.4f", records_rate);
    $display("FIGURE one_bank_bytes_out_per_cycle %0.3f",
             real'(window_bytes) / real'(window_end - window_start));
    generator = GEN_NONE;
    fill_bank(0, 0, 1);
    fill_bank(2, 0, 3);
    fill_bank(3, 1, 1);
  endtask

  initial begin
    int value;

    test_name = "random";
    void'($value$plusargs("test=%s", test_name));
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    rng = new(64'(seed) * 1000 + 64'(test_name.len()));
    model = new();

    generator = GEN_NONE;
    ray_gap_percent = 0;
    retire_ready_percent = 100;
    retire_hold_percent = 0;
    retire_hold_left = 0;
    aw_ready_percent = 100;
    w_ready_percent = 100;
    wready_after_aw = 0;
    b_latency_min = 4;
    b_latency_max = 40;
    b_error_percent = 0;
    gen_next_base = 64'h01_2340_0000;
    gen_open_target = 4;
    gen_length_min = 10;
    gen_length_max = 50;
    gen_error_percent = 0;
    window_start = -1;
    window_end = -1;
    for (int b = 0; b < BANKS; b++) begin
      latency_max[b] = 0;
      bank_writes_checked[b] = 0;
    end
    for (int i = 0; i < LAYOUTS; i++) begin
      layout_blocked[i] = 0;
      layout_last_use[i] = -100;
    end
    ready_drops = 0;
    for (int b = 0; b < BANKS; b++)
      bank_empty[b] = 0;
    for (int w = 0; w < 16; w++) begin
      wave_data_captured[w] = 0;
      retire_seen[w] = 0;
      retire_wait[w] = 0;
      reopen_armed[w] = 0;
      reopen_cycle[w] = -10;
    end
    clear_generator();
    plan_layouts();

    if ($value$plusargs("aw_ready=%d", value))
      aw_ready_percent = value;
    if ($value$plusargs("w_ready=%d", value))
      w_ready_percent = value;
    if ($test$plusargs("wready_after_aw"))
      wready_after_aw = 1;
    if ($value$plusargs("b_error=%d", value))
      b_error_percent = value;
    if ($value$plusargs("retire_hold=%d", value))
      retire_hold_percent = value;

    // inputs before the first reset: quiet, or random for a random start
    rst_n = 1'b1;
    lite_rst_n = 1'b1;
    ray_valid = 1'b0;
    ray_data = '0;
    retire_ready = 1'b0;
    m_axi_awready = 1'b0;
    m_axi_wready = 1'b0;
    m_axi_bvalid = 1'b0;
    m_axi_bresp = 2'b00;
    s_axil_awvalid = 1'b0;
    s_axil_awaddr = '0;
    s_axil_wvalid = 1'b0;
    s_axil_wdata = '0;
    s_axil_wstrb = '0;
    s_axil_bready = 1'b0;
    s_axil_arvalid = 1'b0;
    s_axil_araddr = '0;
    s_axil_rready = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    idle_presented = 0;
    input_noise = 0;
    reopen_consecutive = 0;
    payload_serial = 0;
    records_captured = 0;
    records_void = 0;
    stall_cycles = 0;
    last_progress = 0;
    misses = 0;
    bursts_issued = 0;
    bursts_with_error = 0;
    core_reset_seen = 0;
    lite_reset_seen = 0;
    core_low_edges = 0;
    core_high_edges = 0;
    lite_low_edges = 0;
    lite_high_edges = 0;
    core_sampled_low_previous = 0;
    lite_sampled_low_previous = 0;
    core_reset_count = 0;
    lite_reset_count = 0;
    lite_transfers = 0;

    if (test_name == "both_resets") begin
      input_noise = 1;
      for (int i = 0; i < 16; i++) begin
        @(posedge clk);
        @(negedge clk);
        s_axil_awaddr = 12'(rng.next64());
        s_axil_araddr = 12'(rng.next64());
        s_axil_wdata = 32'(rng.next64());
        s_axil_wstrb = 4'(rng.next64());
        s_axil_awvalid = rng.chance(50);
        s_axil_wvalid = rng.chance(50);
        s_axil_arvalid = rng.chance(50);
        s_axil_bready = rng.chance(50);
        s_axil_rready = rng.chance(50);
      end
      input_noise = 0;
      @(negedge clk);
      s_axil_awvalid = 1'b0;
      s_axil_wvalid = 1'b0;
      s_axil_arvalid = 1'b0;
      s_axil_bready = 1'b0;
      s_axil_rready = 1'b0;
    end

    // both resets at their minimum lengths
    both_reset_pulse();
    wait_core_ready(200);
    program_layouts();
    for (int i = 0; i < LAYOUTS; i++)
      lite_check(12'(4 * i));
    last_progress = cycle;

    case (test_name)
      "workload": run_workload();
      "random": begin
        b_latency_min = 1;
        b_latency_max = 120;
        retire_ready_percent = 70;
        run_random(3000);
      end
      "protocol": run_protocol();
      "lite_reset": run_lite_reset();
      "core_reset": run_core_reset();
      "both_resets": run_both_resets();
      "overlap": run_overlap();
      "predecessor": run_predecessor();
      "one_bank": run_one_bank();
      default: miss($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
