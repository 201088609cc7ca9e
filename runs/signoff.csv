name,figure,value
compactor,bench_bytes_out_per_cycle,31.88
compactor,bench_close_to_retire_cycles,1147
compactor,bench_close_to_retire_ready_cycles,567
compactor,bench_latency_bank0_cycles,6
compactor,bench_latency_bank1_cycles,6
compactor,bench_latency_bank2_cycles,6
compactor,bench_latency_bank3_cycles,6
compactor,bench_one_bank_bytes_out_per_cycle,28.262
compactor,bench_one_bank_records_per_cycle,1
compactor,bench_partial_close_to_retire_cycles,101
compactor,bench_records_per_cycle,1
compactor,bench_retire_close_to_report_cycles_max,61
compactor,bench_retire_reports_waited_max,3
compactor,bench_slow_response_close_to_retire_cycles,5618
compactor,bench_slow_response_close_to_retire_ready_cycles,5618
compactor,cell_area_um2,3818.81
compactor,core_area_um2,20227.7
compactor,die_area_um2,99893.8
compactor,excepted_endpoints,118
compactor,exceptions,3
compactor,hold_slack_ns,0.009845
compactor,period_ns,1
compactor,power_mw,383.094
compactor,setup_slack_ns,0.069017
compactor,synth_cells,16736
compactor,timed_endpoints,27430
compactor,wire_length_um,411323
compactor_bank,bench_bytes_out_per_cycle,31.88
compactor_bank,bench_close_to_retire_cycles,1147
compactor_bank,bench_close_to_retire_ready_cycles,567
compactor_bank,bench_latency_bank0_cycles,6
compactor_bank,bench_latency_bank1_cycles,6
compactor_bank,bench_latency_bank2_cycles,6
compactor_bank,bench_latency_bank3_cycles,6
compactor_bank,bench_one_bank_bytes_out_per_cycle,28.262
compactor_bank,bench_one_bank_records_per_cycle,1
compactor_bank,bench_partial_close_to_retire_cycles,101
compactor_bank,bench_records_per_cycle,1
compactor_bank,bench_retire_close_to_report_cycles_max,61
compactor_bank,bench_retire_reports_waited_max,3
compactor_bank,bench_slow_response_close_to_retire_cycles,5618
compactor_bank,bench_slow_response_close_to_retire_ready_cycles,5618
compactor_bank,cell_area_um2,6450.59
compactor_bank,core_area_um2,18495.7
compactor_bank,die_area_um2,19087.9
compactor_bank,excepted_endpoints,25
compactor_bank,exceptions,3
compactor_bank,hold_slack_ns,0.009991
compactor_bank,period_ns,1
compactor_bank,power_mw,81.7867
compactor_bank,setup_slack_ns,0.054962
compactor_bank,synth_cells,35196
compactor_bank,timed_endpoints,37135
compactor_bank,wire_length_um,418620
compactor_bank_hold_gap,bench_bytes_out_per_cycle,31.88
compactor_bank_hold_gap,bench_latency_bank0_cycles,6
compactor_bank_hold_gap,bench_latency_bank1_cycles,6
compactor_bank_hold_gap,bench_latency_bank2_cycles,6
compactor_bank_hold_gap,bench_latency_bank3_cycles,6
compactor_bank_hold_gap,bench_one_bank_bytes_out_per_cycle,28.262
compactor_bank_hold_gap,bench_one_bank_records_per_cycle,1
compactor_bank_hold_gap,bench_records_per_cycle,1
compactor_bank_hold_gap,cell_area_um2,6300.59
compactor_bank_hold_gap,core_area_um2,18495.7
compactor_bank_hold_gap,die_area_um2,19087.9
compactor_bank_hold_gap,excepted_endpoints,25
compactor_bank_hold_gap,exceptions,3
compactor_bank_hold_gap,hold_slack_ns,0.007944
compactor_bank_hold_gap,period_ns,1
compactor_bank_hold_gap,power_mw,81.8538
compactor_bank_hold_gap,setup_slack_ns,0.061266
compactor_bank_hold_gap,synth_cells,33760
compactor_bank_hold_gap,timed_endpoints,36887
compactor_bank_hold_gap,wire_length_um,422533
compactor_eco,bench_bytes_out_per_cycle,31.88
compactor_eco,bench_latency_bank0_cycles,6
compactor_eco,bench_latency_bank1_cycles,6
compactor_eco,bench_latency_bank2_cycles,6
compactor_eco,bench_latency_bank3_cycles,6
compactor_eco,bench_one_bank_bytes_out_per_cycle,28.262
compactor_eco,bench_one_bank_records_per_cycle,1
compactor_eco,bench_records_per_cycle,1
compactor_eco,cell_area_um2,3779.21
compactor_eco,core_area_um2,20227.7
compactor_eco,die_area_um2,99893.8
compactor_eco,excepted_endpoints,118
compactor_eco,exceptions,3
compactor_eco,hold_slack_ns,0.012083
compactor_eco,period_ns,1
compactor_eco,power_mw,383.082
compactor_eco,setup_slack_ns,0.0637
compactor_eco,synth_cells,16740
compactor_eco,timed_endpoints,27484
compactor_eco,wire_length_um,415932
