module compactor
  import compactor_pkg::*;
(
  input  logic                     clk,
  input  logic                     lite_clk,
  input  logic                     rst_n,
  input  logic                     lite_rst_n,

  // ray results
  input  logic                     ray_valid,
  output logic                     ray_ready,
  input  logic [RECORD_BITS-1:0]   ray_data,

  // wave retire
  output logic                     retire_valid,
  input  logic                     retire_ready,
  output logic [WAVE_BITS-1:0]     retire_wave,
  output logic [31:0]              retire_bytes,
  output logic                     retire_error,

  // AXI4 write master, address channel
  output logic                     m_axi_awvalid,
  input  logic                     m_axi_awready,
  output logic [ADDRESS_BITS-1:0]  m_axi_awaddr,
  output logic [7:0]               m_axi_awlen,
  output logic [2:0]               m_axi_awsize,
  output logic [1:0]               m_axi_awburst,

  // AXI4 write master, data channel
  output logic                     m_axi_wvalid,
  input  logic                     m_axi_wready,
  output logic [BEAT_BITS-1:0]     m_axi_wdata,
  output logic [BEAT_BYTES-1:0]    m_axi_wstrb,
  output logic                     m_axi_wlast,

  // AXI4 write master, response channel
  input  logic                     m_axi_bvalid,
  output logic                     m_axi_bready,
  input  logic [1:0]               m_axi_bresp,

  // AXI4-Lite slave
  input  logic                     s_axil_awvalid,
  output logic                     s_axil_awready,
  input  logic [11:0]              s_axil_awaddr,
  input  logic                     s_axil_wvalid,
  output logic                     s_axil_wready,
  input  logic [31:0]              s_axil_wdata,
  input  logic [3:0]               s_axil_wstrb,
  output logic                     s_axil_bvalid,
  input  logic                     s_axil_bready,
  output logic [1:0]               s_axil_bresp,
  input  logic                     s_axil_arvalid,
  output logic                     s_axil_arready,
  input  logic [11:0]              s_axil_araddr,
  output logic                     s_axil_rvalid,
  input  logic                     s_axil_rready,
  output logic [31:0]              s_axil_rdata,
  output logic [1:0]               s_axil_rresp,

  // test
  input  logic                     scan_en,
  input  logic [ALL_CHAINS-1:0]    scan_in,
  output logic [ALL_CHAINS-1:0]    scan_out
);

endmodule
