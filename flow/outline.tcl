set target_utilization 0.52
set aspect_ratio 1.6
set core_margin 2.16

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach lib [$db getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} {
    break
  }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

# AREA BY QUERY
# Every DFFHQN is swapped for its SDFH twin after the floorplan, so it is
# counted at the size of that twin here.
set cell_area 0.0
set flop_count 0
set macro_area 0.0
set macro_height 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "BLOCK"} {
    set macro_area [expr {$macro_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set macro_height [expr {max($macro_height, double([$master getHeight]) / $dbu)}]
    continue
  }
  set name [$master getName]
  if {[regsub {^DFFHQN} $name SDFH twin_name]} {
    set twin [$db findMaster $twin_name]
    if {$twin eq "NULL"} {
      error "outline: no scan twin $twin_name for [$inst getName]"
    }
    set master $twin
    incr flop_count
  }
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# FROZEN OUTLINE
# The outline was fixed at RTL freeze from the cell area at scan size and the
# macro area of that netlist (FROZEN_CELL_AREA, FROZEN_MACRO_AREA), and later
# netlists keep it. The netlist's own figures above give the utilization that
# it starts at.
set frozen_area [expr {$::env(FROZEN_CELL_AREA) + $::env(FROZEN_MACRO_AREA)}]

# OUTLINE
# The die, ring included, is 1.6:1. The core height is a whole number of rows, chosen among those
# near the exact solution for the die aspect closest to 1.6, and the width takes up the rounding
# so that the utilization stays at its target. The north macro row is offset from the core edge
# to keep its M4 pins on track.
set core_area [expr {$frozen_area / $target_utilization}]
set ring [expr {2 * $core_margin}]
set ideal_height [expr {(-($aspect_ratio - 1.0) * $ring + sqrt(pow(($aspect_ratio - 1.0) * $ring, 2) \
  + 4.0 * $aspect_ratio * $core_area)) / (2.0 * $aspect_ratio)}]
set best_error ""
for {set rows [expr {int($ideal_height / $row_height) - 3}]} \
    {$rows <= int($ideal_height / $row_height) + 3} {incr rows} {
  set height [expr {$rows * $row_height}]
  set width [expr {ceil($core_area / $height / $site_width) * $site_width}]
  set error [expr {abs(($width + $ring) / ($height + $ring) - $aspect_ratio)}]
  if {$best_error eq "" || $error < $best_error} {
    set best_error $error
    set core_height $height
    set core_width $width
  }
}

# The two macro rows need at least 16 um between them for the die split logic.
set least_height [expr {ceil((2 * $macro_height + 16.0) / $row_height) * $row_height}]
if {$core_height < $least_height} {
  set core_height $least_height
  set core_width [expr {ceil((($core_height + $ring) * $aspect_ratio - $ring) / $site_width) * $site_width}]
  puts "Outline: the macro rows set the core height, so utilization is below its target"
}
set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]

set die_width [expr {$core_width + $ring}]
set die_height [expr {$core_height + $ring}]
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $core_margin $core_margin \
  [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]

puts [format "Outline: cells %.1f um2 (%d flip-flops at scan size), macros %.1f um2" \
  $cell_area $flop_count $macro_area]
puts [format "Outline: core %.3f x %.3f um (%d rows), die %.3f x %.3f um (%.4f:1, %.1f um2), utilization %.1f%%" \
  $core_width $core_height [expr {round($core_height / $row_height)}] $die_width $die_height \
  [expr {$die_width / $die_height}] [expr {$die_width * $die_height}] [expr {100.0 * $utilization}]]
