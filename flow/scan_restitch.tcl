set block [ord::get_db_block]
set chain_count 16

# CHAINS BY CLOCK LEAF
# The chains of global placement follow the flops' places alone, so about a
# third of their links joined flops on different leaves of the tree, and each
# of those needed hold buffers in shift. With the tree built, the flops are
# stitched leaf by leaf. Leaves are sorted by their centre from west to east
# and the list is cut into 16 chains of equal count. Each chain runs north
# through the leaves of its west half and back south through those of its
# east half, so both ends stay near its pins on the south edge.
proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set leaves [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set leaf [[$inst findITerm CLK] getNet]
  if {$leaf eq "NULL"} {
    error "scan restitch: [$inst getName] has no clock"
  }
  dict lappend leaves [$leaf getName] [list $inst {*}[centre $inst]]
}

set leaf_centres [dict create]
dict for {leaf members} $leaves {
  set x 0
  set y 0
  foreach member $members {
    incr x [lindex $member 1]
    incr y [lindex $member 2]
  }
  set count [llength $members]
  dict set leaf_centres $leaf [list [expr {$x / $count}] [expr {$y / $count}]]
}

set flops {}
foreach leaf [lsort -command {apply {{a b} {
  upvar 1 leaf_centres centres
  set difference [expr {[lindex [dict get $centres $a] 0] - [lindex [dict get $centres $b] 0]}]
  expr {$difference < 0 ? -1 : ($difference > 0 ? 1 : [string compare $a $b])}
}}} [dict keys $leaves]] {
  foreach member [lsort -integer -index 2 [dict get $leaves $leaf]] {
    lappend flops [list $leaf {*}$member]
  }
}
set flop_count [llength $flops]

# Greedy nearest-neighbour order of one leaf's flops from a starting point
proc leaf_order {members x y} {
  set order {}
  while {[llength $members] > 0} {
    set best 0
    set best_distance -1
    set index 0
    foreach member $members {
      set distance [expr {abs([lindex $member 2] - $x) + abs([lindex $member 3] - $y)}]
      if {$best_distance < 0 || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set next [lindex $members $best]
    lappend order $next
    set members [lreplace $members $best $best]
    set x [lindex $next 2]
    set y [lindex $next 3]
  }
  return $order
}

# Removes a buffer or inverter that drives nothing any more, and then its
# driver in turn, so that no repair cell is left on a cut-off branch. A spare
# cell drives nothing by design and is dont_touch (spare_cells.tcl): it stays.
proc remove_unloaded {net} {
  if {[llength [$net getBTerms]] > 0} {
    return 0
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      return 0
    }
  }
  if {$driver eq "" || [$driver isDoNotTouch] || ![regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]]} {
    return 0
  }
  set input [[$driver findITerm A] getNet]
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
  expr {1 + ($input eq "NULL" ? 0 : [remove_unloaded $input])}
}

set scan_enable [[$block findBTerm scan_en] getNet]
set old_nets [dict create]
set cross_links 0
set total_length 0

for {set chain 0} {$chain < $chain_count} {incr chain} {
  set first [expr {$chain * $flop_count / $chain_count}]
  set last [expr {($chain + 1) * $flop_count / $chain_count - 1}]
  set members [lrange $flops $first $last]

  # West and east halves by leaf centre
  set chain_leaves [dict create]
  foreach member $members {
    dict lappend chain_leaves [lindex $member 0] $member
  }
  set xs [lsort -integer [lmap leaf [dict keys $chain_leaves] {lindex [dict get $leaf_centres $leaf] 0}]]
  set middle [lindex $xs [expr {[llength $xs] / 2}]]
  set west {}
  set east {}
  dict for {leaf leaf_members} $chain_leaves {
    lassign [dict get $leaf_centres $leaf] x y
    if {$x < $middle} {
      lappend west [list $leaf $y]
    } else {
      lappend east [list $leaf $y]
    }
  }
  set leaf_sequence [concat [lsort -integer -index 1 $west] [lsort -integer -decreasing -index 1 $east]]

  # The chain starts behind the port's input buffer, which stays.
  set input_port [$block findBTerm "scan_in\[$chain\]"]
  set previous [$input_port getNet]
  if {$previous eq "NULL"} {
    error "scan restitch: scan_in\[$chain\] is not connected"
  }
  foreach iterm [$previous getITerms] {
    set buffer [$iterm getInst]
    if {[string match input* [$buffer getName]] && [string match BUF* [[$buffer getMaster] getName]]} {
      set previous [[$buffer findITerm Y] getNet]
    }
  }
  set pin_box [$input_port getBBox]
  set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]

  set length 0
  set previous_leaf ""
  foreach entry $leaf_sequence {
    set leaf [lindex $entry 0]
    foreach member [leaf_order [dict get $chain_leaves $leaf] $x $y] {
      lassign $member leaf inst flop_x flop_y
      set scan_input [$inst findITerm SI]
      set old [$scan_input getNet]
      if {$old ne "NULL" && $old ne $previous} {
        dict set old_nets [$old getName] $old
      }
      $scan_input disconnect
      $scan_input connect $previous
      if {$previous_leaf ne "" && $previous_leaf ne $leaf} {
        incr cross_links
      }
      set previous_leaf $leaf
      set output [$inst findITerm QN]
      set previous [$output getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "[$inst getName]_scan"]
        $output connect $previous
      }
      incr length [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
      set x $flop_x
      set y $flop_y
    }
  }

  # Tail to the scan output gate, which moves beside the last flop
  set gate [$block findInst "scan_out_gate_$chain"]
  if {$gate eq "NULL"} {
    error "scan restitch: no scan_out_gate_$chain"
  }
  set gate_input [$gate findITerm A]
  set old [$gate_input getNet]
  if {$old ne "NULL" && $old ne $previous} {
    dict set old_nets [$old getName] $old
  }
  $gate_input disconnect
  $gate_input connect $previous
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED

  set total_length [expr {$total_length + $length}]
  puts [format "Scan chain %2d: %d flops, %.0f um" $chain [llength $members] \
    [expr {double($length) / [$block getDbUnitsPerMicron]}]]
}

# CUT-OFF BRANCHES
set removed 0
foreach name [dict keys $old_nets] {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    incr removed [remove_unloaded $net]
  }
}
global_connect
detailed_placement
puts [format "Scan chains: %d flops on %d leaves in %d chains, %d links between leaves, %.0f um in all, %d cells removed" \
  $flop_count [dict size $leaves] $chain_count $cross_links \
  [expr {double($total_length) / [$block getDbUnitsPerMicron]}] $removed]
