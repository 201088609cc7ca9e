module line_merge
  import compactor_pkg::*;
(
  input  logic                    clk,
  input  logic                    reset,
  input  logic                    scan_en,

  // edge 5 capture
  input  logic                    record_valid,
  input  logic [SLOT_BITS-1:0]    record_slot,
  input  logic                    record_allocates,
  input  logic [LINE_BYTES*8-1:0] line_data,
  input  logic [LINE_BYTES-1:0]   line_bytes,

  // edge 6 merge
  input  logic [LINE_BYTES-1:0]   mask_read_data,
  output logic [SLOT_BITS-1:0]    write_address,
  output logic [LINE_BYTES/8-1:0] data_write_enable,
  output logic [LINE_BYTES*8-1:0] data_write_data,
  output logic [LINE_BYTES*8-1:0] data_write_mask,
  output logic                    mask_write_enable,
  output logic [LINE_BYTES-1:0]   mask_write_data,

  // full test, registered at edge 6
  output logic                    filled_valid,
  output logic [SLOT_BITS-1:0]    filled_slot
);

  localparam int MACRO_BYTES = 8;
  localparam int DATA_MACROS = LINE_BYTES / MACRO_BYTES;

  logic                    merge_valid;
  logic [SLOT_BITS-1:0]    merge_slot;
  logic                    merge_new;
  logic [LINE_BYTES*8-1:0] merge_data;
  logic [LINE_BYTES-1:0]   merge_bytes;
  logic                    forward_valid;
  logic [SLOT_BITS-1:0]    forward_slot;
  logic [LINE_BYTES-1:0]   forward_mask;
  logic                    forward_hit;
  logic [LINE_BYTES-1:0]   old_mask;
  logic [LINE_BYTES-1:0]   merged_mask;
  logic                    line_full;
  logic                    capture_clk;
  logic                    forward_clk;

  // edge 5 registers
  always_ff @(posedge clk) begin
    if (reset) begin
      merge_valid <= 1'b0;
    end else begin
      merge_valid <= record_valid;
    end
    merge_slot <= record_slot;
    merge_new <= record_allocates;
  end

  clock_gate u_capture_gate (
    .clk       (clk),
    .enable    (record_valid),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    merge_data <= line_data;
    merge_bytes <= line_bytes;
  end

  // old mask, zero for a new slot and forwarded when the record ahead wrote the same slot
  assign forward_hit = forward_valid & (forward_slot == merge_slot);
  assign old_mask = merge_new ? '0 : (forward_hit ? forward_mask : mask_read_data);
  assign merged_mask = old_mask | merge_bytes;
  assign line_full = &merged_mask;

  // macro writes
  assign write_address = merge_slot;
  assign data_write_data = merge_data;
  assign mask_write_enable = merge_valid;
  assign mask_write_data = merged_mask;

  always_comb begin
    for (int byte_index = 0; byte_index < LINE_BYTES; byte_index++) begin
      data_write_mask[8*byte_index +: 8] = {8{merge_bytes[byte_index]}};
    end
    for (int macro = 0; macro < DATA_MACROS; macro++) begin
      data_write_enable[macro] = merge_valid & (|merge_bytes[MACRO_BYTES*macro +: MACRO_BYTES]);
    end
  end

  // edge 6 registers
  always_ff @(posedge clk) begin
    if (reset) begin
      forward_valid <= 1'b0;
      filled_valid <= 1'b0;
    end else begin
      forward_valid <= merge_valid;
      filled_valid <= merge_valid & line_full;
    end
    forward_slot <= merge_slot;
    filled_slot <= merge_slot;
  end

  clock_gate u_forward_gate (
    .clk       (clk),
    .enable    (merge_valid),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (forward_clk)
  );

  always_ff @(posedge forward_clk) begin
    forward_mask <= merged_mask;
  end

endmodule
