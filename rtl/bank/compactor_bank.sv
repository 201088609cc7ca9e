module compactor_bank
  import compactor_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,

  // broadcast from the top, edge 3 launch
  input  logic                    bcast_valid,
  input  logic [1:0]              bcast_kind,
  input  logic [WAVE_BITS-1:0]    bcast_wave,
  input  logic [5:0]              bcast_rotate,
  input  logic [PAYLOAD_BYTES-1:0] bcast_mask,
  input  logic [TAG_BITS-1:0]     bcast_tag,
  input  logic [PAYLOAD_BITS-1:0] bcast_data,

  // drained lines, two beats each
  output logic                    drain_valid,
  input  logic                    drain_ready,
  output logic                    drain_last,
  output logic [BEAT_BITS-1:0]    drain_data,
  output logic [BEAT_BYTES-1:0]   drain_strobe,
  output logic [TAG_BITS-1:0]     drain_tag,
  output logic [WAVES-1:0]        drain_waves,

  // status for admission and retire
  output logic [7:0]              status_free,
  output logic                    status_hold,
  output logic [WAVES-1:0]        status_waves,

  // test
  input  logic                    scan_en,
  input  logic [BANK_CHAINS-1:0]  scan_in,
  output logic [BANK_CHAINS-1:0]  scan_out
);

endmodule
