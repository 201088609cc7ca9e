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
  localparam int FILL_PARTIAL_SLOT = 120;
  localparam int DEPTH_LINES = 20;
  localparam int RING_LINES = 64;
  localparam int GROUP_SLOTS = 16;
  localparam int SUCCESSOR_DEPTH = 16;
  localparam int BLOCKER_RECORDS = 12;
  localparam int OVERLAP_STALL_LINES = 280;
  localparam int DEEP_FILL_RECORDS = 1200;
  // a held partial line is picked about 8 edges after its close, loses 16 cycles at the mask port, and the
  // empty cycle reaches the input 3 edges after the request, so about 27 records pass first
  localparam int HOLD_BUBBLE_RECORDS = 32;
  localparam int RESPONSE_LINES = 128;
  // A ready full line is picked within 16 turns of its group, and the group's turn comes back within 8 picks,
  // so at most 128 other picks of its bank pass first. The drain arbiter passes at most three lines of other
  // banks for each line of a waiting bank. Two more a bank cover the line itself and the held pick, and the
  // write buffer ring and the drain, arbiter and AXI4 registers hold the rest.
  localparam int PICKS_AHEAD = GROUP_SLOTS * 8;
  localparam int LINES_AHEAD = BANKS * (PICKS_AHEAD + 2) + RING_LINES + 16;
  // eligibility after the last record, picker stages, drain path, B registration, count and retire registers
  localparam int CLOSE_PATH_CYCLES = 100;
  localparam int STARVE_RECORDS = 16;
  // a lowest-first picker fails each load three times, last at about 4,500 and 8,400 cycles into its phase, so
  // each window ends a little after its last failure
  localparam int STARVE_RUN_CYCLES = 5400;
  localparam int STARVE_SLOW_RUN_CYCLES = 8500;
  localparam int SLOW_CLOSE_REPORTS = 20;
  localparam int SLOW_ROUND_LIMIT = 6000;
  // a close record captured at edge c sets its closed bit at c+8, so the choice at c+9 sees the wave ready
  localparam int CLOSE_TO_READY = 9;
  // A held partial line loses at most 16 cycles at the mask port before its hold request, whose empty cycle
  // reaches the bank 8 edges later, and the previous line's beats hold the read port for 2 more.
  localparam int PARTIAL_PICK_CYCLES = 16 + 8 + 4;
  // a close at edge c sets the eligible bit at c+6, whose offer is registered at c+7 and can be loaded from c+8
  localparam int CLOSE_TO_PARTIAL_OFFER = CLOSE_TO_BANK + 3;
  localparam int PARTIAL_FILL_RECORDS = 40;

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
  int miss_limit;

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
    if (misses >= miss_limit) begin
      $display("BENCH FAIL");
      $error("%0d misses, run stopped", misses);
      $finish;
    end
  endfunction

  // ray driver, retire sink and L2 settings
  typedef enum int {GEN_NONE, GEN_WORKLOAD, GEN_RANDOM, GEN_ONE_BANK, GEN_STARVE, GEN_RETIRE_TURNS} generator_t;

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
  longint retire_rise;
  longint retire_edge [16];
  longint retire_pulse;
  ray_item_t timed_items[$];
  longint timed_capture;
  logic [RECORD_BITS-1:0] probe_record;
  longint probe_capture;

  // L2 model
  typedef struct {
    longint unsigned address;
    int              burst;
    bit              error;
    int              beats;
    logic [63:0]     strobes;
    bit              advanced;
    logic [1:0]      response;
  } burst_t;

  typedef struct {
    logic [BEAT_BITS-1:0]  data;
    logic [BEAT_BYTES-1:0] strobe;
    logic                  last;
  } beat_t;

  typedef struct {
    int         burst;
    bit         error;
    logic [1:0] response;
    longint     due;
  } response_t;

  burst_t    bursts_open[$];
  beat_t     beats_waiting[$];
  response_t responses[$];
  int        bursts_issued;
  int        bursts_with_error;
  int        error_responses [4];
  logic [1:0] planned_responses[$];
  longint    last_response;
  int        responses_back_to_back;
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
  longint    gen_regions;
  int        gen_open_target;
  int        gen_length_min;
  int        gen_length_max;
  int        gen_error_percent;
  int        layout_choices[$];
  int        layout_rewrites;
  int        layout_invalid;

  // lite master and checks
  logic      lite_bvalid_previous;
  logic [1:0] lite_bresp_previous;
  logic      lite_rvalid_previous;
  logic [31:0] lite_rdata_previous;
  logic [1:0] lite_rresp_previous;
  int        lite_transfers;
  bit        lite_address_held;
  bit        lite_data_held;
  logic [11:0] lite_held_address;
  logic [31:0] lite_held_data;
  logic [3:0]  lite_held_strobe;

  // responses cut off by a lite reset, watched until the next request on their channel
  bit        stale_watch_b;
  bit        stale_watch_r;
  longint    stale_b_seen;
  longint    stale_r_seen;

  // phase of a run of several loads
  string     phase_name;

  // drain rotation: generic bounds, and the close-to-retire bound with its figures
  int        line_drain_bound;
  int        retire_bound;
  longint    close_bound;
  longint    close_longest;
  longint    close_longest_ticks;
  int        close_longest_wave;
  longint    close_longest_at;
  int        close_retires;
  bit        starve_second;
  int        starve_turn;

  // partial picker order: the offset last picked in each group, and the last partial read of each bank
  int        partial_last [BANKS][8];
  longint    partial_read_at [BANKS];
  longint    partial_picks_judged;
  longint    bank_reads;

  // retire rotation: one slow wave against the others
  int        slow_wave;
  bit        slow_opened;
  bit        slow_closed;
  int        slow_reports;
  int        slow_behind;
  int        slow_behind_wave [16];
  bit        slow_missed;
  longint    slow_retired;

  // generator helpers
  // Bases spread over all 40 address bits, each in a 128 KB region of its own with bits 31:30 at 01. Every
  // fourth starts 256 bytes below the middle of its region, so its pointer carries into bit 16. Every eighth
  // starts 256 bytes below a multiple of 2^32 instead, where bits 31:30 are 11 or 00: first 2^40 (the wrap),
  // 2^38, 3 x 2^38 and 2^39, then odd multiples.
  function automatic longint take_base(bit aligned);
    longint base;
    longint spread;
    longint multiple;
    longint special;
    spread = (gen_regions * 64'h9E3B5 + 64'h5A3C7) & 64'h1F_FFFF;
    special = gen_regions / 8;
    if (gen_regions % 8 == 7) begin
      case (special)
        0: multiple = 256;
        1: multiple = 64;
        2: multiple = 192;
        3: multiple = 128;
        default: multiple = 2 * ((special * 53) % 127) + 1;
      endcase
      base = (multiple << 32) - 256;
    end else begin
      base = ((spread >> 13) << 32) | 64'h4000_0000 | ((spread & 64'h1FFF) << 17);
      if (gen_regions % 4 == 3)
        base += 64'h1_0000 - 256;
    end
    base &= (64'd1 << ADDRESS_BITS) - 1;
    gen_regions++;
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
    if (layout_choices.size() == 0)
      return 0;
    return layout_choices[rng.below(layout_choices.size())];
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

  // wave 0 on every other record without end, and waves 1 to WAVES-1 in turn on the others, each with
  // STARVE_RECORDS full records from a fresh base before its close
  function automatic void generate_starve();
    int wave;
    starve_second = !starve_second;
    if (!starve_second) begin
      if (gen_state[0] == GEN_FREE)
        open_new_wave(0, take_base(1) + 64 * longint'(rng.below(256)), 0, 0);
      else
        push_record(next_data(0, 0));
      return;
    end
    for (int step = 1; step < WAVES; step++) begin
      wave = (starve_turn - 1 + step) % (WAVES - 1) + 1;
      if (gen_state[wave] == GEN_FREE) begin
        open_new_wave(wave, take_base(1) + 64 * longint'(rng.below(512)), STARVE_RECORDS, 0);
        starve_turn = wave;
        return;
      end
      if (gen_state[wave] == GEN_OPEN) begin
        if (gen_left[wave] == 0) begin
          push_record(close_record(wave));
          gen_state[wave] = GEN_CLOSING;
        end else begin
          push_record(next_data(wave, 0));
          gen_left[wave]--;
        end
        starve_turn = wave;
        return;
      end
    end
    push_record(next_data(int'(FILLER_WAVE), 0));
  endfunction

  // The slow wave opens and closes after SLOW_CLOSE_REPORTS reports of the others. The others open again
  // in the cycle after their retire handshake and close at random, all with no data.
  function automatic void generate_retire_turns();
    int candidates[$];
    int wave;
    if (gen_state[slow_wave] == GEN_OPEN)
      slow_opened = 1;
    if (gen_state[slow_wave] == GEN_FREE && !slow_opened) begin
      open_new_wave(slow_wave, take_base(1), 0, 0);
      slow_opened = 1;
      return;
    end
    if (gen_state[slow_wave] == GEN_OPEN && slow_reports >= SLOW_CLOSE_REPORTS) begin
      push_record(close_record(slow_wave));
      gen_state[slow_wave] = GEN_CLOSING;
      slow_closed = 1;
      return;
    end
    for (int w = 0; w < WAVES; w++)
      if (w != slow_wave && gen_state[w] == GEN_FREE) begin
        open_new_wave(w, take_base(1), 0, 0);
        return;
      end
    for (int w = 0; w < WAVES; w++)
      if (w != slow_wave && gen_state[w] == GEN_OPEN)
        candidates.push_back(w);
    if (candidates.size() > 0) begin
      wave = candidates[rng.below(candidates.size())];
      push_record(close_record(wave));
      gen_state[wave] = GEN_CLOSING;
      return;
    end
    push_record(next_data(int'(FILLER_WAVE), 0));
  endfunction

  function automatic void refill();
    case (generator)
      GEN_WORKLOAD: generate_workload();
      GEN_RANDOM: generate_random();
      GEN_ONE_BANK: generate_one_bank();
      GEN_STARVE: generate_starve();
      GEN_RETIRE_TURNS: generate_retire_turns();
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
    if (wave < WAVES && model.wave_state[wave] == WAVE_CLOSED) begin
      if (close_bound > 0)
        note_close_to_retire(wave);
      if (generator == GEN_RETIRE_TURNS)
        note_retire_turn(wave);
    end
    problem = model.retire(wave, retire_bytes, retire_error, retire_rise);
    if (problem != "")
      miss(problem);
    if (wave < 16) begin
      gen_state[wave] = GEN_FREE;
      retire_seen[wave] = 1;
      retire_edge[wave] = cycle;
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
        response.response = burst.response;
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
    burst.error = rng.chance(b_error_percent) || planned_responses.size() > 0;
    burst.response = 2'b00;
    burst.beats = 0;
    burst.strobes = '0;
    burst.advanced = 0;
    if (burst.error) begin
      if (planned_responses.size() > 0)
        burst.response = planned_responses.pop_front();
      else
        burst.response = 2'(1 + bursts_with_error % 3);
      error_responses[burst.response]++;
      bursts_with_error++;
    end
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
    kind = ray_data[KIND_LSB +: 2];
    if (kind == KIND_DATA)
      wave_data_captured[int'(ray_data[WAVE_LSB +: 4])]++;
    if (kind == KIND_OPEN && reopen_cycle[int'(ray_data[WAVE_LSB +: 4])] == cycle - 1)
      reopen_consecutive++;
    if (ray_data === probe_record)
      probe_capture = cycle;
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
      if (retire_valid !== 1'b0 || m_axi_awvalid !== 1'b0 || m_axi_wvalid !== 1'b0)
        miss_once("valid_reset", $sformatf("retire_valid %b, m_axi_awvalid %b, m_axi_wvalid %b in the cycle after rst_n was sampled low",
                                           retire_valid, m_axi_awvalid, m_axi_wvalid));
    end
    if (core_reset_seen && !core_low && core_high_edges >= 2 && m_axi_bready !== 1'b1)
      miss_once("bready_high", $sformatf("m_axi_bready %b %0d edges after rst_n was sampled high", m_axi_bready,
                                         core_high_edges));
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

    model.apply_descriptor_events(cycle);

    // reset sampled at this edge
    if (core_low) begin
      core_reset_edge();
      if (ray_valid && ray_ready === 1'b1)
        records_void++;
    end else if (core_reset_seen) begin
      if (retire_valid === 1'b1 && !retire_valid_previous)
        retire_rise = cycle - 1;
      if (retire_valid === 1'b1 && retire_ready)
        retire_handshake();
      if (ray_valid && ray_ready === 1'b1)
        capture();
      if (m_axi_awvalid === 1'b1 && m_axi_awready)
        address_handshake();
      if (m_axi_wvalid === 1'b1 && m_axi_wready)
        data_handshake();
      if (m_axi_bvalid && m_axi_bready === 1'b1) begin
        if (last_response == cycle - 1)
          responses_back_to_back++;
        last_response = cycle;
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
      problem = model.overdue_line(line_drain_bound);
      if (problem != "")
        miss_once("overdue_line", problem);
    end
    for (int w = 0; w < WAVES; w++) begin
      if (!core_active || model.wave_state[w] != WAVE_CLOSED) begin
        retire_wait[w] = 0;
      end else if (m_axi_wready && !(retire_valid === 1'b1 && !retire_ready)) begin
        retire_wait[w]++;
        if (retire_wait[w] == retire_bound)
          miss($sformatf("wave %0d closed and not retired in %0d ready cycles", w, retire_bound));
      end
    end
    if (core_active && close_bound > 0)
      check_close_bound();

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
    end else if (retire_pulse >= 0) begin
      retire_ready_drive = cycle + 1 == retire_pulse;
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
        m_axi_bresp_drive = responses[0].response;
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
    if (timed_capture == cycle + 1) begin
      while (timed_items.size() > 0)
        ray_queue.push_front(timed_items.pop_back());
      timed_capture = -1;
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
    note_staged(bank, writes[0].address, expected);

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

  // slot occupancy of every bank, followed through the access log of its macros
  // A drained slot is released one edge after the handshake of its second beat, which the bench cannot see. It is
  // taken as possibly free from its drain read and as certainly free once that beat is written into the write buffer
  // ring, which is two registers behind the bank's port.
  localparam int SUCCESSOR_READ_GAP = 7;
  localparam int CLOSE_TO_BANK = 5;

  typedef enum int {SLOT_FREE, SLOT_STAGED, SLOT_DRAINED} slot_state_t;

  typedef struct {
    int               slot;
    int               generation;
    longint           line;
    logic [WAVES-1:0] waves;
    logic [63:0]      mask;
  } drained_line_t;

  slot_state_t      slot_state [BANKS][SLOTS];
  int               slot_generation [BANKS][SLOTS];
  longint           slot_line [BANKS][SLOTS];
  longint           slot_order [BANKS][SLOTS];
  logic [WAVES-1:0] slot_waves [BANKS][SLOTS];
  int               slot_incarnation [BANKS][SLOTS][WAVES];
  logic [63:0]      slot_mask [BANKS][SLOTS];
  bit               slot_forcible [BANKS][SLOTS];
  int               slots_held [BANKS];
  longint           line_drained_at [BANKS][longint];
  drained_line_t    drained_lines [BANKS][$];
  longint           allocation_serial;
  bit               ring_second;
  logic [63:0]      ring_first;
  longint           allocations_judged;
  longint           allocations_decided;
  longint           lines_checked_in_ring;

  function automatic void clear_slots();
    for (int b = 0; b < BANKS; b++) begin
      for (int s = 0; s < SLOTS; s++) begin
        slot_state[b][s] = SLOT_FREE;
        slot_forcible[b][s] = 0;
      end
      slots_held[b] = 0;
      line_drained_at[b].delete();
      for (int g = 0; g < SLOTS / GROUP_SLOTS; g++)
        partial_last[b][g] = 0;
      partial_read_at[b] = -1;
      drained_lines[b].delete();
    end
    ring_second = 0;
  endfunction

  // a new line takes the lowest free slot; slots that may have been released leave the answer open below them
  function automatic void judge_allocation(int bank, int slot, longint line);
    int lowest_free;
    bit open_below;
    lowest_free = -1;
    open_below = 0;
    for (int s = 0; s < SLOTS && lowest_free < 0; s++) begin
      if (slot_state[bank][s] == SLOT_FREE)
        lowest_free = s;
      else if (slot_state[bank][s] == SLOT_DRAINED && s != slot)
        open_below = 1;
    end
    allocations_judged++;
    if (!open_below && lowest_free >= 0)
      allocations_decided++;
    if (lowest_free >= 0 && slot > lowest_free)
      miss_once("lowest_free", $sformatf("bank %0d staged line 0x%0h in slot %0d while slot %0d was free",
                                         bank, line, slot, lowest_free));
  endfunction

  function automatic void note_staged(int bank, int slot, bank_write_t record);
    if (slot < 0 || slot >= SLOTS || record.line < 0)
      return;
    if (slot_state[bank][slot] == SLOT_STAGED) begin
      if (slot_line[bank][slot] != record.line)
        miss_once("slot_line", $sformatf("bank %0d merged record %0d of line 0x%0h into slot %0d, which holds line 0x%0h",
                                         bank, record.serial, record.line, slot, slot_line[bank][slot]));
    end else begin
      judge_allocation(bank, slot, record.line);
      if (slot_state[bank][slot] == SLOT_FREE)
        slots_held[bank]++;
      allocation_serial++;
      slot_state[bank][slot] = SLOT_STAGED;
      slot_generation[bank][slot]++;
      slot_line[bank][slot] = record.line;
      slot_order[bank][slot] = allocation_serial;
      slot_waves[bank][slot] = '0;
      slot_mask[bank][slot] = '0;
      slot_forcible[bank][slot] = 0;
    end
    slot_waves[bank][slot][record.wave] = 1'b1;
    slot_incarnation[bank][slot][record.wave] = record.incarnation;
    slot_mask[bank][slot] |= record.positions;
  endfunction

  // edge from which the partial picker sees a staged partial slot as ready, or -1 while it may not be
  function automatic longint partial_ready_since(int bank, int slot);
    longint since;
    if (slot_state[bank][slot] != SLOT_STAGED || slot_mask[bank][slot] == '1)
      return -1;
    for (int s = 0; s < SLOTS; s++)
      if (s != slot && slot_state[bank][s] != SLOT_FREE && slot_line[bank][s] == slot_line[bank][slot] &&
          slot_order[bank][s] < slot_order[bank][slot])
        return -1;
    since = 0;
    for (int w = 0; w < WAVES; w++)
      if (slot_waves[bank][slot][w]) begin
        if (!model.close_cycle.exists(slot_incarnation[bank][slot][w]))
          return -1;
        if (model.close_cycle[slot_incarnation[bank][slot][w]] + CLOSE_TO_PARTIAL_OFFER > since)
          since = model.close_cycle[slot_incarnation[bank][slot][w]] + CLOSE_TO_PARTIAL_OFFER;
      end
    return since;
  endfunction

  // The partial picker takes, in each group, the first ready slot after the one it last picked there. The pick
  // read now was loaded no earlier than the bank's previous partial read, so a slot ready since two edges before
  // that read lies no nearer after the group's last pick than the slot read now.
  function automatic void check_partial_order(int bank, int slot);
    int group;
    int last;
    int reach;
    bit judged;
    group = slot / GROUP_SLOTS;
    last = partial_last[bank][group];
    reach = (slot % GROUP_SLOTS - last - 1 + 2 * GROUP_SLOTS) % GROUP_SLOTS;
    judged = 0;
    for (int offset = 0; offset < GROUP_SLOTS; offset++) begin
      int other;
      longint since;
      other = group * GROUP_SLOTS + offset;
      if (other == slot)
        continue;
      since = partial_ready_since(bank, other);
      if (since < 0 || partial_read_at[bank] < 0 || since + 2 > partial_read_at[bank])
        continue;
      judged = 1;
      if ((offset - last - 1 + 2 * GROUP_SLOTS) % GROUP_SLOTS < reach)
        miss_once($sformatf("partial_order_%0d", bank),
                  $sformatf("bank %0d read partial slot %0d while slot %0d, nearer after slot %0d last picked in its group, was ready since cycle %0d",
                            bank, slot, other, group * GROUP_SLOTS + last, since));
    end
    if (judged)
      partial_picks_judged++;
  endfunction

  // lines of one address leave in the order of their slots, and a partial line needs its waves closed or a force
  function automatic void note_drain_read(int bank, int slot);
    longint line;
    drained_line_t drained;
    int open_wave;
    if (slot_state[bank][slot] != SLOT_STAGED)
      return;
    bank_reads++;
    line = slot_line[bank][slot];
    for (int s = 0; s < SLOTS; s++)
      if (s != slot && slot_state[bank][s] == SLOT_STAGED && slot_line[bank][s] == line &&
          slot_order[bank][s] < slot_order[bank][slot])
        miss_once("line_order", $sformatf("bank %0d drained slot %0d of line 0x%0h while the older slot %0d of that line was still staged",
                                          bank, slot, line, s));
    if (line_drained_at[bank].exists(line) && cycle - line_drained_at[bank][line] < SUCCESSOR_READ_GAP)
      miss_once("line_order", $sformatf("bank %0d drained slot %0d of line 0x%0h %0d cycles after the line's previous slot",
                                        bank, slot, line, cycle - line_drained_at[bank][line]));
    line_drained_at[bank][line] = cycle;
    if (slot_mask[bank][slot] != '1) begin
      check_partial_order(bank, slot);
      partial_last[bank][slot / GROUP_SLOTS] = slot % GROUP_SLOTS;
      partial_read_at[bank] = cycle;
    end

    open_wave = -1;
    if (slot_mask[bank][slot] != '1)
      for (int w = 0; w < WAVES; w++)
        if (slot_waves[bank][slot][w] && (!model.close_cycle.exists(slot_incarnation[bank][slot][w]) ||
            model.close_cycle[slot_incarnation[bank][slot][w]] + CLOSE_TO_BANK >= cycle))
          open_wave = w;
    if (open_wave >= 0 && !slot_forcible[bank][slot])
      miss_once("partial_drain", $sformatf("bank %0d drained partial slot %0d of line 0x%0h with wave %0d open, and the slot could not have been forced",
                                           bank, slot, line, open_wave));

    slot_state[bank][slot] = SLOT_DRAINED;
    drained.slot = slot;
    drained.generation = slot_generation[bank][slot];
    drained.line = line;
    drained.waves = slot_waves[bank][slot];
    drained.mask = slot_mask[bank][slot];
    drained_lines[bank].push_back(drained);
  endfunction

  // each line reaches the write buffer ring with the wave set and byte mask staged in its slot
  function automatic void note_ring_write(logic [63:0] data);
    int bank;
    longint line;
    logic [WAVES-1:0] waves;
    drained_line_t drained;
    ring_second = !ring_second;
    if (ring_second) begin
      ring_first = data;
      return;
    end
    bank = int'(ring_first[33:32]);
    line = longint'({data[33:32], ring_first[63:32]});
    waves = data[34 +: WAVES];
    if (drained_lines[bank].size() == 0) begin
      miss_once("ring_line", $sformatf("line 0x%0h reached the write buffer with no drain read seen in bank %0d", line, bank));
      return;
    end
    drained = drained_lines[bank].pop_front();
    lines_checked_in_ring++;
    if (drained.line != line)
      miss_once("ring_line", $sformatf("bank %0d drained line 0x%0h from slot %0d, and line 0x%0h reached the write buffer",
                                       bank, drained.line, drained.slot, line));
    else if (drained.waves != waves)
      miss_once("ring_waves", $sformatf("line 0x%0h from slot %0d of bank %0d reached the write buffer with wave set %b, staged with %b",
                                        line, drained.slot, bank, waves, drained.waves));
    else if (drained.mask != {data[31:0], ring_first[31:0]})
      miss_once("ring_mask", $sformatf("line 0x%0h from slot %0d of bank %0d reached the write buffer with byte mask %016h, staged with %016h",
                                       line, drained.slot, bank, {data[31:0], ring_first[31:0]}, drained.mask));
    if (slot_state[bank][drained.slot] == SLOT_DRAINED && slot_generation[bank][drained.slot] == drained.generation) begin
      slot_state[bank][drained.slot] = SLOT_FREE;
      slots_held[bank]--;
    end
  endfunction

  // a bank with fewer than ADMIT_FREE_SLOTS free forces its lowest valid slot
  function automatic void note_force_window();
    for (int b = 0; b < BANKS; b++)
      if (slots_held[b] > SLOTS - ADMIT_FREE_SLOTS)
        for (int s = 0; s < SLOTS; s++)
          if (slot_state[b][s] == SLOT_STAGED) begin
            slot_forcible[b][s] = 1;
            break;
          end
  endfunction

  function automatic int staged_slot(int bank, longint line);
    for (int s = 0; s < SLOTS; s++)
      if (slot_state[bank][s] == SLOT_STAGED && slot_line[bank][s] == line)
        return s;
    return -1;
  endfunction

  // slots that still stage a line of the wave's present incarnation, as bank.slot
  function automatic string staged_of_wave(int wave, output int count);
    string text;
    text = "";
    count = 0;
    for (int b = 0; b < BANKS; b++)
      for (int s = 0; s < SLOTS; s++)
        if (slot_state[b][s] == SLOT_STAGED && slot_waves[b][s][wave] &&
            slot_incarnation[b][s][wave] == model.wave_incarnation[wave]) begin
          text = {text, $sformatf(" %0d.%0d", b, s)};
          count++;
        end
    return text;
  endfunction

  // close to retire, counted in cycles in which the L2 is ready on W
  function automatic void check_close_bound();
    for (int w = 0; w < WAVES; w++) begin
      int incarnation;
      int count;
      string slots;
      if (model.wave_state[w] != WAVE_CLOSED)
        continue;
      incarnation = model.wave_incarnation[w];
      if (model.l2_ticks - model.close_tick[incarnation] <= close_bound)
        continue;
      slots = staged_of_wave(w, count);
      miss_once($sformatf("close_bound_%0d", incarnation),
                $sformatf("wave %0d closed at cycle %0d not retired in %0d W-ready cycles (%0d cycles), bound %0d, its lines staged at bank.slot%s",
                          w, model.close_cycle[incarnation], model.l2_ticks - model.close_tick[incarnation],
                          cycle - model.close_cycle[incarnation], close_bound, count == 0 ? " none" : slots));
    end
  endfunction

  function automatic void note_close_to_retire(int wave);
    int incarnation;
    incarnation = model.wave_incarnation[wave];
    close_retires++;
    if (cycle - model.close_cycle[incarnation] > close_longest) begin
      close_longest = cycle - model.close_cycle[incarnation];
      close_longest_wave = wave;
      close_longest_at = model.close_cycle[incarnation];
    end
    if (model.l2_ticks - model.close_tick[incarnation] > close_longest_ticks)
      close_longest_ticks = model.l2_ticks - model.close_tick[incarnation];
  endfunction

  // reports that the slow wave waits behind once it is ready
  function automatic void note_retire_turn(int wave);
    longint ready_edge;
    if (wave != slow_wave) begin
      if (slow_opened)
        slow_reports++;
      if (!slow_closed || model.wave_state[slow_wave] != WAVE_CLOSED)
        return;
      ready_edge = model.close_cycle[model.wave_incarnation[slow_wave]] + CLOSE_TO_READY;
      if (cycle < ready_edge)
        return;
      slow_behind++;
      slow_behind_wave[wave]++;
      if (slow_behind_wave[wave] == 2 && !slow_missed) begin
        slow_missed = 1;
        miss($sformatf("wave %0d reported twice while wave %0d waited ready since its close at cycle %0d, %0d reports",
                       wave, slow_wave, ready_edge - CLOSE_TO_READY, slow_behind));
      end
    end else if (slow_closed) begin
      slow_retired = cycle;
    end
  endfunction

  always @(negedge clk) begin
    macro_monitor_pkg::write_event_t by_bank [BANKS][$];
    bit discard;
    int drain_reads [BANKS][$];
    logic [63:0] ring_words [$];
    for (int b = 0; b < BANKS; b++) begin
      by_bank[b].delete();
      drain_reads[b].delete();
    end
    ring_words.delete();
    discard = !core_reset_seen || rst_n !== 1'b1 || core_high_edges < 4;
    if (discard) begin
      ring_writes = 0;
      ring_reads = 0;
      for (int b = 0; b < BANKS; b++)
        for (int slot = 0; slot < SLOTS; slot++)
          slot_loaded[b][slot] = 0;
      clear_slots();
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
          drain_reads[bank].push_back(read_entry.address);
        end
      end
    end

    while (macro_monitor_pkg::write_events.size() > 0) begin
      macro_monitor_pkg::write_event_t event_entry;
      int bank;
      event_entry = macro_monitor_pkg::write_events.pop_front();
      if (!discard && path_has(event_entry.path, "buffer_sram_tag")) begin
        ring_writes++;
        ring_words.push_back(event_entry.data);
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

    // slot occupancy after this edge; a merge here was allocated at the edge before, so it is judged first
    if (!discard) begin
      for (int b = 0; b < BANKS; b++)
        foreach (drain_reads[b][i])
          note_drain_read(b, drain_reads[b][i]);
      foreach (ring_words[i])
        note_ring_write(ring_words[i]);
      note_force_window();
    end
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
    logic        bvalid;
    logic        rvalid;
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
    // the register model follows the slave's own writes and clear
    if (lite_low) begin
      lite_address_held = 0;
      lite_data_held = 0;
      if (lite_low_edges == 0)
        model.schedule_clear(cycle + 2);
    end else if (lite_reset_seen) begin
      if (s_axil_awvalid && s_axil_awready === 1'b1) begin
        lite_address_held = 1;
        lite_held_address = s_axil_awaddr;
      end
      if (s_axil_wvalid && s_axil_wready === 1'b1) begin
        lite_data_held = 1;
        lite_held_data = s_axil_wdata;
        lite_held_strobe = s_axil_wstrb;
      end
      if (lite_address_held && lite_data_held) begin
        model.schedule_write(cycle + 2, lite_held_address, lite_held_data, lite_held_strobe);
        lite_address_held = 0;
        lite_data_held = 0;
        stale_watch_b = 0;
      end
      if (s_axil_arvalid && s_axil_arready === 1'b1)
        stale_watch_r = 0;
    end
    if (lite_low) begin
      if (lite_low_edges == 0)
        lite_reset_count++;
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
    lite_sample.bvalid = s_axil_bvalid;
    lite_sample.rvalid = s_axil_rvalid;
    lite_bvalid_previous <= (s_axil_bvalid === 1'b1) && !lite_low;
    lite_bresp_previous <= s_axil_bresp;
    lite_bready_last <= s_axil_bready;
    lite_rvalid_previous <= (s_axil_rvalid === 1'b1) && !lite_low;
    lite_rdata_previous <= s_axil_rdata;
    lite_rresp_previous <= s_axil_rresp;
    lite_rready_last <= s_axil_rready;
  end

  // a response cut off by a lite reset never shows, judged in every clk cycle
  always @(negedge clk) begin
    if (stale_watch_b && s_axil_bvalid !== 1'b0 && stale_b_seen < 0)
      stale_b_seen = cycle;
    if (stale_watch_r && s_axil_rvalid !== 1'b0 && stale_r_seen < 0)
      stale_r_seen = cycle;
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
    $display("run %s: %0d partial reads judged for the order of their group", test_name, partial_picks_judged);
    $display("run %s: %0d allocations judged for the lowest free slot (%0d decided), %0d lines checked in the write buffer",
             test_name, allocations_judged, allocations_decided, lines_checked_in_ring);
    $display("run %s: finished at cycle %0d", test_name, cycle);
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

  // Rewrites a layout while an open wave sends records of it in every cycle. The new mask has another byte
  // count, so a record that sees the table one edge early or late, or a count that lags its mask, moves the
  // wave's pointer.
  task automatic rewrite_layout(int layout);
    logic [31:0] value;
    logic [31:0] merged;
    logic [3:0] strobe;
    int wave;
    int saved_gap;
    bit written;

    wave = open_wave_pick();
    if (wave < 0) begin
      wave = free_wave();
      if (wave >= 0)
        open_new_wave(wave, take_base(1), int'(rng.range(gen_length_min, gen_length_max)), pick_layout());
    end
    strobe = rng.chance(70) ? 4'hF : 4'(rng.range(1, 15));
    do begin
      value = 32'(rng.next64());
      for (int b = 0; b < 4; b++)
        merged[8*b +: 8] = strobe[b] ? value[8*b +: 8] : model.layout_mask[layout][8*b +: 8];
    end while (count_ones({32'h0, merged}) == count_ones({32'h0, model.layout_mask[layout]}));

    saved_gap = ray_gap_percent;
    ray_gap_percent = 0;
    written = 0;
    fork
      begin
        wait_cycles(4);
        lite_write_checked(12'(4 * layout), value, strobe);
        if (rng.chance(30)) begin
          logic [31:0] valid_bits;
          valid_bits = {16'h0, model.layout_valid};
          lite_write_checked(12'h040, valid_bits, 4'b0011);
        end
        wait_cycles(4);
        written = 1;
      end
      while (!written) begin
        while (wave >= 0 && ray_queue.size() < 3)
          push_record(next_data(wave, layout));
        @(negedge clk);
      end
    join
    ray_gap_percent = saved_gap;
    layout_rewrites++;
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
    gen_length_min = cycles;
    gen_length_max = cycles;
    for (int w = 0; w < WAVES; w++)
      if (gen_state[w] == GEN_OPEN)
        gen_left[w] = cycles;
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

    $display("run %s: %0d of %0d layout rewrites met by records on both sides of their edge", test_name,
             model.rewrites_met, layout_rewrites);
    if (model.rewrites_met == 0)
      miss("no layout rewrite met records of its layout on both sides of the edge at which it took effect");
    if (b_error_percent > 0) begin
      $display("run %s: error responses EXOKAY %0d, SLVERR %0d, DECERR %0d", test_name, error_responses[1],
               error_responses[2], error_responses[3]);
      for (int code = 1; code < 4; code++)
        if (error_responses[code] == 0)
          miss($sformatf("no burst answered with response %0d", code));
    end
  endtask

  // four waves at the given bases, their records interleaved, of 32, 8, 16 and 4 bytes
  task automatic address_waves(longint bases [4]);
    for (int w = 0; w < 4; w++)
      push_record(open_record(w, bases[w]));
    for (int i = 0; i < 32; i++)
      push_record(next_data(i % 4, i % 16 < 4 ? 0 : (i % 16 < 8 ? 5 : (i % 16 < 12 ? 7 : 4))));
    for (int w = 0; w < 4; w++) begin
      push_record(close_record(w));
      gen_state[w] = GEN_CLOSING;
    end
    wait_queue_empty();
    wait_retired(3000);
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

    // pointers that carry into bits 16, 32 and 38, and one that wraps at 2^40 inside its first record
    address_waves('{40'h01_2345_FFD4, 40'h0A_FFFF_FFB0, 40'h3F_FFFF_FF9C, 40'hFF_FFFF_FFF0});
    // carries into bit 39 and into bit 38 with bit 39 set, and two waves whose lines differ only in bit 39
    address_waves('{40'h7F_FFFF_FFE0, 40'hBF_FFFF_FFC4, 40'h12_3456_7880, 40'h92_3456_7880});

    // EXOKAY, SLVERR and DECERR, each on the one line of a wave with no dropped record
    for (int code = 1; code < 4; code++) begin
      planned_responses.push_back(2'(code));
      push_record(open_record(0, take_base(1)));
      push_record(next_data(0, 0));
      push_record(next_data(0, 0));
      push_record(close_record(0));
      gen_state[0] = GEN_CLOSING;
      wait_queue_empty();
      wait_retired(3000);
      if (planned_responses.size() > 0)
        miss($sformatf("no burst took the planned response %0d", code));
    end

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

    // A retire handshake at edge h that retire_ready allows alone, and an open of the same wave captured at
    // h-1, h or h+1, so judged at h (a second open, dropped), h+1 or h+2 (accepted). A data record of the
    // closed wave follows the rise of retire_valid, so its drop is counted in DROPPED only.
    for (int round = 0; round < 3; round++) begin
      longint handshake;
      int waited;
      wave = round + 1;
      retire_pulse = 0;
      push_record(open_record(wave, take_base(0)));
      for (int i = 0; i < 4; i++)
        push_record(next_data(wave, i % 2 == 0 ? 4 : 0));
      push_record(close_record(wave));
      gen_state[wave] = GEN_CLOSING;
      waited = 0;
      while (retire_valid !== 1'b1 && waited < 3000) begin
        @(negedge clk);
        waited++;
      end
      if (retire_valid !== 1'b1)
        miss($sformatf("wave %0d did not offer its retire", wave));
      push_record(next_data(wave, 0));
      wait_queue_empty();
      wait_cycles(3);
      @(negedge clk);
      handshake = cycle + 3;
      retire_pulse = handshake;
      probe_record = open_record(wave, take_base(round == 1));
      probe_capture = -1;
      timed_items.push_back('{0, probe_record});
      timed_items.push_back('{0, next_data(wave, 0)});
      timed_items.push_back('{0, next_data(wave, 6)});
      timed_items.push_back('{0, close_record(wave)});
      timed_capture = handshake + round - 1;
      wait_cycles(6);
      retire_pulse = -1;
      if (retire_edge[wave] != handshake || probe_capture != handshake + round - 1)
        miss($sformatf("retire of wave %0d at edge %0d and its open at %0d, planned at %0d and %0d", wave,
                       retire_edge[wave], probe_capture, handshake, handshake + round - 1));
      wait_queue_empty();
      wait_retired(3000);
    end
    read_dropped_check();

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

    // lite reset alone in mid-wave: waves 0 and 1 are open, only wave 0 meets the empty table, with a record
    // in every cycle around the edge that clears it
    start_waves(2, 0);
    for (int i = 0; i < 40; i++)
      push_record(next_data(i % 2, i % 3 == 0 ? 0 : 7));
    wait_queue_empty();
    for (int i = 0; i < 24; i++)
      push_record(next_data(0, i % 2 == 0 ? 0 : 7));
    lite_reset_pulse(LITE_RESET_CYCLES);
    wait_queue_empty();
    if (model.clears_met == 0)
      miss("no records on both sides of the edge at which lite_rst_n cleared the table");
    for (int i = 0; i < 6; i++)
      push_record(next_data(0, 0));
    wait_queue_empty();

    // every mask reads 0, and a layout made valid without its mask appends nothing
    for (int i = 0; i < LAYOUTS; i++)
      lite_check(12'(4 * i));
    lite_write_checked(12'h040, 32'h0000_0200, 4'hF);
    for (int i = 0; i < 6; i++)
      push_record(next_data(1, 9));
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

    // transfers cut off at L1 by a reset of exactly two lite_clk edges
    lite_response_cuts();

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

    // reset while retire_valid waits for retire_ready
    retire_ready_percent = 0;
    push_record(open_record(1, take_base(1)));
    push_record(next_data(1, 0));
    push_record(next_data(1, 7));
    push_record(close_record(1));
    gen_state[1] = GEN_CLOSING;
    wait_queue_empty();
    for (int waited = 0; waited < 2000 && retire_valid !== 1'b1; waited++)
      @(negedge clk);
    if (retire_valid !== 1'b1)
      miss("no retire offered before the reset meant to meet it");
    core_reset_pulse(CORE_RESET_CYCLES);
    clear_generator();
    retire_ready_percent = 100;
    wait_core_ready(200);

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
    $display("run %s: %0d write responses in the cycle after another", test_name, responses_back_to_back);
    if (responses_back_to_back == 0)
      miss("no write response followed another in the next cycle");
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
    successor_sweep(1);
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

  // A successor at every depth from slot 2 up: a full line of waves 0 and 3 leaves from the lowest free slot, a
  // closed partial line of wave 2 takes that slot again, and a full line of wave 1 at the same address stacks
  // above the halves that wave 3 leaves behind. One-byte records of wave 3 keep the mask port from the partial
  // line until the full line could have been read. Wave 3 writes the lines of the other banks alone.
  task automatic successor_sweep(int bank);
    longint line;
    longint other;
    int latency_min;
    int latency_max;
    latency_min = b_latency_min;
    latency_max = b_latency_max;
    b_latency_min = 4;
    b_latency_max = 8;
    line = fresh_line(bank);
    other = fresh_line(bank);
    push_record(open_record(3, line << 6));
    for (int depth = 0; depth < SUCCESSOR_DEPTH; depth++) begin
      wait_wave_idle(0);
      wait_wave_idle(1);
      wait_wave_idle(2);

      // a full line resets the slot last drained to the lowest free one
      push_record(open_record(0, line << 6));
      push_record(next_data(0, 0));
      push_record(next_data(3, 0));
      push_record(next_data(0, 0));
      push_record(close_record(0));
      wait_line_gone(line);

      // predecessor, its successor, and the held half between them
      push_record(open_record(2, other << 6));
      push_record(open_record(1, other << 6));
      push_record(next_data(2, 0));
      push_record(close_record(2));
      push_record(next_data(3, 1));
      push_record(next_data(1, 0));
      push_record(next_data(3, 1));
      push_record(next_data(1, 0));
      for (int i = 0; i < BLOCKER_RECORDS; i++)
        push_record(next_data(3, 1));
      push_record(close_record(1));
      push_record(next_data(3, 7));
      push_record(next_data(3, 3));

      // the lines of the other banks
      for (int i = 0; i < 2 * (BANKS - 1); i++)
        push_record(next_data(3, 0));
      line += BANKS;
      other += BANKS;
    end
    push_record(close_record(3));
    for (int w = 0; w < 4; w++)
      gen_state[w] = GEN_CLOSING;
    wait_queue_empty();
    wait_retired(5000);
    b_latency_min = latency_min;
    b_latency_max = latency_max;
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

  // a line's slot is free once its second beat is in the write buffer ring
  function automatic bit line_in_bank(longint line);
    for (int s = 0; s < SLOTS; s++)
      if (slot_state[int'(line & 3)][s] != SLOT_FREE && slot_line[int'(line & 3)][s] == line)
        return 1;
    return 0;
  endfunction

  task automatic wait_line_gone(longint line);
    int waited;
    wait_queue_empty();
    wait_cycles(MERGE_LATENCY + 2);
    waited = 0;
    while (line_in_bank(line)) begin
      @(posedge clk);
      waited++;
      if (waited > LINE_DRAIN_BOUND) begin
        miss($sformatf("line 0x%0h did not leave bank %0d within the drain bound", line, line & 3));
        return;
      end
    end
  endtask

  task automatic wait_wave_idle(int wave);
    int waited;
    waited = 0;
    while (model.wave_state[wave] != WAVE_IDLE) begin
      @(posedge clk);
      waited++;
      if (waited > RETIRE_BOUND) begin
        miss($sformatf("wave %0d did not retire within %0d cycles", wave, RETIRE_BOUND));
        return;
      end
    end
  endtask

  // lines still staged in all banks together, drained ones counted until they reach the ring
  task automatic wait_banks_hold(int lines);
    int waited;
    waited = 0;
    while (slots_held[0] + slots_held[1] + slots_held[2] + slots_held[3] > lines) begin
      @(posedge clk);
      waited++;
      if (waited > LINE_DRAIN_BOUND) begin
        miss($sformatf("%0d lines still staged in the banks after the drain bound, expected at most %0d",
                       slots_held[0] + slots_held[1] + slots_held[2] + slots_held[3], lines));
        return;
      end
    end
  endtask

  // first line address at or above a fresh base whose bank is the given one
  function automatic longint fresh_line(int bank);
    return ((take_base(1) >> 8) << 2) + longint'(bank);
  endfunction

  // one line filled by waves 3 and 1 together; wave 1's second half comes after the full line has left, so it
  // takes the slot that line freed, and stays there while wave 1 is open
  task automatic held_line(longint line);
    push_record(next_data(3, 0));
    push_record(next_data(1, 0));
    push_record(next_data(3, 0));
    wait_line_gone(line);
    push_record(next_data(1, 0));
  endtask

  // Slot 0 of every bank is held while two-wave lines stack above it behind a stalled L2, and then every slot of
  // the first picker group becomes a hole with the slots below held: the full line in it leaves ahead of a full
  // line of wave 0 above it, and the held half that follows must take the hole. Wave 1 stays open until the end
  // of the hold, longer than the drain bound after the L2 comes back.
  task automatic held_slots(ref longint hold_end);
    longint line;

    // wave 0 starts a line, and waves 3 and 1 follow in that bank; only wave 2's line stays from the fill
    if (model.wave_pointer[0] % 64 != 0)
      push_record(next_data(0, 0));
    wait_queue_empty();
    wait_cycles(MERGE_LATENCY + 2);
    wait_banks_hold(1);
    line = fresh_line(int'((model.wave_pointer[0] >> 6) & 3));
    push_record(open_record(3, line << 6));
    push_record(open_record(1, line << 6));
    gen_state[1] = GEN_OPEN;
    gen_state[3] = GEN_OPEN;
    for (int b = 0; b < BANKS; b++) begin
      held_line(line);
      line++;
    end

    // wave 0 fills the write buffer ring first
    aw_ready_percent = 0;
    w_ready_percent = 0;
    for (int i = 0; i < 2 * RING_LINES; i++)
      push_record(next_data(0, 0));
    for (int i = 0; i < BANKS * DEPTH_LINES; i++) begin
      push_record(next_data(3, 0));
      push_record(next_data(1, 0));
      push_record(next_data(3, 0));
      push_record(next_data(1, 0));
      line++;
    end
    wait_queue_empty();
    wait_cycles(20);
    aw_ready_percent = 100;
    w_ready_percent = 100;
    hold_end = cycle + LINE_DRAIN_BOUND + 300;
    wait_cycles(2 * (RING_LINES + BANKS * DEPTH_LINES) + 100);

    // holes
    for (int depth = 1; depth < GROUP_SLOTS; depth++)
      for (int b = 0; b < BANKS; b++) begin
        longint above;
        above = longint'(model.wave_pointer[0] >> 6);
        push_record(next_data(3, 0));
        push_record(next_data(1, 0));
        push_record(next_data(3, 0));
        push_record(next_data(0, 0));
        push_record(next_data(0, 0));
        wait_line_gone(line);
        wait_line_gone(above);
        push_record(next_data(1, 0));
        line++;
      end
    push_record(close_record(3));
    gen_state[3] = GEN_CLOSING;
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
    longint partial_base [4];
    longint hold_end;
    settle();
    aw_ready_percent = 0;
    w_ready_percent = 0;
    ray_gap_percent = 0;
    push_record(open_record(0, take_base(1) + 64 * ((bank + 1) % BANKS)));
    gen_state[0] = GEN_OPEN;
    for (int i = 0; i < FILL_RECORDS; i++)
      push_record(next_data(0, 0));
    for (int w = 1; w < 4; w++) begin
      partial_base[w] = take_base(1) + 64 * bank + 16;
      push_record(open_record(w, partial_base[w]));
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
    // the mutants of these slots are only reached while the fill puts the partial lines there
    for (int w = 1; w < 4; w++) begin
      int slot;
      slot = staged_slot(bank, partial_base[w] >> 6);
      if (slot < 0)
        miss($sformatf("fill of bank %0d has not staged wave %0d's partial line, meant for slot %0d", bank, w,
                       FILL_PARTIAL_SLOT + w - 1));
      else if (slot != FILL_PARTIAL_SLOT + w - 1)
        miss($sformatf("fill of bank %0d put wave %0d's partial line in slot %0d, not in slot %0d", bank, w, slot,
                       FILL_PARTIAL_SLOT + w - 1));
    end
    aw_ready_percent = 100;
    w_ready_percent = 100;
    wait_queue_empty();
    wait_cycles(600);
    push_record(close_record(4 - early_wave));
    wait_queue_empty();
    hold_end = cycle + LINE_DRAIN_BOUND + 300;
    if (hold_open) begin
      wait_wave_idle(1);
      wait_wave_idle(3);
      held_slots(hold_end);
    end
    // wave 0 trickles on to keep the watchdog fed
    for (int i = 0; i < (hold_open ? (hold_end - cycle) / 50 : 4); i++) begin
      push_record(next_data(0, 0));
      wait_cycles(50);
    end
    for (int i = 0; i < 40; i++)
      push_record(next_data(2, 4));
    wait_queue_empty();
    wait_cycles(400);
    push_record(close_record(0));
    push_record(close_record(2));
    if (hold_open)
      push_record(close_record(1));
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

  // Wave 0 refills the low slots of every picker group at once, and the full lines of waves 1 to 3 land above
  // them. Each close must retire within the time that the picker's rotation allows, with the L2 at half rate
  // on W, or with a latency, W always ready and every response that many cycles after its last beat.
  task automatic run_drain_starve(int latency);
    int run_cycles;
    string figure_prefix;
    retire_ready_percent = 100;
    ray_gap_percent = 0;
    aw_ready_percent = 100;
    if (latency > 0) begin
      w_ready_percent = 100;
      b_latency_min = latency;
      b_latency_max = latency;
      // at latency L the response FIFO lets 128 lines issue in every L+1 cycles
      line_drain_bound = (STAGED_LINES + RESPONSE_LINES - 1) / RESPONSE_LINES * (latency + 1) + 400;
      retire_bound = line_drain_bound + latency + 800;
      // the lines ahead issue 128 to a window of L+1 cycles, then the line's own response and the close path
      close_bound = (LINES_AHEAD + RESPONSE_LINES - 1) / RESPONSE_LINES * (latency + 1) + latency +
                    CLOSE_PATH_CYCLES;
      run_cycles = STARVE_SLOW_RUN_CYCLES;
      figure_prefix = "slow_response_";
    end else begin
      w_ready_percent = 50;
      b_latency_min = 1;
      b_latency_max = 40;
      // two beats for each line ahead, one in each W-ready cycle, then the longest response and the close path
      close_bound = 2 * LINES_AHEAD + b_latency_max + CLOSE_PATH_CYCLES;
      run_cycles = STARVE_RUN_CYCLES;
      figure_prefix = "";
    end
    close_longest = -1;
    close_longest_ticks = -1;
    close_retires = 0;
    starve_second = 0;
    starve_turn = WAVES - 1;
    generator = GEN_STARVE;
    wait_cycles(run_cycles);
    $display("run %s: generator stopped at cycle %0d", phase_name, cycle);

    // faster responses only shorten the waits, so the bound still holds while the banks drain
    b_latency_min = 1;
    b_latency_max = 40;
    settle();
    $display("run %s: W ready %0d%%, B %0d to %0d cycles, %0d waves retired from their close, bound %0d W-ready cycles",
             phase_name, w_ready_percent, latency > 0 ? latency : 1, latency > 0 ? latency : 40, close_retires,
             close_bound);
    $display("run %s: longest close to retire %0d cycles, wave %0d closed at cycle %0d; longest in W-ready cycles %0d",
             phase_name, close_longest, close_longest_wave, close_longest_at, close_longest_ticks);
    $display("FIGURE %sclose_to_retire_cycles %0d", figure_prefix, close_longest);
    $display("FIGURE %sclose_to_retire_ready_cycles %0d", figure_prefix, close_longest_ticks);
    if (close_retires < 2 * (WAVES - 1))
      miss($sformatf("only %0d waves retired from their close", close_retires));
    close_bound = 0;
    line_drain_bound = LINE_DRAIN_BOUND;
    retire_bound = RETIRE_BOUND;
  endtask

  // Wave slow_wave, in turn each wave, is made ready while the others keep becoming ready behind a retire
  // port that takes a report in 5% of cycles. Once ready it must be reported behind at most WAVES-1 reports
  // of the others, none of them twice.
  task automatic run_retire_starve();
    int longest_behind;
    longint longest_wait;
    retire_ready_percent = 5;
    ray_gap_percent = 0;
    aw_ready_percent = 100;
    w_ready_percent = 100;
    b_latency_min = 4;
    b_latency_max = 40;
    longest_behind = -1;
    longest_wait = -1;
    for (int round = 0; round < WAVES; round++) begin
      longint start;
      longint closed_at;
      slow_wave = WAVES - 1 - round % WAVES;
      slow_opened = 0;
      slow_closed = 0;
      slow_reports = 0;
      slow_behind = 0;
      slow_missed = 0;
      slow_retired = -1;
      for (int w = 0; w < 16; w++)
        slow_behind_wave[w] = 0;
      generator = GEN_RETIRE_TURNS;
      start = cycle;
      while (slow_retired < 0 && cycle - start < SLOW_ROUND_LIMIT)
        @(posedge clk);
      @(negedge clk);
      if (slow_retired < 0) begin
        miss($sformatf("round %0d: wave %0d not reported in %0d cycles, closed %0d, %0d reports of other waves",
                       round, slow_wave, SLOW_ROUND_LIMIT, slow_closed, slow_reports));
        break;
      end
      closed_at = model.close_cycle[model.wave_incarnation[slow_wave]];
      $display("run %s: round %0d, wave %0d closed at cycle %0d, reported at %0d, %0d cycles after its close, behind %0d reports",
               phase_name, round, slow_wave, closed_at, slow_retired, slow_retired - closed_at, slow_behind);
      if (slow_behind > WAVES - 1 && !slow_missed)
        miss($sformatf("wave %0d reported behind %0d reports of other waves, expected at most %0d", slow_wave,
                       slow_behind, WAVES - 1));
      if (slow_behind > longest_behind)
        longest_behind = slow_behind;
      if (slow_retired - closed_at > longest_wait)
        longest_wait = slow_retired - closed_at;
    end
    $display("FIGURE retire_reports_waited_max %0d", longest_behind);
    $display("FIGURE retire_close_to_report_cycles_max %0d", longest_wait);

    // the other waves stay open behind the last round
    retire_ready_percent = 100;
    settle();
  endtask

  // Waves 0 to 3 stage one-byte lines in slots 0 to 3 of the bank, then wave 2 closes, wave 3 and wave 1
  // follow, and wave 0's records keep the mask port busy. Wave 2's line is loaded alone, and when it issues
  // the group's next ready slot after it is wave 3's, though wave 1's lies lower.
  task automatic partial_round(int bank);
    longint line [4];
    for (int w = 0; w < 4; w++) begin
      line[w] = fresh_line(bank);
      push_record(open_record(w, line[w] << 6));
      push_record(next_data(w, 1));
    end
    wait_queue_empty();
    wait_cycles(MERGE_LATENCY + 2);
    for (int w = 0; w < 4; w++)
      if (staged_slot(bank, line[w]) != w)
        miss($sformatf("bank %0d staged wave %0d's line in slot %0d, not in slot %0d", bank, w,
                       staged_slot(bank, line[w]), w));
    push_record(close_record(2));
    push_record(close_record(3));
    push_record(close_record(1));
    for (int i = 0; i < PARTIAL_FILL_RECORDS; i++)
      push_record(next_data(0, 1));
    push_record(close_record(0));
    wait_queue_empty();
    wait_retired(RETIRE_BOUND);
  endtask

  // full lines of wave 0 that give each of the two banks a line for every free slot below the target
  function automatic int top_up_lines(int first_bank, int target);
    int next_bank;
    int lines;
    next_bank = int'((model.wave_pointer[0] >> 6) & 3);
    lines = 0;
    for (int k = 0; k < 2; k++) begin
      int bank;
      int missing;
      bank = (first_bank + k) % BANKS;
      missing = 0;
      for (int s = 0; s < target; s++)
        if (slot_state[bank][s] == SLOT_FREE)
          missing++;
      if (missing > 0 && (bank - next_bank + BANKS) % BANKS + BANKS * (missing - 1) + 1 > lines)
        lines = (bank - next_bank + BANKS) % BANKS + BANKS * (missing - 1) + 1;
    end
    return lines;
  endfunction

  // Wave 0's full lines, held behind a stalled L2, take every slot below the target in two neighbouring banks.
  // Waves 1 to 3 each stage one byte at the end of a line of the first bank and one at the start of the next
  // line, so their lines lie in that order above the held ones in both banks. Wave 2 closes and its lines are
  // loaded alone, waves 1 and 3 close behind it, and when the L2 comes back the next partial read in each bank
  // must be wave 3's line, not wave 1's lower one.
  task automatic group_round(int first_bank, int group, int offset);
    int target;
    int lines;
    longint line [4];
    longint judged_before;
    target = group * GROUP_SLOTS + offset;

    // Lines pass into the write buffer ring while it has room, so the count is taken again until a wait sees no
    // bank read. A read with no slot missing means the ring still has room, and one line a bank is added.
    wait_cycles(MERGE_LATENCY + 16);
    lines = top_up_lines(first_bank, target);
    while (lines > 0) begin
      longint reads;
      for (int i = 0; i < 2 * lines; i++)
        push_record(next_data(0, 0));
      wait_queue_empty();
      reads = bank_reads;
      wait_cycles(MERGE_LATENCY + 16);
      lines = top_up_lines(first_bank, target);
      if (lines == 0 && bank_reads != reads)
        lines = BANKS;
    end

    line[0] = fresh_line(first_bank);
    for (int w = 1; w < 4; w++) begin
      line[w] = line[w - 1] + BANKS;
      push_record(open_record(w, (line[w] << 6) + 63));
      gen_state[w] = GEN_OPEN;
    end
    for (int k = 0; k < 2; k++)
      for (int w = 1; w < 4; w++)
        push_record(next_data(w, 1));
    wait_queue_empty();
    wait_cycles(MERGE_LATENCY + 2);

    // the three lines in turn inside the group, none of them at its first slot
    for (int k = 0; k < 2; k++) begin
      int bank;
      int lowest;
      bank = (first_bank + k) % BANKS;
      lowest = staged_slot(bank, line[1] + k);
      if (lowest < target || (lowest + 2) / GROUP_SLOTS != group || staged_slot(bank, line[2] + k) != lowest + 1 ||
          staged_slot(bank, line[3] + k) != lowest + 2)
        miss($sformatf("bank %0d staged the lines of waves 1 to 3 in slots %0d, %0d and %0d, not in turn from slot %0d of group %0d",
                       bank, lowest, staged_slot(bank, line[2] + k), staged_slot(bank, line[3] + k), target, group));
    end

    $display("run %s: group %0d, banks %0d and %0d stage waves 1 to 3 from slots %0d and %0d, %0d and %0d lines held",
             phase_name, group, first_bank, (first_bank + 1) % BANKS, staged_slot(first_bank, line[1]),
             staged_slot((first_bank + 1) % BANKS, line[1] + 1), slots_held[first_bank],
             slots_held[(first_bank + 1) % BANKS]);
    judged_before = partial_picks_judged;
    push_record(close_record(2));
    wait_queue_empty();
    wait_cycles(CLOSE_TO_PARTIAL_OFFER + 4);
    push_record(close_record(1));
    push_record(close_record(3));
    wait_queue_empty();
    wait_cycles(CLOSE_TO_PARTIAL_OFFER + 4);
    aw_ready_percent = 100;
    w_ready_percent = 100;
    for (int w = 1; w < 4; w++) begin
      wait_wave_idle(w);
      gen_state[w] = GEN_FREE;
    end
    aw_ready_percent = 0;
    w_ready_percent = 0;
    if (partial_picks_judged - judged_before < 2)
      miss($sformatf("group %0d of banks %0d and %0d: only %0d partial reads judged against a waiting slot", group,
                     first_bank, (first_bank + 1) % BANKS, partial_picks_judged - judged_before));
  endtask

  // Every picker group of every bank in turn, two banks a round. Group 3 places its lines above slot 54, so
  // that the reads pass a held full line there.
  task automatic group_rounds();
    settle();
    aw_ready_percent = 0;
    w_ready_percent = 0;
    b_latency_min = 1;
    b_latency_max = 4;
    push_record(open_record(0, take_base(1)));
    gen_state[0] = GEN_OPEN;

    // wave 0 fills the write buffer ring first
    for (int i = 0; i < 2 * RING_LINES + 2 * BANKS * 4; i++)
      push_record(next_data(0, 0));
    wait_queue_empty();
    wait_cycles(MERGE_LATENCY + 40);
    for (int group = 0; group < SLOTS / GROUP_SLOTS; group++)
      for (int first_bank = 0; first_bank < BANKS; first_bank += 2)
        group_round(first_bank, group, group == 3 ? 7 : 1);
    push_record(close_record(0));
    aw_ready_percent = 100;
    w_ready_percent = 100;
    wait_queue_empty();
    wait_retired(RETIRE_BOUND);
    b_latency_min = 1;
    b_latency_max = 40;
  endtask

  // every partial read judged against the slots that wait ready in its group, and each close timed to its retire
  task automatic run_partial_order();
    longint judged_before;
    longint round_longest;
    judged_before = partial_picks_judged;
    retire_ready_percent = 100;
    ray_gap_percent = 0;
    aw_ready_percent = 100;
    w_ready_percent = 100;
    b_latency_min = 1;
    b_latency_max = 40;
    // 128 picks ahead in the partial picker, each within PARTIAL_PICK_CYCLES as no full line is staged and W is always ready, then B and the close path
    close_bound = PICKS_AHEAD * PARTIAL_PICK_CYCLES + b_latency_max + CLOSE_PATH_CYCLES;
    close_longest = -1;
    close_longest_ticks = -1;
    close_retires = 0;
    for (int b = 0; b < BANKS; b++)
      partial_round(b);
    // the figure leaves out the group rounds, whose waves wait behind the stall the bench imposes
    round_longest = close_longest;
    group_rounds();
    $display("run %s: %0d partial reads judged against a waiting slot of their group, %0d waves retired from their close, bound %0d cycles",
             phase_name, partial_picks_judged - judged_before, close_retires, close_bound);
    $display("FIGURE partial_close_to_retire_cycles %0d", round_longest);
    if (partial_picks_judged - judged_before < BANKS)
      miss($sformatf("only %0d partial reads judged against a waiting slot", partial_picks_judged - judged_before));
    close_bound = 0;
  endtask

  // One transfer cut off by a lite reset of exactly two lite_clk edges, L1 and L1+1. The request is driven so
  // that the chosen handshake falls at the chosen edge, and both valid outputs must stay low from just after L1
  // on, with no response of the transfer after the reset either.
  typedef enum int {CUT_READ_AT_L1, CUT_WRITE_AT_L1, CUT_B_WAITING, CUT_R_WAITING} lite_cut_t;

  task automatic lite_cut(lite_cut_t kind, logic [11:0] address, logic [31:0] data);
    string late;
    bit setup_ok;
    longint l1_cycle;

    // an idle slave, then the request
    stale_watch_b = 0;
    stale_watch_r = 0;
    stale_b_seen = -1;
    stale_r_seen = -1;
    @(posedge lite_clk);
    @(negedge clk);
    if (s_axil_bvalid !== 1'b0 || s_axil_rvalid !== 1'b0 || s_axil_awready !== 1'b1 || s_axil_arready !== 1'b1)
      miss($sformatf("%s: the slave is not idle before the case", kind.name()));
    setup_ok = 1;
    s_axil_awaddr = address;
    s_axil_wdata = data;
    s_axil_wstrb = 4'hF;
    s_axil_araddr = address;
    case (kind)
      CUT_READ_AT_L1: begin
        s_axil_arvalid = 1'b1;
        s_axil_rready = 1'b1;
        s_axil_bready = 1'b1;
        lite_rst_n = 1'b0;
      end
      CUT_WRITE_AT_L1: begin
        s_axil_awvalid = 1'b1;
        s_axil_wvalid = 1'b1;
        s_axil_bready = 1'b1;
        s_axil_rready = 1'b1;
        @(posedge lite_clk);
        @(negedge clk);
        setup_ok = lite_sample.aw && lite_sample.w && !lite_sample.reset;
        s_axil_awvalid = 1'b0;
        s_axil_wvalid = 1'b0;
        lite_rst_n = 1'b0;
      end
      CUT_B_WAITING: begin
        s_axil_awvalid = 1'b1;
        s_axil_wvalid = 1'b1;
        s_axil_bready = 1'b0;
        @(posedge lite_clk);
        @(negedge clk);
        s_axil_awvalid = 1'b0;
        s_axil_wvalid = 1'b0;
        repeat (2)
          @(posedge lite_clk);
        @(negedge clk);
        lite_rst_n = 1'b0;
      end
      default: begin
        s_axil_arvalid = 1'b1;
        s_axil_rready = 1'b0;
        @(posedge lite_clk);
        @(negedge clk);
        s_axil_arvalid = 1'b0;
        repeat (2)
          @(posedge lite_clk);
        @(negedge clk);
        lite_rst_n = 1'b0;
      end
    endcase

    // L1: the planned handshake, or the response still waiting
    @(posedge lite_clk);
    @(negedge clk);
    s_axil_arvalid = 1'b0;
    if (!lite_sample.reset)
      setup_ok = 0;
    case (kind)
      CUT_READ_AT_L1: setup_ok &= lite_sample.ar;
      CUT_B_WAITING: setup_ok &= lite_sample.bvalid === 1'b1 && !lite_sample.b;
      CUT_R_WAITING: setup_ok &= lite_sample.rvalid === 1'b1 && !lite_sample.r;
      default: ;
    endcase
    if (!setup_ok)
      miss($sformatf("%s: the transfer was not at its planned edge around L1 (cycle %0d)", kind.name(), cycle));

    // the lite_clk cycle after L1, sampled just after L1, late in the cycle and at L1+1
    l1_cycle = cycle;
    late = "";
    if (s_axil_bvalid !== 1'b0 || s_axil_rvalid !== 1'b0)
      late = {late, $sformatf(" just after L1 (bvalid %b rvalid %b)", s_axil_bvalid, s_axil_rvalid)};
    @(negedge clk);
    if (s_axil_bvalid !== 1'b0 || s_axil_rvalid !== 1'b0)
      late = {late, $sformatf(" before L1+1 (bvalid %b rvalid %b)", s_axil_bvalid, s_axil_rvalid)};
    @(posedge lite_clk);
    @(negedge clk);
    if (lite_sample.bvalid !== 1'b0 || lite_sample.rvalid !== 1'b0)
      late = {late, $sformatf(" at L1+1 (bvalid %b rvalid %b)", lite_sample.bvalid, lite_sample.rvalid)};
    if (!lite_sample.reset)
      miss($sformatf("%s: lite_rst_n not sampled low at L1+1", kind.name()));
    if (late != "")
      miss($sformatf("%s: AXI4-Lite valid output high in the cycle after L1 (cycle %0d):%s", kind.name(),
                     l1_cycle, late));

    // released for L0; an access in the first cycle after the reset, on the cut channel first
    stale_watch_b = 1;
    stale_watch_r = 1;
    lite_rst_n = 1'b1;
    s_axil_bready = 1'b0;
    s_axil_rready = 1'b0;
    if (kind == CUT_READ_AT_L1 || kind == CUT_R_WAITING) begin
      lite_check(address);
      wait_cycles(2 * int'(rng.range(0, 3)));
      lite_write_checked(address, ~data, 4'hF);
    end else begin
      lite_write_checked(address, ~data, 4'hF);
      wait_cycles(2 * int'(rng.range(0, 3)));
      lite_check(address);
    end
    lite_check(address);
    stale_watch_b = 0;
    stale_watch_r = 0;
    $display("run %s: %s, L1 at cycle %0d, valid outputs %s in the cycle after L1 and %s after the reset until a new request",
             test_name, kind.name(), l1_cycle, late == "" ? "low" : "high",
             stale_b_seen < 0 && stale_r_seen < 0 ? "low" : "high");
    if (stale_b_seen >= 0)
      miss($sformatf("%s: s_axil_bvalid high at cycle %0d after the reset, before a write was taken", kind.name(),
                     stale_b_seen));
    if (stale_r_seen >= 0)
      miss($sformatf("%s: s_axil_rvalid high at cycle %0d after the reset, before a read was taken", kind.name(),
                     stale_r_seen));
  endtask

  task automatic lite_response_cuts();
    for (int round = 0; round < 2; round++) begin
      lite_cut(CUT_READ_AT_L1, 12'h040, 32'h0000_1234);
      lite_cut(CUT_WRITE_AT_L1, 12'h00C, 32'h5A5A_0F0F + 32'(round));
      lite_cut(CUT_B_WAITING, 12'h018, 32'h0123_4567 + 32'(round));
      lite_cut(CUT_R_WAITING, 12'h00C, 32'h0000_0000);
    end
    program_layouts();
    for (int i = 0; i < LAYOUTS; i++)
      lite_check(12'(4 * i));
  endtask

  // Each phase starts from a settled design with a seed of its own, and may stop the run after ten misses of
  // its own, so that a failing phase still leaves the later ones to show theirs.
  task automatic start_phase(string name, int unsigned phase_seed);
    phase_name = {test_name, " ", name};
    rng = new(64'(phase_seed) * 1000 + 64'(name.len()));
    miss_limit = misses + 10;
    $display("run %s: phase from cycle %0d, seed %0d", phase_name, cycle, phase_seed);
  endtask

  // the two drain loads, the retire rotation and the partial order in turn
  task automatic run_fair_order();
    start_phase("drain_starve", seed);
    run_drain_starve(0);
    start_phase("slow_drain_starve", seed + 1);
    run_drain_starve(1000);
    start_phase("retire_starve", seed + 2);
    run_retire_starve();
    start_phase("partial_order", seed + 3);
    run_partial_order();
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
    gen_regions = 0;
    layout_rewrites = 0;
    retire_rise = -1;
    retire_pulse = -1;
    timed_capture = -1;
    probe_record = '1;
    probe_capture = -1;
    last_response = -10;
    responses_back_to_back = 0;
    for (int code = 0; code < 4; code++)
      error_responses[code] = 0;
    lite_address_held = 0;
    lite_data_held = 0;
    stale_watch_b = 0;
    stale_watch_r = 0;
    stale_b_seen = -1;
    stale_r_seen = -1;
    line_drain_bound = LINE_DRAIN_BOUND;
    retire_bound = RETIRE_BOUND;
    close_bound = 0;
    partial_picks_judged = 0;
    slow_wave = WAVES - 1;
    slow_opened = 0;
    slow_closed = 0;
    slow_reports = 0;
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
    ready_drops = 0;
    for (int b = 0; b < BANKS; b++)
      bank_empty[b] = 0;
    for (int w = 0; w < 16; w++) begin
      wave_data_captured[w] = 0;
      retire_seen[w] = 0;
      retire_wait[w] = 0;
      reopen_armed[w] = 0;
      reopen_cycle[w] = -10;
      retire_edge[w] = -1;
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
    miss_limit = 10;
    phase_name = test_name;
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
      "fair_order": run_fair_order();
      default: miss($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
