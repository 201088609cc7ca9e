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

  localparam int LINE_BITS = LINE_BYTES * 8;
  localparam int MACRO_BITS = 64;
  localparam int DATA_MACROS = LINE_BITS / MACRO_BITS;

  logic                     reset;

  logic                     record_valid;
  logic                     open_valid;
  logic                     close_valid;
  logic [WAVE_BITS-1:0]     record_wave;
  logic [5:0]               record_rotate;
  logic [PAYLOAD_BYTES-1:0] record_lanes;
  logic [TAG_BITS-1:0]      record_tag;
  logic [PAYLOAD_BITS-1:0]  record_data;

  logic [LINE_BITS-1:0]     rotated_data;
  logic [LINE_BYTES-1:0]    rotated_bytes;

  logic [SLOT_BITS-1:0]     match_slot;
  logic [SLOT_BITS-1:0]     record_slot;
  logic                     record_allocates;
  logic                     filled_valid;
  logic [SLOT_BITS-1:0]     filled_slot;
  logic [SLOTS-1:0]         ready_full;
  logic [SLOTS-1:0]         ready_partial;

  logic                     issue_valid;
  logic                     issue_partial;
  logic [SLOT_BITS-1:0]     issue_slot;
  logic                     read_port_free;
  logic [SLOT_BITS-1:0]     read_slot;
  logic [TAG_BITS-1:0]      read_tag;
  logic [WAVES-1:0]         read_waves;
  logic                     release_valid;
  logic [SLOT_BITS-1:0]     release_slot;

  logic [SLOT_BITS-1:0]     write_address;
  logic [DATA_MACROS-1:0]   data_write_enable;
  logic [LINE_BITS-1:0]     data_write_data;
  logic [LINE_BITS-1:0]     data_write_mask;
  logic [LINE_BITS-1:0]     data_read_data;
  logic                     mask_write_enable;
  logic [LINE_BYTES-1:0]    mask_write_data;
  logic                     mask_read_enable;
  logic [SLOT_BITS-1:0]     mask_read_address;
  logic [LINE_BYTES-1:0]    mask_read_data;

  reset_stage u_reset_stage (
    .clk        (clk),
    .reset_n_in (rst_n),
    .reset      (reset)
  );

  // edge 4
  bank_input u_bank_input (
    .clk          (clk),
    .reset        (reset),
    .scan_en      (scan_en),
    .bcast_valid  (bcast_valid),
    .bcast_kind   (bcast_kind),
    .bcast_wave   (bcast_wave),
    .bcast_rotate (bcast_rotate),
    .bcast_mask   (bcast_mask),
    .bcast_tag    (bcast_tag),
    .bcast_data   (bcast_data),
    .record_valid (record_valid),
    .open_valid   (open_valid),
    .close_valid  (close_valid),
    .wave         (record_wave),
    .rotate       (record_rotate),
    .lane_mask    (record_lanes),
    .tag          (record_tag),
    .data         (record_data)
  );

  // edge 5
  byte_rotator u_byte_rotator (
    .rotate     (record_rotate),
    .lane_mask  (record_lanes),
    .data       (record_data),
    .line_data  (rotated_data),
    .line_bytes (rotated_bytes)
  );

  line_directory u_line_directory (
    .clk              (clk),
    .reset            (reset),
    .scan_en          (scan_en),
    .record_valid     (record_valid),
    .open_valid       (open_valid),
    .close_valid      (close_valid),
    .record_wave      (record_wave),
    .record_tag       (record_tag),
    .match_slot       (match_slot),
    .record_slot      (record_slot),
    .record_allocates (record_allocates),
    .filled_valid     (filled_valid),
    .filled_slot      (filled_slot),
    .ready_full       (ready_full),
    .ready_partial    (ready_partial),
    .issue_valid      (issue_valid),
    .issue_slot       (issue_slot),
    .read_slot        (read_slot),
    .read_tag         (read_tag),
    .read_waves       (read_waves),
    .release_valid    (release_valid),
    .release_slot     (release_slot),
    .status_free      (status_free),
    .status_waves     (status_waves)
  );

  // edge 6
  line_merge u_line_merge (
    .clk               (clk),
    .reset             (reset),
    .scan_en           (scan_en),
    .record_valid      (record_valid),
    .record_slot       (record_slot),
    .record_allocates  (record_allocates),
    .line_data         (rotated_data),
    .line_bytes        (rotated_bytes),
    .mask_read_data    (mask_read_data),
    .write_address     (write_address),
    .data_write_enable (data_write_enable),
    .data_write_data   (data_write_data),
    .data_write_mask   (data_write_mask),
    .mask_write_enable (mask_write_enable),
    .mask_write_data   (mask_write_data),
    .filled_valid      (filled_valid),
    .filled_slot       (filled_slot)
  );

  // drain
  drain_picker u_drain_picker (
    .clk            (clk),
    .reset          (reset),
    .ready_full     (ready_full),
    .ready_partial  (ready_partial),
    .read_port_free (read_port_free),
    .mask_port_free (~record_valid),
    .issue_valid    (issue_valid),
    .issue_partial  (issue_partial),
    .issue_slot     (issue_slot),
    .status_hold    (status_hold)
  );

  drain_path u_drain_path (
    .clk            (clk),
    .reset          (reset),
    .scan_en        (scan_en),
    .issue_valid    (issue_valid),
    .issue_partial  (issue_partial),
    .issue_slot     (issue_slot),
    .read_port_free (read_port_free),
    .read_slot      (read_slot),
    .line_data      (data_read_data),
    .mask_read_data (mask_read_data),
    .line_tag       (read_tag),
    .line_waves     (read_waves),
    .drain_valid    (drain_valid),
    .drain_ready    (drain_ready),
    .drain_last     (drain_last),
    .drain_data     (drain_data),
    .drain_strobe   (drain_strobe),
    .drain_tag      (drain_tag),
    .drain_waves    (drain_waves),
    .release_valid  (release_valid),
    .release_slot   (release_slot)
  );

  // macros
  for (genvar macro = 0; macro < DATA_MACROS; macro++) begin : g_data
    sram_128x64 u_data_sram (
      .clk           (clk),
      .read_enable   (issue_valid),
      .read_address  (issue_slot),
      .read_data     (data_read_data[MACRO_BITS*macro +: MACRO_BITS]),
      .write_enable  (data_write_enable[macro]),
      .write_address (write_address),
      .write_data    (data_write_data[MACRO_BITS*macro +: MACRO_BITS]),
      .write_mask    (data_write_mask[MACRO_BITS*macro +: MACRO_BITS])
    );
  end

  // a partial line reads the mask macro only in a cycle without a record
  assign mask_read_enable = record_valid | issue_partial;
  assign mask_read_address = record_valid ? match_slot : issue_slot;

  sram_128x64 u_mask_sram (
    .clk           (clk),
    .read_enable   (mask_read_enable),
    .read_address  (mask_read_address),
    .read_data     (mask_read_data),
    .write_enable  (mask_write_enable),
    .write_address (write_address),
    .write_data    (mask_write_data),
    .write_mask    ('1)
  );

  // scan chains are stitched in layout
  assign scan_out = '0;

endmodule
