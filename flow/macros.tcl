set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]

set halo 2.0
set channel 13.44             ;# facing pin edges of one die's pair, 280 M5 tracks
set output_strip 16.0         ;# east edge, for the output buffers

# QUEUE MACROS BY DIE
# The die index is the first number in the macro's instance name.
set macros [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  if {![regexp {(\d+)} [$inst getName] -> die_index]} {
    error "macros: no die index in [$inst getName]"
  }
  dict lappend macros $die_index $inst
}
foreach die_index {0 1 2 3} {
  if {![dict exists $macros $die_index] || [llength [dict get $macros $die_index]] != 2} {
    error "macros: die $die_index must have exactly two queue macros"
  }
}
set master [[lindex [dict get $macros 0] 0] getMaster]
set macro_width [expr {double([$master getWidth]) / $dbu}]
set macro_height [expr {double([$master getHeight]) / $dbu}]

# PLACEMENT
# Dies 0 and 1 stand flush with the north core edge, dies 2 and 3 with the
# south, the outer dies (0 and 3) nearest the east pins. Within a pair the
# west macro is mirrored so that both pin edges face the shared channel.
# Each pin edge lies on an M5 track. A mirrored macro whose pins straddle a
# track instead left the router's vias on them too close to the macro's own
# M4 supply stripes.
proc track_below {x} {
  return [expr {0.012 + floor(($x - 0.012) / 0.048 + 1e-6) * 0.048}]
}
set east_pair [expr {[track_below [expr {$core_right - $output_strip - $macro_width}]] - $channel - $macro_width}]
set west_pair [expr {[track_below [expr {$east_pair - 2 * $halo - $macro_width}]] - $channel - $macro_width}]
# A pin's track lies 0.060 um above the macro's origin, so the origin goes on a multiple of the
# M4 pitch. The north row then stands up to one pitch below the core edge.
set north_row [expr {floor(($core_top - $macro_height) / 0.048 + 1e-6) * 0.048}]
set south_row $core_bottom

foreach {die_index pair_left row} [list 0 $east_pair $north_row 1 $west_pair $north_row \
                                        2 $west_pair $south_row 3 $east_pair $south_row] {
  lassign [lsort [lmap inst [dict get $macros $die_index] {$inst getName}]] west east
  place_macro -macro_name $west -location [list $pair_left $row] -orientation MY
  place_macro -macro_name $east -location [list [expr {$pair_left + $macro_width + $channel}] $row] \
    -orientation R0
}

source $::env(FLOW_DIR)/macro_finish.tcl
