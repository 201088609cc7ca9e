# clock
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# functional mode
# scan_en is held low in functional use, which selects the data input of every scan flop
set_case_analysis 0 [get_ports scan_en]

# drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R [all_inputs]
set_load 10 [all_outputs]

# variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the staging macros have a typical view only, so they carry twice the derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# budgets against the mean clock arrival
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# broadcast, launched at the centre of the top
# The top's registers reach every bank pin of the broadcast and drain_ready at least 56 ps after the bank's mean
# register clock at FF, in all four placements, so the bank counts on 40 ps and the top's hold check keeps it.
set broadcast [get_ports {bcast_*}]
set_input_delay {*}$core -max 600 $broadcast
set_input_delay {*}$core -min 40 $broadcast

# drain and status, registered in the bank
set_input_delay {*}$core -max 550 [get_ports drain_ready]
set_input_delay {*}$core -min 40 [get_ports drain_ready]
set bank_out [get_ports {drain_valid drain_last drain_data[*] drain_strobe[*] drain_tag[*] drain_waves[*] status_*}]
set_output_delay {*}$core -max 550 $bank_out
set_output_delay {*}$core -min 0 $bank_out

# reset and test
set other_in [get_ports {rst_n scan_en}]
set_input_delay {*}$core -max 500 $other_in
set_input_delay {*}$core -min 0 $other_in

# scan chain ends
# the top's scan ports stand on the south edge, so the wire to a bank's scan pins crosses a whole bank, and the
# bank keeps 170 ps
set scan_in_ports [get_ports {scan_in[*]}]
set_input_delay {*}$core -max 800 $scan_in_ports
set_input_delay {*}$core -min 0 $scan_in_ports
set_output_delay {*}$core -max 800 [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[*]}]

# scan inputs have no setup path while scan_en is low, and shift mode times them. Their hold check stays,
# because with setup timed as well no padding met the hold at the fast corner and the setup at the slow one.
set_false_path -setup -from $scan_in_ports
