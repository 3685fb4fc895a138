source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set block [ord::get_db_block]
set results $::env(RESULTS_DIR)

# CONSTRAINTS AND PARASITICS
source $::env(FLOW_DIR)/eco_timing.tcl
read_parasitics $results/6_final.spef
set ::clock_tree_built 1
source $::env(FUNC_SDC_FILE)
read_parasitics $results/6_final.spef

file delete $::env(REPORTS_DIR)/7_eco.rpt
report_corners "Before the ECO"

# SNAPSHOT
# Footprint and place of every cell, and the pins of every net. A cell that
# changes only its threshold voltage keeps its footprint and its wires.
proc cell_state {inst} {
  list [regsub {_ASAP7_75t_[RLS]$} [[$inst getMaster] getName] {}] [$inst getLocation]
}
proc net_pins {net} {
  lsort [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]
}
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [cell_state $inst]
}
set nets_before [dict create]
foreach net [$block getNets] {
  dict set nets_before [$net getName] [net_pins $net]
}

# ROUTING SETTINGS
# The flow's routing settings and its global route hook, which holds the
# clock nets above the leaf level to their layers.
source $::env(FASTROUTE_TCL)
source_step_tcl PRE GLOBAL_ROUTE

remove_fillers
global_route -start_incremental

# SLEW AND LOAD
# The repair leaves a net under case analysis with all its loads, so the
# scan_en tree is repaired with the case analysis lifted.
# ECO_SLEW_MARGIN (percent) keeps the repair that far inside the slew limit
# where a grade sets it: sign-off's extraction can read a net's slew up to
# 0.7% above this session's (run g1100-1).
if {[info exists ::env(ECO_SLEW_MARGIN)]} {
  set ::env(SLEW_MARGIN) $::env(ECO_SLEW_MARGIN)
}
unset_case_analysis [get_ports scan_en]
repair_design_helper
set_case_analysis 0 [get_ports scan_en]

# SETUP AND HOLD
# ECO_HOLD_ARGS holds the router's options that keep hold repair to the
# endpoints that miss the margin.
repair_timing_helper -setup
source $::env(FLOW_DIR)/hold_repair.tcl
repair_hold {*}$::env(ECO_HOLD_ARGS)

# LEAKAGE
# As for the repair, the case analysis is lifted so that the scan_en tree is
# held to the slew limit too.
source $::env(FLOW_DIR)/buffer_recovery.tcl
source $::env(FLOW_DIR)/vt_recovery.tcl
unset_case_analysis [get_ports scan_en]
recover_vt $::env(SETUP_SLACK_MARGIN) $::env(VT_RECOVERY_SLEW)
set_case_analysis 0 [get_ports scan_en]

# LEGALIZE NEW AND CHANGED CELLS
# Cells that the repair left as they were are locked, so that their wires
# stay valid.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq [cell_state $inst]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# TOUCHED NETS
# A net that is new, that changed its pins, or that reaches a new, resized or
# moved cell loses its wires and is routed again.
set changed [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne [cell_state $inst]} {
    dict set changed $name 1
  }
}
set touched 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$net getName]
  set pins [net_pins $net]
  set redo [expr {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins}]
  foreach pin $pins {
    if {[dict exists $changed [lindex $pin 0]]} {
      set redo 1
    }
  }
  if {$redo} {
    incr touched
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
puts "ECO: [dict size $changed] new or changed cells, $touched nets to route again"

# ROUTING
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/7_eco_congestion.rpt
detailed_route -output_drc $::env(REPORTS_DIR)/7_eco_route_drc.rpt -verbose 1
if {![design_is_routed]} {
  error "ECO: nets are left unrouted"
}

# CLOCK WIRES NEAR THEIR PINS
# The router may change tracks on the signal layers a micron or more before a
# clock gate or buffer pin, where the specification allows clock nets above
# the leaf level off the clock layers only for pin access. The project's
# clock layer check counts a shape as pin access within 1.0 um of a pin's
# box. Each cell whose pin lies nearest to a shape beyond that moves by a
# row, up or down, and its nets are routed again. A pin that lies between two
# via stacks of the M9 straps, which stand 2.7 um apart in columns over every
# row, keeps the same access in every row, so the last two rounds move the
# cell by half that spacing along its row, east and then west. The flow stops
# after five rounds.
source $::env(FLOW_DIR)/clock_access.tcl
# Each offset counts from the place that the cell had before its first move.
set ::clock_access_origins [dict create]
proc move_by {inst offset} {
  lassign $offset rows dx_um
  set block [ord::get_db_block]
  set height [[[lindex [$block getRows] 0] getSite] getHeight]
  set dx [expr {round($dx_um * [$block getDbUnitsPerMicron])}]
  if {![dict exists $::clock_access_origins [$inst getName]]} {
    dict set ::clock_access_origins [$inst getName] [$inst getLocation]
  }
  lassign [dict get $::clock_access_origins [$inst getName]] x y
  set locked {}
  foreach other [$block getInsts] {
    if {$other ne $inst && [$other getPlacementStatus] eq "PLACED"} {
      $other setPlacementStatus LOCKED
      lappend locked $other
    }
  }
  $inst setLocation [expr {$x + $dx}] [expr {$y + $rows * $height}]
  detailed_placement
  foreach other $locked {
    $other setPlacementStatus PLACED
  }
  return [expr {[$inst getLocation] ne [list $x $y]}]
}
# Rows, and um along the row
set offsets {{1 0} {-1 0} {2 0} {0 1.35} {0 -1.35}}
for {set round 0} {$round <= [llength $offsets]} {incr round} {
  set misses [clock_access_misses 1.0]
  if {[llength $misses] == 0} {
    break
  }
  if {$round == [llength $offsets]} {
    error "ECO: clock wires off the clock layers beyond pin access after $round rounds: $misses"
  }
  global_route -start_incremental
  set nets {}
  foreach miss $misses {
    lassign $miss net_name inst_name distance
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      error "ECO: the clock wire of $net_name leaves the clock layers $distance um from a port"
    }
    # The round's offset first, then the others, since the placer may put the
    # cell back where it was when the row is full
    set moved ""
    foreach offset [concat [lrange $offsets $round end] [lrange $offsets 0 [expr {$round - 1}]]] {
      if {[move_by $inst $offset]} {
        set moved $offset
        break
      }
    }
    if {$moved eq ""} {
      error "ECO: $inst_name could not be moved for the clock wire of $net_name"
    }
    puts [format "ECO clock access: %s %.2f um from the pin of %s, which moves by %d rows and %.2f um" \
      $net_name $distance $inst_name {*}$moved]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set nets [$net getName] $net
      }
    }
  }
  dict for {name net} $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS_DIR)/7_eco_route_drc.rpt -verbose 1
  if {![design_is_routed]} {
    error "ECO: nets are left unrouted"
  }
}

# FILL
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# RESULTS
# The routed database is written ahead of extraction, which drops the
# router's patches. The slew session (eco_slew.tcl) reads it with these
# parasitics and writes the ECO's results.
write_db $results/7_eco_routed.odb
write_sdc -no_timestamp $results/7_eco_routed.sdc
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $results/7_eco.spef
