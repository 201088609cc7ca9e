module bank_input
  import compactor_pkg::*;
(
  input  logic                     clk,
  input  logic                     reset,
  input  logic                     scan_en,

  input  logic                     bcast_valid,
  input  logic [1:0]               bcast_kind,
  input  logic [WAVE_BITS-1:0]     bcast_wave,
  input  logic [5:0]               bcast_rotate,
  input  logic [PAYLOAD_BYTES-1:0] bcast_mask,
  input  logic [TAG_BITS-1:0]      bcast_tag,
  input  logic [PAYLOAD_BITS-1:0]  bcast_data,

  output logic                     record_valid,
  output logic                     open_valid,
  output logic                     close_valid,
  output logic [WAVE_BITS-1:0]     wave,
  output logic [5:0]               rotate,
  output logic [PAYLOAD_BYTES-1:0] lane_mask,
  output logic [TAG_BITS-1:0]      tag,
  output logic [PAYLOAD_BITS-1:0]  data
);

  logic load_clk;

  // record kind
  always_ff @(posedge clk) begin
    if (reset) begin
      record_valid <= 1'b0;
      open_valid <= 1'b0;
      close_valid <= 1'b0;
    end else begin
      record_valid <= bcast_valid & (bcast_kind == KIND_DATA) & (|bcast_mask);
      open_valid <= bcast_valid & (bcast_kind == KIND_OPEN);
      close_valid <= bcast_valid & (bcast_kind == KIND_CLOSE);
    end
  end

  // record fields
  clock_gate u_load_gate (
    .clk       (clk),
    .enable    (bcast_valid),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (load_clk)
  );

  always_ff @(posedge load_clk) begin
    wave <= bcast_wave;
    rotate <= bcast_rotate;
    lane_mask <= bcast_mask;
    tag <= bcast_tag;
    data <= bcast_data;
  end

endmodule
