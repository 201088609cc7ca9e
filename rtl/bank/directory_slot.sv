module directory_slot
  import compactor_pkg::*;
(
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 scan_en,

  input  logic [TAG_BITS-1:0]  record_tag,
  input  logic [WAVES-1:0]     record_waves,
  input  logic [WAVES-1:0]     waves_closed,

  input  logic                 allocate,
  input  logic                 join_line,
  input  logic                 predecessor_link,
  input  logic [SLOT_BITS-1:0] predecessor,
  input  logic                 follow,
  input  logic                 filled,
  input  logic                 forced,
  input  logic                 issue,
  input  logic                 release_line,
  input  logic                 release_valid,
  input  logic [SLOT_BITS-1:0] release_slot,

  output logic                 valid,
  output logic                 drainable,
  output logic                 hit,
  output logic                 tail,
  output logic                 ready_full,
  output logic                 ready_partial,
  output logic [TAG_BITS-1:0]  tag,
  output logic [WAVES-1:0]     waves
);

  logic                 eligible;
  logic                 full;
  logic                 draining;
  logic                 waiting;
  logic                 followed;
  logic [SLOT_BITS-1:0] predecessor_slot;
  logic                 tag_equal;
  logic                 all_closed;
  logic                 eligible_now;
  logic                 becomes_eligible;
  logic                 predecessor_gone;
  logic                 ready;
  logic                 state_enable;
  logic                 tag_clk;
  logic                 state_clk;

  // tag match
  assign tag_equal = tag == record_tag;
  assign all_closed = ~|(waves & ~waves_closed);
  // matching stops in the cycle after the condition, one edge before the eligible bit is set
  assign eligible_now = eligible | filled | forced | all_closed;
  assign hit = valid & ~eligible_now & tag_equal;
  assign tail = valid & eligible_now & ~followed & tag_equal;
  assign drainable = valid & eligible_now;

  // drain readiness
  assign ready = valid & eligible & ~waiting & ~draining;
  assign ready_full = ready & (full | filled);
  assign ready_partial = ready & ~(full | filled);

  // state changes
  assign becomes_eligible = valid & ~eligible & eligible_now;
  assign predecessor_gone = valid & waiting & release_valid & (predecessor_slot == release_slot);
  assign state_enable = allocate | join_line | becomes_eligible | filled | issue | release_line | predecessor_gone | follow;

  clock_gate u_tag_gate (
    .clk       (clk),
    .enable    (allocate),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (tag_clk)
  );

  clock_gate u_state_gate (
    .clk       (clk),
    .enable    (state_enable),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (state_clk)
  );

  always_ff @(posedge tag_clk) begin
    tag <= record_tag;
    predecessor_slot <= predecessor;
  end

  always_ff @(posedge state_clk) begin
    if (reset) begin
      valid <= 1'b0;
    end else if (allocate) begin
      valid <= 1'b1;
      eligible <= 1'b0;
      full <= 1'b0;
      draining <= 1'b0;
      waiting <= predecessor_link;
      followed <= 1'b0;
      waves <= record_waves;
    end else begin
      if (release_line) begin
        valid <= 1'b0;
      end
      if (becomes_eligible) begin
        eligible <= 1'b1;
      end
      if (filled) begin
        full <= 1'b1;
      end
      if (issue) begin
        draining <= 1'b1;
      end
      if (predecessor_gone) begin
        waiting <= 1'b0;
      end
      if (follow) begin
        followed <= 1'b1;
      end
      if (join_line) begin
        waves <= waves | record_waves;
      end
    end
  end

endmodule
