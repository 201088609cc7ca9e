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
  localparam int TAG_KEEP = WAVES + 2;

  logic                   held_valid;
  logic                   held_second;
  logic                   leave;
  logic                   first_load;

  logic                   skid_valid;
  logic                   skid_last;
  logic [BEAT_BITS-1:0]   skid_data;
  logic [BEAT_BYTES-1:0]  skid_strobe;
  logic [TAG_KEEP-1:0]    skid_tag;
  logic                   gated_skid_clk;

  logic                   data_valid;
  logic                   data_stall;
  logic                   data_load;
  logic                   candidate_valid;
  logic                   candidate_last;
  logic                   gated_data_clk;

  logic [31:0]            first_word;
  logic [TAG_KEEP-1:0]    second_tag;
  logic                   second_waiting;
  logic                   address_sent;
  logic                   address_ready;
  logic                   address_load;
  logic                   address_valid;
  logic                   address_stall;
  logic                   address_out_load;
  logic                   address_skid_valid;
  logic [LINE_BITS-1:0]   address_skid_line;
  logic [LINE_BITS-1:0]   line;
  logic                   bready;
  logic                   gated_first_clk;
  logic                   gated_address_skid_clk;
  logic                   gated_address_clk;

  // one burst of two 32-byte beats a line
  assign m_axi_awlen = 8'd1;
  assign m_axi_awsize = 3'd5;
  assign m_axi_awburst = 2'b01;

  // valid and ready outputs are held low during reset
  assign m_axi_awvalid = address_valid & ~core_reset;
  assign m_axi_wvalid = data_valid & ~core_reset;
  assign m_axi_bready = bready & ~core_reset;
  assign m_axi_awaddr = {line, 6'd0};

  assign beat_issued = m_axi_wvalid & m_axi_wready;

  // ring reads
  // The beat on the macro output leaves whenever the W skid register is empty,
  // a registered condition, so no AXI4 input reaches the buffer macros.
  assign leave = held_valid & ~skid_valid;
  assign first_load = leave & ~held_second;
  assign read_enable = (~held_valid | ~skid_valid) & read_ready;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      held_valid <= 1'b0;
      held_second <= 1'b0;
    end else begin
      held_valid <= read_enable | (held_valid & skid_valid);
      if (read_enable) begin
        held_second <= read_second;
      end
    end
  end

  // first tag word, kept until the address is built
  clock_gate u_first_gate (
    .clk       (clk),
    .enable    (first_load),
    .reset     (core_reset),
    .scan_en   (scan_en),
    .gated_clk (gated_first_clk)
  );

  always_ff @(posedge gated_first_clk) begin
    first_word <= read_word;
  end

  // address into the AW stage
  // Both tag words are read and beat 0 has left the macro output by then, so
  // the address never waits for a W handshake of its own line.
  assign second_waiting = (held_valid & held_second) | (skid_valid & skid_last);
  assign second_tag = (skid_valid & skid_last) ? skid_tag : read_word[TAG_KEEP-1:0];
  assign address_ready = second_waiting & ~address_sent & ~address_skid_valid;
  assign address_load = address_ready & ~fifo_full;

  // W skid register
  always_ff @(posedge clk) begin
    if (core_reset) begin
      skid_valid <= 1'b0;
      skid_last <= 1'b0;
    end else begin
      skid_valid <= (skid_valid | leave) & ~data_load;
      if (leave) begin
        skid_last <= held_second;
      end
    end
  end

  clock_gate u_skid_gate (
    .clk       (clk),
    .enable    (leave),
    .reset     (core_reset),
    .scan_en   (scan_en),
    .gated_clk (gated_skid_clk)
  );

  always_ff @(posedge gated_skid_clk) begin
    skid_data <= read_data;
    skid_strobe <= read_strobe;
    skid_tag <= read_word[TAG_KEEP-1:0];
  end

  // W output register
  // Beat 1 is loaded no earlier than the edge that loads its address.
  assign candidate_valid = skid_valid | leave;
  assign candidate_last = skid_valid ? skid_last : held_second;
  assign data_stall = m_axi_wvalid & ~m_axi_wready;
  assign data_load = ~data_stall & candidate_valid & (~candidate_last | address_sent | address_load);

  always_ff @(posedge clk) begin
    if (core_reset) begin
      data_valid <= 1'b0;
      m_axi_wlast <= 1'b0;
      address_sent <= 1'b0;
    end else begin
      if (data_load) begin
        data_valid <= 1'b1;
        m_axi_wlast <= candidate_last;
      end else if (m_axi_wready) begin
        data_valid <= 1'b0;
      end
      if (data_load & candidate_last) begin
        address_sent <= 1'b0;
      end else if (address_load) begin
        address_sent <= 1'b1;
      end
    end
  end

  // The gate opens on a waiting beat, which registers alone decide, and the load selects at the registers. The
  // AXI4 ready and response inputs then end at register inputs, not at the enable of a gate that the tree clocks
  // early.
  clock_gate u_data_gate (
    .clk       (clk),
    .enable    (candidate_valid),
    .reset     (core_reset),
    .scan_en   (scan_en),
    .gated_clk (gated_data_clk)
  );

  always_ff @(posedge gated_data_clk) begin
    if (data_load) begin
      m_axi_wdata <= skid_valid ? skid_data : read_data;
      m_axi_wstrb <= skid_valid ? skid_strobe : read_strobe;
    end
  end

  // AW skid register
  assign address_stall = m_axi_awvalid & ~m_axi_awready;
  assign address_out_load = ~address_stall & (address_skid_valid | address_load);

  always_ff @(posedge clk) begin
    if (core_reset) begin
      address_skid_valid <= 1'b0;
    end else begin
      address_skid_valid <= address_stall & (address_skid_valid | address_load);
    end
  end

  clock_gate u_address_skid_gate (
    .clk       (clk),
    .enable    (address_ready),
    .reset     (core_reset),
    .scan_en   (scan_en),
    .gated_clk (gated_address_skid_clk)
  );

  always_ff @(posedge gated_address_skid_clk) begin
    address_skid_line <= {second_tag[1:0], first_word};
  end

  // AW output register
  always_ff @(posedge clk) begin
    if (core_reset) begin
      address_valid <= 1'b0;
    end else begin
      if (address_skid_valid | address_load) begin
        address_valid <= 1'b1;
      end else if (m_axi_awready) begin
        address_valid <= 1'b0;
      end
    end
  end

  // opened on registers alone, as the W output register is
  clock_gate u_address_gate (
    .clk       (clk),
    .enable    (address_skid_valid | address_ready),
    .reset     (core_reset),
    .scan_en   (scan_en),
    .gated_clk (gated_address_clk)
  );

  always_ff @(posedge gated_address_clk) begin
    if (address_out_load) begin
      line <= address_skid_valid ? address_skid_line : {second_tag[1:0], first_word};
    end
  end

  // the line's waves go to the response FIFO as its address enters the AW stage
  assign issue_valid = address_load;
  assign issue_waves = second_tag[2 +: WAVES];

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
