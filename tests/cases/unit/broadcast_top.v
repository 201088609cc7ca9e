module unit_broadcast_top;

  reg clk = 1'b0;

  always @($global_clock)
    clk <= !clk;

  (* anyseq *) wire          core_reset;
  (* anyseq *) wire          scan_en;
  (* anyseq *) wire          pointer_valid;
  (* anyseq *) wire [1:0]    pointer_kind;
  (* anyseq *) wire [3:0]    pointer_wave;
  (* anyseq *) wire [5:0]    pointer_count;
  (* anyseq *) wire [39:0]   pointer_start;
  (* anyseq *) wire [255:0]  compact_data;

  bank_broadcast dut (
    .clk           (clk),
    .core_reset    (core_reset),
    .scan_en       (scan_en),
    .pointer_valid (pointer_valid),
    .pointer_kind  (pointer_kind),
    .pointer_wave  (pointer_wave),
    .pointer_count (pointer_count),
    .pointer_start (pointer_start),
    .compact_data  (compact_data)
  );

endmodule
