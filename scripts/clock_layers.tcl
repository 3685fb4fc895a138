read_db $::env(ODB_FILE)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# CLOCK LAYER RANGE
if {[info exists ::env(CLOCK_LAYERS)]} {
  set range $::env(CLOCK_LAYERS)
} else {
  set stream [open $::env(GRADE_SCRIPT)]
  set grade [read $stream]
  close $stream
  if {![regexp {set\s+::clock_trunk_layers\s+(\S+)} $grade -> range]} {
    puts "CLOCK LAYERS FAIL: no clock layer range in $::env(GRADE_SCRIPT)"
    exit 1
  }
}
lassign [split $range -] lowest highest
set lowest_level [[$tech findLayer $lowest] getRoutingLevel]
set highest_level [[$tech findLayer $highest] getRoutingLevel]

# Wires, patches and vias outside the range count as pin access when they lie
# inside a pin's bounding box grown by this margin on every side. A via stack
# with its landing jogs stays within about 0.7 um of its pin, while a trunk
# run on the signal layers spans tens of microns.
set allowance_um 1.0
set allowance [expr {round($allowance_um * $dbu)}]

# CLOCK NETS
# The tree is followed from the clk port through buffers, inverters and clock
# gates. A net that drives any of them is above the leaf level.
proc tree_output {inst} {
  set master [[$inst getMaster] getName]
  if {[regexp {^(BUF|INV|CKINV)} $master]} {
    return Y
  }
  if {[regexp {^ICG} $master]} {
    return GCLK
  }
  return ""
}

set port [$block findBTerm clk]
if {$port eq "NULL" || [$port getNet] eq "NULL"} {
  puts "CLOCK LAYERS FAIL: no clk port or net"
  exit 1
}
set pending [list [$port getNet]]
set seen [dict create]
set above {}
set leaf_count 0
set mixed_count 0
while {[llength $pending] > 0} {
  set pending [lassign $pending net]
  if {[dict exists $seen [$net getName]]} {
    continue
  }
  dict set seen [$net getName] 1
  set tree_loads 0
  set sink_loads 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set output [tree_output $inst]
    if {$output eq ""} {
      incr sink_loads
      continue
    }
    incr tree_loads
    set next [[$inst findITerm $output] getNet]
    if {$next ne "NULL"} {
      lappend pending $next
    }
  }
  if {$tree_loads > 0} {
    lappend above $net
    if {$sink_loads > 0} {
      incr mixed_count
    }
  } else {
    incr leaf_count
  }
}

# WIRE SHAPES
# Returns how far, in database units, the points lie outside the box.
proc distance_outside {box points} {
  lassign $box x_min y_min x_max y_max
  set distance 0
  foreach {x y} $points {
    set distance [expr {max($distance, $x_min - $x, $x - $x_max, $y_min - $y, $y - $y_max)}]
  }
  return $distance
}

