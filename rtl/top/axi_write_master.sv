module axi_write_master
  import compactor_pkg::*;
(
  input  logic                     clk,
  input  logic                     core_reset,
  input  logic                     scan_en,

  // write buffer reads
  input  logic                     read_ready,
  input  logic                     read_second,
  output logic                     read_enable,
  input  logic [BEAT_BITS-1:0]     read_data,
  input  logic [BEAT_BYTES-1:0]    read_strobe,
  input  logic [31:0]              read_word,
  output logic                     beat_issued,

  // response FIFO
  input  logic                     fifo_full,
  output logic                     issue_valid,
  output logic [WAVES-1:0]         issue_waves,
  output logic                     response_taken,
  output logic                     response_valid,
  output logic                     response_error,

  // address channel
  output logic                     m_axi_awvalid,
  input  logic                     m_axi_awready,
  output logic [ADDRESS_BITS-1:0]  m_axi_awaddr,
  output logic [7:0]               m_axi_awlen,
  output logic [2:0]               m_axi_awsize,
  output logic [1:0]               m_axi_awburst,

  // data channel
  output logic                     m_axi_wvalid,
  input  logic                     m_axi_wready,
  output logic [BEAT_BITS-1:0]     m_axi_wdata,
  output logic [BEAT_BYTES-1:0]    m_axi_wstrb,
  output logic                     m_axi_wlast,

  // response channel
  input  logic                     m_axi_bvalid,
  output logic                     m_axi_bready,
  input  logic [1:0]               m_axi_bresp
);

  localparam int LINE_BITS = ADDRESS_BITS - 6;

  logic                  held_valid;
  logic                  held_second;
  logic                  address_sent;
  logic                  address_load;
  logic                  take_first;
  logic                  take_second;
  logic                  take;
  logic                  data_free;
  logic                  address_free;
  logic                  data_valid;
  logic                  address_valid;
  logic                  bready;
  logic [31:0]           first_word;
  logic [LINE_BITS-1:0]  line;
  logic                  gated_data_clk;
  logic                  gated_first_clk;
  logic                  gated_address_clk;

  // one burst of two 32-byte beats a line
  assign m_axi_awlen = 8'd1;
  assign m_axi_awsize = 3'd5;
  assign m_axi_awburst = 2'b01;

  // valid and ready outputs are held low during reset
  assign m_axi_awvalid = address_valid & ~core_reset;
  assign m_axi_wvalid = data_valid & ~core_reset;
  assign m_axi_bready = bready & ~core_reset;
  assign m_axi_awaddr = {line, 6'd0};

  assign data_free = ~m_axi_wvalid | m_axi_wready;
  assign address_free = ~m_axi_awvalid | m_axi_awready;
  assign beat_issued = m_axi_wvalid & m_axi_wready;

  // The address is loaded from the second tag word while the first beat
  // waits in the data register, so AW never waits for a W handshake.
  assign address_load = held_valid & held_second & ~address_sent & address_free & ~fifo_full;
  assign take_first = held_valid & ~held_second & data_free;
  assign take_second = held_valid & held_second & (address_sent | address_load) & data_free;
  assign take = take_first | take_second;

  // the macro output holds the last beat read until the next read
  assign read_enable = (~held_valid | take) & read_ready;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      held_valid <= 1'b0;
      held_second <= 1'b0;
      address_sent <= 1'b0;
    end else begin
      held_valid <= read_enable | (held_valid & ~take);
      if (read_enable) begin
        held_second <= read_second;
      end
      if (take_second) begin
        address_sent <= 1'b0;
      end else if (address_load) begin
        address_sent <= 1'b1;
      end
    end
  end

  // data channel register
  always_ff @(posedge clk) begin
    if (core_reset) begin
      data_valid <= 1'b0;
      m_axi_wlast <= 1'b0;
    end else begin
      if (take) begin
        data_valid <= 1'b1;
        m_axi_wlast <= take_second;
      end else if (beat_issued) begin
        data_valid <= 1'b0;
      end
    end
  end

  clock_gate u_data_gate (
    .clk       (clk),
    .enable    (take),
    .reset     (core_reset),
    .scan_en   (scan_en),
    .gated_clk (gated_data_clk)
  );

  always_ff @(posedge gated_data_clk) begin
    m_axi_wdata <= read_data;
    m_axi_wstrb <= read_strobe;
  end

  // first tag word, kept until the address is built
  clock_gate u_first_gate (
    .clk       (clk),
    .enable    (take_first),
    .reset     (core_reset),
    .scan_en   (scan_en),
    .gated_clk (gated_first_clk)
  );

  always_ff @(posedge gated_first_clk) begin
    first_word <= read_word;
  end

  // address channel register
  always_ff @(posedge clk) begin
    if (core_reset) begin
      address_valid <= 1'b0;
    end else begin
      if (address_load) begin
        address_valid <= 1'b1;
      end else if (m_axi_awvalid & m_axi_awready) begin
        address_valid <= 1'b0;
      end
    end
  end

  clock_gate u_address_gate (
    .clk       (clk),
    .enable    (address_load),
    .reset     (core_reset),
    .scan_en   (scan_en),
    .gated_clk (gated_address_clk)
  );

  always_ff @(posedge gated_address_clk) begin
    line <= {read_word[1:0], first_word};
  end

  // the line's waves go to the response FIFO with its address
  assign issue_valid = address_load;
  assign issue_waves = read_word[2 +: WAVES];

  // responses are always accepted, and registered before their waves are released
  assign response_taken = m_axi_bvalid & m_axi_bready;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      bready <= 1'b0;
      response_valid <= 1'b0;
      response_error <= 1'b0;
    end else begin
      bready <= 1'b1;
      response_valid <= response_taken;
      response_error <= m_axi_bresp != 2'b00;
    end
  end

endmodule
