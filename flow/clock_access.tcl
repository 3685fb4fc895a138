# CLOCK WIRES OFF THE CLOCK LAYERS, FAR FROM THEIR PINS
# A clock net above the leaf level may leave the clock layers only to reach a
# pin. Its wire segments, patches and vias off those layers count as pin
# access while every point of them lies within the allowance of the bounding
# box of one of the net's pins. Returns, for each net with a shape beyond
# that, the net, the instance whose pin lies nearest to the farthest shape,
# and that distance in um. A port counts as a pin, with no instance.
source $::env(FLOW_DIR)/clock_nets.tcl

proc clock_access_misses {allowance_um} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set allowance [expr {round($allowance_um * $dbu)}]
  lassign [split $::clock_trunk_layers -] lowest highest
  set lowest_level [[[ord::get_db_tech] findLayer $lowest] getRoutingLevel]
  set highest_level [[[ord::get_db_tech] findLayer $highest] getRoutingLevel]

  set misses {}
  foreach net [clock_nets_above_leaf] {
    if {[$net getWire] eq "NULL"} {
      error "clock access: [$net getName] has no routed wire"
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set box [$iterm getBBox]
      lappend pins [list [[$iterm getInst] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      lappend pins [list "" [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }

    # Points of each shape off the clock layers
    set decoder [odb::dbWireDecoder]
    $decoder begin [$net getWire]
    set off {}
    set started 0
    while {[set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
      if {$opcode == $::odb::dbWireDecoder_PATH} {
        set started 0
      } elseif {$opcode in [list $::odb::dbWireDecoder_POINT $::odb::dbWireDecoder_POINT_EXT]} {
        lassign [$decoder getPoint] x y
        set level [[$decoder getLayer] getRoutingLevel]
        if {$started && ($level < $lowest_level || $level > $highest_level)} {
          lappend off [list $last_x $last_y $x $y]
        }
        set last_x $x
        set last_y $y
        set started 1
      } elseif {$opcode in [list $::odb::dbWireDecoder_TECH_VIA $::odb::dbWireDecoder_VIA]} {
        if {$opcode == $::odb::dbWireDecoder_TECH_VIA} {
          set level [[[$decoder getTechVia] getBottomLayer] getRoutingLevel]
        } else {
          set level [[[$decoder getVia] getBottomLayer] getRoutingLevel]
        }
        if {$level < $lowest_level || $level >= $highest_level} {
          lappend off [list $last_x $last_y]
        }
      } elseif {$opcode == $::odb::dbWireDecoder_RECT} {
        set level [[$decoder getLayer] getRoutingLevel]
        if {$level < $lowest_level || $level > $highest_level} {
          lassign [$decoder getRect] left bottom right top
          lappend off [list [expr {$last_x + $left}] [expr {$last_y + $bottom}] \
            [expr {$last_x + $right}] [expr {$last_y + $top}]]
        }
      } elseif {$opcode in [list $::odb::dbWireDecoder_JUNCTION $::odb::dbWireDecoder_SHORT \
          $::odb::dbWireDecoder_VWIRE]} {
        error "clock access: the wire of [$net getName] has a branch of a kind not read here"
      }
    }

    # Distance of each shape from its nearest pin box
    set farthest 0
    set farthest_inst ""
    foreach points $off {
      set nearest ""
      foreach pin $pins {
        lassign $pin inst x_min y_min x_max y_max
        set distance 0
        foreach {x y} $points {
          set distance [expr {max($distance, $x_min - $x, $x - $x_max, $y_min - $y, $y - $y_max)}]
        }
        if {$nearest eq "" || $distance < $nearest} {
          set nearest $distance
          set nearest_inst $inst
        }
      }
      if {$nearest > $farthest} {
        set farthest $nearest
        set farthest_inst $nearest_inst
      }
    }
    if {$farthest > $allowance} {
      lappend misses [list [$net getName] $farthest_inst [expr {double($farthest) / $dbu}]]
    }
  }
  return $misses
}
