# SPARE CELLS
# Groups of spare gates and a spare scan flip-flop stand on a cover of the
# rows, so that a later change of function can be made in the metal layers
# alone (doc/plan.rst, Floorplan, Spare cells). They go in before the first
# placement of this step, so that both global placements take them as fixed
# and the chains of scan_stitch.tcl take the spare flops in by location.
#
# Each group is two rows of cells side by side around its centre. A group
# centre covers the row area within SPARE_REACH less the group's own spread.
# The groups stand on a lattice of such diamonds, and what the lattice leaves
# uncovered, at the core edges and in the channels, is covered greedily (COVER
# below), until every point of every row is covered.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# KINDS
# Name, master and row in the group (0 the lower, 1 the upper). The tie cell
# holds every spare input of its group.
set spare_layout {
  {flop_0  SDFHx1_ASAP7_75t_R 0}
  {tie     TIELOx1_ASAP7_75t_R 0}
  {buf_0   BUFx2_ASAP7_75t_R 0}
  {inv_0   INVx1_ASAP7_75t_R 0}
  {nand2_0 NAND2x1_ASAP7_75t_R 0}
  {xor2_0  XOR2x1_ASAP7_75t_R 1}
  {ao22_0  AO22x1_ASAP7_75t_R 1}
  {aoi21_0 AOI21x1_ASAP7_75t_R 1}
  {oai21_0 OAI21x1_ASAP7_75t_R 1}
  {nor2_0  NOR2x1_ASAP7_75t_R 1}
  {inv_1   INVx1_ASAP7_75t_R 1}
}

# Width of each group row and the x offset of each cell within its row
set row_width {0 0}
set offsets [dict create]
foreach entry $spare_layout {
  lassign $entry name master_name level
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "spare cells: no master $master_name"
  }
  dict set offsets $name [lindex $row_width $level]
  lset row_width $level [expr {[lindex $row_width $level] + [$master getWidth]}]
}
set group_width [tcl::mathfunc::max {*}$row_width]

