set platform /opt/orfs/flow/platforms/asap7
set build [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/compactor"}]
set bank_dir [expr {[info exists ::env(BANK_DIR)] ? $::env(BANK_DIR) : "build/compactor_bank"}]
set macro_lef [expr {[info exists ::env(MACRO_LEF)] ? $::env(MACRO_LEF) : "build/kit/fakeregfile_128x64.lef"}]
set_thread_count 4

source flow/lib/settings.tcl
source flow/lib/procs.tcl
source flow/lib/scan.tcl

# libraries by corner, the fast one from the clock tree on
set corners [expr {[info exists hold_corner] ? {slow SS fast FF} : {slow SS}}]
if {[llength $corners] > 2} {
  define_corners {*}[dict keys $corners]
}
dict for {corner suffix} $corners {
  set option [expr {[llength $corners] > 2 ? [list -corner $corner] : {}}]
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    foreach flavour {RVT LVT SLVT} {
      read_liberty {*}$option [lindex [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_${suffix}_nldm_*.lib*] 0]
    }
  }
  read_liberty {*}$option $platform/lib/NLDM/fakeregfile_128x64.lib

  # bank timing view, once it exists
  set bank_lib $bank_dir/compactor_bank_$suffix.lib
  if {[file exists $bank_lib]} {
    read_liberty {*}$option $bank_lib
  } elseif {$suffix eq "SS"} {
    puts "setup: no timing view of the bank yet ($bank_lib), so paths through the banks are not timed"
  } else {
    error "setup: no $suffix timing view of the bank ($bank_lib)"
  }
}

# design or previous stage
if {$start eq "netlist"} {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach flavour {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
  }
  read_lef $macro_lef
  read_lef $bank_dir/compactor_bank.lef
  read_verilog $build/synth.v
  link_design compactor
} else {
  read_db $build/$start.odb
}

# constraints and wires
read_sdc constraints/compactor.func.sdc
source $platform/setRC.tcl

# weak cells out, hold delay cells allowed
set_dont_use $dont_use_cells
unset_dont_use $hold_cells

# reserved M7 tracks, every third from the west edge
set m7_pitch 0.064
set m7_offset 0.016
set m7_width 0.032

# M7 supply pair every 12 tracks
set m7_strap_tracks 12

# scan ports, top chains in the low bits
set scan_enable_port scan_en
set scan_in_ports scan_in
set scan_out_ports scan_out
set top_chains 18
