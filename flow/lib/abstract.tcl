set block_name $::env(BLOCK)
source flow/lib/settings.tcl
read_db $::env(ABSTRACT_DB)

# abstract, routed layers closed over the die
if {[info exists ::env(ABSTRACT_LEF)]} {
  write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_LEF)
}

# timing view of one corner
if {[info exists ::env(ABSTRACT_LIB)]} {
  set corner $::env(ABSTRACT_CORNER)
  foreach lib $::env(ABSTRACT_LIBS) {
    read_liberty $lib
  }
  set ::clock_tree_built 1
  read_sdc $::env(ABSTRACT_SDC)
  set_propagated_clock [all_clocks]
  source $platform_dir/setRC.tcl
  extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules

  report_worst_slack -max
  report_worst_slack -min
  report_clock_skew
  write_timing_model -library_name ${block_name}_$corner -cell_name $block_name $::env(ABSTRACT_LIB)
}
