module bank_broadcast
  import compactor_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  core_reset,
  input  logic                                  scan_en,

  // edge 2 record
  input  logic                                  pointer_valid,
  input  logic [1:0]                            pointer_kind,
  input  logic [WAVE_BITS-1:0]                  pointer_wave,
  input  logic [5:0]                            pointer_count,
  input  logic [ADDRESS_BITS-1:0]               pointer_start,
  input  logic [PAYLOAD_BITS-1:0]               compact_data,

  // edge 3 launch registers
  output logic [BANKS-1:0]                      bcast_valid,
  output logic [BANKS-1:0][PAYLOAD_BYTES-1:0]   bcast_mask,
  output logic [BANKS-1:0][TAG_BITS-1:0]        bcast_tag,
  output logic [1:0]                            bcast_kind,
  output logic [WAVE_BITS-1:0]                  bcast_wave,
  output logic [5:0]                            bcast_rotate,
  output logic [PAYLOAD_BITS-1:0]               bcast_data
);

  logic [5:0]  offset;
  logic [1:0]  first_bank;
  logic [1:0]  second_bank;
  logic [TAG_BITS-1:0] first_tag;
  logic [TAG_BITS-1:0] wrapped_tag;
  logic is_marker;

  logic [PAYLOAD_BYTES-1:0] counted_lanes;
  logic [PAYLOAD_BYTES-1:0] fitting_lanes;
  logic [PAYLOAD_BYTES-1:0] first_lanes;
  logic [PAYLOAD_BYTES-1:0] second_lanes;

  logic [BANKS-1:0]                    next_valid;
  logic [BANKS-1:0][PAYLOAD_BYTES-1:0] next_mask;
  logic [BANKS-1:0][TAG_BITS-1:0]      next_tag;
  logic launch_clk;

  assign offset = pointer_start[5:0];
  assign first_bank = pointer_start[7:6];
  assign second_bank = first_bank + 2'd1;
  assign first_tag = pointer_start[39:8];
  assign wrapped_tag = first_tag + 32'd1;
  assign is_marker = pointer_kind != KIND_DATA;

  // lane j lands at byte offset + j, in the next line once that passes 63
  always_comb begin
    for (int j = 0; j < PAYLOAD_BYTES; j++) begin
      counted_lanes[j] = 6'(j) < pointer_count;
      fitting_lanes[j] = offset <= 6'(63 - j);
    end
  end

  assign first_lanes = counted_lanes & fitting_lanes;
  assign second_lanes = counted_lanes & ~fitting_lanes;

  // a bank below the first bank holds the record's bytes in the following group of four lines
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      next_mask[b] = '0;
      if (!is_marker && first_bank == 2'(b)) begin
        next_mask[b] = first_lanes;
      end
      if (!is_marker && second_bank == 2'(b)) begin
        next_mask[b] = second_lanes;
      end
      next_valid[b] = pointer_valid & (is_marker | (|next_mask[b]));
      next_tag[b] = 2'(b) < first_bank ? wrapped_tag : first_tag;
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      bcast_valid <= '0;
    end else begin
      bcast_valid <= next_valid;
    end
  end

  clock_gate u_launch_gate (
    .clk       (clk),
    .enable    (pointer_valid),
    .reset     (core_reset),
    .scan_en   (scan_en),
    .gated_clk (launch_clk)
  );

  always_ff @(posedge launch_clk) begin
    bcast_mask <= next_mask;
    bcast_tag <= next_tag;
    bcast_kind <= pointer_kind;
    bcast_wave <= pointer_wave;
    bcast_rotate <= offset;
    bcast_data <= compact_data;
  end

endmodule
