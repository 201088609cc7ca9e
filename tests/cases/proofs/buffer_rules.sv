module buffer_rules
  import compactor_pkg::*;
(
  input  logic                   clk,
  input  logic                   core_reset,

  input  logic                   reserve,
  output logic                   has_credit,
  input  logic                   beat_valid,
  input  logic [BEAT_BITS-1:0]   beat_data,
  input  logic [BEAT_BYTES-1:0]  beat_strobe,
  input  logic [31:0]            beat_word,

  output logic                   read_ready,
  output logic                   read_second,
  input  logic                   read_enable,
  output logic [BEAT_BITS-1:0]   read_data,
  output logic [BEAT_BYTES-1:0]  read_strobe,
  output logic [31:0]            read_word,
  input  logic                   beat_issued
);

  // the drain merge reserves a beat only while the buffer shows credit
  write_buffer u_buffer (
    .clk         (clk),
    .core_reset  (core_reset),
    .reserve     (reserve & has_credit),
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
