module unit_dropped_top;

  reg clk = 1'b0;

  always @($global_clock)
    clk <= !clk;

  (* anyseq *) wire          core_reset;
  (* anyseq *) wire          scan_en;
  (* anyseq *) wire          record_valid;
  (* anyseq *) wire [1:0]    record_kind;
  (* anyseq *) wire [3:0]    record_wave;
  (* anyseq *) wire [15:0]   record_layout_select;
  (* anyseq *) wire [3:0]    record_wave_select;
  (* anyseq *) wire [255:0]  record_payload;
  (* anyseq *) wire [511:0]  layout_mask;
  (* anyseq *) wire [95:0]   layout_count;
  (* anyseq *) wire [15:0]   layout_valid;
  (* anyseq *) wire          retire_event_valid;
  (* anyseq *) wire [3:0]    retire_event_wave;

  layout_lookup dut (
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
    .retire_event_wave    (retire_event_wave)
  );

endmodule
