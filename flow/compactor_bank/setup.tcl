# design or previous stage
if {[info exists start_db]} {
  read_db $start_db
} else {
  foreach lef $::env(PNR_LEFS) {
    read_lef $lef
  }
}
# libraries, fast corner for hold
if {[info exists ::env(PNR_FAST_LIBS)] && $::env(PNR_FAST_LIBS) ne ""} {
  define_corners slow fast
  foreach lib $::env(PNR_LIBS) {
    read_liberty -corner slow $lib
  }
  foreach lib $::env(PNR_FAST_LIBS) {
    read_liberty -corner fast $lib
  }
} else {
  foreach lib $::env(PNR_LIBS) {
    read_liberty $lib
  }
}
if {![info exists start_db]} {
  read_verilog $build_dir/synth.v
  link_design compactor_bank
}

# constraints and wires
read_sdc $::env(PNR_SDC)
source $platform_dir/setRC.tcl

set_dont_use $dont_use_cells
unset_dont_use $hold_cells

# routing layers up to M6
set signal_layers M2-$top_layer(compactor_bank)
set clock_layers M4-$top_layer(compactor_bank)
