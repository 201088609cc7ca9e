module descriptor_table
  import compactor_pkg::*;
(
  input  logic                                  lite_clk,
  input  logic                                  lite_reset,
  input  logic                                  scan_en,

  input  logic                                  mask_write,
  input  logic [3:0]                            mask_index,
  input  logic                                  valid_write,
  input  logic [31:0]                           write_data,
  input  logic [3:0]                            write_strobe,

  output logic [LAYOUTS-1:0][PAYLOAD_BYTES-1:0] layout_mask,
  output logic [LAYOUTS-1:0][5:0]               layout_count,
  output logic [LAYOUTS-1:0]                    layout_valid
);

  logic [PAYLOAD_BYTES-1:0] old_mask;
  logic [PAYLOAD_BYTES-1:0] new_mask;
  logic [5:0]               new_count;
  logic [LAYOUTS-1:0]       entry_clk;

  // strobed merge into the addressed mask
  assign old_mask = layout_mask[mask_index];

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      new_mask[8*b +: 8] = write_strobe[b] ? write_data[8*b +: 8] : old_mask[8*b +: 8];
    end
  end

  // the count is stored with its mask, so a record never sees one without the other
  always_comb begin
    new_count = 6'd0;
    for (int j = 0; j < PAYLOAD_BYTES; j++) begin
      new_count = new_count + {5'd0, new_mask[j]};
    end
  end

  for (genvar i = 0; i < LAYOUTS; i++) begin : g_entry
    clock_gate u_entry_gate (
      .clk       (lite_clk),
      .enable    (mask_write && mask_index == 4'(i)),
      .reset     (lite_reset),
      .scan_en   (scan_en),
      .gated_clk (entry_clk[i])
    );

    logic [PAYLOAD_BYTES-1:0] mask;
    logic [5:0]               count;

    always_ff @(posedge entry_clk[i]) begin
      if (lite_reset) begin
        mask <= '0;
        count <= 6'd0;
      end else begin
        mask <= new_mask;
        count <= new_count;
      end
    end

    assign layout_mask[i] = mask;
    assign layout_count[i] = count;
  end

  always_ff @(posedge lite_clk) begin
    if (lite_reset) begin
      layout_valid <= '0;
    end else if (valid_write) begin
      if (write_strobe[0]) begin
        layout_valid[7:0] <= write_data[7:0];
      end
      if (write_strobe[1]) begin
        layout_valid[15:8] <= write_data[15:8];
      end
    end
  end

endmodule
