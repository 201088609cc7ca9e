module drain_tree
  import compactor_pkg::*;
(
  input  logic                       clk,
  input  logic                       core_reset,
  input  logic                       scan_en,

  input  logic [3:0]                 drain_valid,
  output logic [3:0]                 drain_ready,
  input  logic [3:0]                 drain_last,
  input  logic [3:0][BEAT_BITS-1:0]  drain_data,
  input  logic [3:0][BEAT_BYTES-1:0] drain_strobe,
  input  logic [3:0][TAG_BITS-1:0]   drain_tag,
  input  logic [3:0][WAVES-1:0]      drain_waves,
  output logic [1:0][WAVES-1:0]      counted_waves,

  output logic                       read_ready,
  output logic                       read_second,
  input  logic                       read_enable,
  output logic [BEAT_BITS-1:0]       read_data,
  output logic [BEAT_BYTES-1:0]      read_strobe,
  output logic [31:0]                read_word,
  input  logic                       beat_issued
);

  logic [1:0]                 side_valid;
  logic [1:0]                 side_ready;
  logic [1:0]                 side_last;
  logic [1:0][BEAT_BITS-1:0]  side_data;
  logic [1:0][BEAT_BYTES-1:0] side_strobe;
  logic [1:0][31:0]           side_word;
  logic                       has_credit;
  logic                       reserve;
  logic                       beat_valid;
  logic [BEAT_BITS-1:0]       beat_data;
  logic [BEAT_BYTES-1:0]      beat_strobe;
  logic [31:0]                beat_word;

  // the top's drain from the four banks' ports into the write buffer, wired as in the compactor
  for (genvar side = 0; side < 2; side++) begin : g_side
    drain_side #(
      .SIDE (1'(side))
    ) u_drain_side (
      .clk           (clk),
      .core_reset    (core_reset),
      .scan_en       (scan_en),
      .drain_valid   ({drain_valid[side + 2], drain_valid[side]}),
      .drain_ready   ({drain_ready[side + 2], drain_ready[side]}),
      .drain_last    ({drain_last[side + 2], drain_last[side]}),
      .drain_data    ({drain_data[side + 2], drain_data[side]}),
      .drain_strobe  ({drain_strobe[side + 2], drain_strobe[side]}),
      .drain_tag     ({drain_tag[side + 2], drain_tag[side]}),
      .drain_waves   ({drain_waves[side + 2], drain_waves[side]}),
      .out_valid     (side_valid[side]),
      .out_ready     (side_ready[side]),
      .out_last      (side_last[side]),
      .out_data      (side_data[side]),
      .out_strobe    (side_strobe[side]),
      .out_word      (side_word[side]),
      .counted_waves (counted_waves[side])
    );
  end

  drain_merge u_drain_merge (
    .clk         (clk),
    .core_reset  (core_reset),
    .scan_en     (scan_en),
    .side_valid  (side_valid),
    .side_ready  (side_ready),
    .side_last   (side_last),
    .side_data   (side_data),
    .side_strobe (side_strobe),
    .side_word   (side_word),
    .has_credit  (has_credit),
    .reserve     (reserve),
    .beat_valid  (beat_valid),
    .beat_data   (beat_data),
    .beat_strobe (beat_strobe),
    .beat_word   (beat_word)
  );

  write_buffer u_write_buffer (
    .clk         (clk),
    .core_reset  (core_reset),
    .reserve     (reserve),
    .has_credit  (has_credit),
    .beat_valid  (beat_valid),
    .beat_data   (beat_data),
    .beat_strobe (beat_strobe),
    .beat_word   (beat_word),
    .read_ready  (read_ready),
    .read_second (read_second),
    .read_enable (read_enable),
    .read_data   (read_data),
    .read_strobe (read_strobe),
    .read_word   (read_word),
    .beat_issued (beat_issued)
  );

endmodule
