source flow/lib/settings.tcl
source flow/lib/procs.tcl
read_db $::env(ECO_DB)
set block [ord::get_db_block]

# places, masters and pins as released
set released {}
foreach inst [$block getInsts] {
  dict set released [$inst getName] [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}
set before [net_signatures]

# nothing may move from here on
foreach inst [$block getInsts] {
  $inst setPlacementStatus FIRM
}

# the spares that take the change lose their dont_touch only while their pins are moved
set untouched {}

proc eco_instance {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "eco edit: no instance $name"
  }
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
    lappend ::untouched $inst
  }
  return $inst
}

proc eco_iterm {name pin} {
  set iterm [[eco_instance $name] findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco edit: $name has no pin $pin"
  }
  return $iterm
}

proc eco_create_net {name} {
  if {[$::block findNet $name] ne "NULL"} {
    error "eco edit: the net $name exists already"
  }
  odb::dbNet_create $::block $name
}

proc eco_disconnect {name pin} {
  set iterm [eco_iterm $name $pin]
  if {[$iterm getNet] eq "NULL"} {
    error "eco edit: $name/$pin is not connected"
  }
  $iterm disconnect
}

proc eco_connect {name pin net_name} {
  set net [$::block findNet $net_name]
  if {$net eq "NULL"} {
    error "eco edit: no net $net_name"
  }
  set iterm [eco_iterm $name $pin]
  if {[$iterm getNet] ne "NULL"} {
    error "eco edit: $name/$pin is still on [[$iterm getNet] getName]"
  }
  $iterm connect $net
}

source $::env(ECO_EDITS)
foreach inst $untouched {
  $inst setDoNotTouch 1
}

# every cell where and what it was, and no cell added or removed
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
  if {![dict exists $released $name] || [dict get $released $name] ne $now} {
    puts "eco edit: $name is not as released"
    incr moved
  }
}
if {$moved > 0 || [llength [$block getInsts]] != [dict size $released]} {
  error "eco edit: $moved cells changed, [llength [$block getInsts]] cells against [dict size $released]"
}

# nets whose pins changed, which are routed again
set after [net_signatures]
set touched {}
dict for {name pins} $after {
  if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
    lappend touched $name
  }
}
set out [open $::env(ECO_TOUCHED) w]
puts $out [join [lsort $touched] \n]
close $out
puts "eco edit: [llength [$block getInsts]] cells in place, [llength $touched] nets touched"

# a DEF carries no dont_touch, so the patched database takes it from this list
set out [open $::env(ECO_DONT_TOUCH) w]
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    puts $out "instance [$inst getName]"
  }
}
foreach net [$block getNets] {
  if {[$net isDoNotTouch]} {
    puts $out "net [$net getName]"
  }
}
close $out

write_def $::env(ECO_EDITED_DEF)
