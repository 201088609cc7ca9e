module drain_merge
  import compactor_pkg::*;
(
  input  logic                        clk,
  input  logic                        core_reset,
  input  logic                        scan_en,

  // west side (banks 0 and 2) and east side (banks 1 and 3)
  input  logic [1:0]                  side_valid,
  output logic [1:0]                  side_ready,
  input  logic [1:0]                  side_last,
  input  logic [1:0][BEAT_BITS-1:0]   side_data,
  input  logic [1:0][BEAT_BYTES-1:0]  side_strobe,
  input  logic [1:0][31:0]            side_word,

  // a free beat in the write buffer ring
  input  logic                        has_credit,
  output logic                        reserve,

  // beat written into the ring at the next edge
  output logic                        beat_valid,
  output logic [BEAT_BITS-1:0]        beat_data,
  output logic [BEAT_BYTES-1:0]       beat_strobe,
  output logic [31:0]                 beat_word
);

  logic grant;
  logic locked;
  logic take;
  logic take_last;
  logic other_waiting;
  logic gated_clk;

  assign side_ready[0] = has_credit & ~grant;
  assign side_ready[1] = has_credit & grant;
  assign take = side_valid[grant] & has_credit;
  assign take_last = take & side_last[grant];
  assign other_waiting = side_valid[~grant];
  assign reserve = take;

  // whole lines, alternating when both sides wait
  always_ff @(posedge clk) begin
    if (core_reset) begin
      grant <= 1'b0;
      locked <= 1'b0;
    end else begin
      if (take_last) begin
        locked <= 1'b0;
        if (other_waiting) begin
          grant <= ~grant;
        end
      end else if (take) begin
        locked <= 1'b1;
      end else if (~locked & ~side_valid[grant] & other_waiting) begin
        grant <= ~grant;
      end
    end
  end

  // the ring space was reserved on entry, so this stage never stalls
  always_ff @(posedge clk) begin
    if (core_reset) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= take;
    end
  end

  clock_gate u_beat_gate (
    .clk       (clk),
    .enable    (take),
    .reset     (core_reset),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    beat_data <= side_data[grant];
    beat_strobe <= side_strobe[grant];
    beat_word <= side_word[grant];
  end

endmodule
