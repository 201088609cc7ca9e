# clocks
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name lite_clk -period 10000 [get_ports lite_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# shift mode
# scan_en is held high while the tester shifts, which selects the scan input of every scan flop
set_case_analysis 1 [get_ports scan_en]

# drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R [all_inputs]
set_load 10 [all_outputs]

# variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the write buffer macros have a typical view only, so they carry twice the derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# budgets against the mean clock arrival
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set lite [at_mean_arrival lite_clk]

# scan chains, the top's lite_clk chains on scan ports 15 to 17
set core_scan_in {}
set core_scan_out {}
set lite_scan_in {}
set lite_scan_out {}
set scan_port_count [llength [get_ports {scan_in[*]}]]
for {set index 0} {$index < $scan_port_count} {incr index} {
  if {$index >= 15 && $index <= 17} {
    lappend lite_scan_in [get_ports "scan_in\[$index\]"]
    lappend lite_scan_out [get_ports "scan_out\[$index\]"]
  } else {
    lappend core_scan_in [get_ports "scan_in\[$index\]"]
    lappend core_scan_out [get_ports "scan_out\[$index\]"]
  }
}
set_input_delay {*}$core -max 500 [get_ports scan_en]
set_input_delay {*}$core -min 0 [get_ports scan_en]
set_input_delay {*}$core -max 500 $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_output_delay {*}$core -max 500 $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out
set_input_delay {*}$lite -max 500 $lite_scan_in
set_input_delay {*}$lite -min 0 $lite_scan_in
set_output_delay {*}$lite -max 500 $lite_scan_out
set_output_delay {*}$lite -min 0 $lite_scan_out

# functional ports, held to the default budget
set core_in [get_ports {rst_n ray_valid ray_data[*] retire_ready m_axi_awready m_axi_wready m_axi_bvalid m_axi_bresp[*]}]
set core_out [get_ports {ray_ready retire_valid retire_wave[*] retire_bytes[*] retire_error m_axi_awvalid m_axi_awaddr[*] m_axi_awlen[*] m_axi_awsize[*] m_axi_awburst[*] m_axi_wvalid m_axi_wdata[*] m_axi_wstrb[*] m_axi_wlast m_axi_bready}]
set lite_in [get_ports {lite_rst_n s_axil_awvalid s_axil_awaddr[*] s_axil_wvalid s_axil_wdata[*] s_axil_wstrb[*] s_axil_bready s_axil_arvalid s_axil_araddr[*] s_axil_rready}]
set lite_out [get_ports {s_axil_awready s_axil_wready s_axil_bvalid s_axil_bresp[*] s_axil_arready s_axil_rvalid s_axil_rdata[*] s_axil_rresp[*]}]
set_input_delay {*}$core -max 500 $core_in
set_input_delay {*}$core -min 0 $core_in
set_output_delay {*}$core -max 500 $core_out
set_output_delay {*}$core -min 0 $core_out
set_input_delay {*}$lite -max 500 $lite_in
set_input_delay {*}$lite -min 0 $lite_in
set_output_delay {*}$lite -max 500 $lite_out
set_output_delay {*}$lite -min 0 $lite_out
