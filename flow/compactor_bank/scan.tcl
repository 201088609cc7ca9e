set scan_enable_port scan_en
set scan_in_ports scan_in
set scan_out_ports scan_out
set scan_clock clk
