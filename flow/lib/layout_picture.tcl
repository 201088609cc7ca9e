foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# marked cells, such as the spare groups, drawn in the first highlight colour
if {[info exists ::env(PICTURE_MARK)] && $::env(PICTURE_MARK) ne ""} {
  foreach pattern $::env(PICTURE_MARK) {
    select -type Inst -name $pattern -highlight 0
  }
}

# no supply straps, which hide the cells and wires at this size
save_image -resolution $::env(PICTURE_RESOLUTION) \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Misc/Labels false} \
  $::env(PICTURE_FILE)
