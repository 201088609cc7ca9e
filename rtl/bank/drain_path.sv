module drain_path
  import compactor_pkg::*;
(
  input  logic                    clk,
  input  logic                    reset,
  input  logic                    scan_en,

  // line read, issued at the edge that the macros sample
  input  logic                    issue_valid,
  input  logic                    issue_partial,
  input  logic [SLOT_BITS-1:0]    issue_slot,
  output logic                    read_port_free,
  output logic [SLOT_BITS-1:0]    read_slot,
  input  logic [LINE_BYTES*8-1:0] line_data,
  input  logic [LINE_BYTES-1:0]   mask_read_data,
  input  logic [TAG_BITS-1:0]     line_tag,
  input  logic [WAVES-1:0]        line_waves,

  // drain bus
  output logic                    drain_valid,
  input  logic                    drain_ready,
  output logic                    drain_last,
  output logic [BEAT_BITS-1:0]    drain_data,
  output logic [BEAT_BYTES-1:0]   drain_strobe,
  output logic [TAG_BITS-1:0]     drain_tag,
  output logic [WAVES-1:0]        drain_waves,

  output logic                    release_valid,
  output logic [SLOT_BITS-1:0]    release_slot
);

  typedef struct packed {
    logic                  last;
    logic [BEAT_BITS-1:0]  data;
    logic [BEAT_BYTES-1:0] strobe;
    logic [TAG_BITS-1:0]   tag;
    logic [WAVES-1:0]      waves;
    logic [SLOT_BITS-1:0]  slot;
  } beat_t;

  logic                  read_valid;
  logic                  read_second;
  logic                  read_first;
  logic                  read_partial;
  logic [LINE_BYTES-1:0] read_mask;
  logic                  move;
  logic                  move_second;
  logic [BEAT_BYTES-1:0] first_strobe;
  logic                  mask_clk;

  beat_t                 source_beat;
  beat_t                 skid_beat;
  beat_t                 output_beat;
  logic                  skid_valid;
  logic                  skid_load;
  logic                  skid_clk;
  logic                  stall;
  logic                  output_load;
  logic                  output_clk;

  // a beat leaves the read stage whenever the skid register is empty, a registered condition
  assign move = read_valid & ~skid_valid;
  assign move_second = move & read_second;
  assign read_port_free = ~read_valid | move_second;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_valid <= 1'b0;
      read_first <= 1'b0;
      read_second <= 1'b0;
      read_partial <= 1'b0;
    end else begin
      if (issue_valid) begin
        read_valid <= 1'b1;
      end else if (move_second) begin
        read_valid <= 1'b0;
      end
      read_first <= issue_valid;
      if (issue_valid) begin
        read_second <= 1'b0;
        read_partial <= issue_partial;
      end else if (move) begin
        read_second <= 1'b1;
      end
    end
    if (issue_valid) begin
      read_slot <= issue_slot;
    end
  end

  // records may read the mask macro again from the next cycle on, so its word is kept
  clock_gate u_mask_gate (
    .clk       (clk),
    .enable    (read_first),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (mask_clk)
  );

  always_ff @(posedge mask_clk) begin
    read_mask <= read_partial ? mask_read_data : '1;
  end

  assign first_strobe = read_first ? (read_partial ? mask_read_data[BEAT_BYTES-1:0] : '1) : read_mask[BEAT_BYTES-1:0];

  // beat from the macro outputs
  assign source_beat.last = read_second;
  assign source_beat.data = read_second ? line_data[2*BEAT_BITS-1:BEAT_BITS] : line_data[BEAT_BITS-1:0];
  assign source_beat.strobe = read_second ? read_mask[LINE_BYTES-1:BEAT_BYTES] : first_strobe;
  assign source_beat.tag = line_tag;
  assign source_beat.waves = line_waves;
  assign source_beat.slot = read_slot;

  // skid register, loaded with every beat that meets a full output register
  assign stall = drain_valid & ~drain_ready;
  assign skid_load = move & drain_valid;

  always_ff @(posedge clk) begin
    if (reset) begin
      skid_valid <= 1'b0;
    end else begin
      skid_valid <= stall & (skid_valid | move);
    end
  end

  clock_gate u_skid_gate (
    .clk       (clk),
    .enable    (skid_load),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_beat <= source_beat;
  end

  // output register
  // drain_ready reaches only this clock gate and the valid, skid and release flags, to keep it off the pipeline
  assign output_load = ~stall & (skid_valid | move);

  always_ff @(posedge clk) begin
    if (reset) begin
      drain_valid <= 1'b0;
    end else begin
      drain_valid <= stall | skid_valid | move;
    end
  end

  clock_gate u_beat_gate (
    .clk       (clk),
    .enable    (output_load),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (output_clk)
  );

  always_ff @(posedge output_clk) begin
    output_beat <= skid_valid ? skid_beat : source_beat;
  end

  assign drain_last = output_beat.last;
  assign drain_data = output_beat.data;
  assign drain_strobe = output_beat.strobe;
  assign drain_tag = output_beat.tag;
  assign drain_waves = output_beat.waves;

  // the slot is freed at the edge after its last beat's handshake
  always_ff @(posedge clk) begin
    if (reset) begin
      release_valid <= 1'b0;
    end else begin
      release_valid <= drain_valid & drain_ready & drain_last;
    end
    release_slot <= output_beat.slot;
  end

endmodule
