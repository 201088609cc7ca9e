module unit_append_pointer_props
  import compactor_pkg::*;
(
  input logic                                clk,
  input logic                                core_reset,
  input logic                                scan_en,
  input logic                                lookup_valid,
  input logic [1:0]                          lookup_kind,
  input logic [WAVE_BITS-1:0]                lookup_wave,
  input logic [WAVES-1:0]                    lookup_wave_select,
  input logic [5:0]                          lookup_count,
  input logic [ADDRESS_BITS-1:0]             lookup_base,
  input logic                                pointer_valid,
  input logic [1:0]                          pointer_kind,
  input logic [WAVE_BITS-1:0]                pointer_wave,
  input logic [5:0]                          pointer_count,
  input logic [ADDRESS_BITS-1:0]             pointer_start,
  input logic [WAVES-1:0][ADDRESS_BITS-1:0]  wave_pointer,
  input logic [WAVES-1:0][31:0]              wave_bytes
);

  // functional mode, and the lookup stage's one-hot wave select
  always_comb begin
    assume (!scan_en);
    assume ((lookup_wave_select & (lookup_wave_select - 1)) == 0);
  end

  // the edge before, as the registers saw it
  logic                                primed = 1'b0;
  logic                                last_reset;
  logic                                last_valid;
  logic [1:0]                          last_kind;
  logic [WAVE_BITS-1:0]                last_wave;
  logic [WAVES-1:0]                    last_select;
  logic [5:0]                          last_count;
  logic [ADDRESS_BITS-1:0]             last_base;
  logic [WAVES-1:0][ADDRESS_BITS-1:0]  last_pointer;
  logic [WAVES-1:0][31:0]              last_bytes;

  always_ff @(posedge clk) begin
    primed <= 1'b1;
    last_reset <= core_reset;
    last_valid <= lookup_valid;
    last_kind <= lookup_kind;
    last_wave <= lookup_wave;
    last_select <= lookup_wave_select;
    last_count <= lookup_count;
    last_base <= lookup_base;
    last_pointer <= wave_pointer;
    last_bytes <= wave_bytes;
  end

  logic [ADDRESS_BITS-1:0] selected_pointer;

  always_comb begin
    selected_pointer = '0;
    for (int w = 0; w < WAVES; w++)
      if (last_select[w])
        selected_pointer = last_pointer[w];
  end

  // byte count and pointer of each wave: an open loads, a data record adds its count, nothing else moves them
  for (genvar w = 0; w < WAVES; w++) begin : g_wave
    always_ff @(posedge clk) begin
      if (primed) begin
        if (last_reset) begin
          byte_count_reset: assert (wave_bytes[w] == 32'd0);
        end else if (last_valid && last_select[w] && last_kind == KIND_OPEN) begin
          byte_count_open: assert (wave_bytes[w] == 32'd0);
          pointer_open: assert (wave_pointer[w] == last_base);
        end else if (last_valid && last_select[w] && last_kind == KIND_DATA) begin
          byte_count_data: assert (wave_bytes[w] == last_bytes[w] + 32'(last_count));
          pointer_data: assert (wave_pointer[w] == last_pointer[w] + ADDRESS_BITS'(last_count));
        end else begin
          byte_count_kept: assert (wave_bytes[w] == last_bytes[w]);
          pointer_kept: assert (wave_pointer[w] == last_pointer[w]);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (primed) begin
      // the record leaves with its wave's pointer, or with the base of an open
      if (last_reset) begin
        record_reset: assert (!pointer_valid);
      end else begin
        record_valid: assert (pointer_valid == last_valid);
        if (last_valid) begin
          record_fields: assert (pointer_kind == last_kind && pointer_wave == last_wave && pointer_count == last_count);
          record_start: assert (pointer_start == (last_kind == KIND_OPEN ? last_base : selected_pointer));
        end
      end
    end
  end

  // the carries that no run reaches
  always_ff @(posedge clk) begin
    if (primed && !last_reset && last_valid && last_kind == KIND_DATA) begin
      byte_count_wraps: cover (last_bytes[0] > wave_bytes[0]);
      byte_count_bit_31: cover (last_bytes[1] == 32'h7fff_ffe0 && wave_bytes[1] == 32'h8000_0000);
      pointer_wraps: cover (last_pointer[2] > wave_pointer[2]);
    end
  end

endmodule

bind append_pointer unit_append_pointer_props u_props (.*);
