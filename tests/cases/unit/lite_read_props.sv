module unit_lite_read_props
  import compactor_pkg::*;
(
  input logic                                  lite_clk,
  input logic                                  lite_reset,
  input logic                                  s_axil_arvalid,
  input logic                                  s_axil_arready,
  input logic [11:0]                           s_axil_araddr,
  input logic                                  s_axil_rvalid,
  input logic                                  s_axil_rready,
  input logic [31:0]                           s_axil_rdata,
  input logic [1:0]                            s_axil_rresp,
  input logic                                  s_axil_bvalid,
  input logic [1:0]                            s_axil_bresp,
  input logic [LAYOUTS-1:0][PAYLOAD_BYTES-1:0] layout_mask,
  input logic [LAYOUTS-1:0]                    layout_valid,
  input logic [31:0]                           dropped_count,
  input logic                                  commit,
  input logic [9:0]                            write_word,
  input logic                                  mask_write,
  input logic                                  valid_write
);

  localparam logic [9:0] WORD_LAYOUT_VALID = 10'h010;
  localparam logic [9:0] WORD_DROPPED = 10'h011;

  // the edge before, taken once the handshake registers have been through one edge
  logic [1:0]                            edges_seen = 2'd0;
  logic                                  primed;
  logic                                  last_reset;
  logic                                  last_fire;
  logic [9:0]                            last_word;
  logic [LAYOUTS-1:0][PAYLOAD_BYTES-1:0] last_mask;
  logic [LAYOUTS-1:0]                    last_valid;
  logic [31:0]                           last_dropped;
  logic                                  last_held;
  logic [31:0]                           last_rdata;
  logic [1:0]                            last_rresp;
  logic                                  last_commit;
  logic [9:0]                            last_write_word;

  assign primed = edges_seen == 2'd2;

  always_ff @(posedge lite_clk) begin
    if (edges_seen != 2'd2)
      edges_seen <= edges_seen + 2'd1;
    last_reset <= lite_reset;
    last_fire <= s_axil_arvalid && s_axil_arready;
    last_word <= s_axil_araddr[11:2];
    last_mask <= layout_mask;
    last_valid <= layout_valid;
    last_dropped <= dropped_count;
    last_held <= s_axil_rvalid && !s_axil_rready;
    last_rdata <= s_axil_rdata;
    last_rresp <= s_axil_rresp;
    last_commit <= commit;
    last_write_word <= write_word;
  end

  // no response while the reset stage is set, so none for a transfer that the reset cuts off
  always_comb begin
    if (primed && lite_reset) begin
      reset_quiet: assert (!s_axil_rvalid && !s_axil_bvalid);
    end
  end

  // a read returns the register's value at its address handshake, every bit of it
  always_ff @(posedge lite_clk) begin
    if (primed && !last_reset && !lite_reset && last_fire) begin
      read_answered: assert (s_axil_rvalid);
      if (last_word == WORD_DROPPED) begin
        read_dropped: assert (s_axil_rdata == last_dropped && s_axil_rresp == 2'b00);
      end else if (last_word == WORD_LAYOUT_VALID) begin
        read_layout_valid: assert (s_axil_rdata == {16'd0, last_valid} && s_axil_rresp == 2'b00);
      end else if (last_word[9:4] == 6'd0) begin
        read_layout_mask: assert (s_axil_rdata == last_mask[last_word[3:0]] && s_axil_rresp == 2'b00);
      end else begin
        read_unmapped: assert (s_axil_rdata == 32'd0 && s_axil_rresp == 2'b10);
      end
    end
    if (primed && !last_reset && !lite_reset && last_held) begin
      read_held: assert (s_axil_rvalid && s_axil_rdata == last_rdata && s_axil_rresp == last_rresp);
    end
  end

  // a write to DROPPED is answered OKAY and one to an unmapped offset SLVERR, and neither reaches the table
  always_comb begin
    if (commit && (write_word == WORD_DROPPED || (write_word[9:4] != 6'd0 && write_word != WORD_LAYOUT_VALID))) begin
      write_ignored: assert (!mask_write && !valid_write);
    end
  end

  always_ff @(posedge lite_clk) begin
    if (primed && !last_reset && !lite_reset && last_commit) begin
      write_answered: assert (s_axil_bvalid);
      if (last_write_word == WORD_DROPPED) begin
        write_dropped: assert (s_axil_bresp == 2'b00);
      end else if (last_write_word[9:4] != 6'd0 && last_write_word != WORD_LAYOUT_VALID) begin
        write_unmapped: assert (s_axil_bresp == 2'b10);
      end
    end
  end

  always_ff @(posedge lite_clk) begin
    if (primed && !last_reset && last_fire && last_word == WORD_DROPPED) begin
      read_saturated: cover (last_dropped == 32'hffff_ffff);
      read_bit_31: cover (last_dropped == 32'h8000_0000);
    end
  end

endmodule

bind lite_slave unit_lite_read_props u_props (.*);
