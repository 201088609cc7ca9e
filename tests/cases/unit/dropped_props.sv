module unit_dropped_props (
  input logic        clk,
  input logic        core_reset,
  input logic        record_valid,
  input logic        lookup_valid,
  input logic [31:0] dropped_count
);

  // A record offered at edge e is judged there, and lookup_valid after e says whether it was accepted. DROPPED
  // counts a drop at e+1.
  logic [1:0]  edges_seen = 2'd0;
  logic        offered;
  logic        offered_in_reset;
  logic        dropped;
  logic        count_reset;
  logic [31:0] count_before;

  always_ff @(posedge clk) begin
    if (edges_seen != 2'd2)
      edges_seen <= edges_seen + 2'd1;
    offered <= record_valid;
    offered_in_reset <= core_reset;
    dropped <= offered && !lookup_valid && !offered_in_reset;
    count_reset <= core_reset;
    count_before <= dropped_count;
  end

  // every drop counts once, the count saturates at 2^32 - 1, and only the core reset clears it
  always_ff @(posedge clk) begin
    if (edges_seen == 2'd2) begin
      if (count_reset) begin
        count_cleared: assert (dropped_count == 32'd0);
      end else if (dropped && count_before != 32'hffff_ffff) begin
        count_step: assert (dropped_count == count_before + 32'd1);
      end else if (dropped) begin
        count_saturated: assert (dropped_count == 32'hffff_ffff);
      end else begin
        count_kept: assert (dropped_count == count_before);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (edges_seen == 2'd2 && !count_reset && dropped) begin
      drop_at_saturation: cover (count_before == 32'hffff_ffff);
      carry_into_bit_31: cover (count_before == 32'h7fff_ffff);
      drop_from_zero: cover (count_before == 32'd0);
    end
  end

endmodule

bind layout_lookup unit_dropped_props u_props (.*);
