source flow/lib/settings.tcl
read_db $::env(ECO_DB)

# released timing at SS: the level's constraints and extracted wires
foreach lib $::env(ECO_TIMING_LIBS) {
  read_liberty $lib
}
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(ECO_SPEF)

set out [open $::env(ECO_ARRIVALS) w]

# latest arrival and worst slack at the driver of each cut net
set in [open $::env(ECO_CUT_NETS)]
set count 0
foreach name [split [read $in] \n] {
  if {$name eq ""} {
    continue
  }
  set net [get_nets -quiet $name]
  if {$net eq ""} {
    error "eco arrivals: no net $name in the routed database"
  }
  set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
  if {$driver eq ""} {
    set driver [get_ports -quiet $name -filter "direction==input"]
  }
  if {$driver eq ""} {
    error "eco arrivals: net $name has no driver"
  }
  set driver [lindex $driver 0]
  set arrival [get_property $driver arrival_max]
  set slack [get_property $driver slack_max]
  if {![string is double -strict $arrival] || ![string is double -strict $slack]} {
    error "eco arrivals: net $name has no timed driver ($arrival, $slack)"
  }
  puts $out [format "net %s %.1f %.1f" $name $arrival $slack]
  incr count
}
close $in

# the spare flops' outputs stand for the new registers
set in [open $::env(ECO_SPARES)]
foreach line [split [read $in] \n] {
  lassign $line name master
  if {![string match SDF* $master]} {
    continue
  }
  set pin [get_pins -quiet $name/QN]
  if {$pin eq ""} {
    error "eco arrivals: spare flop $name has no QN pin"
  }
  set arrival [get_property $pin arrival_max]
  if {[string is double -strict $arrival]} {
    puts $out [format "flop %s %.1f" $name $arrival]
  }
}
close $in
close $out
puts "eco arrivals: $count cut nets timed at SS"
