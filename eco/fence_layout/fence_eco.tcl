# FENCE CHANGE, METAL ONLY
# Release 1.3 holds a fence in the input buffer until the router has drained
# (doc/plan.rst, Fence change). This session adds the drain term to the 1.2
# layout with spare gates, routes the touched nets on the change's layers with
# every other wire held, and writes the routed nets for fence_finish.tcl,
# which splices them into the 1.2 DEF.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(FENCE_START).def
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set results $::env(RESULTS_DIR)

source $::env(FLOW_DIR)/fence_patch.tcl

# TIMING BEFORE THE CHANGE
source $::env(FLOW_DIR)/eco_timing.tcl
read_sdc $::env(FENCE_START).sdc
read_parasitics $::env(FENCE_START).spef
set ::clock_tree_built 1
source $::env(FUNC_SDC_FILE)
read_parasitics $::env(FENCE_START).spef

set plan [plan_fence_patch]
set changed_nets [dict get $plan nets]
report_through_nets $changed_nets $results/fence_before.rpt "Before the change (1.2 layout, its extracted wires)"

# NETLIST
apply_fence_patch $plan

# HELD WIRES
# The router moves wires of other nets when it routes a net, whatever their
# wire type. Every net that the patch leaves alone therefore becomes special
# for this session, with its shapes as special wires, so that the router sees
# them as fixed. Only the splice carries this session's result back.
set held 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $changed_nets [$net getName]]} {
    continue
  }
  set wire [$net getWire]
  $net setSpecial
  incr held
  if {$wire eq "NULL"} {
    continue
  }
  set special [odb::dbSWire_create $net ROUTED]
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      lassign [$shape getViaXY] x y
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      odb::dbSBox_create $special $via $x $y NONE
    } else {
      set box [$shape getBox]
      odb::dbSBox_create $special [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
    }
  }
  odb::dbWire_destroy $wire
}
puts "Fence change: $held nets held as special wiring, [dict size $changed_nets] nets to route"

# ROUTING ON THE PLAN'S LAYERS
set_thread_count $::env(NUM_CORES)
set_global_routing_layer_adjustment $::env(FENCE_LAYERS) 0.25
set_routing_layers -signal $::env(FENCE_LAYERS)
global_route -congestion_report_file $::env(REPORTS_DIR)/fence_congestion.rpt -verbose
lassign [split $::env(FENCE_LAYERS) -] bottom top
detailed_route -bottom_routing_layer $bottom -top_routing_layer $top \
  -output_drc $::env(REPORTS_DIR)/fence_route_drc.rpt -verbose 1
set violations $::env(REPORTS_DIR)/fence_route_drc.rpt
if {[file exists $violations] && [file size $violations] > 0} {
  error "fence change: the router left violations, $violations"
}

# RESULTS
# The routed nets, the nets that the change touched and the spares it used
set stream [open $results/fence_nets.txt w]
puts $stream [join [lsort [dict keys $changed_nets]] \n]
close $stream
set stream [open $results/fence_used.txt w]
puts $stream [join [lsort [lmap gate [dict get $plan gates] {[lindex $gate 0] getName}]] \n]
close $stream
write_def $results/fence_routed_nets.def
