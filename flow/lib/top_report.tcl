# top stage figures
proc top_stage_figures {stage} {
  set lines {}
  lappend lines [format "%-28s %9.1f ps" "setup wns, slow" [worst_slack -max -corner slow]]
  lappend lines [format "%-28s %9.1f ps" "setup tns, slow" [total_negative_slack -max -corner slow]]
  lappend lines [format "%-28s %9.1f ps" "hold wns, fast" [worst_slack -min -corner fast]]
  lappend lines [format "%-28s %9.1f ps" "hold tns, fast" [total_negative_slack -min -corner fast]]
  lappend lines [format "%-28s %9.1f ps" "hold wns, slow" [worst_slack -min -corner slow]]
  foreach port {clk lite_clk} {
    set latency [register_latency $port]
    foreach {side corner} {late slow early fast} {
      set figures [dict get $latency $side]
      lappend lines [format "%-28s %9.1f %9.1f %9.1f ps (min mean max), skew %.1f ps" \
        "$port registers, $corner" [dict get $figures min] [dict get $figures mean] [dict get $figures max] \
        [expr {[dict get $figures max] - [dict get $figures min]}]]
    }
  }
  dict for {bank figures} [block_pin_latency compactor_bank clk] {
    lappend lines [format "%-28s %9.1f slow %9.1f fast ps at the pin" "$bank/clk" \
      [dict get $figures late] [dict get $figures early]]
  }
  foreach pin {rclk wclk} {
    set late {}
    set early {}
    dict for {macro figures} [block_pin_latency fakeregfile_128x64 $pin] {
      lappend late [dict get $figures late]
      lappend early [dict get $figures early]
    }
    set late [lsort -real $late]
    set early [lsort -real $early]
    lappend lines [format "%-28s %9.1f to %.1f slow, %.1f to %.1f fast ps" "write buffer macros, $pin" \
      [lindex $late 0] [lindex $late end] [lindex $early 0] [lindex $early end]]
  }
  set figures [design_area_figures]
  lappend lines [format "%-28s %9d" "cells" [dict get $figures cells]]
  lappend lines [format "%-28s %9.3f" "utilization" [dict get $figures utilization]]
  set out [open $::report_dir/${stage}_figures.txt w]
  puts $out [join $lines "\n"]
  close $out
  puts "== $stage"
  puts [join $lines "\n"]
  report_clock_latency -include_internal_latency > $::report_dir/${stage}_latency.txt
}
