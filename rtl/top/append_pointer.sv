module append_pointer
  import compactor_pkg::*;
(
  input  logic                          clk,
  input  logic                          core_reset,
  input  logic                          scan_en,

  // edge 1 record
  input  logic                          lookup_valid,
  input  logic [1:0]                    lookup_kind,
  input  logic [WAVE_BITS-1:0]          lookup_wave,
  input  logic [WAVES-1:0]              lookup_wave_select,
  input  logic [5:0]                    lookup_count,
  input  logic [ADDRESS_BITS-1:0]       lookup_base,

  // edge 2 record
  output logic                          pointer_valid,
  output logic [1:0]                    pointer_kind,
  output logic [WAVE_BITS-1:0]          pointer_wave,
  output logic [5:0]                    pointer_count,
  output logic [ADDRESS_BITS-1:0]       pointer_start,

  output logic [WAVES-1:0][31:0]        wave_bytes
);

  logic [WAVES-1:0][ADDRESS_BITS-1:0] wave_pointer;
  logic [WAVES-1:0]                   wave_clk;
  logic [WAVES-1:0]                   wave_load;

  logic [ADDRESS_BITS-1:0] old_pointer;
  logic [31:0]             old_bytes;
  logic [ADDRESS_BITS-1:0] next_pointer;
  logic [31:0]             next_bytes;
  logic [ADDRESS_BITS-1:0] loaded_pointer;
  logic [31:0]             loaded_bytes;

  logic [6:0]  pointer_low;
  logic [33:0] pointer_high;
  logic [33:0] pointer_high_plus;
  logic [6:0]  bytes_low;
  logic [25:0] bytes_high;
  logic [25:0] bytes_high_plus;

  logic is_open;
  logic advances;
  logic record_clk;

  // pointer read
  always_comb begin
    old_pointer = '0;
    old_bytes = '0;
    for (int i = 0; i < WAVES; i++) begin
      old_pointer = old_pointer | (wave_pointer[i] & {ADDRESS_BITS{lookup_wave_select[i]}});
      old_bytes = old_bytes | (wave_bytes[i] & {32{lookup_wave_select[i]}});
    end
  end

  // carry-select add: the upper bits only choose between the old value and its increment
  assign pointer_low = {1'b0, old_pointer[5:0]} + {1'b0, lookup_count};
  assign pointer_high = old_pointer[ADDRESS_BITS-1:6];
  assign pointer_high_plus = pointer_high + 34'd1;
  assign next_pointer = {pointer_low[6] ? pointer_high_plus : pointer_high, pointer_low[5:0]};

  assign bytes_low = {1'b0, old_bytes[5:0]} + {1'b0, lookup_count};
  assign bytes_high = old_bytes[31:6];
  assign bytes_high_plus = bytes_high + 26'd1;
  assign next_bytes = {bytes_low[6] ? bytes_high_plus : bytes_high, bytes_low[5:0]};

  // an open record loads the base and clears the count
  assign is_open = lookup_kind == KIND_OPEN;
  assign advances = lookup_valid & (is_open | lookup_kind == KIND_DATA);
  assign loaded_pointer = is_open ? lookup_base : next_pointer;
  assign loaded_bytes = is_open ? 32'd0 : next_bytes;

  // per-wave table; only the record's own wave is clocked
  for (genvar i = 0; i < WAVES; i++) begin : g_wave
    assign wave_load[i] = advances & lookup_wave_select[i];

    clock_gate u_wave_gate (
      .clk       (clk),
      .enable    (wave_load[i]),
      .reset     (core_reset),
      .scan_en   (scan_en),
      .gated_clk (wave_clk[i])
    );

    logic [ADDRESS_BITS-1:0] pointer;
    logic [31:0]             bytes;

    // the pointer is not reset: an accepted open loads it before any record uses it
    always_ff @(posedge wave_clk[i]) begin
      pointer <= loaded_pointer;
    end

    always_ff @(posedge wave_clk[i]) begin
      if (core_reset) begin
        bytes <= 32'd0;
      end else begin
        bytes <= loaded_bytes;
      end
    end

    assign wave_pointer[i] = pointer;
    assign wave_bytes[i] = bytes;
  end

  // edge 2 registers
  always_ff @(posedge clk) begin
    if (core_reset) begin
      pointer_valid <= 1'b0;
    end else begin
      pointer_valid <= lookup_valid;
    end
  end

  clock_gate u_record_gate (
    .clk       (clk),
    .enable    (lookup_valid),
    .reset     (core_reset),
    .scan_en   (scan_en),
    .gated_clk (record_clk)
  );

  always_ff @(posedge record_clk) begin
    pointer_kind <= lookup_kind;
    pointer_wave <= lookup_wave;
    pointer_count <= lookup_count;
    pointer_start <= is_open ? lookup_base : old_pointer;
  end

endmodule
