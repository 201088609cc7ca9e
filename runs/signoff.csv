name,figure,value
compactor,bench_bytes_out_per_cycle,31.88
compactor,bench_latency_bank0_cycles,6
compactor,bench_latency_bank1_cycles,6
compactor,bench_latency_bank2_cycles,6
compactor,bench_latency_bank3_cycles,6
compactor,bench_one_bank_bytes_out_per_cycle,28.262
compactor,bench_one_bank_records_per_cycle,1
compactor,bench_records_per_cycle,1
compactor,cell_area_um2,3752.92
compactor,core_area_um2,20227.7
compactor,die_area_um2,99893.8
compactor,excepted_endpoints,118
compactor,exceptions,3
compactor,hold_slack_ns,0.010877
compactor,period_ns,1
compactor,power_mw,382.382
compactor,setup_slack_ns,0.091819
compactor,synth_cells,16668
compactor,timed_endpoints,27482
compactor,wire_length_um,409554
compactor_bank,bench_bytes_out_per_cycle,31.88
compactor_bank,bench_latency_bank0_cycles,6
compactor_bank,bench_latency_bank1_cycles,6
compactor_bank,bench_latency_bank2_cycles,6
compactor_bank,bench_latency_bank3_cycles,6
compactor_bank,bench_one_bank_bytes_out_per_cycle,28.262
compactor_bank,bench_one_bank_records_per_cycle,1
compactor_bank,bench_records_per_cycle,1
compactor_bank,cell_area_um2,6326.38
compactor_bank,core_area_um2,18495.7
compactor_bank,die_area_um2,19087.9
compactor_bank,excepted_endpoints,25
compactor_bank,exceptions,3
compactor_bank,hold_slack_ns,0.010968
compactor_bank,period_ns,1
compactor_bank,power_mw,81.6892
compactor_bank,setup_slack_ns,0.072484
compactor_bank,synth_cells,33793
compactor_bank,timed_endpoints,36879
compactor_bank,wire_length_um,427520
