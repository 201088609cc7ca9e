module drain_side
  import compactor_pkg::*;
#(
  parameter logic SIDE = 1'b0
) (
  input  logic                       clk,
  input  logic                       core_reset,
  input  logic                       scan_en,

  // from banks SIDE and SIDE + 2
  input  logic [1:0]                 drain_valid,
  output logic [1:0]                 drain_ready,
  input  logic [1:0]                 drain_last,
  input  logic [1:0][BEAT_BITS-1:0]  drain_data,
  input  logic [1:0][BEAT_BYTES-1:0] drain_strobe,
  input  logic [1:0][TAG_BITS-1:0]   drain_tag,
  input  logic [1:0][WAVES-1:0]      drain_waves,

  // toward the write buffer
  output logic                       out_valid,
  input  logic                       out_ready,
  output logic                       out_last,
  output logic [BEAT_BITS-1:0]       out_data,
  output logic [BEAT_BYTES-1:0]      out_strobe,
  output logic [31:0]                out_word,

  // waves of lines that left a bank at the last edge
  output logic [WAVES-1:0]           counted_waves
);

  logic                  grant;
  logic                  grant_next;
  logic                  locked;
  logic                  locked_next;
  logic                  skid_valid;
  logic                  skid_next;
  logic                  take;
  logic                  take_last;
  logic                  other_waiting;
  logic                  out_move;
  logic                  out_load;
  logic                  skid_load;
  logic                  gated_out_clk;
  logic                  gated_skid_clk;

  logic                  in_last;
  logic [BEAT_BITS-1:0]  in_data;
  logic [BEAT_BYTES-1:0] in_strobe;
  logic [TAG_BITS-1:0]   in_tag;
  logic [WAVES-1:0]      in_waves;
  logic [31:0]           in_word;
  logic [31:0]           first_word;
  logic [31:0]           second_word;

  logic                  skid_last;
  logic [BEAT_BITS-1:0]  skid_data;
  logic [BEAT_BYTES-1:0] skid_strobe;
  logic [31:0]           skid_word;

  // granted bank
  assign in_last = drain_last[grant];
  assign in_data = drain_data[grant];
  assign in_strobe = drain_strobe[grant];
  assign in_tag = drain_tag[grant];
  assign in_waves = drain_waves[grant];

  // tag words: beat 0 holds line[31:0], beat 1 holds line[33:32] and the wave set
  assign first_word = {in_tag[TAG_BITS-3:0], grant, SIDE};
  assign second_word = {{(30 - WAVES){1'b0}}, in_waves, in_tag[TAG_BITS-1:TAG_BITS-2]};
  assign in_word = in_last ? second_word : first_word;

  // handshakes
  assign take = |(drain_valid & drain_ready);
  assign take_last = take & in_last;
  assign other_waiting = drain_valid[~grant];

  // whole lines, alternating when both banks wait
  always_comb begin
    grant_next = grant;
    locked_next = locked;
    if (take_last) begin
      locked_next = 1'b0;
      if (other_waiting) begin
        grant_next = ~grant;
      end
    end else if (take) begin
      locked_next = 1'b1;
    end else if (~locked & ~drain_valid[grant] & other_waiting) begin
      grant_next = ~grant;
    end
  end

  // each ready comes straight from its own register into the bank
  always_ff @(posedge clk) begin
    if (core_reset) begin
      grant <= 1'b0;
      locked <= 1'b0;
      drain_ready <= '0;
    end else begin
      grant <= grant_next;
      locked <= locked_next;
      drain_ready[0] <= ~skid_next & ~grant_next;
      drain_ready[1] <= ~skid_next & grant_next;
    end
  end

  // a line is counted for its waves when its last beat leaves the bank
  always_ff @(posedge clk) begin
    if (core_reset) begin
      counted_waves <= '0;
    end else begin
      counted_waves <= take_last ? in_waves : '0;
    end
  end

  // output stage and skid register
  assign out_move = ~out_valid | out_ready;
  assign out_load = out_move & (skid_valid | take);
  assign skid_load = take & ~out_move;
  assign skid_next = ~out_move & (skid_valid | take);

  always_ff @(posedge clk) begin
    if (core_reset) begin
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (out_move) begin
        out_valid <= skid_valid | take;
      end
      skid_valid <= skid_next;
    end
  end

  clock_gate u_out_gate (
    .clk       (clk),
    .enable    (out_load),
    .reset     (core_reset),
    .scan_en   (scan_en),
    .gated_clk (gated_out_clk)
  );

  clock_gate u_skid_gate (
    .clk       (clk),
    .enable    (skid_load),
    .reset     (core_reset),
    .scan_en   (scan_en),
    .gated_clk (gated_skid_clk)
  );

  always_ff @(posedge gated_out_clk) begin
    if (skid_valid) begin
      out_last <= skid_last;
      out_data <= skid_data;
      out_strobe <= skid_strobe;
      out_word <= skid_word;
    end else begin
      out_last <= in_last;
      out_data <= in_data;
      out_strobe <= in_strobe;
      out_word <= in_word;
    end
  end

  always_ff @(posedge gated_skid_clk) begin
    skid_last <= in_last;
    skid_data <= in_data;
    skid_strobe <= in_strobe;
    skid_word <= in_word;
  end

endmodule
