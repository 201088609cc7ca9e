module lite_slave
  import compactor_pkg::*;
(
  input  logic                                  lite_clk,
  input  logic                                  lite_reset,

  // AXI4-Lite slave
  input  logic                                  s_axil_awvalid,
  output logic                                  s_axil_awready,
  input  logic [11:0]                           s_axil_awaddr,
  input  logic                                  s_axil_wvalid,
  output logic                                  s_axil_wready,
  input  logic [31:0]                           s_axil_wdata,
  input  logic [3:0]                            s_axil_wstrb,
  output logic                                  s_axil_bvalid,
  input  logic                                  s_axil_bready,
  output logic [1:0]                            s_axil_bresp,
  input  logic                                  s_axil_arvalid,
  output logic                                  s_axil_arready,
  input  logic [11:0]                           s_axil_araddr,
  output logic                                  s_axil_rvalid,
  input  logic                                  s_axil_rready,
  output logic [31:0]                           s_axil_rdata,
  output logic [1:0]                            s_axil_rresp,

  // register contents
  input  logic [LAYOUTS-1:0][PAYLOAD_BYTES-1:0] layout_mask,
  input  logic [LAYOUTS-1:0]                    layout_valid,
  input  logic [31:0]                           dropped_count,

  // register writes
  output logic                                  mask_write,
  output logic [3:0]                            mask_index,
  output logic                                  valid_write,
  output logic [31:0]                           write_data,
  output logic [3:0]                            write_strobe
);

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  // word offsets
  localparam logic [9:0] WORD_LAYOUT_VALID = 10'h010;
  localparam logic [9:0] WORD_DROPPED = 10'h011;

  logic awready_q;
  logic wready_q;
  logic arready_q;
  logic bvalid_q;
  logic rvalid_q;

  logic       address_held;
  logic       data_held;
  logic [9:0] write_word;
  logic       address_fire;
  logic       data_fire;
  logic       commit;
  logic       next_address_held;
  logic       next_data_held;
  logic       next_bvalid;
  logic       write_mapped;

  logic [9:0]  read_word;
  logic        read_fire;
  logic        next_rvalid;
  logic [31:0] read_value;
  logic        read_mapped;

  assign s_axil_awready = awready_q & ~lite_reset;
  assign s_axil_wready = wready_q & ~lite_reset;
  assign s_axil_arready = arready_q & ~lite_reset;
  assign s_axil_bvalid = bvalid_q & ~lite_reset;
  assign s_axil_rvalid = rvalid_q & ~lite_reset;

  // write: address and data in either order, one write at a time
  assign address_fire = s_axil_awvalid & s_axil_awready;
  assign data_fire = s_axil_wvalid & s_axil_wready;
  assign commit = address_held & data_held;

  assign next_address_held = (address_held | address_fire) & ~commit;
  assign next_data_held = (data_held | data_fire) & ~commit;
  assign next_bvalid = commit | (bvalid_q & ~s_axil_bready);

  always_ff @(posedge lite_clk) begin
    if (lite_reset) begin
      address_held <= 1'b0;
      data_held <= 1'b0;
      bvalid_q <= 1'b0;
      awready_q <= 1'b1;
      wready_q <= 1'b1;
    end else begin
      address_held <= next_address_held;
      data_held <= next_data_held;
      bvalid_q <= next_bvalid;
      awready_q <= ~next_address_held & ~next_bvalid;
      wready_q <= ~next_data_held & ~next_bvalid;
    end
  end

  always_ff @(posedge lite_clk) begin
    if (lite_reset) begin
      write_word <= '0;
    end else if (address_fire) begin
      write_word <= s_axil_awaddr[11:2];
    end
  end

  always_ff @(posedge lite_clk) begin
    if (lite_reset) begin
      write_data <= '0;
      write_strobe <= '0;
    end else if (data_fire) begin
      write_data <= s_axil_wdata;
      write_strobe <= s_axil_wstrb;
    end
  end

  // DROPPED is read-only, so a write to it is answered OKAY and ignored
  assign mask_write = commit & write_word[9:4] == 6'd0;
  assign mask_index = write_word[3:0];
  assign valid_write = commit & write_word == WORD_LAYOUT_VALID;
  assign write_mapped = write_word[9:4] == 6'd0 || write_word == WORD_LAYOUT_VALID || write_word == WORD_DROPPED;

  always_ff @(posedge lite_clk) begin
    if (lite_reset) begin
      s_axil_bresp <= RESP_OKAY;
    end else if (commit) begin
      s_axil_bresp <= write_mapped ? RESP_OKAY : RESP_SLVERR;
    end
  end

  // read: sampled at the address handshake, so a write committing at that edge is not seen
  assign read_fire = s_axil_arvalid & s_axil_arready;
  assign next_rvalid = read_fire | (rvalid_q & ~s_axil_rready);
  assign read_word = s_axil_araddr[11:2];

  always_comb begin
    read_value = 32'd0;
    read_mapped = 1'b1;
    if (read_word[9:4] == 6'd0) begin
      read_value = layout_mask[read_word[3:0]];
    end else if (read_word == WORD_LAYOUT_VALID) begin
      read_value = {16'd0, layout_valid};
    end else if (read_word == WORD_DROPPED) begin
      read_value = dropped_count;
    end else begin
      read_mapped = 1'b0;
    end
  end

  always_ff @(posedge lite_clk) begin
    if (lite_reset) begin
      rvalid_q <= 1'b0;
      arready_q <= 1'b1;
    end else begin
      rvalid_q <= next_rvalid;
      arready_q <= ~next_rvalid;
    end
  end

  always_ff @(posedge lite_clk) begin
    if (lite_reset) begin
      s_axil_rdata <= '0;
      s_axil_rresp <= RESP_OKAY;
    end else if (read_fire) begin
      s_axil_rdata <= read_value;
      s_axil_rresp <= read_mapped ? RESP_OKAY : RESP_SLVERR;
    end
  end

endmodule
