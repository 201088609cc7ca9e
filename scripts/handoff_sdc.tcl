set constraints $::env(HANDOFF_SDC_CONSTRAINTS)
set output $::env(HANDOFF_SDC_OUTPUT)
set helper $::env(HANDOFF_SDC_HELPER)
set spef $::env(HANDOFF_SDC_SPEF)
file delete -force $output

# layout at both corners
foreach lef $::env(HANDOFF_SDC_LEFS) {
  read_lef $lef
}
read_def $::env(HANDOFF_SDC_DEF)
define_corners SS FF
foreach library $::env(HANDOFF_SDC_SLOW_LIBS) {
  read_liberty -corner SS $library
}
foreach library $::env(HANDOFF_SDC_FAST_LIBS) {
  read_liberty -corner FF $library
}
read_spef -corner SS $spef
read_spef -corner FF $spef

# The project's constraints place each budget at the mean clock arrival through the sign-off helper. Here the
# helper is left out and the budgets are taken at the clock itself, so that the written file holds plain numbers.
set text [open $constraints]
set lines {}
set dropped 0
foreach line [split [read $text] \n] {
  if {[regexp {^\s*source\s+\S*sdc\.tcl\s*$} $line]} {
    incr dropped
    continue
  }
  lappend lines $line
}
close $text
if {$dropped != 1} {
  error "$constraints: expected one source line of the clock helper, found $dropped"
}
set plain_input $output.input
set file [open $plain_input w]
puts $file [join $lines \n]
close $file

proc at_mean_arrival {clock} {
  list -clock $clock
}
read_sdc $plain_input
write_sdc -no_timestamp -digits 3 $output.plain

# latency that the budgets assume, as the helper measures it
set ::clock_tree_built 1
source $helper
set latency {}
foreach clock [lsort [lmap clock [all_clocks] { get_name $clock }]] {
  set slow [mean_clock_arrival $clock SS]
  set fast [mean_clock_arrival $clock FF]
  if {$slow <= 0 || $fast <= 0} {
    error "$clock: no clock arrival measured at the registers"
  }
  lappend latency [format "#   %s: %.1f ps at SS, %.1f ps at FF" $clock $slow $fast]
}

set block [[ord::get_db_block] getName]
set mode [lindex [split [file rootname [file tail $constraints]] .] end]
set header [list \
  "# $block, $mode mode: the constraints of the released layout with every figure as a plain number" \
  "# Each port budget counts from the mean arrival of its clock at the registers of $block, measured on the" \
  "# extracted layout from the clock's edge at the input of the driving cell set below on the clock port:" \
  {*}$latency \
  "# A session that takes the clocks from the ports adds that latency to each input delay and subtracts it from" \
  "# each output delay. Clocks are propagated once the tree is built." \
  ""]
set plain [open $output.plain]
set body [read $plain]
close $plain
set file [open $output.new w]
puts -nonewline $file "[join $header \n]\n$body"
close $file
file delete $plain_input $output.plain
file rename -force $output.new $output
puts "wrote $output"
