module drain_picker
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

  localparam int GROUPS = 8;
  localparam int GROUP_BITS = 3;
  localparam int GROUP_SLOTS = SLOTS / GROUPS;
  localparam int OFFSET_BITS = SLOT_BITS - GROUP_BITS;
  localparam int HOLD_WAIT = 16;

  logic                   full_pick_valid;
  logic [SLOT_BITS-1:0]   full_pick_slot;
  logic                   partial_pick_valid;
  logic [SLOT_BITS-1:0]   partial_pick_slot;
  logic                   issue_full;

  logic [SLOTS-1:0]       picked;
  logic [SLOTS-1:0]       full_open;
  logic [SLOTS-1:0]       partial_open;

  logic [GROUPS-1:0]      full_offer;
  logic [OFFSET_BITS-1:0] full_offset [GROUPS];
  logic [GROUPS-1:0]      partial_offer;
  logic [OFFSET_BITS-1:0] partial_offset [GROUPS];

  logic [OFFSET_BITS-1:0] full_last_offset [GROUPS];
  logic [OFFSET_BITS-1:0] partial_last_offset [GROUPS];

  logic [GROUP_BITS-1:0]  full_last_group;
  logic [GROUP_BITS-1:0]  partial_last_group;
  logic                   full_choice_valid;
  logic [GROUP_BITS-1:0]  full_choice_group;
  logic                   partial_choice_valid;
  logic [GROUP_BITS-1:0]  partial_choice_group;

  logic [3:0]             wait_count;
  logic                   hold_pending;
  logic                   hold_raise;

  function automatic logic [OFFSET_BITS-1:0] first_offset(input logic [GROUP_SLOTS-1:0] vector);
    logic [GROUP_SLOTS-1:0] below;
    logic [GROUP_SLOTS-1:0] first;
    logic [GROUP_SLOTS-1:0] selected;
    logic [OFFSET_BITS-1:0] offset;
    below = vector << 1;
    for (int step = 1; step < GROUP_SLOTS; step = step * 2) begin
      below = below | (below << step);
    end
    first = vector & ~below;
    for (int bit_index = 0; bit_index < OFFSET_BITS; bit_index++) begin
      for (int slot = 0; slot < GROUP_SLOTS; slot++) begin
        selected[slot] = first[slot] & ((slot >> bit_index) % 2 == 1);
      end
      offset[bit_index] = |selected;
    end
    return offset;
  endfunction

  // first ready slot after the one last picked in the group, else the first from slot 0
  function automatic logic [OFFSET_BITS-1:0] next_offset(input logic [GROUP_SLOTS-1:0] vector,
                                                         input logic [OFFSET_BITS-1:0] last);
    logic [GROUP_SLOTS-1:0] after;
    for (int slot = 0; slot < GROUP_SLOTS; slot++) begin
      after[slot] = vector[slot] & (OFFSET_BITS'(slot) > last);
    end
    return |after ? first_offset(after) : first_offset(vector);
  endfunction

  function automatic logic [SLOTS-1:0] decode(input logic [SLOT_BITS-1:0] index);
    logic [SLOTS-1:0] onehot;
    onehot = '0;
    onehot[index] = 1'b1;
    return onehot;
  endfunction

  // first cycle: next ready slot of each group in turn, not counting the held picks
  assign picked = (decode(full_pick_slot) & {SLOTS{full_pick_valid}}) | (decode(partial_pick_slot) & {SLOTS{partial_pick_valid}});
  assign full_open = ready_full & ~picked;
  assign partial_open = ready_partial & ~picked;

  always_ff @(posedge clk) begin
    if (reset) begin
      full_offer <= '0;
      partial_offer <= '0;
    end else begin
      for (int group = 0; group < GROUPS; group++) begin
        full_offer[group] <= |full_open[GROUP_SLOTS*group +: GROUP_SLOTS];
        partial_offer[group] <= |partial_open[GROUP_SLOTS*group +: GROUP_SLOTS];
      end
    end
    for (int group = 0; group < GROUPS; group++) begin
      full_offset[group] <= next_offset(full_open[GROUP_SLOTS*group +: GROUP_SLOTS], full_last_offset[group]);
      partial_offset[group] <= next_offset(partial_open[GROUP_SLOTS*group +: GROUP_SLOTS], partial_last_offset[group]);
    end
  end

  // second cycle: groups in turn after the last one picked
  // an offer that a pick register already holds is skipped, because the offers are one cycle old
  always_comb begin
    logic [GROUP_BITS-1:0] group;
    full_choice_valid = 1'b0;
    full_choice_group = full_last_group;
    partial_choice_valid = 1'b0;
    partial_choice_group = partial_last_group;
    for (int step = 1; step <= GROUPS; step++) begin
      group = full_last_group + GROUP_BITS'(step);
      if (!full_choice_valid && full_offer[group] && !(full_pick_valid && full_pick_slot == {group, full_offset[group]})) begin
        full_choice_valid = 1'b1;
        full_choice_group = group;
      end
      group = partial_last_group + GROUP_BITS'(step);
      if (!partial_choice_valid && partial_offer[group] && !(partial_pick_valid && partial_pick_slot == {group, partial_offset[group]})) begin
        partial_choice_valid = 1'b1;
        partial_choice_group = group;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      full_pick_valid <= 1'b0;
      full_last_group <= '0;
    end else if (~full_pick_valid | issue_full) begin
      full_pick_valid <= full_choice_valid;
      full_last_group <= full_choice_group;
    end
    if (~full_pick_valid | issue_full) begin
      full_pick_slot <= {full_choice_group, full_offset[full_choice_group]};
    end
  end

  always_ff @(posedge clk) begin
    for (int group = 0; group < GROUPS; group++) begin
      if (reset) begin
        full_last_offset[group] <= '0;
      end else if ((~full_pick_valid | issue_full) & full_choice_valid & (full_choice_group == GROUP_BITS'(group))) begin
        full_last_offset[group] <= full_offset[group];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      partial_pick_valid <= 1'b0;
      partial_last_group <= '0;
    end else if (~partial_pick_valid | issue_partial) begin
      partial_pick_valid <= partial_choice_valid;
      partial_last_group <= partial_choice_group;
    end
    if (~partial_pick_valid | issue_partial) begin
      partial_pick_slot <= {partial_choice_group, partial_offset[partial_choice_group]};
    end
  end

  always_ff @(posedge clk) begin
    for (int group = 0; group < GROUPS; group++) begin
      if (reset) begin
        partial_last_offset[group] <= '0;
      end else if ((~partial_pick_valid | issue_partial) & partial_choice_valid & (partial_choice_group == GROUP_BITS'(group))) begin
        partial_last_offset[group] <= partial_offset[group];
      end
    end
  end

  // issue: a partial line takes any cycle in which no record reads the mask macro
  assign issue_partial = partial_pick_valid & mask_port_free & read_port_free;
  assign issue_full = full_pick_valid & read_port_free & ~issue_partial;
  assign issue_valid = issue_partial | issue_full;
  assign issue_slot = issue_partial ? partial_pick_slot : full_pick_slot;

  // hold request for a partial line kept from the mask macro
  assign hold_raise = partial_pick_valid & ~issue_partial & (wait_count == 4'(HOLD_WAIT - 1)) & ~hold_pending;

  always_ff @(posedge clk) begin
    if (reset) begin
      wait_count <= '0;
      hold_pending <= 1'b0;
      status_hold <= 1'b0;
    end else begin
      if (~partial_pick_valid | issue_partial) begin
        wait_count <= '0;
      end else if (~mask_port_free & (wait_count != 4'(HOLD_WAIT - 1))) begin
        wait_count <= wait_count + 4'd1;
      end
      if (hold_raise) begin
        hold_pending <= 1'b1;
      end else if (mask_port_free) begin
        hold_pending <= 1'b0;
      end
      status_hold <= hold_raise;
    end
  end

endmodule
