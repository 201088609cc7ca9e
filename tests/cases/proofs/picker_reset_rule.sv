module picker_reset_rule
  import compactor_pkg::*;
(
  input  logic                 clk,
  input  logic                 reset,

  input  logic [SLOTS-1:0]     ready_full,
  input  logic [SLOTS-1:0]     ready_partial,
  input  logic                 read_port_free,
  input  logic                 mask_port_free,

  output logic                 issue_valid,
  output logic                 issue_partial,
  output logic [SLOT_BITS-1:0] issue_slot,
  output logic                 status_hold
);

  logic reset_last;
  logic reset_seen;
  logic picker_reset;

  // the bank's reset lasts 2 edges or more, and after a reset edge no slot is valid, so none is ready
  assign picker_reset = reset | reset_last;

  always_ff @(posedge clk) begin
    reset_last <= reset;
    reset_seen <= picker_reset;
  end

  drain_picker u_picker (
    .clk            (clk),
    .reset          (picker_reset),
    .ready_full     (ready_full & ~{SLOTS{reset_seen}}),
    .ready_partial  (ready_partial & ~{SLOTS{reset_seen}}),
    .read_port_free (read_port_free),
    .mask_port_free (mask_port_free),
    .issue_valid    (issue_valid),
    .issue_partial  (issue_partial),
    .issue_slot     (issue_slot),
    .status_hold    (status_hold)
  );

endmodule
