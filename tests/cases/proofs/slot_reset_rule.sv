module slot_reset_rule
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

  logic reset_seen;
  logic slot_ready_full;
  logic slot_ready_partial;

  // the slot as the picker's proof takes it, with neither ready output after a reset edge
  always_ff @(posedge clk) begin
    reset_seen <= reset;
  end

  assign ready_full = slot_ready_full & ~reset_seen;
  assign ready_partial = slot_ready_partial & ~reset_seen;

  directory_slot u_slot (
    .clk              (clk),
    .reset            (reset),
    .scan_en          (scan_en),
    .record_tag       (record_tag),
    .record_waves     (record_waves),
    .waves_closed     (waves_closed),
    .allocate         (allocate),
    .join_line        (join_line),
    .predecessor_link (predecessor_link),
    .predecessor      (predecessor),
    .follow           (follow),
    .filled           (filled),
    .forced           (forced),
    .issue            (issue),
    .release_line     (release_line),
    .release_valid    (release_valid),
    .release_slot     (release_slot),
    .valid            (valid),
    .drainable        (drainable),
    .hit              (hit),
    .tail             (tail),
    .ready_full       (slot_ready_full),
    .ready_partial    (slot_ready_partial),
    .tag              (tag),
    .waves            (waves)
  );

endmodule
