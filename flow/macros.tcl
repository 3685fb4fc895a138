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

# HALOS
# An instance halo holds the four distances, not a box.
set halo_dbu [expr {round($halo * $dbu)}]
foreach inst [concat {*}[dict values $macros]] {
  odb::dbBox_create $inst $halo_dbu $halo_dbu $halo_dbu $halo_dbu
  set box [$inst getBBox]
  puts [format "Macro %s at (%.3f, %.3f) %s" [$inst getName] \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] [$inst getOrient]]
}

# LEGALITY
# Every macro lies inside the core, and none reaches into another's halo.
set placed [concat {*}[dict values $macros]]
foreach inst $placed {
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] \
      || [$box yMax] > [$core yMax]} {
    error "macros: [$inst getName] lies outside the core"
  }
  foreach other $placed {
    set other_box [$other getBBox]
    if {$other ne $inst && [$other_box xMax] > [$box xMin] - $halo_dbu && [$other_box xMin] < [$box xMax] + $halo_dbu
        && [$other_box yMax] > [$box yMin] - $halo_dbu && [$other_box yMin] < [$box yMax] + $halo_dbu} {
      error "macros: [$other getName] reaches into the halo of [$inst getName]"
    }
  }
}

# WRITE MASK TIES
# The write masks are tied high. Each macro gets one tie cell of its own for
# its 64 mask pins, beside its pin edge, in place of the single tie of the
# netlist or one for each pin. The nets are constant, so they carry no
# transition that a limit would hold.
set tie_master [[ord::get_db] findMaster [lindex $::env(TIEHI_CELL_AND_PORT) 0]]
set tie_pin [lindex $::env(TIEHI_CELL_AND_PORT) 1]
set old_ties [dict create]
foreach inst $placed {
  set tie [odb::dbInst_create $block $tie_master "[$inst getName]_mask_tie"]
  set net [odb::dbNet_create $block "[$inst getName]_mask_high"]
  [$tie findITerm $tie_pin] connect $net
  set pins 0
  foreach iterm [$inst getITerms] {
    if {![string match wmask_in* [[$iterm getMTerm] getName]]} {
      continue
    }
    set old [$iterm getNet]
    foreach driver [$old getITerms] {
      if {[$driver isOutputSignal]} {
        if {![string match TIEHI* [[[$driver getInst] getMaster] getName]]} {
          error "macros: [$inst getName]/[[$iterm getMTerm] getName] is not tied high"
        }
        dict set old_ties [[$driver getInst] getName] [$old getName]
      }
    }
    $iterm disconnect
    $iterm connect $net
    incr pins
  }
  if {$pins != 64} {
    error "macros: [$inst getName] has $pins write mask pins, not 64"
  }
}
set removed 0
dict for {name net_name} $old_ties {
  set net [$block findNet $net_name]
  if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    odb::dbInst_destroy [$block findInst $name]
    odb::dbNet_destroy $net
    incr removed
  }
}
puts "Macros: [llength $placed] write mask tie cells, $removed tie cells of the netlist removed"
