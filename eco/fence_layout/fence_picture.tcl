foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF_FILE)

# CHANGE ONLY
# The picture shows the wires of the nets that the fence change routed, from
# the list beside the layout, over the placed cells. The other signal wires
# are dropped from this session's copy of the layout.
set stream [open $::env(NETS_FILE)]
set changed [split [string trim [read $stream]] \n]
close $stream
foreach net [[ord::get_db_block] getNets] {
  if {![$net isSpecial] && [$net getName] ni $changed && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
save_image -width $::env(PICTURE_WIDTH) -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {{Instances/Physical/Fill cell} false} $::env(PNG_FILE)