# Returns each wire segment, patch and via of the net as
# {kind layer length points}, with the via named by its lower layer. A branch
# that starts at a junction or a short stops the check, because its first
# point is not read here.
proc wire_shapes {net} {
  set decoder [odb::dbWireDecoder]
  $decoder begin [$net getWire]
  set shapes {}
  set started 0
  while {[set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
    if {$opcode == $::odb::dbWireDecoder_PATH} {
      set started 0
    } elseif {$opcode in [list $::odb::dbWireDecoder_POINT $::odb::dbWireDecoder_POINT_EXT]} {
      lassign [$decoder getPoint] x y
      if {$started} {
        set length [expr {abs($x - $last_x) + abs($y - $last_y)}]
        lappend shapes [list wire [$decoder getLayer] $length [list $last_x $last_y $x $y]]
      }
      set last_x $x
      set last_y $y
      set started 1
    } elseif {$opcode == $::odb::dbWireDecoder_TECH_VIA} {
      set layer [[$decoder getTechVia] getBottomLayer]
      lappend shapes [list via $layer 0 [list $last_x $last_y]]
    } elseif {$opcode == $::odb::dbWireDecoder_VIA} {
      set layer [[$decoder getVia] getBottomLayer]
      lappend shapes [list via $layer 0 [list $last_x $last_y]]
    } elseif {$opcode == $::odb::dbWireDecoder_RECT} {
      lassign [$decoder getRect] left bottom right top
      lappend shapes [list patch [$decoder getLayer] 0 [list [expr {$last_x + $left}] \
        [expr {$last_y + $bottom}] [expr {$last_x + $right}] [expr {$last_y + $top}]]]
    } elseif {$opcode in [list $::odb::dbWireDecoder_JUNCTION $::odb::dbWireDecoder_SHORT \
        $::odb::dbWireDecoder_VWIRE]} {
      error "wire of [$net getName] has a branch of a kind this check does not read"
    }
  }
  return $shapes
}

# REPORT
puts "# Clock nets above the leaf level: nets of the clk tree that drive a buffer, inverter or clock gate."
puts "# Each must use $range. Wire, patches and vias off that range count as pin access only inside"
puts "# the bounding box of one of the net's pins grown by $allowance_um um."
puts "# off: length of wire off the range. far: distance of the farthest off-range shape from its pin box."
puts [format "%-48s %-24s %5s %8s %8s %-6s %s" net driver loads "off (um)" "far (um)" result \
  "wire by layer (um)"]

set failures 0
set access_shapes 0
set access_nets 0
set access_length 0
foreach net $above {
  set name [$net getName]
  set driver ""
  set boxes {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [[[$iterm getInst] getMaster] getName]
    }
    set box [$iterm getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  foreach bterm [$net getBTerms] {
    set driver "port [$bterm getName]"
    set box [$bterm getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set loads [expr {[llength $boxes] - 1}]

  if {[$net getWire] eq "NULL" || [[$net getWire] isGlobalWire]} {
    puts [format "%-48s %-24s %5d %8s %8s %-6s %s" $name $driver $loads - - FAIL "not routed"]
    incr failures
    continue
  }

  if {[catch {wire_shapes $net} shapes]} {
    puts [format "%-48s %-24s %5d %8s %8s %-6s %s" $name $driver $loads - - FAIL $shapes]
    incr failures
    continue
  }

  set by_layer [dict create]
  set outside_length 0
  set farthest 0
  set net_access 0
  foreach shape $shapes {
    lassign $shape kind layer length points
    dict incr by_layer [$layer getName] $length
    set level [$layer getRoutingLevel]
    if {$kind ne "via" && $level >= $lowest_level && $level <= $highest_level} {
      continue
    }
    if {$kind eq "via" && $level >= $lowest_level && $level < $highest_level} {
      continue
    }
    incr outside_length $length
    set nearest ""
    foreach box $boxes {
      set distance [distance_outside $box $points]
      if {$nearest eq "" || $distance < $nearest} {
        set nearest $distance
      }
    }
    set farthest [expr {max($farthest, $nearest)}]
    if {$nearest <= $allowance} {
      incr net_access
    }
  }

  set layers {}
  foreach layer [lsort [dict keys $by_layer]] {
    if {[dict get $by_layer $layer] > 0} {
      lappend layers [format "%s %.2f" $layer [expr {double([dict get $by_layer $layer]) / $dbu}]]
    }
  }
  set result ok
  if {$farthest > $allowance} {
    set result FAIL
    incr failures
  } elseif {$net_access > 0} {
    incr access_nets
    incr access_shapes $net_access
    incr access_length $outside_length
  }
  puts [format "%-48s %-24s %5d %8.2f %8.2f %-6s %s" $name $driver $loads \
    [expr {double($outside_length) / $dbu}] [expr {double($farthest) / $dbu}] $result [join $layers ", "]]
}

puts [format "Clock nets: %d above the leaf level (%d of them also drive registers), %d leaf nets" \
  [llength $above] $mixed_count $leaf_count]
puts [format "Pin access: %d wire segments, patches and vias off %s on %d nets, %.2f um of wire" \
  $access_shapes $range $access_nets [expr {double($access_length) / $dbu}]]
if {[llength $above] == 0} {
  puts "CLOCK LAYERS FAIL: no clock net above the leaf level found from clk"
  exit 1
}
if {$failures > 0} {
  puts "CLOCK LAYERS FAIL: $failures of [llength $above] nets leave $range beyond pin access"
  exit 1
}
puts "CLOCK LAYERS PASS"
