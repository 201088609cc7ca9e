set block_name $::env(HOLD_BLOCK)
set out_dir $::env(HOLD_OUT)
file mkdir $out_dir

# one corner, functional constraints
foreach lib $::env(HOLD_LIBS) {
  read_liberty $lib
}
read_db $::env(HOLD_DB)
set ::clock_tree_built 1
read_sdc $::env(HOLD_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]

proc is_hold_buffer {inst} {
  return [regexp {^hold[0-9]+$} [$inst getName]]
}

proc input_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  error "hold classes: [$inst getName] has no signal input"
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "hold classes: [$inst getName] has no signal output"
}

# driver of a net: a cell output or an input port
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [list iterm $iterm]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [list bterm $bterm]
    }
  }
  return [list none {}]
}

proc pin_name {kind object} {
  if {$kind eq "bterm"} {
    return [$object getName]
  }
  return "[[$object getInst] getName]/[[$object getMTerm] getName]"
}

# a pin as start or end of a path: a port, a bank pin, a macro pin or a register pin
proc pin_role {kind object} {
  if {$kind eq "bterm"} {
    set name [$object getName]
    if {[string match scan_* $name]} {
      return scan_port
    }
    return port
  }
  set inst [$object getInst]
  if {[string match BUF* [[$inst getMaster] getName]] && [llength [[[output_iterm $inst] getNet] getBTerms]] > 0} {
    foreach bterm [[[output_iterm $inst] getNet] getBTerms] {
      return [pin_role bterm $bterm]
    }
  }
  set master [$inst getMaster]
  set master_name [$master getName]
  set pin [[$object getMTerm] getName]
  if {$master_name eq "compactor_bank"} {
    if {[string match scan_* $pin]} {
      return bank_scan
    }
    return bank
  }
  if {[$master isBlock]} {
    return macro
  }
  if {[string match SDF* $master_name] || [string match DFF* $master_name] || [string match ICG* $master_name]} {
    if {$pin eq "SI" || $pin eq "SE"} {
      return register_scan
    }
    return register
  }
  return logic
}

# the hold buffers that earlier stages had added, from their DEF files
set stage_names {}
if {[info exists ::env(HOLD_STAGE_DEFS)]} {
  foreach {stage path} $::env(HOLD_STAGE_DEFS) {
    set in [open $path]
    set text [read $in]
    close $in
    foreach {match name} [regexp -all -inline -line {^\s*-\s+(hold[0-9]+)\s} $text] {
      if {![dict exists $stage_names $name]} {
        dict set stage_names $name $stage
      }
    }
  }
}

# class of a tree from its start and its ends
proc tree_class {start_role end_roles} {
  if {$start_role eq "scan_port"} {
    return "scan port to chain head"
  }
  if {"scan_port" in $end_roles} {
    return "chain tail to scan port"
  }
  if {"macro" in $end_roles || $start_role eq "macro"} {
    return "macro paths"
  }
  if {$start_role eq "port" || "port" in $end_roles} {
    return "functional ports"
  }
  if {"bank_scan" in $end_roles || $start_role eq "bank_scan"} {
    return "bank scan pins"
  }
  if {"bank" in $end_roles || $start_role eq "bank"} {
    return "bank boundary paths"
  }
  if {"register_scan" in $end_roles} {
    return "register to register, scan input"
  }
  return "register to register, data input"
}

