read_db $::env(GATES_DB)
set block [ord::get_db_block]
set fault $::env(GATES_FAULT)

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [list [$inst getName] $inst]
  }
}
set macros [lmap item [lsort -dictionary -index 0 $macros] {lindex $item 1}]

if {$fault eq "macros"} {
  # the first macro slides halfway over the second
  lassign $macros first second
  set box [$second getBBox]
  $first setPlacementStatus PLACED
  $first setLocation [expr {[$box xMin] + [$box dx] / 2}] [$box yMin]
  $first setPlacementStatus FIRM
  puts "gate_faults: [$first getName] moved over [$second getName]"
} elseif {$fault eq "supplies"} {
  set cut ""
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE"} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] eq "POWER" && [$iterm getNet] ne "NULL"} {
        $iterm disconnect
        set cut "[$inst getName]/[[$iterm getMTerm] getName]"
        break
      }
    }
    if {$cut ne ""} {
      break
    }
  }
  if {$cut eq ""} {
    error "gate_faults: no connected power pin to cut"
  }
  puts "gate_faults: $cut left without a net"
} else {
  error "gate_faults: no fault named $fault"
}

write_db $::env(GATES_FAULT_DB)
