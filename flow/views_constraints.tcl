source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
# The layout is the ECO's, or the one that VIEW_LAYOUT names (NAME without .odb).
set layout [expr {[info exists ::env(VIEW_LAYOUT)] ? $::env(VIEW_LAYOUT) : "$::env(RESULTS_DIR)/7_eco"}]
read_db $layout.odb

# The mode's constraints are read over the extracted wires at both corners,
# so that the port budgets name the register at the routed mean arrival.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $layout.spef
}
set ::clock_tree_built 1
source $::env(VIEW_SDC)
write_sdc -no_timestamp $::env(VIEWS_DIR)/tile_router_$::env(VIEW_MODE).sdc
