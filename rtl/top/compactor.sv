module compactor
  import compactor_pkg::*;
(
  input  logic                     clk,
  input  logic                     lite_clk,
  input  logic                     rst_n,
  input  logic                     lite_rst_n,

  // ray results
  input  logic                     ray_valid,
  output logic                     ray_ready,
  input  logic [RECORD_BITS-1:0]   ray_data,

  // wave retire
  output logic                     retire_valid,
  input  logic                     retire_ready,
  output logic [WAVE_BITS-1:0]     retire_wave,
  output logic [31:0]              retire_bytes,
  output logic                     retire_error,

  // AXI4 write master, address channel
  output logic                     m_axi_awvalid,
  input  logic                     m_axi_awready,
  output logic [ADDRESS_BITS-1:0]  m_axi_awaddr,
  output logic [7:0]               m_axi_awlen,
  output logic [2:0]               m_axi_awsize,
  output logic [1:0]               m_axi_awburst,

  // AXI4 write master, data channel
  output logic                     m_axi_wvalid,
  input  logic                     m_axi_wready,
  output logic [BEAT_BITS-1:0]     m_axi_wdata,
  output logic [BEAT_BYTES-1:0]    m_axi_wstrb,
  output logic                     m_axi_wlast,

  // AXI4 write master, response channel
  input  logic                     m_axi_bvalid,
  output logic                     m_axi_bready,
  input  logic [1:0]               m_axi_bresp,

  // AXI4-Lite slave
  input  logic                     s_axil_awvalid,
  output logic                     s_axil_awready,
  input  logic [11:0]              s_axil_awaddr,
  input  logic                     s_axil_wvalid,
  output logic                     s_axil_wready,
  input  logic [31:0]              s_axil_wdata,
  input  logic [3:0]               s_axil_wstrb,
  output logic                     s_axil_bvalid,
  input  logic                     s_axil_bready,
  output logic [1:0]               s_axil_bresp,
  input  logic                     s_axil_arvalid,
  output logic                     s_axil_arready,
  input  logic [11:0]              s_axil_araddr,
  output logic                     s_axil_rvalid,
  input  logic                     s_axil_rready,
  output logic [31:0]              s_axil_rdata,
  output logic [1:0]               s_axil_rresp,

  // test
  input  logic                     scan_en,
  input  logic [ALL_CHAINS-1:0]    scan_in,
  output logic [ALL_CHAINS-1:0]    scan_out
);

  logic                                core_reset;
  logic                                lite_reset;

  logic [BANKS-1:0]                    bcast_valid;
  logic [BANKS-1:0][PAYLOAD_BYTES-1:0] bcast_mask;
  logic [BANKS-1:0][TAG_BITS-1:0]      bcast_tag;
  logic [1:0]                          bcast_kind;
  logic [WAVE_BITS-1:0]                bcast_wave;
  logic [5:0]                          bcast_rotate;
  logic [PAYLOAD_BITS-1:0]             bcast_data;

  logic                                close_event_valid;
  logic [WAVE_BITS-1:0]                close_event_wave;
  logic [WAVES-1:0]                    wave_error;
  logic [WAVES-1:0][31:0]              wave_bytes;
  logic                                retire_event_valid;
  logic [WAVE_BITS-1:0]                retire_event_wave;

  logic [BANKS-1:0]                    drain_valid;
  logic [BANKS-1:0]                    drain_ready;
  logic [BANKS-1:0]                    drain_last;
  logic [BANKS-1:0][BEAT_BITS-1:0]     drain_data;
  logic [BANKS-1:0][BEAT_BYTES-1:0]    drain_strobe;
  logic [BANKS-1:0][TAG_BITS-1:0]      drain_tag;
  logic [BANKS-1:0][WAVES-1:0]         drain_waves;
  logic [BANKS-1:0][7:0]               status_free;
  logic [BANKS-1:0]                    status_hold;
  logic [BANKS-1:0][WAVES-1:0]         status_waves;

  logic [1:0]                          side_valid;
  logic [1:0]                          side_ready;
  logic [1:0]                          side_last;
  logic [1:0][BEAT_BITS-1:0]           side_data;
  logic [1:0][BEAT_BYTES-1:0]          side_strobe;
  logic [1:0][31:0]                    side_word;
  logic [1:0][WAVES-1:0]               counted_waves;

  logic                                has_credit;
  logic                                reserve;
  logic                                beat_valid;
  logic [BEAT_BITS-1:0]                beat_data;
  logic [BEAT_BYTES-1:0]               beat_strobe;
  logic [31:0]                         beat_word;

  logic                                read_ready;
  logic                                read_second;
  logic                                read_enable;
  logic [BEAT_BITS-1:0]                read_data;
  logic [BEAT_BYTES-1:0]               read_strobe;
  logic [31:0]                         read_word;
  logic                                beat_issued;

  logic                                fifo_full;
  logic                                issue_valid;
  logic [WAVES-1:0]                    issue_waves;
  logic                                response_taken;
  logic                                response_valid;
  logic                                response_error;
  logic [WAVES-1:0]                    release_waves;
  logic                                release_error;

  // reset stages
  reset_stage u_core_reset_stage (
    .clk        (clk),
    .reset_n_in (rst_n),
    .reset      (core_reset)
  );

  reset_stage u_lite_reset_stage (
    .clk        (lite_clk),
    .reset_n_in (lite_rst_n),
    .reset      (lite_reset)
  );

  // the top's own scan chains are stitched in layout
  assign scan_out[TOP_CHAINS-1:0] = '0;

  // input, lookup, compaction and broadcast
  // verilator lint_off PINCONNECTEMPTY
  front_end u_front_end (
    .clk                (clk),
    .lite_clk           (lite_clk),
    .core_reset         (core_reset),
    .lite_reset         (lite_reset),
    .scan_en            (scan_en),
    .ray_valid          (ray_valid),
    .ray_data           (ray_data),
    .ray_ready          (ray_ready),
    .bcast_valid        (bcast_valid),
    .bcast_mask         (bcast_mask),
    .bcast_tag          (bcast_tag),
    .bcast_kind         (bcast_kind),
    .bcast_wave         (bcast_wave),
    .bcast_rotate       (bcast_rotate),
    .bcast_data         (bcast_data),
    .close_event_valid  (close_event_valid),
    .close_event_wave   (close_event_wave),
    .open_event_valid   (),
    .open_event_wave    (),
    .wave_error         (wave_error),
    .wave_bytes         (wave_bytes),
    .retire_event_valid (retire_event_valid),
    .retire_event_wave  (retire_event_wave),
    .s_axil_awvalid     (s_axil_awvalid),
    .s_axil_awready     (s_axil_awready),
    .s_axil_awaddr      (s_axil_awaddr),
    .s_axil_wvalid      (s_axil_wvalid),
    .s_axil_wready      (s_axil_wready),
    .s_axil_wdata       (s_axil_wdata),
    .s_axil_wstrb       (s_axil_wstrb),
    .s_axil_bvalid      (s_axil_bvalid),
    .s_axil_bready      (s_axil_bready),
    .s_axil_bresp       (s_axil_bresp),
    .s_axil_arvalid     (s_axil_arvalid),
    .s_axil_arready     (s_axil_arready),
    .s_axil_araddr      (s_axil_araddr),
    .s_axil_rvalid      (s_axil_rvalid),
    .s_axil_rready      (s_axil_rready),
    .s_axil_rdata       (s_axil_rdata),
    .s_axil_rresp       (s_axil_rresp)
  );
  // verilator lint_on PINCONNECTEMPTY

  // staging banks
  compactor_bank u_bank0 (
    .clk          (clk),
    .rst_n        (~core_reset),
    .bcast_valid  (bcast_valid[0]),
    .bcast_kind   (bcast_kind),
    .bcast_wave   (bcast_wave),
    .bcast_rotate (bcast_rotate),
    .bcast_mask   (bcast_mask[0]),
    .bcast_tag    (bcast_tag[0]),
    .bcast_data   (bcast_data),
    .drain_valid  (drain_valid[0]),
    .drain_ready  (drain_ready[0]),
    .drain_last   (drain_last[0]),
    .drain_data   (drain_data[0]),
    .drain_strobe (drain_strobe[0]),
    .drain_tag    (drain_tag[0]),
    .drain_waves  (drain_waves[0]),
    .status_free  (status_free[0]),
    .status_hold  (status_hold[0]),
    .status_waves (status_waves[0]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[TOP_CHAINS + 0*BANK_CHAINS +: BANK_CHAINS]),
    .scan_out     (scan_out[TOP_CHAINS + 0*BANK_CHAINS +: BANK_CHAINS])
  );

  compactor_bank u_bank1 (
    .clk          (clk),
    .rst_n        (~core_reset),
    .bcast_valid  (bcast_valid[1]),
    .bcast_kind   (bcast_kind),
    .bcast_wave   (bcast_wave),
    .bcast_rotate (bcast_rotate),
    .bcast_mask   (bcast_mask[1]),
    .bcast_tag    (bcast_tag[1]),
    .bcast_data   (bcast_data),
    .drain_valid  (drain_valid[1]),
    .drain_ready  (drain_ready[1]),
    .drain_last   (drain_last[1]),
    .drain_data   (drain_data[1]),
    .drain_strobe (drain_strobe[1]),
    .drain_tag    (drain_tag[1]),
    .drain_waves  (drain_waves[1]),
    .status_free  (status_free[1]),
    .status_hold  (status_hold[1]),
    .status_waves (status_waves[1]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[TOP_CHAINS + 1*BANK_CHAINS +: BANK_CHAINS]),
    .scan_out     (scan_out[TOP_CHAINS + 1*BANK_CHAINS +: BANK_CHAINS])
  );

  compactor_bank u_bank2 (
    .clk          (clk),
    .rst_n        (~core_reset),
    .bcast_valid  (bcast_valid[2]),
    .bcast_kind   (bcast_kind),
    .bcast_wave   (bcast_wave),
    .bcast_rotate (bcast_rotate),
    .bcast_mask   (bcast_mask[2]),
    .bcast_tag    (bcast_tag[2]),
    .bcast_data   (bcast_data),
    .drain_valid  (drain_valid[2]),
    .drain_ready  (drain_ready[2]),
    .drain_last   (drain_last[2]),
    .drain_data   (drain_data[2]),
    .drain_strobe (drain_strobe[2]),
    .drain_tag    (drain_tag[2]),
    .drain_waves  (drain_waves[2]),
    .status_free  (status_free[2]),
    .status_hold  (status_hold[2]),
    .status_waves (status_waves[2]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[TOP_CHAINS + 2*BANK_CHAINS +: BANK_CHAINS]),
    .scan_out     (scan_out[TOP_CHAINS + 2*BANK_CHAINS +: BANK_CHAINS])
  );

  compactor_bank u_bank3 (
    .clk          (clk),
    .rst_n        (~core_reset),
    .bcast_valid  (bcast_valid[3]),
    .bcast_kind   (bcast_kind),
    .bcast_wave   (bcast_wave),
    .bcast_rotate (bcast_rotate),
    .bcast_mask   (bcast_mask[3]),
    .bcast_tag    (bcast_tag[3]),
    .bcast_data   (bcast_data),
    .drain_valid  (drain_valid[3]),
    .drain_ready  (drain_ready[3]),
    .drain_last   (drain_last[3]),
    .drain_data   (drain_data[3]),
    .drain_strobe (drain_strobe[3]),
    .drain_tag    (drain_tag[3]),
    .drain_waves  (drain_waves[3]),
    .status_free  (status_free[3]),
    .status_hold  (status_hold[3]),
    .status_waves (status_waves[3]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[TOP_CHAINS + 3*BANK_CHAINS +: BANK_CHAINS]),
    .scan_out     (scan_out[TOP_CHAINS + 3*BANK_CHAINS +: BANK_CHAINS])
  );

  // admission
  admission u_admission (
    .clk         (clk),
    .core_reset  (core_reset),
    .status_free (status_free),
    .status_hold (status_hold),
    .ray_ready   (ray_ready)
  );

  // drain arbiter, west pair (banks 0 and 2) and east pair (banks 1 and 3)
  drain_side #(
    .SIDE (1'b0)
  ) u_drain_west (
    .clk           (clk),
    .core_reset    (core_reset),
    .scan_en       (scan_en),
    .drain_valid   ({drain_valid[2], drain_valid[0]}),
    .drain_ready   ({drain_ready[2], drain_ready[0]}),
    .drain_last    ({drain_last[2], drain_last[0]}),
    .drain_data    ({drain_data[2], drain_data[0]}),
    .drain_strobe  ({drain_strobe[2], drain_strobe[0]}),
    .drain_tag     ({drain_tag[2], drain_tag[0]}),
    .drain_waves   ({drain_waves[2], drain_waves[0]}),
    .out_valid     (side_valid[0]),
    .out_ready     (side_ready[0]),
    .out_last      (side_last[0]),
    .out_data      (side_data[0]),
    .out_strobe    (side_strobe[0]),
    .out_word      (side_word[0]),
    .counted_waves (counted_waves[0])
  );

  drain_side #(
    .SIDE (1'b1)
  ) u_drain_east (
    .clk           (clk),
    .core_reset    (core_reset),
    .scan_en       (scan_en),
    .drain_valid   ({drain_valid[3], drain_valid[1]}),
    .drain_ready   ({drain_ready[3], drain_ready[1]}),
    .drain_last    ({drain_last[3], drain_last[1]}),
    .drain_data    ({drain_data[3], drain_data[1]}),
    .drain_strobe  ({drain_strobe[3], drain_strobe[1]}),
    .drain_tag     ({drain_tag[3], drain_tag[1]}),
    .drain_waves   ({drain_waves[3], drain_waves[1]}),
    .out_valid     (side_valid[1]),
    .out_ready     (side_ready[1]),
    .out_last      (side_last[1]),
    .out_data      (side_data[1]),
    .out_strobe    (side_strobe[1]),
    .out_word      (side_word[1]),
    .counted_waves (counted_waves[1])
  );

  // drain arbiter, both sides at the write buffer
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

  // write buffer ring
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

  // AXI4 write master
  axi_write_master u_axi_write_master (
    .clk            (clk),
    .core_reset     (core_reset),
    .scan_en        (scan_en),
    .read_ready     (read_ready),
    .read_second    (read_second),
    .read_enable    (read_enable),
    .read_data      (read_data),
    .read_strobe    (read_strobe),
    .read_word      (read_word),
    .beat_issued    (beat_issued),
    .fifo_full      (fifo_full),
    .issue_valid    (issue_valid),
    .issue_waves    (issue_waves),
    .response_taken (response_taken),
    .response_valid (response_valid),
    .response_error (response_error),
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
    .m_axi_bresp    (m_axi_bresp)
  );

  // wave sets of issued lines
  response_fifo u_response_fifo (
    .clk            (clk),
    .core_reset     (core_reset),
    .scan_en        (scan_en),
    .issue_valid    (issue_valid),
    .issue_waves    (issue_waves),
    .full           (fifo_full),
    .response_taken (response_taken),
    .response_valid (response_valid),
    .response_error (response_error),
    .release_waves  (release_waves),
    .release_error  (release_error)
  );

  // wave counts and retire
  wave_retire u_wave_retire (
    .clk                (clk),
    .core_reset         (core_reset),
    .close_event_valid  (close_event_valid),
    .close_event_wave   (close_event_wave),
    .status_waves       (status_waves),
    .counted_waves      (counted_waves),
    .release_waves      (release_waves),
    .release_error      (release_error),
    .wave_bytes         (wave_bytes),
    .wave_error         (wave_error),
    .retire_valid       (retire_valid),
    .retire_ready       (retire_ready),
    .retire_wave        (retire_wave),
    .retire_bytes       (retire_bytes),
    .retire_error       (retire_error),
    .retire_event_valid (retire_event_valid),
    .retire_event_wave  (retire_event_wave)
  );

endmodule
