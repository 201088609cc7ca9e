module ray_input
  import compactor_pkg::*;
(
  input  logic                    clk,
  input  logic                    core_reset,
  input  logic                    scan_en,

  input  logic                    ray_valid,
  input  logic                    ray_ready,
  input  logic [RECORD_BITS-1:0]  ray_data,

  output logic                    record_valid,
  output logic [1:0]              record_kind,
  output logic [WAVE_BITS-1:0]    record_wave,
  output logic [LAYOUTS-1:0]      record_layout_select,
  output logic [WAVES-1:0]        record_wave_select,
  output logic [PAYLOAD_BITS-1:0] record_payload
);

  logic capture;
  logic record_clk;
  logic [LAYOUTS-1:0] layout_select;
  logic [WAVES-1:0]   wave_select;

  assign capture = ray_valid & ray_ready;

  // one-hot copies of the layout and wave, so the edge 1 reads start from a register
  always_comb begin
    for (int i = 0; i < LAYOUTS; i++) begin
      layout_select[i] = ray_data[LAYOUT_LSB +: 4] == 4'(i);
    end
    for (int i = 0; i < WAVES; i++) begin
      wave_select[i] = ray_data[WAVE_LSB +: WAVE_BITS] == WAVE_BITS'(i);
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      record_valid <= 1'b0;
    end else begin
      record_valid <= capture;
    end
  end

  // reserved header bits are not stored
  clock_gate u_record_gate (
    .clk       (clk),
    .enable    (capture),
    .reset     (core_reset),
    .scan_en   (scan_en),
    .gated_clk (record_clk)
  );

  always_ff @(posedge record_clk) begin
    record_kind <= ray_data[KIND_LSB +: 2];
    record_wave <= ray_data[WAVE_LSB +: WAVE_BITS];
    record_layout_select <= layout_select;
    record_wave_select <= wave_select;
    record_payload <= ray_data[PAYLOAD_BITS-1:0];
  end

endmodule
