set threads $::env(THREADS)
set top $::env(SYNTH_TOP)
set output $::env(SYNTH_NETLIST)
set reports $::env(SYNTH_REPORTS)

set_thread_count $threads

# slow corner first: it sets the units (ps, fF), the macro last
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}
foreach lef $::env(SYNTH_LEFS) {
  read_lef $lef
}

set_dont_use $::env(SYNTH_DONT_USE)

# registers pair by name with the rtl, stored true
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros

# a hardened block below the top stays an instance
if {[info exists ::env(SYNTH_BLACKBOX)] && $::env(SYNTH_BLACKBOX) ne ""} {
  read_rtl -top $top -blackbox $::env(SYNTH_BLACKBOX) {*}$::env(SYNTH_FILES)
} else {
  read_rtl -top $top {*}$::env(SYNTH_FILES)
}
read_sdc -read_dir $::env(SYNTH_SDC_DIR) $::env(SYNTH_SDC)

# the inner stages guide the equivalence check and leave the netlist as it is
set stages {}
if {[info exists ::env(SYNTH_STAGES)] && $::env(SYNTH_STAGES) ne ""} {
  file delete -force $::env(SYNTH_STAGES)
  set stages [list -stages $::env(SYNTH_STAGES)]
}
synthesize -effort medium {*}$stages

report_results > $reports/synth_results.txt
report_cell_usage > $reports/synth_cells.txt
report_design_area > $reports/synth_area.txt
report_checks -path_count 5 > $reports/synth_paths.txt
write_netlist $output