# ROWS
# Rows by their y, each with its segments (x ranges between macros) and the
# cells already placed in it (taps and the macros' mask ties).
set rows [$block getRows]
set site [[lindex $rows 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
set segments [dict create]
set orients [dict create]
foreach row $rows {
  set box [$row getBBox]
  dict lappend segments [$box yMin] [list [$box xMin] [$box xMax]]
  dict set orients [$box yMin] [$row getOrient]
}
set row_ys [lsort -integer [dict keys $segments]]
set taken [dict create]
foreach inst [$block getInsts] {
  if {![$inst isPlaced] || [[$inst getMaster] getType] eq "BLOCK"} {
    continue
  }
  set box [$inst getBBox]
  for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
    dict lappend taken $y [list [$box xMin] [$box xMax]]
  }
}

# True if [x0, x1) lies in one segment of the row at y and overlaps no placed cell
proc row_free {y x0 x1} {
  upvar 1 segments segments taken taken
  if {![dict exists $segments $y]} {
    return 0
  }
  set inside 0
  foreach segment [dict get $segments $y] {
    if {$x0 >= [lindex $segment 0] && $x1 <= [lindex $segment 1]} {
      set inside 1
    }
  }
  if {!$inside || ![dict exists $taken $y]} {
    return $inside
  }
  foreach interval [dict get $taken $y] {
    if {$x0 < [lindex $interval 1] && $x1 > [lindex $interval 0]} {
      return 0
    }
  }
  return 1
}

# COVERAGE RADIUS
# The farthest cell centre of a group from the group's centre
set spread 0
foreach entry $spare_layout {
  lassign $entry name master_name level
  set width [[$db findMaster $master_name] getWidth]
  set dx [expr {abs([dict get $offsets $name] + $width / 2.0 - $group_width / 2.0)}]
  set spread [expr {max($spread, $dx + $row_height / 2.0)}]
}
set reach [expr {round($::env(SPARE_REACH) * $dbu)}]
set radius [expr {$reach - round($spread)}]

# SAMPLES AND CANDIDATES
# The row area is sampled every 1 um along every second row. A candidate is
# the centre of a place where both rows of a group are free, on every fourth
# row and every 2 um.
set step [expr {$dbu}]
set samples {}
foreach y [lrange $row_ys 0 end] {
  if {([lsearch -exact $row_ys $y] % 2) != 0} {
    continue
  }
  foreach segment [dict get $segments $y] {
    lassign $segment x0 x1
    for {set x [expr {$x0 + $step / 2}]} {$x < $x1} {incr x $step} {
      lappend samples [list $x [expr {$y + $row_height / 2}]]
    }
  }
}
set candidates {}
set x_step [expr {2 * $dbu}]
for {set index 0} {$index + 1 < [llength $row_ys]} {incr index 4} {
  set y [lindex $row_ys $index]
  if {[lindex $row_ys [expr {$index + 1}]] != $y + $row_height} {
    continue
  }
  foreach segment [dict get $segments $y] {
    lassign $segment x0 x1
    for {set x [expr {$x0 + $x_step / 2}]} {$x + $group_width / 2 <= $x1} {incr x $x_step} {
      # The group's left edge on the site grid
      set left [expr {$x0 + (($x - $group_width / 2 - $x0 + $site_width - 1) / $site_width) * $site_width}]
      if {[row_free $y $left [expr {$left + [lindex $row_width 0]}]]
          && [row_free [expr {$y + $row_height}] $left [expr {$left + [lindex $row_width 1]}]]} {
        lappend candidates [list [expr {$left + $group_width / 2}] [expr {$y + $row_height}] $left $y]
      }
    }
  }
}
if {[llength $candidates] == 0} {
  error "spare cells: no free place for a group"
}

# Samples by row pair and by um in x, for the counts below
set sample_index 0
foreach sample $samples {
  lassign $sample x y
  set bin [expr {$y / (2 * $row_height)}]
  set sample_at($bin,[expr {$x / $dbu}]) [list $x $sample_index]
  set sample_y($bin) $y
  set covered($sample_index) 0
  incr sample_index
}
proc samples_near {cx cy {uncovered_only 1}} {
  upvar 1 sample_at sample_at sample_y sample_y covered covered radius radius row_height row_height dbu dbu
  set found {}
  set low [expr {($cy - $radius) / (2 * $row_height) - 1}]
  set high [expr {($cy + $radius) / (2 * $row_height) + 1}]
  for {set bin $low} {$bin <= $high} {incr bin} {
    if {![info exists sample_y($bin)]} {
      continue
    }
    set rest [expr {$radius - abs($sample_y($bin) - $cy)}]
    if {$rest < 0} {
      continue
    }
    for {set column [expr {($cx - $rest) / $dbu}]} {$column <= ($cx + $rest) / $dbu} {incr column} {
      if {[info exists sample_at($bin,$column)]} {
        lassign $sample_at($bin,$column) x index
        if {abs($x - $cx) <= $rest && !($uncovered_only && $covered($index))} {
          lappend found $index
        }
      }
    }
  }
  return $found
}

# COVER
# Diamonds of the cover radius tile the plane when their centres form a
# square lattice turned by 45 degrees, with rows one radius apart and centres
# two radii apart along a row, every other row offset by one radius. Each
# lattice point, inside the core or out, takes the nearest free place within
# one radius, or none.
# The samples that such places leave uncovered, at the edges and in the
# channels between the macros, are then covered greedily: the uncovered
# sample that fewest candidates reach (a corner, the end of a channel) comes
# first, and of the candidates that reach it the one that covers most
# uncovered samples is chosen, ties to the south and then to the west. Groups
# that only cover what others cover too then come out, the last chosen first.
# The lattice is tried at nine offsets of a third of a radius, and the cover
# with fewest groups is kept, the first of equals.
set reach_count [dict create]
foreach candidate $candidates {
  lassign $candidate cx cy
  foreach sample [samples_near $cx $cy] {
    dict incr reach_count $sample
  }
}
set order {}
set index 0
foreach sample $samples {
  lassign $sample x y
  lappend order [list [expr {[dict exists $reach_count $index] ? [dict get $reach_count $index] : 0}] $y $x $index]
  incr index
}
set order [lsort -integer -index 0 [lsort -integer -index 1 [lsort -integer -index 2 $order]]]
if {[lindex $order 0 0] == 0} {
  lassign [lindex $order 0] count y x
  error [format "spare cells: no free place within reach of the row at (%.2f, %.2f) um" \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

proc cover_from {lattice} {
  upvar 1 candidates candidates order order covered covered radius radius \
    sample_at sample_at sample_y sample_y row_height row_height dbu dbu
  foreach index [array names covered] {
    set covered($index) 0
  }
  set chosen {}
  foreach point $lattice {
    lassign $point px py
    set best ""
    set best_distance [expr {$radius + 1}]
    foreach candidate $candidates {
      set distance [expr {abs([lindex $candidate 0] - $px) + abs([lindex $candidate 1] - $py)}]
      if {$distance < $best_distance} {
        set best $candidate
        set best_distance $distance
      }
    }
    if {$best ne "" && [lsearch -exact $chosen $best] < 0} {
      lappend chosen $best
      foreach sample [samples_near [lindex $best 0] [lindex $best 1]] {
        set covered($sample) 1
      }
    }
  }
  foreach entry $order {
    lassign $entry count sample_y_position sample_x index
    if {$covered($index)} {
      continue
    }
    set best ""
    set best_found {}
    foreach candidate $candidates {
      lassign $candidate cx cy
      if {abs($cx - $sample_x) + abs($cy - $sample_y_position) > $radius} {
        continue
      }
      set found [samples_near $cx $cy]
      if {[llength $found] > [llength $best_found]} {
        set best $candidate
        set best_found $found
      }
    }
    foreach sample $best_found {
      set covered($sample) 1
    }
    lappend chosen $best
  }
  # Groups that only cover what others cover too leave, the last chosen first.
  foreach index [array names covered] {
    set covers($index) 0
  }
  foreach group $chosen {
    foreach sample [samples_near [lindex $group 0] [lindex $group 1] 0] {
      incr covers($sample)
    }
  }
  set kept {}
  foreach group [lreverse $chosen] {
    set samples_of_group [samples_near [lindex $group 0] [lindex $group 1] 0]
    set needed 0
    foreach sample $samples_of_group {
      if {$covers($sample) < 2} {
        set needed 1
        break
      }
    }
    if {$needed} {
      lappend kept $group
    } else {
      foreach sample $samples_of_group {
        incr covers($sample) -1
      }
    }
  }
  return [lreverse $kept]
}

set core [$block getCoreArea]
set chosen {}
foreach offset_y {0 1 2} {
  foreach offset_x {0 1 2} {
    set lattice {}
    set y0 [expr {[$core yMin] + $offset_y * $radius / 3}]
    for {set row 0} {$y0 + $row * $radius <= [$core yMax]} {incr row} {
      set x0 [expr {[$core xMin] + $offset_x * $radius / 3 + ($row % 2) * $radius}]
      for {set x $x0} {$x <= [$core xMax]} {incr x [expr {2 * $radius}]} {
        lappend lattice [list $x [expr {$y0 + $row * $radius}]]
      }
    }
    set cover [cover_from $lattice]
    puts "Spare cells: lattice offset ($offset_x, $offset_y) thirds of a radius, [llength $cover] groups"
    if {[llength $chosen] == 0 || [llength $cover] < [llength $chosen]} {
      set chosen $cover
    }
  }
}

# GROUPS
# Each group is named by its centre in um, spare_xXXX_yYY, and its cells by
# kind and number. The tie net is spare_xXXX_yYY_low.
set clock [[$block findBTerm clk] getNet]
set scan_enable [[$block findBTerm scan_en] getNet]
if {$clock eq "NULL" || $scan_enable eq "NULL"} {
  error "spare cells: clk or scan_en has no net"
}
set kept {}
set names [dict create]
foreach group [lsort -integer -index 1 [lsort -integer -index 0 $chosen]] {
  lassign $group cx cy left y
  set prefix [format "spare_x%03d_y%02d" [expr {$cx / $dbu}] [expr {$cy / $dbu}]]
  if {[dict exists $names $prefix]} {
    error "spare cells: two groups named $prefix"
  }
  dict set names $prefix 1
  set low [odb::dbNet_create $block ${prefix}_low]
  foreach entry $spare_layout {
    lassign $entry name master_name level
    set inst [odb::dbInst_create $block [$db findMaster $master_name] ${prefix}_$name]
    set row_y [expr {$y + $level * $row_height}]
    $inst setOrient [dict get $orients $row_y]
    $inst setLocation [expr {$left + [dict get $offsets $name]}] $row_y
    $inst setPlacementStatus FIRM
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {[$iterm isOutputSignal]} {
        if {$name eq "tie"} {
          $iterm connect $low
        }
      } elseif {[$iterm isInputSignal]} {
        # The chain stitch connects a spare flop's scan input.
        switch $pin {
          CLK {$iterm connect $clock}
          SE {$iterm connect $scan_enable}
          SI {}
          default {$iterm connect $low}
        }
      }
    }
    lappend kept $inst
  }
  $low setDoNotTouch 1
}
global_connect

# KEEP
# The spare gates, the tie cells and the tie nets are dont_touch from here on.
# The spare flip-flops are marked once the chains are stitched (scan_stitch.tcl,
# spare_keep.tcl).
set spare_cells 0
foreach inst $kept {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    $inst setDoNotTouch 1
  }
  if {![string match TIE* [[$inst getMaster] getName]]} {
    incr spare_cells
  }
}
set area 0.0
foreach inst $kept {
  set master [$inst getMaster]
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
puts [format "Spare cells: %d groups, %d spare cells and %d tie cells, %.1f um2, reach %.1f um, cover radius %.1f um" \
  [llength $chosen] $spare_cells [llength $chosen] $area [expr {double($reach) / $dbu}] \
  [expr {double($radius) / $dbu}]]
