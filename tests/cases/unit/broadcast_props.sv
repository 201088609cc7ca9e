module unit_broadcast_props
  import compactor_pkg::*;
(
  input logic                                  clk,
  input logic                                  core_reset,
  input logic                                  scan_en,
  input logic                                  pointer_valid,
  input logic [1:0]                            pointer_kind,
  input logic [WAVE_BITS-1:0]                  pointer_wave,
  input logic [5:0]                            pointer_count,
  input logic [ADDRESS_BITS-1:0]               pointer_start,
  input logic [PAYLOAD_BITS-1:0]               compact_data,
  input logic [BANKS-1:0]                      bcast_valid,
  input logic [BANKS-1:0][PAYLOAD_BYTES-1:0]   bcast_mask,
  input logic [BANKS-1:0][TAG_BITS-1:0]        bcast_tag,
  input logic [1:0]                            bcast_kind,
  input logic [WAVE_BITS-1:0]                  bcast_wave,
  input logic [5:0]                            bcast_rotate,
  input logic [PAYLOAD_BITS-1:0]               bcast_data
);

  always_comb begin
    assume (!scan_en);
  end

  // the edge before
  logic                    primed = 1'b0;
  logic                    last_reset;
  logic                    last_valid;
  logic [1:0]              last_kind;
  logic [WAVE_BITS-1:0]    last_wave;
  logic [5:0]              last_count;
  logic [ADDRESS_BITS-1:0] last_start;
  logic [PAYLOAD_BITS-1:0] last_data;

  always_ff @(posedge clk) begin
    primed <= 1'b1;
    last_reset <= core_reset;
    last_valid <= pointer_valid;
    last_kind <= pointer_kind;
    last_wave <= pointer_wave;
    last_count <= pointer_count;
    last_start <= pointer_start;
    last_data <= compact_data;
  end

  // Lane j is byte start + j of the output, in the bank of that address's bits 7:6. A bank's line is the first line
  // from the start's own whose bank it is, and its tag is that line's bits 33:2.
  logic [BANKS-1:0][PAYLOAD_BYTES-1:0] expected_mask;
  logic [BANKS-1:0][TAG_BITS-1:0]      expected_tag;

  always_comb begin
    logic [8:0]  low;
    logic [1:0]  distance;
    logic [33:0] line;
    expected_mask = '0;
    for (int j = 0; j < PAYLOAD_BYTES; j++) begin
      low = {1'b0, last_start[7:0]} + 9'(j);
      if (last_kind == KIND_DATA && j < int'(last_count))
        expected_mask[low[7:6]][j] = 1'b1;
    end
    for (int b = 0; b < BANKS; b++) begin
      distance = 2'(b) - last_start[7:6];
      line = last_start[39:6] + 34'(distance);
      expected_tag[b] = line[33:2];
    end
  end

  always_ff @(posedge clk) begin
    if (primed) begin
      if (last_reset) begin
        launch_reset: assert (bcast_valid == '0);
      end else if (!last_valid) begin
        launch_idle: assert (bcast_valid == '0);
      end else if (last_kind != KIND_DATA) begin
        marker_everywhere: assert (bcast_valid == '1 && bcast_mask == '0);
      end else begin
        shared_fields: assert (bcast_kind == last_kind && bcast_wave == last_wave && bcast_rotate == last_start[5:0]
                               && bcast_data == last_data);
      end
    end
  end

  // each bank receives exactly the lanes of its line, with that line's tag
  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    always_ff @(posedge clk) begin
      if (primed && !last_reset && last_valid && last_kind == KIND_DATA) begin
        data_valid: assert (bcast_valid[b] == (expected_mask[b] != '0));
        data_mask: assert (bcast_mask[b] == expected_mask[b]);
        if (expected_mask[b] != '0) begin
          data_tag: assert (bcast_tag[b] == expected_tag[b]);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (primed && !last_reset && last_valid && last_kind == KIND_DATA && last_count == 6'd32) begin
      tag_carry_and_wrap: cover (last_start == 40'hff_ffff_ffe8);
    end
  end

endmodule

bind bank_broadcast unit_broadcast_props u_props (.*);
