module layout_lookup
  import compactor_pkg::*;
(
  input  logic                                    clk,
  input  logic                                    core_reset,
  input  logic                                    scan_en,

  // edge 0 record
  input  logic                                    record_valid,
  input  logic [1:0]                              record_kind,
  input  logic [WAVE_BITS-1:0]                    record_wave,
  input  logic [LAYOUTS-1:0]                      record_layout_select,
  input  logic [WAVES-1:0]                        record_wave_select,
  input  logic [PAYLOAD_BITS-1:0]                 record_payload,

  // descriptor table, read straight from lite_clk registers
  input  logic [LAYOUTS-1:0][PAYLOAD_BYTES-1:0]   layout_mask,
  input  logic [LAYOUTS-1:0][5:0]                 layout_count,
  input  logic [LAYOUTS-1:0]                      layout_valid,

  input  logic                                    retire_event_valid,
  input  logic [WAVE_BITS-1:0]                    retire_event_wave,

  // edge 1 record, accepted only
  output logic                                    lookup_valid,
  output logic [1:0]                              lookup_kind,
  output logic [WAVE_BITS-1:0]                    lookup_wave,
  output logic [WAVES-1:0]                        lookup_wave_select,
  output logic [5:0]                              lookup_count,
  output logic [PAYLOAD_BYTES-1:0][4:0]           lookup_moves,
  output logic [PAYLOAD_BITS-1:0]                 lookup_payload,

  output logic                                    open_event_valid,
  output logic [WAVE_BITS-1:0]                    open_event_wave,
  output logic                                    close_event_valid,
  output logic [WAVE_BITS-1:0]                    close_event_wave,
  output logic [WAVES-1:0]                        wave_error,
  output logic [31:0]                             dropped_count
);

  logic [PAYLOAD_BYTES-1:0] selected_mask;
  logic [5:0]               selected_count;
  logic                     selected_valid;

  logic [WAVES-1:0] wave_open;
  logic [WAVES-1:0] wave_closed;
  logic             current_open;
  logic             current_closed;
  logic             current_idle;
  logic             wave_known;

  logic is_data;
  logic is_open;
  logic is_close;
  logic accept;
  logic drop;
  logic drop_error;
  logic lookup_drop;

  logic [4:0] zeros [6][PAYLOAD_BYTES];
  logic [PAYLOAD_BYTES-1:0][4:0] moves;
  logic record_clk;

  // descriptor read
  always_comb begin
    selected_mask = '0;
    selected_count = '0;
    selected_valid = 1'b0;
    for (int i = 0; i < LAYOUTS; i++) begin
      selected_mask = selected_mask | (layout_mask[i] & {PAYLOAD_BYTES{record_layout_select[i]}});
      selected_count = selected_count | (layout_count[i] & {6{record_layout_select[i]}});
      selected_valid = selected_valid | (layout_valid[i] & record_layout_select[i]);
    end
  end

  // wave state read; a wave ID past the table selects nothing
  assign current_open = |(wave_open & record_wave_select);
  assign current_closed = |(wave_closed & record_wave_select);
  assign wave_known = |record_wave_select;
  assign current_idle = ~current_open & ~current_closed;

  // judgement
  assign is_data = record_kind == KIND_DATA;
  assign is_open = record_kind == KIND_OPEN;
  assign is_close = record_kind == KIND_CLOSE;

  always_comb begin
    accept = 1'b0;
    if (record_valid && wave_known) begin
      if (current_idle) begin
        accept = is_open;
      end else if (current_open) begin
        accept = is_close | (is_data & selected_valid);
      end
    end
  end

  assign drop = record_valid & ~accept;
  assign drop_error = drop & wave_known & ~current_idle;

  // written at the judging edge, so the next record of the wave already reads the new state
  always_ff @(posedge clk) begin
    for (int i = 0; i < WAVES; i++) begin
      if (core_reset) begin
        wave_open[i] <= 1'b0;
        wave_closed[i] <= 1'b0;
      end else if (retire_event_valid && retire_event_wave == WAVE_BITS'(i)) begin
        wave_open[i] <= 1'b0;
        wave_closed[i] <= 1'b0;
      end else if (accept && !is_data && record_wave_select[i]) begin
        wave_open[i] <= is_open;
        wave_closed[i] <= is_close;
      end
    end
  end

  // sticky drop errors
  always_ff @(posedge clk) begin
    for (int i = 0; i < WAVES; i++) begin
      if (core_reset) begin
        wave_error[i] <= 1'b0;
      end else if (record_wave_select[i]) begin
        if (accept && is_open) begin
          wave_error[i] <= 1'b0;
        end else if (drop_error) begin
          wave_error[i] <= 1'b1;
        end
      end
    end
  end

  // zeros below each lane, counted as a parallel prefix
  always_comb begin
    for (int i = 0; i < PAYLOAD_BYTES; i++) begin
      zeros[0][i] = {4'd0, ~selected_mask[i]};
    end
    for (int s = 0; s < 5; s++) begin
      for (int i = 0; i < PAYLOAD_BYTES; i++) begin
        if (i[s]) begin
          zeros[s+1][i] = zeros[s][i] + zeros[s][((i >> s) << s) - 1];
        end else begin
          zeros[s+1][i] = zeros[s][i];
        end
      end
    end
  end

  // a present lane moves down by its zero count; an absent lane never moves
  always_comb begin
    for (int i = 0; i < PAYLOAD_BYTES; i++) begin
      moves[i] = zeros[5][i] & {5{selected_mask[i]}};
    end
  end

  // edge 1 registers
  always_ff @(posedge clk) begin
    if (core_reset) begin
      lookup_valid <= 1'b0;
      lookup_drop <= 1'b0;
      open_event_valid <= 1'b0;
      close_event_valid <= 1'b0;
    end else begin
      lookup_valid <= accept;
      lookup_drop <= drop;
      open_event_valid <= accept & is_open;
      close_event_valid <= accept & is_close;
    end
  end

  clock_gate u_record_gate (
    .clk       (clk),
    .enable    (record_valid),
    .reset     (core_reset),
    .scan_en   (scan_en),
    .gated_clk (record_clk)
  );

  always_ff @(posedge record_clk) begin
    lookup_kind <= record_kind;
    lookup_wave <= record_wave;
    lookup_wave_select <= record_wave_select;
    lookup_count <= selected_count;
    lookup_moves <= moves;
    lookup_payload <= record_payload;
  end

  assign open_event_wave = lookup_wave;
  assign close_event_wave = lookup_wave;

  // dropped records, saturating
  always_ff @(posedge clk) begin
    if (core_reset) begin
      dropped_count <= '0;
    end else if (lookup_drop && dropped_count != '1) begin
      dropped_count <= dropped_count + 32'd1;
    end
  end

endmodule
