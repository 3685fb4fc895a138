set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]

set halo 2.0
set channel 13.44             ;# facing pin edges of one pair, 280 M5 tracks
set output_strip 16.0         ;# east edge, for the output buffers

# QUEUE MACROS BY DIE AND HALF
# The die index is the first number in the macro's instance name, and the
# half (low or high) follows the bank number. A pair holds one half of both
# banks of a die.
set macros [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  if {![regexp {(\d+)} [$inst getName] -> die_index] || ![regexp {bank\d_(low|high)} [$inst getName] -> half]} {
    error "macros: no die index or half in [$inst getName]"
  }
  dict lappend macros "$die_index $half" $inst
}
foreach die_index {0 1 2 3} {
  foreach half {low high} {
    if {![dict exists $macros "$die_index $half"] || [llength [dict get $macros "$die_index $half"]] != 2} {
      error "macros: die $die_index must have exactly two queue macros of its $half half"
    }
  }
}
set master [[lindex [dict get $macros "0 low"] 0] getMaster]
set macro_width [expr {double([$master getWidth]) / $dbu}]
set macro_height [expr {double([$master getHeight]) / $dbu}]

# PLACEMENT
# Dies 0 and 1 stand flush with the north core edge, dies 2 and 3 with the
# south, the outer dies (0 and 3) nearest the east pins. Each die's low pair
# lies east of its high pair: the high half carries 51 stored bits against
# 64, and its read data cross the low pair's macros on M6 on their way to the
# output buffers. Within a pair the bank 0 macro is mirrored so that both pin
# edges face the shared channel, and each pin edge lies on an M5 track.
proc track_below {x} {
  return [expr {0.012 + floor(($x - 0.012) / 0.048 + 1e-6) * 0.048}]
}
# A pin's track lies 0.060 um above the macro's origin, so the origin goes on a multiple of the
# M4 pitch. The north row then stands up to one pitch below the core edge.
set north_row [expr {floor(($core_top - $macro_height) / 0.048 + 1e-6) * 0.048}]
set south_row $core_bottom

set right_edge [expr {$core_right - $output_strip}]
foreach {die_index half} {0 low 0 high 1 low 1 high} {
  set pair_left [expr {[track_below [expr {$right_edge - $macro_width}]] - $channel - $macro_width}]
  set right_edge [expr {$pair_left - 2 * $halo}]
  foreach {row die} [list $north_row $die_index $south_row [expr {3 - $die_index}]] {
    lassign [lsort [lmap inst [dict get $macros "$die $half"] {$inst getName}]] west east
    place_macro -macro_name $west -location [list $pair_left $row] -orientation MY
    place_macro -macro_name $east -location [list [expr {$pair_left + $macro_width + $channel}] $row] \
      -orientation R0
  }
}

source $::env(FLOW_DIR)/macro_finish.tcl
