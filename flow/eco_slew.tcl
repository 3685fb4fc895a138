source $::env(SCRIPTS_DIR)/load.tcl
load_design 7_eco_routed.odb 7_eco_routed.sdc
set block [ord::get_db_block]
set results $::env(RESULTS_DIR)

# SLEW ON THE ROUTED WIRES
# The ECO's repair and its Vt recovery judge slew on the wires of the routed
# layout that they start from, but detailed routing may take other tracks for
# nets near the ones it routes again, and a net can come out heavier. Each
# pin over the limit on the extracted wires gets the LVT twin of the cell that
# drives it: the twins share footprint and pins, so no wire changes and the
# extraction stays valid. A driver without an LVT twin, or a pin still over
# the limit after three rounds, stops the flow.
source $::env(FLOW_DIR)/eco_timing.tcl
read_parasitics $results/7_eco.spef
set ::clock_tree_built 1
source $::env(FUNC_SDC_FILE)
read_parasitics $results/7_eco.spef

set swapped {}
for {set round 1} {$round <= 3} {incr round} {
  set pins [slew_violators]
  if {[llength $pins] == 0} {
    break
  }
  set drivers {}
  foreach name $pins {
    set pin [get_pins -quiet $name]
    if {[llength $pin] == 0} {
      set pin [get_ports -quiet $name]
    }
    if {[llength $pin] != 1} {
      error "ECO: slew violation on $name, which names no single pin"
    }
    set found 0
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
      lappend drivers [sta::sta_to_db_inst [get_cells -of_objects $driver]]
      incr found
    }
    if {$found != 1} {
      error "ECO: the net of $name has $found drivers"
    }
  }
  foreach inst [lsort -unique $drivers] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {![regsub {_ASAP7_75t_R$} $master {_ASAP7_75t_L} twin] || [[ord::get_db] findMaster $twin] eq "NULL"} {
      error "ECO: $name ($master) drives a net over the slew limit and has no LVT twin"
    }
    replace_cell $inst $twin
    lappend swapped "$name $master"
  }
}
if {[llength [slew_violators]] > 0} {
  error "ECO: pins over the slew limit after three rounds: [slew_violators]"
}
puts "ECO slew: [llength $swapped] drivers to LVT on the routed wires: $swapped"

# RESULTS
write_db $results/7_eco.odb
write_def $results/7_eco.def
write_verilog -remove_cells [find_physical_only_masters] $results/7_eco.v
write_sdc -no_timestamp $results/7_eco.sdc
source $::env(FLOW_DIR)/spare_keep.tcl
write_keep_list $results/7_eco.keep
report_corners "After the ECO"

# CLOCK LAYERS
source $::env(FLOW_DIR)/clock_report.tcl