# trees of hold buffers: each starts at a buffer whose input no hold buffer drives
set trees {}
foreach inst [$block getInsts] {
  if {![is_hold_buffer $inst]} {
    continue
  }
  lassign [net_driver [[input_iterm $inst] getNet]] kind driver
  if {$kind eq "iterm" && [is_hold_buffer [$driver getInst]]} {
    continue
  }

  # a port's own buffer stands for the port
  if {$kind eq "iterm" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    lassign [net_driver [[input_iterm [$driver getInst]] getNet]] port_kind port
    if {$port_kind eq "bterm"} {
      set kind bterm
      set driver $port
    }
  }
  set start [expr {$kind eq "none" ? "-" : [pin_name $kind $driver]}]
  set start_role [expr {$kind eq "none" ? "none" : [pin_role $kind $driver]}]
  set buffers {}
  set ends {}
  set end_roles {}
  set queue [list $inst]
  while {[llength $queue] > 0} {
    set queue [lassign $queue buffer]
    lappend buffers [$buffer getName]
    set net [[output_iterm $buffer] getNet]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      if {[is_hold_buffer [$iterm getInst]]} {
        lappend queue [$iterm getInst]
      } else {
        lappend ends [pin_name iterm $iterm]
        lappend end_roles [pin_role iterm $iterm]
      }
    }
    foreach bterm [$net getBTerms] {
      lappend ends [pin_name bterm $bterm]
      lappend end_roles [pin_role bterm $bterm]
    }
  }
  set stages {}
  foreach name $buffers {
    dict incr stages [expr {[dict exists $stage_names $name] ? [dict get $stage_names $name] : "last"}]
  }
  lappend trees [list [tree_class $start_role $end_roles] $start $buffers $ends $stages]
}

# each end's demand is minus its hold slack with every hold buffer removed, on placement parasitics
set buffer_names {}
foreach tree $trees {
  lappend buffer_names {*}[lindex $tree 2]
}
if {[llength $buffer_names] == 0} {
  error "hold classes: the database holds no hold buffer"
}
remove_buffers {*}[get_cells $buffer_names]
estimate_parasitics -placement
set_propagated_clock [all_clocks]

proc end_demand {name} {
  set pins [get_pins -quiet $name]
  if {[llength $pins] == 0} {
    set pins [get_ports -quiet $name]
  }
  if {[llength $pins] == 0} {
    error "hold classes: end $name not found"
  }
  set slack [get_property [lindex $pins 0] slack_min]
  if {$slack eq "" || abs($slack) > 1e6} {
    return ""
  }
  return [expr {-$slack}]
}

set classes {}
set out [open $out_dir/trees.txt w]
foreach tree $trees {
  lassign $tree class start buffers ends stages
  set demands {}
  foreach name $ends {
    set demand [end_demand $name]
    if {$demand ne ""} {
      lappend demands $demand
    }
  }
  set worst [expr {[llength $demands] ? [tcl::mathfunc::max {*}$demands] : "nan"}]
  dict lappend classes $class [list [llength $buffers] $demands $stages]
  puts $out [format "%-34s %4d %8s  %s -> %s  %s" $class [llength $buffers] $worst $start [lrange $ends 0 2] $stages]
}
close $out

set out [open $out_dir/classes.txt w]
puts $out [format "%-34s %6s %7s %6s %8s %8s %6s %6s  %s" class trees buffers ends worst mean ">20ps" ">50ps" stages]
dict for {class members} $classes {
  set buffer_count 0
  set stages {}
  set demands {}
  foreach member $members {
    lassign $member count member_demands member_stages
    incr buffer_count $count
    lappend demands {*}$member_demands
    dict for {stage number} $member_stages {
      dict incr stages $stage $number
    }
  }
  set over20 0
  set over50 0
  foreach demand $demands {
    if {$demand > 20} { incr over20 }
    if {$demand > 50} { incr over50 }
  }
  set worst [expr {[llength $demands] ? [tcl::mathfunc::max {*}$demands] : 0}]
  set mean [expr {[llength $demands] ? [tcl::mathop::+ {*}$demands] / [llength $demands] : 0}]
  puts $out [format "%-34s %6d %7d %6d %8.1f %8.1f %6d %6d  %s" $class [llength $members] $buffer_count \
    [llength $demands] $worst $mean $over20 $over50 $stages]
}
close $out
puts [exec cat $out_dir/classes.txt]
