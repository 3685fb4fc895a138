source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
# The layout is the ECO's, or the one that VIEW_LAYOUT names (NAME without .odb).
set layout [expr {[info exists ::env(VIEW_LAYOUT)] ? $::env(VIEW_LAYOUT) : "$::env(RESULTS_DIR)/7_eco"}]
read_db $layout.odb
set corner $::env(CORNERS)
set mode $::env(VIEW_MODE)
set views $::env(VIEWS_DIR)
if {[info exists ::env(VIEWS_TIMING_TCL)]} {
  source $::env(VIEWS_TIMING_TCL)
}

# The functional models keep the names of release 1.0, and the other modes
# carry theirs (tile_router_shift_slow), so that a top can load both.
if {$mode eq "func"} {
  set name tile_router_$corner
} else {
  set name tile_router_${mode}_$corner
}

# PARASITICS
# The functional sessions write the hand-off's parasitics. The shift sessions
# extract the same wires into a file of their own, so that the two sessions
# of a corner can run side by side.
extract_parasitics -ext_model_file $::env(RCX_RULES)
if {$mode eq "func"} {
  set spef $views/tile_router_$corner.spef
} else {
  set spef $::env(OBJECTS_DIR)/$name.spef
}
write_spef $spef

# CONSTRAINTS WITHOUT DRIVING CELLS
# The port drivers belong to the top, and the written constraints name the
# slow library for them, which a fast session does not load. The model is
# made from a copy without those lines.
set stream [open $views/tile_router_$mode.sdc]
set lines [split [read -nonewline $stream] \n]
close $stream
set model_sdc $::env(OBJECTS_DIR)/${name}_model.sdc
set stream [open $model_sdc w]
puts $stream [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\s}] \n]
close $stream
read_sdc $model_sdc
read_spef $spef

# TIMING MODEL
set model $views/$name.lib
write_timing_model -library_name $name -cell_name tile_router $model

# CLOCK-TO-OUTPUT DERATES
# The router writes the port checks with the derates applied but its
# clock-to-output arcs and clock tree delays without them (ratio 1.092 late
# and 0.95 early against flat timing). Those paths run through cells and nets
# under the global derates only, so the written delays are scaled: late
# values by the late factor, and the early ones, which stand in the groups
# with an sdf_cond, by the early factor. Transitions take no derate.
foreach bound {late early} {
  set matches [regexp -all -inline -line "^set_timing_derate -$bound (\\S+)\$" [join $lines \n]]
  if {[llength $matches] != 2} {
    error "views: [expr {[llength $matches] / 2}] global $bound derates in the constraints, not one"
  }
  set derate($bound) [lindex $matches 1]
}
set stream [open $model]
set text [split [read -nonewline $stream] \n]
close $stream
set scaled {}
set timing_type ""
set early_group 0
set scale_values 0
set arcs 0
foreach line $text {
  if {[regexp {^\s*timing\(\) \{} $line]} {
    set timing_type ""
    set early_group 0
  }
  regexp {^\s*timing_type : (\S+);} $line -> timing_type
  if {[regexp {^\s*sdf_cond : } $line]} {
    set early_group 1
  }
  if {[regexp {^\s*cell_(rise|fall)\(} $line]} {
    switch $timing_type {
      rising_edge - falling_edge {
        set factor [expr {$early_group ? $derate(early) : $derate(late)}]
      }
      max_clock_tree_path {set factor $derate(late)}
      min_clock_tree_path {set factor $derate(early)}
      default {set factor ""}
    }
    set scale_values [expr {$factor ne ""}]
    incr arcs $scale_values
  } elseif {[regexp {^\s*\}} $line]} {
    set scale_values 0
  } elseif {$scale_values && [regexp {^(\s*(?:values\()?")([^"]*)(".*)$} $line -> before numbers after]} {
    set numbers [lmap value [split $numbers ,] {format %.3f [expr {$value * $factor}]}]
    set line "$before[join $numbers ,]$after"
  }
  lappend scaled $line
}
if {$arcs == 0} {
  error "views: no clock-to-output delay found in $model"
}
set stream [open $model w]
puts $stream [join $scaled \n]
close $stream
puts "Views: $arcs delay tables of $model scaled by $derate(late) late and $derate(early) early"
