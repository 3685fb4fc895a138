# FENCE CHANGE RESULTS
# The 1.2 DEF with the routed nets of fence_eco.tcl in place of its own
# entries for those nets. Every other line of the 1.2 DEF passes as it is,
# so the held wires and the base layers stay exactly as they were.
source $::env(SCRIPTS_DIR)/util.tcl
set results $::env(RESULTS_DIR)

proc read_text {path} {
  set stream [open $path]
  set text [read $stream]
  close $stream
  return $text
}

# The NETS section as a list of entries in order, each with its name
proc net_entries {text} {
  set start [string first "\nNETS " $text]
  set body_start [expr {[string first "\n" $text [expr {$start + 1}]] + 1}]
  set body_end [string first "\nEND NETS\n" $text]
  set entries {}
  set position $body_start
  while {$position <= $body_end} {
    set next [string first "\n    - " $text $position]
    if {$next < 0 || $next >= $body_end} {
      set next $body_end
    }
    set entry [string range $text $position $next]
    regexp {^    - (\S+)} $entry -> name
    lappend entries $name $entry
    set position [expr {$next + 1}]
  }
  list [string range $text 0 $start] $entries [string range $text [expr {$body_end + 1}] end]
}

# SPLICE
set changed [split [string trim [read_text $results/fence_nets.txt]] \n]
lassign [net_entries [read_text $::env(FENCE_START).def]] head start_entries tail
lassign [net_entries [read_text $results/fence_routed_nets.def]] - routed_entries -
set routed [dict create]
foreach {name entry} $routed_entries {
  if {$name in $changed} {
    if {![string match "*+ ROUTED*" $entry] && ![string match "*( * ) ( * )*" $entry]} {
      error "fence change: $name has no wires in the routed nets"
    }
    dict set routed $name $entry
  }
}
if {[dict size $routed] != [llength $changed]} {
  error "fence change: [dict size $routed] of [llength $changed] changed nets found routed"
}
set nets {}
set replaced 0
foreach {name entry} $start_entries {
  if {[dict exists $routed $name]} {
    lappend nets [dict get $routed $name]
    dict unset routed $name
    incr replaced
  } else {
    lappend nets $entry
  }
}
set added [dict size $routed]
dict for {name entry} $routed {
  lappend nets $entry
}
set stream [open $results/8_fence_spliced.def w]
puts -nonewline $stream $head
puts $stream "NETS [llength $nets] ;"
puts -nonewline $stream [join $nets ""]
puts -nonewline $stream $tail
close $stream
puts "Fence change: $replaced nets of the 1.2 DEF replaced, $added added"

# DATABASE
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $results/8_fence_spliced.def
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]

# MARKS
# The 1.2 marks, less those of the spares that the change used
set used [split [string trim [read_text $results/fence_used.txt]] \n]
foreach line [split [read_text $::env(FENCE_START).keep] \n] {
  if {[regexp {^cell (\S+)$} $line -> name] && $name ni $used} {
    [$block findInst $name] setDoNotTouch 1
  } elseif {[regexp {^net (\S+)$} $line -> name]} {
    [$block findNet $name] setDoNotTouch 1
  }
}

# TIMING AFTER THE CHANGE
source $::env(FLOW_DIR)/eco_timing.tcl
source $::env(FLOW_DIR)/fence_patch.tcl
read_sdc $::env(FENCE_START).sdc
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $results/8_fence.spef
read_parasitics $results/8_fence.spef
set ::clock_tree_built 1
source $::env(FUNC_SDC_FILE)
read_parasitics $results/8_fence.spef
set touched [dict create]
foreach name $changed {
  dict set touched $name 1
}
report_through_nets $touched $results/fence_after.rpt "After the change (1.3 layout, its extracted wires)"
file delete $::env(REPORTS_DIR)/7_eco.rpt
report_corners "After the fence change"
file rename -force $::env(REPORTS_DIR)/7_eco.rpt $::env(REPORTS_DIR)/8_fence.rpt

# RESULTS
write_db $results/8_fence.odb
write_def $results/8_fence.def
set physical {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ni {CORE BLOCK}} {
    lappend physical [$master getName]
  }
}
write_verilog -remove_cells [lsort -unique $physical] $results/8_fence.v
write_sdc -no_timestamp $results/8_fence.sdc
source $::env(FLOW_DIR)/spare_keep.tcl
write_keep_list $results/8_fence.keep
set stream [open $results/8_fence.keep a]
foreach name $used {
  puts $stream "used $name"
}
close $stream
