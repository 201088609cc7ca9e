`timescale 1ns/1ps

module four_state_tb;

  import compactor_pkg::*;

  localparam int TRAFFIC_CYCLES = 400;

  // lite_clk runs at half of clk and is edge-aligned with it
  logic clk = 1'b0;
  logic lite_clk = 1'b0;
  int   clk_edges = 0;
  int   lite_edges = 0;

  always begin
    #0.5ns;
    clk = 1'b1;
    lite_clk = ~lite_clk;
    clk_edges++;
    if (lite_clk)
      lite_edges++;
    #0.5ns;
    clk = 1'b0;
  end

  // design ports
  logic                    rst_n = 1'b0;
  logic                    lite_rst_n = 1'b0;
  logic                    ray_valid = 1'b0;
  logic                    ray_ready;
  logic [RECORD_BITS-1:0]  ray_data = '0;
  logic                    retire_valid;
  logic                    retire_ready = 1'b1;
  logic [WAVE_BITS-1:0]    retire_wave;
  logic [31:0]             retire_bytes;
  logic                    retire_error;
  logic                    m_axi_awvalid;
  logic                    m_axi_awready = 1'b0;
  logic [ADDRESS_BITS-1:0] m_axi_awaddr;
  logic [7:0]              m_axi_awlen;
  logic [2:0]              m_axi_awsize;
  logic [1:0]              m_axi_awburst;
  logic                    m_axi_wvalid;
  logic                    m_axi_wready = 1'b0;
  logic [BEAT_BITS-1:0]    m_axi_wdata;
  logic [BEAT_BYTES-1:0]   m_axi_wstrb;
  logic                    m_axi_wlast;
  logic                    m_axi_bvalid = 1'b0;
  logic                    m_axi_bready;
  logic [1:0]              m_axi_bresp = 2'b00;
  logic                    s_axil_awvalid = 1'b0;
  logic                    s_axil_awready;
  logic [11:0]             s_axil_awaddr = '0;
  logic                    s_axil_wvalid = 1'b0;
  logic                    s_axil_wready;
  logic [31:0]             s_axil_wdata = '0;
  logic [3:0]              s_axil_wstrb = '0;
  logic                    s_axil_bvalid;
  logic                    s_axil_bready = 1'b0;
  logic [1:0]              s_axil_bresp;
  logic                    s_axil_arvalid = 1'b0;
  logic                    s_axil_arready;
  logic [11:0]             s_axil_araddr = '0;
  logic                    s_axil_rvalid;
  logic                    s_axil_rready = 1'b0;
  logic [31:0]             s_axil_rdata;
  logic [1:0]              s_axil_rresp;
  logic                    scan_en = 1'b0;
  logic [ALL_CHAINS-1:0]   scan_in = '0;
  logic [ALL_CHAINS-1:0]   scan_out;

  compactor dut (.*);

  // control outputs, each of which must be 0 or 1
  bit checking = 0;
  int checked_cycles = 0;
  int unknown_count = 0;

  // narrower outputs are zero-extended, so only their own bits can be unknown
  task automatic expect_known(string name, logic [7:0] value);
    if ($isunknown(value)) begin
      if (unknown_count < 20)
        $display("FAIL cycle %0d: %s is %0b", clk_edges, name, value);
      unknown_count++;
    end
  endtask

  always @(negedge clk) begin
    if (checking) begin
      checked_cycles++;
      expect_known("ray_ready", 8'(ray_ready));
      expect_known("retire_valid", 8'(retire_valid));
      expect_known("m_axi_awvalid", 8'(m_axi_awvalid));
      expect_known("m_axi_wvalid", 8'(m_axi_wvalid));
      expect_known("m_axi_bready", 8'(m_axi_bready));
      expect_known("m_axi_awlen", m_axi_awlen);
      expect_known("m_axi_awsize", 8'(m_axi_awsize));
      expect_known("m_axi_awburst", 8'(m_axi_awburst));
      expect_known("s_axil_awready", 8'(s_axil_awready));
      expect_known("s_axil_wready", 8'(s_axil_wready));
      expect_known("s_axil_arready", 8'(s_axil_arready));
      expect_known("s_axil_bvalid", 8'(s_axil_bvalid));
      expect_known("s_axil_rvalid", 8'(s_axil_rvalid));
    end
  end

  // handshakes as the design samples them
  bit ray_taken;
  bit aw_taken;
  bit w_taken;
  bit w_last_taken;
  bit b_taken;
  bit lite_aw_taken;
  bit lite_w_taken;
  bit lite_b_taken;
  bit lite_ar_taken;
  bit lite_r_taken;
  int bursts = 0;
  int beats = 0;
  int retires = 0;

  always @(posedge clk) begin
    ray_taken = ray_valid === 1'b1 && ray_ready === 1'b1;
    aw_taken = m_axi_awvalid === 1'b1 && m_axi_awready;
    w_taken = m_axi_wvalid === 1'b1 && m_axi_wready;
    w_last_taken = w_taken && m_axi_wlast === 1'b1;
    b_taken = m_axi_bvalid && m_axi_bready === 1'b1;
    if (aw_taken)
      bursts++;
    if (w_taken)
      beats++;
    if (retire_valid === 1'b1 && retire_ready)
      retires++;
  end

  always @(posedge lite_clk) begin
    lite_aw_taken = s_axil_awvalid && s_axil_awready === 1'b1;
    lite_w_taken = s_axil_wvalid && s_axil_wready === 1'b1;
    lite_b_taken = s_axil_bvalid === 1'b1 && s_axil_bready;
    lite_ar_taken = s_axil_arvalid && s_axil_arready === 1'b1;
    lite_r_taken = s_axil_rvalid === 1'b1 && s_axil_rready;
  end

  // L2 side, ready in three cycles of four, with one response for each last beat
  int responses_owed = 0;

  always @(negedge clk) begin
    if (w_last_taken)
      responses_owed++;
    if (b_taken)
      responses_owed--;
    m_axi_awready = clk_edges % 4 != 1;
    m_axi_wready = clk_edges % 4 != 2;
    m_axi_bvalid = responses_owed > 0;
  end

  // AXI4-Lite master
  task automatic lite_write(logic [11:0] address, logic [31:0] data);
    bit address_done = 0;
    bit data_done = 0;
    @(negedge clk);
    s_axil_awaddr = address;
    s_axil_wdata = data;
    s_axil_wstrb = 4'hf;
    s_axil_awvalid = 1'b1;
    s_axil_wvalid = 1'b1;
    s_axil_bready = 1'b1;
    for (int wait_cycles = 0; wait_cycles < 50; wait_cycles++) begin
      @(posedge lite_clk);
      @(negedge clk);
      address_done |= lite_aw_taken;
      data_done |= lite_w_taken;
      s_axil_awvalid = !address_done;
      s_axil_wvalid = !data_done;
      if (lite_b_taken) begin
        s_axil_bready = 1'b0;
        if (s_axil_bresp !== 2'b00)
          $error("register write to 0x%03h answered %b", address, s_axil_bresp);
        return;
      end
    end
    $error("register write to 0x%03h not answered", address);
  endtask

  task automatic lite_read(logic [11:0] address);
    @(negedge clk);
    s_axil_araddr = address;
    s_axil_arvalid = 1'b1;
    s_axil_rready = 1'b1;
    for (int wait_cycles = 0; wait_cycles < 50; wait_cycles++) begin
      @(posedge lite_clk);
      @(negedge clk);
      if (lite_ar_taken)
        s_axil_arvalid = 1'b0;
      if (lite_r_taken) begin
        s_axil_rready = 1'b0;
        return;
      end
    end
    $error("register read of 0x%03h not answered", address);
  endtask

  // records
  function automatic logic [RECORD_BITS-1:0] record(logic [1:0] kind, int wave, int layout,
                                                    logic [PAYLOAD_BITS-1:0] payload);
    logic [RECORD_BITS-1:0] value = '0;
    value[PAYLOAD_BITS-1:0] = payload;
    value[KIND_LSB +: 2] = kind;
    value[WAVE_LSB +: 4] = 4'(wave);
    value[LAYOUT_LSB +: 4] = 4'(layout);
    return value;
  endfunction

  function automatic logic [PAYLOAD_BITS-1:0] payload_of(int serial);
    logic [PAYLOAD_BITS-1:0] payload;
    for (int lane = 0; lane < PAYLOAD_BYTES; lane++)
      payload[8*lane +: 8] = 8'(serial * 7 + lane);
    return payload;
  endfunction

  task automatic send(logic [RECORD_BITS-1:0] value);
    @(negedge clk);
    ray_valid = 1'b1;
    ray_data = value;
    for (int wait_cycles = 0; wait_cycles < 200; wait_cycles++) begin
      @(negedge clk);
      if (ray_taken) begin
        ray_valid = 1'b0;
        return;
      end
    end
    $error("record not accepted in 200 cycles");
    ray_valid = 1'b0;
  endtask

  initial begin
    int start;

    // both resets are held for their minimum, and the check starts once the lite registers are cleared
    wait (clk_edges == 2);
    @(negedge clk);
    rst_n = 1'b1;
    wait (lite_edges == 2);
    @(negedge clk);
    lite_rst_n = 1'b1;
    checking = 1;
    start = clk_edges;

    // layout 0 takes every lane, layout 1 the low half
    lite_write(12'h000, 32'hffff_ffff);
    lite_write(12'h004, 32'h0000_ffff);
    lite_write(12'h040, 32'h0000_0003);
    lite_read(12'h044);

    // wave 0 on a line-aligned base, wave 1 on an unaligned one, interleaved
    send(record(KIND_OPEN, 0, 0, PAYLOAD_BITS'(40'h00_0001_0000)));
    send(record(KIND_OPEN, 1, 0, PAYLOAD_BITS'(40'h00_0002_0024)));
    for (int serial = 0; serial < 48; serial++) begin
      send(record(KIND_DATA, serial % 3 == 2 ? 1 : 0, serial % 3 == 2 ? 1 : 0, payload_of(serial)));
      if (serial % 8 == 7)
        repeat (3) @(negedge clk);
    end
    send(record(KIND_CLOSE, 0, 0, '0));
    send(record(KIND_CLOSE, 1, 0, '0));

    wait (clk_edges >= start + TRAFFIC_CYCLES);
    @(negedge clk);
    checking = 0;

    $display("four-state: %0d cycles checked, %0d unknown control values, %0d bursts, %0d beats, %0d waves retired",
             checked_cycles, unknown_count, bursts, beats, retires);
    if (unknown_count > 0)
      $error("control outputs were unknown after reset");
    if (bursts == 0 || retires < 2)
      $error("the traffic did not reach the L2 and the retire port");
    $finish;
  end

endmodule
