module unit_append_pointer_top;

  reg clk = 1'b0;

  always @($global_clock)
    clk <= !clk;

  (* anyseq *) wire         core_reset;
  (* anyseq *) wire         scan_en;
  (* anyseq *) wire         lookup_valid;
  (* anyseq *) wire [1:0]   lookup_kind;
  (* anyseq *) wire [3:0]   lookup_wave;
  (* anyseq *) wire [3:0]   lookup_wave_select;
  (* anyseq *) wire [5:0]   lookup_count;
  (* anyseq *) wire [39:0]  lookup_base;

  append_pointer dut (
    .clk                (clk),
    .core_reset         (core_reset),
    .scan_en            (scan_en),
    .lookup_valid       (lookup_valid),
    .lookup_kind        (lookup_kind),
    .lookup_wave        (lookup_wave),
    .lookup_wave_select (lookup_wave_select),
    .lookup_count       (lookup_count),
    .lookup_base        (lookup_base)
  );

endmodule
