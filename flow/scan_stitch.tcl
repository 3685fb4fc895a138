set block [ord::get_db_block]
set chain_count 16

# FIRST PLACEMENT
# All pins are fixed, so the flow skips this step's own placement. The chains
# are stitched from a quick one and the next step places the design afresh.
global_placement -density $::env(PLACE_DENSITY)

# CHAINS BY LOCATION
# The flops are cut into 16 strips of equal count from west to east. Each
# chain runs north up the west half of its strip and back down the east half,
# so both ends lie near its pins on the south edge.
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    lappend flops [list $inst $x $y]
  }
}
set flops [lsort -integer -index 1 $flops]
set flop_count [llength $flops]
if {$flop_count < $chain_count} {
  error "scan stitch: only $flop_count scan flops"
}

# Removes a net that nothing reads any more, with the buffers and tie cells
# that drove it.
proc remove_constant {net} {
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      return
    }
  }
  foreach iterm [$net getITerms] {
    set driver [$iterm getInst]
    set master [[$driver getMaster] getName]
    if {[string match BUF* $master]} {
      set input [[$driver findITerm A] getNet]
      odb::dbInst_destroy $driver
      remove_constant $input
    } elseif {[string match TIE* $master]} {
      odb::dbInst_destroy $driver
    } else {
      error "scan stitch: [$driver getName] ($master) drives a scan output"
    }
  }
  odb::dbNet_destroy $net
}

set scan_enable [[$block findBTerm scan_en] getNet]
set and_master [[ord::get_db] findMaster AND2x2_ASAP7_75t_L]
set total_length 0

for {set chain 0} {$chain < $chain_count} {incr chain} {
  set first [expr {$chain * $flop_count / $chain_count}]
  set last [expr {($chain + 1) * $flop_count / $chain_count - 1}]
  set strip [lrange $flops $first $last]
  set middle [lindex $strip [expr {[llength $strip] / 2}] 1]
  set west_half {}
  set east_half {}
  foreach flop $strip {
    if {[lindex $flop 1] < $middle} {
      lappend west_half $flop
    } else {
      lappend east_half $flop
    }
  }
  set order [concat [lsort -integer -index 2 $west_half] [lsort -integer -decreasing -index 2 $east_half]]

  # Scan input to the head
  set input_port [$block findBTerm "scan_in\[$chain\]"]
  set previous [$input_port getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
    $input_port connect $previous
  }

  # QN of each flop to SI of the next
  set length 0
  lassign [lindex $order 0] inst last_x last_y
  foreach flop $order {
    lassign $flop inst x y
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set output [$inst findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName]_scan"]
      $output connect $previous
    }
    incr length [expr {abs($x - $last_x) + abs($y - $last_y)}]
    set last_x $x
    set last_y $y
  }

  # Tail through an AND2 with scan_en to the scan output, in place of the
  # constant that synthesis gave the port
  set output_port [$block findBTerm "scan_out\[$chain\]"]
  set constant [$output_port getNet]
  if {$constant ne "NULL"} {
    $output_port disconnect
    remove_constant $constant
  }
  set output_net [odb::dbNet_create $block "scan_chain_${chain}_out"]
  $output_port connect $output_net
  set gate [odb::dbInst_create $block $and_master "scan_out_gate_$chain"]
  $gate setLocation $last_x $last_y
  $gate setPlacementStatus PLACED
  [$gate findITerm A] connect $previous
  [$gate findITerm B] connect $scan_enable
  [$gate findITerm Y] connect $output_net

  set total_length [expr {$total_length + $length}]
  puts [format "Scan chain %2d: %d flops, %.0f um" $chain [llength $order] \
    [expr {double($length) / [$block getDbUnitsPerMicron]}]]
}
global_connect

# The spare flip-flops are in the chains now and take their mark.
source $::env(FLOW_DIR)/spare_keep.tcl
mark_spare_flops 1
puts [format "Scan chains: %d flops in %d chains, %.0f um in all" $flop_count $chain_count \
  [expr {double($total_length) / [$block getDbUnitsPerMicron]}]]
