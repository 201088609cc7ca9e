module front_end
  import compactor_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  lite_clk,
  input  logic                                  core_reset,
  input  logic                                  lite_reset,
  input  logic                                  scan_en,

  // ray results, ready from admission
  input  logic                                  ray_valid,
  input  logic                                  ray_ready,
  input  logic [RECORD_BITS-1:0]                ray_data,

  // retire handshake of a wave
  input  logic                                  retire_event_valid,
  input  logic [WAVE_BITS-1:0]                  retire_event_wave,

  // broadcast to the banks
  output logic [BANKS-1:0]                      bcast_valid,
  output logic [BANKS-1:0][PAYLOAD_BYTES-1:0]   bcast_mask,
  output logic [BANKS-1:0][TAG_BITS-1:0]        bcast_tag,
  output logic [1:0]                            bcast_kind,
  output logic [WAVE_BITS-1:0]                  bcast_wave,
  output logic [5:0]                            bcast_rotate,
  output logic [PAYLOAD_BITS-1:0]               bcast_data,

  // accepted markers at edge 1, and per-wave results
  output logic                                  open_event_valid,
  output logic [WAVE_BITS-1:0]                  open_event_wave,
  output logic                                  close_event_valid,
  output logic [WAVE_BITS-1:0]                  close_event_wave,
  output logic [WAVES-1:0]                      wave_error,
  output logic [WAVES-1:0][31:0]                wave_bytes,

  // AXI4-Lite slave
  input  logic                                  s_axil_awvalid,
  output logic                                  s_axil_awready,
  input  logic [11:0]                           s_axil_awaddr,
  input  logic                                  s_axil_wvalid,
  output logic                                  s_axil_wready,
  input  logic [31:0]                           s_axil_wdata,
  input  logic [3:0]                            s_axil_wstrb,
  output logic                                  s_axil_bvalid,
  input  logic                                  s_axil_bready,
  output logic [1:0]                            s_axil_bresp,
  input  logic                                  s_axil_arvalid,
  output logic                                  s_axil_arready,
  input  logic [11:0]                           s_axil_araddr,
  output logic                                  s_axil_rvalid,
  input  logic                                  s_axil_rready,
  output logic [31:0]                           s_axil_rdata,
  output logic [1:0]                            s_axil_rresp
);

  // edge 0
  logic                    record_valid;
  logic [1:0]              record_kind;
  logic [WAVE_BITS-1:0]    record_wave;
  logic [LAYOUTS-1:0]      record_layout_select;
  logic [WAVES-1:0]        record_wave_select;
  logic [PAYLOAD_BITS-1:0] record_payload;

  // edge 1
  logic                          lookup_valid;
  logic [1:0]                    lookup_kind;
  logic [WAVE_BITS-1:0]          lookup_wave;
  logic [WAVES-1:0]              lookup_wave_select;
  logic [5:0]                    lookup_count;
  logic [PAYLOAD_BYTES-1:0][4:0] lookup_moves;
  logic [PAYLOAD_BITS-1:0]       lookup_payload;

  // edge 2
  logic                    pointer_valid;
  logic [1:0]              pointer_kind;
  logic [WAVE_BITS-1:0]    pointer_wave;
  logic [5:0]              pointer_count;
  logic [ADDRESS_BITS-1:0] pointer_start;
  logic [PAYLOAD_BITS-1:0] compact_data;

  // descriptor table and registers
  logic [LAYOUTS-1:0][PAYLOAD_BYTES-1:0] layout_mask;
  logic [LAYOUTS-1:0][5:0]               layout_count;
  logic [LAYOUTS-1:0]                    layout_valid;
  logic [31:0]                           dropped_count;
  logic                                  mask_write;
  logic [3:0]                            mask_index;
  logic                                  valid_write;
  logic [31:0]                           write_data;
  logic [3:0]                            write_strobe;

  ray_input u_ray_input (
    .clk                  (clk),
    .core_reset           (core_reset),
    .scan_en              (scan_en),
    .ray_valid            (ray_valid),
    .ray_ready            (ray_ready),
    .ray_data             (ray_data),
    .record_valid         (record_valid),
    .record_kind          (record_kind),
    .record_wave          (record_wave),
    .record_layout_select (record_layout_select),
    .record_wave_select   (record_wave_select),
    .record_payload       (record_payload)
  );

  layout_lookup u_layout_lookup (
    .clk                  (clk),
    .core_reset           (core_reset),
    .scan_en              (scan_en),
    .record_valid         (record_valid),
    .record_kind          (record_kind),
    .record_wave          (record_wave),
    .record_layout_select (record_layout_select),
    .record_wave_select   (record_wave_select),
    .record_payload       (record_payload),
    .layout_mask          (layout_mask),
    .layout_count         (layout_count),
    .layout_valid         (layout_valid),
    .retire_event_valid   (retire_event_valid),
    .retire_event_wave    (retire_event_wave),
    .lookup_valid         (lookup_valid),
    .lookup_kind          (lookup_kind),
    .lookup_wave          (lookup_wave),
    .lookup_wave_select   (lookup_wave_select),
    .lookup_count         (lookup_count),
    .lookup_moves         (lookup_moves),
    .lookup_payload       (lookup_payload),
    .open_event_valid     (open_event_valid),
    .open_event_wave      (open_event_wave),
    .close_event_valid    (close_event_valid),
    .close_event_wave     (close_event_wave),
    .wave_error           (wave_error),
    .dropped_count        (dropped_count)
  );

  byte_compactor u_byte_compactor (
    .clk            (clk),
    .core_reset     (core_reset),
    .scan_en        (scan_en),
    .lookup_valid   (lookup_valid),
    .lookup_moves   (lookup_moves),
    .lookup_payload (lookup_payload),
    .compact_data   (compact_data)
  );

  append_pointer u_append_pointer (
    .clk                (clk),
    .core_reset         (core_reset),
    .scan_en            (scan_en),
    .lookup_valid       (lookup_valid),
    .lookup_kind        (lookup_kind),
    .lookup_wave        (lookup_wave),
    .lookup_wave_select (lookup_wave_select),
    .lookup_count       (lookup_count),
    .lookup_base        (lookup_payload[ADDRESS_BITS-1:0]),
    .pointer_valid      (pointer_valid),
    .pointer_kind       (pointer_kind),
    .pointer_wave       (pointer_wave),
    .pointer_count      (pointer_count),
    .pointer_start      (pointer_start),
    .wave_bytes         (wave_bytes)
  );

  bank_broadcast u_bank_broadcast (
    .clk           (clk),
    .core_reset    (core_reset),
    .scan_en       (scan_en),
    .pointer_valid (pointer_valid),
    .pointer_kind  (pointer_kind),
    .pointer_wave  (pointer_wave),
    .pointer_count (pointer_count),
    .pointer_start (pointer_start),
    .compact_data  (compact_data),
    .bcast_valid   (bcast_valid),
    .bcast_mask    (bcast_mask),
    .bcast_tag     (bcast_tag),
    .bcast_kind    (bcast_kind),
    .bcast_wave    (bcast_wave),
    .bcast_rotate  (bcast_rotate),
    .bcast_data    (bcast_data)
  );

  lite_slave u_lite_slave (
    .lite_clk       (lite_clk),
    .lite_reset     (lite_reset),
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
    .layout_mask    (layout_mask),
    .layout_valid   (layout_valid),
    .dropped_count  (dropped_count),
    .mask_write     (mask_write),
    .mask_index     (mask_index),
    .valid_write    (valid_write),
    .write_data     (write_data),
    .write_strobe   (write_strobe)
  );

  descriptor_table u_descriptor_table (
    .lite_clk     (lite_clk),
    .lite_reset   (lite_reset),
    .scan_en      (scan_en),
    .mask_write   (mask_write),
    .mask_index   (mask_index),
    .valid_write  (valid_write),
    .write_data   (write_data),
    .write_strobe (write_strobe),
    .layout_mask  (layout_mask),
    .layout_count (layout_count),
    .layout_valid (layout_valid)
  );

endmodule
