module line_directory
  import compactor_pkg::*;
(
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 scan_en,

  // record at the input register
  input  logic                 record_valid,
  input  logic                 open_valid,
  input  logic                 close_valid,
  input  logic [WAVE_BITS-1:0] record_wave,
  input  logic [TAG_BITS-1:0]  record_tag,

  // match or allocation, sampled at edge 5
  output logic [SLOT_BITS-1:0] match_slot,
  output logic [SLOT_BITS-1:0] record_slot,
  output logic                 record_allocates,

  // full test from the merge
  input  logic                 filled_valid,
  input  logic [SLOT_BITS-1:0] filled_slot,

  // picker
  output logic [SLOTS-1:0]     ready_full,
  output logic [SLOTS-1:0]     ready_partial,
  input  logic                 issue_valid,
  input  logic [SLOT_BITS-1:0] issue_slot,

  // drain path
  input  logic [SLOT_BITS-1:0] read_slot,
  output logic [TAG_BITS-1:0]  read_tag,
  output logic [WAVES-1:0]     read_waves,
  input  logic                 release_valid,
  input  logic [SLOT_BITS-1:0] release_slot,

  // status
  output logic [7:0]           status_free,
  output logic [WAVES-1:0]     status_waves
);

  logic [WAVES-1:0]     record_waves;
  logic [WAVES-1:0]     waves_closed;

  logic [TAG_BITS-1:0]  slot_tag [SLOTS];
  logic [WAVES-1:0]     slot_waves [SLOTS];
  logic [SLOTS-1:0]     slot_valid;
  logic [SLOTS-1:0]     slot_drainable;
  logic [SLOTS-1:0]     slot_hit;
  logic [SLOTS-1:0]     slot_tail;

  logic                 any_match;
  logic                 allocating;
  logic [SLOTS-1:0]     allocate_slot;
  logic [SLOTS-1:0]     join_slot;
  logic [SLOTS-1:0]     follow_slot;
  logic [SLOT_BITS-1:0] predecessor_index;
  logic                 predecessor_found;
  logic                 predecessor_leaving;
  logic                 predecessor_link;

  logic [SLOTS-1:0]     next_free;
  logic [SLOTS-1:0]     second_free;
  logic [SLOTS-1:0]     free_vector;
  logic [SLOTS-1:0]     release_below;
  logic [SLOTS-1:0]     release_onehot;
  logic                 release_before_first;
  logic                 release_before_second;
  logic [SLOTS-1:0]     next_free_kept;
  logic [SLOTS-1:0]     next_free_moved;
  logic [SLOT_BITS-1:0] free_index;

  logic [SLOTS-1:0]     filled_onehot;
  logic [SLOTS-1:0]     issue_onehot;
  logic [SLOTS-1:0]     release_slot_onehot;
  logic [SLOTS-1:0]     forced_slot;

  logic [7:0]           free_count;
  logic                 force_pending;
  logic [SLOT_BITS-1:0] force_index;
  logic                 force_start;
  logic [WAVES-1:0]     occupied_waves;

  function automatic logic [SLOTS-1:0] lowest(input logic [SLOTS-1:0] vector);
    logic [SLOTS-1:0] below;
    below = vector << 1;
    for (int step = 1; step < SLOTS; step = step * 2) begin
      below = below | (below << step);
    end
    return vector & ~below;
  endfunction

  function automatic logic [SLOT_BITS-1:0] encode(input logic [SLOTS-1:0] onehot);
    logic [SLOT_BITS-1:0] index;
    logic [SLOTS-1:0]     selected;
    for (int bit_index = 0; bit_index < SLOT_BITS; bit_index++) begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        selected[slot] = onehot[slot] & ((slot >> bit_index) % 2 == 1);
      end
      index[bit_index] = |selected;
    end
    return index;
  endfunction

  function automatic logic [SLOTS-1:0] decode(input logic [SLOT_BITS-1:0] index);
    logic [SLOTS-1:0] onehot;
    onehot = '0;
    onehot[index] = 1'b1;
    return onehot;
  endfunction

  // wave decode and closed bits
  always_comb begin
    for (int wave = 0; wave < WAVES; wave++) begin
      record_waves[wave] = record_wave == WAVE_BITS'(wave);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      waves_closed <= '1;
    end else if (open_valid) begin
      waves_closed <= waves_closed & ~record_waves;
    end else if (close_valid) begin
      waves_closed <= waves_closed | record_waves;
    end
  end

  // slots
  assign filled_onehot = decode(filled_slot) & {SLOTS{filled_valid}};
  assign issue_onehot = decode(issue_slot) & {SLOTS{issue_valid}};
  assign release_onehot = decode(release_slot);
  assign release_slot_onehot = release_onehot & {SLOTS{release_valid}};
  assign forced_slot = decode(force_index) & {SLOTS{force_pending}};

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
    directory_slot u_slot (
      .clk              (clk),
      .reset            (reset),
      .scan_en          (scan_en),
      .record_tag       (record_tag),
      .record_waves     (record_waves),
      .waves_closed     (waves_closed),
      .allocate         (allocate_slot[slot]),
      .join_line        (join_slot[slot]),
      .predecessor_link (predecessor_link),
      .predecessor      (predecessor_index),
      .follow           (follow_slot[slot]),
      .filled           (filled_onehot[slot]),
      .forced           (forced_slot[slot]),
      .issue            (issue_onehot[slot]),
      .release_line     (release_slot_onehot[slot]),
      .release_valid    (release_valid),
      .release_slot     (release_slot),
      .valid            (slot_valid[slot]),
      .drainable        (slot_drainable[slot]),
      .hit              (slot_hit[slot]),
      .tail             (slot_tail[slot]),
      .ready_full       (ready_full[slot]),
      .ready_partial    (ready_partial[slot]),
      .tag              (slot_tag[slot]),
      .waves            (slot_waves[slot])
    );
  end

  // match or allocate
  assign join_slot = slot_hit & {SLOTS{record_valid}};
  assign any_match = |join_slot;
  // the read address does not wait for the allocate decision, so an allocating record reads a word that the merge discards
  assign match_slot = encode(slot_hit);
  assign allocating = record_valid & ~any_match;
  assign allocate_slot = next_free & {SLOTS{allocating}};
  assign free_index = encode(next_free);
  assign record_slot = any_match ? match_slot : free_index;
  assign record_allocates = allocating;

  // same-tag predecessor, unless it leaves at this edge
  assign predecessor_index = encode(slot_tail);
  assign predecessor_found = |slot_tail;
  assign predecessor_leaving = |(slot_tail & release_slot_onehot);
  assign predecessor_link = predecessor_found & ~predecessor_leaving;
  assign follow_slot = slot_tail & {SLOTS{allocating}};

  // lowest free slot, kept one cycle ahead
  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      release_below[slot] = SLOT_BITS'(slot) < release_slot;
    end
  end

  assign free_vector = ~slot_valid;
  assign second_free = lowest(free_vector & ~next_free);
  assign release_before_first = release_valid & ~|(free_vector & release_below);
  assign release_before_second = release_valid & ~|(free_vector & ~next_free & release_below);
  assign next_free_kept = release_before_first ? release_onehot : next_free;
  assign next_free_moved = release_before_second ? release_onehot : second_free;

  always_ff @(posedge clk) begin
    if (reset) begin
      next_free <= SLOTS'(1);
    end else if (allocating) begin
      next_free <= next_free_moved;
    end else begin
      next_free <= next_free_kept;
    end
  end

  // free count
  always_ff @(posedge clk) begin
    if (reset) begin
      free_count <= 8'(SLOTS);
    end else if (allocating & ~release_valid) begin
      free_count <= free_count - 8'd1;
    end else if (release_valid & ~allocating) begin
      free_count <= free_count + 8'd1;
    end
  end

  assign status_free = free_count;

  // forced drain when partial lines hold the admission margin
  assign force_start = (free_count < 8'(ADMIT_FREE_SLOTS)) & ~|slot_drainable;

  always_ff @(posedge clk) begin
    if (reset) begin
      force_pending <= 1'b0;
    end else begin
      force_pending <= force_start;
    end
  end

  always_ff @(posedge clk) begin
    force_index <= encode(lowest(slot_valid));
  end

  // waves owning lines
  // a slot is released one edge after its last beat's handshake, so its waves are dropped here at the same time to
  // keep status_waves falling one edge after the handshake
  always_comb begin
    occupied_waves = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      occupied_waves = occupied_waves | (slot_waves[slot] & {WAVES{slot_valid[slot] & ~release_slot_onehot[slot]}});
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      status_waves <= '0;
    end else begin
      status_waves <= occupied_waves;
    end
  end

  // drained line
  assign read_tag = slot_tag[read_slot];
  assign read_waves = slot_waves[read_slot];

endmodule
