package compactor_model_pkg;

  import compactor_pkg::*;

  typedef enum int {WAVE_IDLE, WAVE_OPEN, WAVE_CLOSED} wave_state_t;

  localparam int PRESSURE_MARGIN = ADMIT_FREE_SLOTS + WAVES;
  localparam int PRESSURE_LINES = SLOTS - ADMIT_FREE_SLOTS + 1 - PRESSURE_MARGIN;

  // xorshift64*, so every simulator draws the same stimulus from one seed
  class random_source;
    longint unsigned state;

    function new(longint unsigned seed);
      state = seed * 64'h9E3779B97F4A7C15 + 64'h2545F4914F6CDD1D;
      if (state == 0)
        state = 1;
    endfunction

    function longint unsigned next64();
      state = state ^ (state >> 12);
      state = state ^ (state << 25);
      state = state ^ (state >> 27);
      return state * 64'h2545F4914F6CDD1D;
    endfunction

    function int unsigned below(int unsigned bound);
      longint unsigned draw;
      if (bound == 0)
        return 0;
      draw = next64() >> 32;
      return int'(draw % bound);
    endfunction

    function int unsigned range(int unsigned low, int unsigned high);
      return low + below(high - low + 1);
    endfunction

    function bit chance(int unsigned percent);
      return below(100) < percent;
    endfunction
  endclass

  function automatic logic [7:0] payload_byte(longint unsigned serial, int index);
    longint unsigned mixed;
    mixed = serial * 64'h9E3779B97F4A7C15 + longint'(index) * 64'hBF58476D1CE4E5B9;
    mixed = mixed ^ (mixed >> 31);
    mixed = mixed * 64'h94D049BB133111EB;
    mixed = mixed ^ (mixed >> 29);
    return mixed[7:0];
  endfunction

  function automatic logic [RECORD_BITS-1:0] make_record(logic [1:0] kind, int wave, int layout,
                                                         logic [PAYLOAD_BITS-1:0] payload);
    logic [RECORD_BITS-1:0] record;
    record = '0;
    record[PAYLOAD_BITS-1:0] = payload;
    record[KIND_LSB +: 2] = kind;
    record[WAVE_LSB +: 4] = 4'(wave);
    record[LAYOUT_LSB +: 4] = 4'(layout);
    return record;
  endfunction

  function automatic logic [RECORD_BITS-1:0] open_record(int wave, longint unsigned base);
    logic [PAYLOAD_BITS-1:0] payload;
    payload = '0;
    payload[ADDRESS_BITS-1:0] = base[ADDRESS_BITS-1:0];
    return make_record(KIND_OPEN, wave, 0, payload);
  endfunction

  function automatic logic [RECORD_BITS-1:0] data_record(int wave, int layout, longint unsigned serial);
    logic [PAYLOAD_BITS-1:0] payload;
    for (int j = 0; j < PAYLOAD_BYTES; j++)
      payload[8*j +: 8] = payload_byte(serial, j);
    return make_record(KIND_DATA, wave, layout, payload);
  endfunction

  function automatic logic [RECORD_BITS-1:0] close_record(int wave);
    return make_record(KIND_CLOSE, wave, 0, '0);
  endfunction

  function automatic int count_ones(logic [63:0] value);
    int total;
    total = 0;
    for (int i = 0; i < 64; i++)
      total += int'(value[i]);
    return total;
  endfunction

  typedef struct {
    longint      serial;
    int          incarnation;
    logic [7:0]  value;
  } byte_write_t;

  class byte_history;
    byte_write_t writes[$];
  endclass

  class incarnation_list;
    int items[$];
  endclass

  // writers of a line since the last core reset, kept until its first burst
  class line_watch;
    int          writers[$];
    longint      first_write[$];
    longint      earliest;
    logic [63:0] positions;
    longint      filled_cycle;
    longint      filled_tick;
  endclass

  // the youngest slot of a line as far as the records show, and how many slots the line holds
  class line_slots;
    int          count;
    int          writers[$];
    logic [63:0] positions;
    longint      filled_cycle;
  endclass

  // a register write or a table clear, at the lite edge where it takes effect
  typedef struct {
    longint      cycle;
    bit          clear;
    logic [11:0] address;
    logic [31:0] data;
    logic [3:0]  strobe;
  } descriptor_event_t;

  // bytes that one record puts into one bank
  typedef struct {
    longint       serial;
    longint       capture_cycle;
    logic [63:0]  positions;
    logic [511:0] values;
    longint       line;
    int           wave;
    int           incarnation;
  } bank_write_t;

  class compactor_model;

    // descriptors as the core sees them
    logic [31:0] layout_mask [LAYOUTS];
    bit          layout_mask_known [LAYOUTS];
    logic [15:0] layout_valid;
    descriptor_event_t descriptor_events[$];
    longint      mask_written [LAYOUTS];
    longint      layout_captured [LAYOUTS];
    longint      table_cleared;
    longint      data_captured;
    int          rewrites_met;
    int          clears_met;

    // wave table
    wave_state_t     wave_state [16];
    longint unsigned wave_pointer [16];
    longint unsigned wave_base [16];
    int unsigned     wave_bytes [16];
    bit              wave_error [16];
    longint          wave_error_cycle [16];
    int              wave_incarnation [16];
    int              next_incarnation;
    bit              incarnation_live [int];
    bit              response_error_must [int];
    bit              response_error_may [int];

    int unsigned dropped;
    longint      serial;
    longint      capture_cycle;
    int          core_resets;

    // expected bytes, every writer since the last core reset
    byte_history     history [longint];
    incarnation_list line_writers [longint];

    // L2 image as written by the bursts
    logic [7:0] l2_value [longint];
    longint     l2_serial [longint];
    int         l2_burst [longint];
    int         bursts_responded;

    bank_write_t bank_queue [BANKS][$];

    // lines in flight per bank, and first-burst tracking for the drain rules
    line_slots live_lines [longint];
    int        live_count [BANKS];
    line_watch watched [longint];
    bit        burst_seen [longint];
    int        incarnation_wave [int];
    longint    close_cycle [int];
    longint    close_tick [int];
    longint    l2_ticks;
    int        partial_bursts_judged;
    int        pressure_excused;
    bit        beat_advanced;

    // statistics
    int opens_accepted;
    int data_accepted;
    int closes_accepted;
    int retires_seen;
    int retires_with_error;
    int bytes_checked_at_retire;
    longint bytes_written;
    longint data_bytes;

    function new();
      for (int i = 0; i < LAYOUTS; i++) begin
        layout_mask[i] = '0;
        layout_mask_known[i] = 0;
        mask_written[i] = -10;
        layout_captured[i] = -10;
      end
      layout_valid = '0;
      table_cleared = -10;
      data_captured = -10;
      rewrites_met = 0;
      clears_met = 0;
      for (int w = 0; w < 16; w++) begin
        wave_state[w] = WAVE_IDLE;
        wave_pointer[w] = 0;
        wave_base[w] = 0;
        wave_bytes[w] = 0;
        wave_error[w] = 0;
        wave_incarnation[w] = -1;
      end
      for (int b = 0; b < BANKS; b++)
        live_count[b] = 0;
      l2_ticks = 0;
      partial_bursts_judged = 0;
      pressure_excused = 0;
      beat_advanced = 0;
      next_incarnation = 0;
      dropped = 0;
      serial = 0;
      core_resets = 0;
      bursts_responded = 0;
    endfunction

    // register file
    function void write_register(logic [11:0] address, logic [31:0] data, logic [3:0] strobe);
      int index;
      if (address < 12'h040 && address[1:0] == 2'b00) begin
        index = int'(address >> 2);
        for (int b = 0; b < 4; b++)
          if (strobe[b])
            layout_mask[index][8*b +: 8] = data[8*b +: 8];
        if (strobe == 4'hF)
          layout_mask_known[index] = 1;
      end else if (address == 12'h040) begin
        if (strobe[0])
          layout_valid[7:0] = data[7:0];
        if (strobe[1])
          layout_valid[15:8] = data[15:8];
      end
    endfunction

    function bit register_writable(logic [11:0] address);
      return (address < 12'h040 && address[1:0] == 2'b00) || address == 12'h040;
    endfunction

    function bit register_readable(logic [11:0] address);
      return register_writable(address) || address == 12'h044;
    endfunction

    // expected read data and whether it can be judged
    function bit read_register(logic [11:0] address, output logic [31:0] data);
      data = '0;
      if (address < 12'h040 && address[1:0] == 2'b00) begin
        data = layout_mask[address >> 2];
        return layout_mask_known[address >> 2];
      end
      if (address == 12'h040) begin
        data = {16'h0, layout_valid};
        return 1;
      end
      if (address == 12'h044) begin
        data = dropped;
        return 1;
      end
      return 1;
    endfunction

    // lite_rst_n clears every mask, count and valid bit
    function void lite_reset();
      layout_valid = '0;
      for (int i = 0; i < LAYOUTS; i++) begin
        layout_mask[i] = '0;
        layout_mask_known[i] = 1;
      end
    endfunction

    // A write takes effect at the lite edge after the later of its AW and W handshakes, and lite_rst_n
    // clears the table at the lite edge after the one that samples it low. A record is looked up one edge
    // after its capture, so events at or before its capture edge are the ones it sees.
    function void schedule_write(longint cycle, logic [11:0] address, logic [31:0] data, logic [3:0] strobe);
      descriptor_events.push_back('{cycle, 0, address, data, strobe});
    endfunction

    function void schedule_clear(longint cycle);
      descriptor_events.push_back('{cycle, 1, 12'h0, 32'h0, 4'h0});
    endfunction

    function void apply_descriptor_events(longint cycle);
      while (descriptor_events.size() > 0 && descriptor_events[0].cycle <= cycle) begin
        descriptor_event_t entry;
        entry = descriptor_events.pop_front();
        if (entry.clear) begin
          lite_reset();
          table_cleared = entry.cycle;
        end else begin
          write_register(entry.address, entry.data, entry.strobe);
          if (entry.address < 12'h040 && entry.address[1:0] == 2'b00)
            mask_written[entry.address >> 2] = entry.cycle;
        end
      end
    endfunction

    function void core_reset();
      for (int w = 0; w < 16; w++) begin
        wave_state[w] = WAVE_IDLE;
        wave_error[w] = 0;
        wave_bytes[w] = 0;
        wave_incarnation[w] = -1;
      end
      incarnation_live.delete();
      dropped = 0;
      history.delete();
      line_writers.delete();
      foreach (l2_serial[address])
        l2_serial[address] = -1;
      for (int b = 0; b < BANKS; b++) begin
        bank_queue[b].delete();
        live_count[b] = 0;
      end
      live_lines.delete();
      watched.delete();
      burst_seen.delete();
      close_cycle.delete();
      close_tick.delete();
      core_resets++;
    endfunction

    function void count_drop(int wave, bit set_error);
      if (dropped != 32'hFFFF_FFFF)
        dropped++;
      if (set_error && wave < WAVES) begin
        if (!wave_error[wave])
          wave_error_cycle[wave] = capture_cycle;
        wave_error[wave] = 1;
      end
    endfunction

    // judge one captured record, in capture order
    function void capture(logic [RECORD_BITS-1:0] record, longint cycle);
      logic [1:0] kind;
      int wave;
      int layout;
      kind = record[KIND_LSB +: 2];
      wave = int'(record[WAVE_LSB +: 4]);
      layout = int'(record[LAYOUT_LSB +: 4]);
      serial++;
      capture_cycle = cycle;

      // records of an open wave on both sides of a mask write or a table clear
      if (kind == KIND_DATA && wave < WAVES && wave_state[wave] == WAVE_OPEN) begin
        if (mask_written[layout] == cycle && layout_captured[layout] == cycle - 1)
          rewrites_met++;
        if (table_cleared == cycle && data_captured == cycle - 1)
          clears_met++;
        layout_captured[layout] = cycle;
        data_captured = cycle;
      end

      if (wave >= WAVES) begin
        count_drop(wave, 0);
        return;
      end

      if (kind == KIND_INVALID) begin
        count_drop(wave, wave_state[wave] != WAVE_IDLE);
        return;
      end

      case (wave_state[wave])
        WAVE_IDLE: begin
          if (kind == KIND_OPEN) begin
            wave_state[wave] = WAVE_OPEN;
            wave_base[wave] = longint'(record[ADDRESS_BITS-1:0]);
            wave_pointer[wave] = wave_base[wave];
            wave_bytes[wave] = 0;
            wave_error[wave] = 0;
            wave_incarnation[wave] = next_incarnation;
            incarnation_live[next_incarnation] = 1;
            incarnation_wave[next_incarnation] = wave;
            next_incarnation++;
            opens_accepted++;
          end else begin
            count_drop(wave, 0);
          end
        end
        WAVE_OPEN: begin
          if (kind == KIND_DATA) begin
            if (layout_valid[layout]) begin
              append(wave, layout, record, cycle);
              data_accepted++;
            end else begin
              count_drop(wave, 1);
            end
          end else if (kind == KIND_CLOSE) begin
            wave_state[wave] = WAVE_CLOSED;
            close_cycle[wave_incarnation[wave]] = cycle;
            close_tick[wave_incarnation[wave]] = l2_ticks;
            closes_accepted++;
          end else begin
            count_drop(wave, 1);
          end
        end
        default: count_drop(wave, 1);
      endcase
    endfunction

    function void append(int wave, int layout, logic [RECORD_BITS-1:0] record, longint cycle);
      logic [31:0] mask;
      int lane;
      int incarnation;
      longint unsigned address;
      longint line;
      bank_write_t entry [BANKS];
      bit touched [BANKS];

      mask = layout_mask[layout];
      incarnation = wave_incarnation[wave];
      for (int b = 0; b < BANKS; b++) begin
        touched[b] = 0;
        entry[b].serial = serial;
        entry[b].capture_cycle = cycle;
        entry[b].positions = '0;
        entry[b].values = '0;
        entry[b].line = -1;
        entry[b].wave = wave;
        entry[b].incarnation = incarnation;
      end

      lane = 0;
      for (int j = 0; j < PAYLOAD_BYTES; j++) begin
        if (mask[j]) begin
          byte_write_t write;
          int bank;
          int position;
          address = (wave_pointer[wave] + longint'(lane)) & ((64'd1 << ADDRESS_BITS) - 1);
          line = longint'(address >> 6);
          bank = int'(line & 3);
          position = int'(address & 63);
          write.serial = serial;
          write.incarnation = incarnation;
          write.value = record[8*j +: 8];
          if (!history.exists(longint'(address)))
            history[longint'(address)] = new();
          history[longint'(address)].writes.push_back(write);
          if (!line_writers.exists(line))
            line_writers[line] = new();
          if (line_writers[line].items.size() == 0 ||
              line_writers[line].items[$] != incarnation)
            line_writers[line].items.push_back(incarnation);
          count_slot(line, bank, position, incarnation, cycle);
          if (!burst_seen.exists(line))
            watch_write(line, position, incarnation, cycle);
          touched[bank] = 1;
          entry[bank].line = line;
          entry[bank].positions[position] = 1'b1;
          entry[bank].values[8*position +: 8] = record[8*j +: 8];
          lane++;
        end
      end

      wave_pointer[wave] = (wave_pointer[wave] + longint'(lane)) & ((64'd1 << ADDRESS_BITS) - 1);
      wave_bytes[wave] += lane;
      data_bytes += lane;
      for (int b = 0; b < BANKS; b++)
        if (touched[b])
          bank_queue[b].push_back(entry[b]);
    endfunction

    // a write after the youngest slot filled, or after all its writers closed, takes a new slot; when in
    // doubt a new slot is counted, because the count only ever excuses a drain
    function void count_slot(longint line, int bank, int position, int incarnation, longint cycle);
      line_slots entry;
      bit fresh;
      bit all_closed;
      bit known;
      if (!live_lines.exists(line)) begin
        entry = new();
        entry.count = 0;
        live_lines[line] = entry;
      end
      entry = live_lines[line];
      fresh = entry.count == 0 || (entry.filled_cycle >= 0 && entry.filled_cycle < cycle);
      if (!fresh) begin
        all_closed = 1;
        foreach (entry.writers[k])
          if (!close_cycle.exists(entry.writers[k]) || close_cycle[entry.writers[k]] >= cycle)
            all_closed = 0;
        fresh = all_closed;
      end
      if (fresh) begin
        entry.count++;
        live_count[bank]++;
        entry.writers.delete();
        entry.positions = '0;
        entry.filled_cycle = -1;
      end
      known = 0;
      foreach (entry.writers[k])
        if (entry.writers[k] == incarnation)
          known = 1;
      if (!known)
        entry.writers.push_back(incarnation);
      entry.positions[position] = 1'b1;
      if (entry.positions == '1 && entry.filled_cycle < 0)
        entry.filled_cycle = cycle;
    endfunction

    function void watch_write(longint line, int position, int incarnation, longint cycle);
      line_watch entry;
      bit known;
      if (!watched.exists(line)) begin
        entry = new();
        entry.earliest = cycle;
        entry.positions = '0;
        entry.filled_cycle = -1;
        entry.filled_tick = 0;
        watched[line] = entry;
      end
      entry = watched[line];
      known = 0;
      foreach (entry.writers[k])
        if (entry.writers[k] == incarnation)
          known = 1;
      if (!known) begin
        entry.writers.push_back(incarnation);
        entry.first_write.push_back(cycle);
      end
      entry.positions[position] = 1'b1;
      if (entry.positions == '1 && entry.filled_cycle < 0) begin
        entry.filled_cycle = cycle;
        entry.filled_tick = l2_ticks;
      end
    endfunction

    // capture cycle and L2 tick from which every slot of a watched line is eligible
    function bit watch_eligible(line_watch entry, output longint cycle, output longint tick);
      bit all_closed;
      longint last_close;
      longint last_tick;
      all_closed = entry.writers.size() > 0;
      last_close = -1;
      last_tick = 0;
      foreach (entry.writers[k]) begin
        if (!close_cycle.exists(entry.writers[k])) begin
          all_closed = 0;
        end else if (close_cycle[entry.writers[k]] > last_close) begin
          last_close = close_cycle[entry.writers[k]];
          last_tick = close_tick[entry.writers[k]];
        end
      end
      cycle = -1;
      tick = 0;
      if (entry.filled_cycle >= 0) begin
        cycle = entry.filled_cycle;
        tick = entry.filled_tick;
      end
      if (all_closed && (cycle < 0 || last_close < cycle)) begin
        cycle = last_close;
        tick = last_tick;
      end
      return cycle >= 0;
    endfunction

    // a watched line of this bank that was eligible in the bank before the given capture cycle
    function bit bank_held_eligible(int bank, longint limit);
      longint cycle;
      longint tick;
      foreach (watched[line])
        if (int'(line & 3) == bank && watch_eligible(watched[line], cycle, tick) && cycle <= limit)
          return 1;
      return 0;
    endfunction

    // first burst of a line: partial strobes need a close of every wave in the slot, or a forced drain,
    // which needs fewer than ADMIT_FREE_SLOTS free slots and no eligible slot in the bank. The live count
    // can miss up to PRESSURE_MARGIN of the slots valid at the force: lines filled by records still in the
    // pipeline when admission stopped, which can drain ahead of the forced line, and the second slot that
    // a forced line of each open wave leaves behind.
    function string line_burst(longint line, logic [63:0] strobes);
      int bank;
      int live;
      string problem;
      problem = "";
      bank = int'(line & 3);
      live = live_count[bank];
      if (watched.exists(line) && strobes != '1) begin
        line_watch entry;
        int first_open;
        entry = watched[line];
        first_open = -1;
        foreach (entry.writers[k])
          if (!close_cycle.exists(entry.writers[k]) &&
              (first_open < 0 || entry.first_write[k] < entry.first_write[first_open]))
            first_open = k;
        partial_bursts_judged++;
        if (first_open >= 0) begin
          bit closed_before;
          longint last_close;
          // writers are kept in order of their first write, so every writer ahead of the first open one is
          // closed; the slot may have closed at a gap where all writers so far had closed before the next joined
          closed_before = 0;
          last_close = -1;
          for (int k = 0; k < first_open; k++) begin
            if (close_cycle[entry.writers[k]] > last_close)
              last_close = close_cycle[entry.writers[k]];
            if (last_close < entry.first_write[k + 1])
              closed_before = 1;
          end
          if (!closed_before) begin
            if (live < PRESSURE_LINES)
              problem = $sformatf("line 0x%0h drained partial while wave %0d is open, with %0d lines live in bank %0d",
                                  line, incarnation_wave[entry.writers[first_open]], live, bank);
            else if (bank_held_eligible(bank, entry.earliest - 3))
              problem = $sformatf("line 0x%0h drained partial while wave %0d is open and bank %0d held an eligible line",
                                  line, incarnation_wave[entry.writers[first_open]], bank);
            else
              pressure_excused++;
          end
        end
      end
      watched.delete(line);
      burst_seen[line] = 1;
      if (live_lines.exists(line) && live_lines[line].count > 0) begin
        live_lines[line].count--;
        live_count[bank]--;
        if (live_lines[line].count == 0)
          live_lines.delete(line);
      end
      return problem;
    endfunction

    // an eligible watched line that has not reached the L2 within the bound
    function string overdue_line(longint bound);
      longint cycle;
      longint tick;
      foreach (watched[line])
        if (watch_eligible(watched[line], cycle, tick) && l2_ticks - tick > bound)
          return $sformatf("line 0x%0h eligible since cycle %0d has not reached the L2 in %0d ready cycles",
                           line, cycle, l2_ticks - tick);
      return "";
    endfunction

    // one beat applied to the L2 in W order; returns an empty string when it is legal
    function string apply_beat(longint unsigned address, logic [BEAT_BITS-1:0] data,
                               logic [BEAT_BYTES-1:0] strobe, int burst, bit response_error);
      beat_advanced = 0;
      for (int i = 0; i < BEAT_BYTES; i++) begin
        if (strobe[i]) begin
          longint key;
          logic [7:0] value;
          longint floor;
          int match;
          int candidates;
          byte_history entries;
          key = longint'(address) + i;
          value = data[8*i +: 8];
          if (!history.exists(key) || history[key].writes.size() == 0)
            return $sformatf("strobe on byte 0x%0h, which no record since the last core reset wrote", key);
          entries = history[key];
          floor = l2_serial.exists(key) ? l2_serial[key] : -1;
          match = -1;
          candidates = 0;
          foreach (entries.writes[k]) begin
            if (entries.writes[k].serial >= floor && entries.writes[k].value === value) begin
              if (match < 0)
                match = k;
              candidates++;
            end
          end
          if (match < 0)
            return $sformatf("byte 0x%0h written as %02h, expected %02h (latest) or a value not older than the L2's",
                             key, value, history[key].writes[$].value);
          if (response_error) begin
            int owner;
            owner = history[key].writes[match].incarnation;
            if (candidates == 1)
              response_error_must[owner] = 1;
          end
          if (history[key].writes[match].serial > floor)
            beat_advanced = 1;
          l2_value[key] = value;
          l2_serial[key] = history[key].writes[match].serial;
          l2_burst[key] = burst;
          for (int k = 0; k < match; k++)
            void'(history[key].writes.pop_front());
          bytes_written++;
        end
      end
      if (response_error) begin
        longint line;
        line = longint'(address >> 6);
        if (line_writers.exists(line)) begin
          incarnation_list writers;
          writers = line_writers[line];
          foreach (writers.items[k])
            response_error_may[writers.items[k]] = 1;
        end
      end
      return "";
    endfunction

    function void burst_responded();
      bursts_responded++;
    endfunction

    // a drop judged at or after the edge at which retire_valid rose (rise) is in DROPPED only
    function string retire(int wave, int unsigned bytes, bit error, longint rise = -1);
      int incarnation;
      bit must;
      bit may;
      bit dropped_before;
      string problem;
      if (wave >= WAVES)
        return $sformatf("retire of wave %0d, beyond WAVES", wave);
      if (wave_state[wave] != WAVE_CLOSED)
        return $sformatf("retire of wave %0d, which is %s", wave, wave_state[wave].name());
      incarnation = wave_incarnation[wave];
      problem = "";
      if (bytes != wave_bytes[wave])
        problem = $sformatf("retire of wave %0d reports %0d bytes, expected %0d", wave, bytes, wave_bytes[wave]);
      dropped_before = wave_error[wave] && (rise < 0 || wave_error_cycle[wave] + 1 < rise);
      must = dropped_before || response_error_must.exists(incarnation);
      may = must || response_error_may.exists(incarnation);
      if (problem == "" && must && !error)
        problem = $sformatf("retire of wave %0d without its error bit (dropped record or error response)", wave);
      if (problem == "" && error && !may)
        problem = $sformatf("retire of wave %0d with an error bit that nothing set", wave);

      for (longint unsigned offset = 0; offset < wave_bytes[wave] && problem == ""; offset++) begin
        longint key;
        key = longint'((wave_base[wave] + offset) & ((64'd1 << ADDRESS_BITS) - 1));
        if (history.exists(key) && history[key].writes.size() > 0 &&
            history[key].writes[$].incarnation == incarnation) begin
          if (!l2_value.exists(key) || !l2_serial.exists(key) || l2_serial[key] < 0)
            problem = $sformatf("retire of wave %0d before its byte 0x%0h reached the L2", wave, key);
          else if (l2_value[key] !== history[key].writes[$].value)
            problem = $sformatf("retire of wave %0d with byte 0x%0h at %02h in the L2, expected %02h",
                                wave, key, l2_value[key], history[key].writes[$].value);
          else if (l2_burst[key] >= bursts_responded)
            problem = $sformatf("retire of wave %0d before the write response of byte 0x%0h", wave, key);
          else begin
            l2_serial[key] = history[key].writes[$].serial;
            bytes_checked_at_retire++;
          end
        end
      end

      wave_state[wave] = WAVE_IDLE;
      incarnation_live.delete(incarnation);
      retires_seen++;
      if (error)
        retires_with_error++;
      return problem;
    endfunction

    function bit any_wave_busy();
      for (int w = 0; w < WAVES; w++)
        if (wave_state[w] != WAVE_IDLE)
          return 1;
      return 0;
    endfunction

    // every byte written since the last core reset holds its latest value
    function string check_memory(output int checked);
      checked = 0;
      foreach (history[key]) begin
        if (history[key].writes.size() > 0) begin
          if (!l2_value.exists(key) || l2_serial[key] < 0)
            return $sformatf("byte 0x%0h never reached the L2", key);
          if (l2_value[key] !== history[key].writes[$].value)
            return $sformatf("byte 0x%0h ends as %02h, expected %02h", key, l2_value[key],
                             history[key].writes[$].value);
          checked++;
        end
      end
      return "";
    endfunction

  endclass

endpackage
