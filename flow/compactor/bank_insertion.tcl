set platform /opt/orfs/flow/platforms/asap7
set_thread_count 4
read_db $::env(BANK_DB)

# slow and fast corners
define_corners slow fast
foreach {corner suffix} {slow SS fast FF} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    foreach flavour {RVT LVT SLVT} {
      read_liberty -corner $corner [lindex [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_${suffix}_nldm_*.lib*] 0]
    }
  }
  read_liberty -corner $corner $platform/lib/NLDM/fakeregfile_128x64.lib
}

# clock as driven from a top leaf buffer
create_clock -name clk -period 1000 [get_ports clk]
set_driving_cell -lib_cell BUFx12_ASAP7_75t_R [get_ports clk]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set_propagated_clock [all_clocks]
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(BANK_INSERTION).spef
read_spef $::env(BANK_INSERTION).spef

# insertion counts from the clock port's loads, so the driver's own delay stays out
set entry_late {}
set entry_early {}
foreach pin [get_pins -of_objects [get_nets -of_objects [get_ports clk]] -filter "direction == input"] {
  lappend entry_late [get_property $pin arrival_max_rise]
  lappend entry_early [get_property $pin arrival_min_rise]
}
set entry_late [expr {[tcl::mathop::+ {*}$entry_late] / [llength $entry_late]}]
set entry_early [expr {[tcl::mathop::+ {*}$entry_early] / [llength $entry_early]}]

# flops only
set late {}
set early {}
foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {[get_property $cell is_macro] || ![regexp {^S?DFF|^SDF} [get_property $cell ref_name]]} continue
  lappend late [expr {[get_property $pin arrival_max_rise] - $entry_late}]
  lappend early [expr {[get_property $pin arrival_min_rise] - $entry_early}]
}
if {[llength $late] == 0} {
  error "bank insertion: no flops on clk in $::env(BANK_DB)"
}

set out [open $::env(BANK_INSERTION) w]
puts $out "# insertion delay of the bank's flops from its clock pin, in ps: late at the slow corner, early at the fast one"
puts $out "flops [llength $late]"
foreach {side values} [list late $late early $early] {
  set sorted [lsort -real $values]
  puts $out [format "%s %.2f %.2f %.2f" $side [lindex $sorted 0] \
    [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [lindex $sorted end]]
}
close $out
puts [exec cat $::env(BANK_INSERTION)]
file delete $::env(BANK_INSERTION).spef
