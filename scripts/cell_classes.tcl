proc fail {message} {
  puts "FAIL cell classes: $message"
  exit 1
}

# INPUTS
foreach variable {DEF_FILE ECO_NETLIST SYNTH_NETLIST SPEF_FILE SDC_FILE REPORT_FILE} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    fail "$variable is not set"
  }
}
foreach variable {LEF_FILES FAST_LIB_FILES} {
  if {![info exists ::env($variable)] || [llength $::env($variable)] == 0} {
    fail "$variable is not set"
  }
}
foreach path [concat $::env(DEF_FILE) $::env(ECO_NETLIST) $::env(SYNTH_NETLIST) $::env(SPEF_FILE) \
                $::env(SDC_FILE) $::env(LEF_FILES) $::env(FAST_LIB_FILES)] {
  if {![file readable $path]} {
    fail "no file $path"
  }
}

# Instance name and master of every cell in a flat netlist. Names are compared
# without escapes, since the DEF escapes brackets and the netlist escapes whole
# names.
proc netlist_cells {path} {
  set stream [open $path]
  set cells [dict create]
  set module ""
  while {[gets $stream line] >= 0} {
    if {[regexp {^\s*module\s+(\w+)} $line -> name]} {
      set module $name
      continue
    }
    if {[regexp {^\s+([A-Za-z]\w*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(} $line -> master name]
        && $master ni {module input output inout wire assign}} {
      dict set cells [string map {\\ ""} $name] $master
    }
  }
  close $stream
  if {$module ne "tile_router"} {
    fail "$path holds no module tile_router"
  }
  if {[dict size $cells] == 0} {
    fail "$path holds no cells"
  }
  return $cells
}
set synthesis [netlist_cells $::env(SYNTH_NETLIST)]
set eco_cells [netlist_cells $::env(ECO_NETLIST)]

file delete $::env(REPORT_FILE)

# LAYOUT AND LIBRARIES
# Only the fast corner is loaded, so that every arrival read off a pin is the
# FF one.
foreach lef $::env(LEF_FILES) {
  if {[catch {read_lef $lef} message]} {
    fail "read_lef $lef: $message"
  }
}
foreach library $::env(FAST_LIB_FILES) {
  if {[catch {read_liberty $library} message]} {
    fail "read_liberty $library: $message"
  }
}
if {[catch {read_def $::env(DEF_FILE)} message]} {
  fail "read_def $::env(DEF_FILE): $message"
}
set db [ord::get_db]
set block [ord::get_db_block]
if {$block eq "NULL"} {
  fail "$::env(DEF_FILE) gave no design"
}
set units [$block getDbUnitsPerMicron]

proc master_area {master} {
  expr {double([$master getWidth]) * [$master getHeight] / $::units / $::units}
}
proc plain {name} {
  string map {\\ ""} $name
}
proc vt_of {master_name} {
  if {[regexp {_ASAP7_75t_(SL|L|R)$} $master_name -> tag]} {
    return [dict get {R RVT L LVT SL SLVT} $tag]
  }
  return other
}

# SYNTHESIZED AREA AT SCAN SIZE
# Every DFFHQN of synthesis becomes its SDFH twin at the floorplan, so the
# synthesized figure counts each flop at its twin's area.
proc scan_master_name {master_name} {
  regsub {^DFFHQN} $master_name SDFH twin
  return $twin
}
set synthesis_count 0
set synthesis_area 0.0
set synthesis_macros 0
dict for {name master_name} $synthesis {
  set master [$db findMaster [scan_master_name $master_name]]
  if {$master eq "NULL"} {
    fail "synthesized cell $name has master $master_name, which no LEF holds"
  }
  if {[$master getType] eq "BLOCK"} {
    incr synthesis_macros
    continue
  }
  incr synthesis_count
  set synthesis_area [expr {$synthesis_area + [master_area $master]}]
}

# ROUTED CELLS
# Fillers, decaps and taps are physical only and stay out of every count.
set physical_types {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST}
set routed_count 0
set routed_area 0.0
set physical [dict create]
set vt_count [dict create RVT 0 LVT 0 SLVT 0 other 0]
set added {}
set kept {}
set layout_names [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  set name [plain [$inst getName]]
  if {$type eq "BLOCK"} {
    dict set layout_names $name [$master getName]
    continue
  }
  if {$type in $physical_types} {
    dict incr physical [regsub {x?[0-9p]*_ASAP7.*} [$master getName] ""]
    continue
  }
  dict set layout_names $name [$master getName]
  incr routed_count
  set routed_area [expr {$routed_area + [master_area $master]}]
  dict incr vt_count [vt_of [$master getName]]
  if {[dict exists $synthesis $name]} {
    lappend kept $inst
  } else {
    lappend added $inst
  }
}
if {$routed_count == 0} {
  fail "$::env(DEF_FILE) holds no standard cells"
}

# The ECO netlist must hold the same cells as the DEF.
set eco_missing 0
dict for {name master_name} $eco_cells {
  if {![dict exists $layout_names $name] || [dict get $layout_names $name] ne $master_name} {
    incr eco_missing
  }
}
if {$eco_missing > 0 || [dict size $eco_cells] != [dict size $layout_names]} {
  fail "$::env(DEF_FILE) and $::env(ECO_NETLIST) differ: [dict size $layout_names] against\
    [dict size $eco_cells] cells, $eco_missing netlist cells not in the DEF as named"
}

# SYNTHESIS CELLS KEPT, RESIZED AND REMOVED
set changed 0
set vt_moves [dict create]
set size_changes 0
set resize_area 0.0
foreach inst $kept {
  set name [plain [$inst getName]]
  set routed_master [[$inst getMaster] getName]
  set scan_name [scan_master_name [dict get $synthesis $name]]
  set before [master_area [$db findMaster $scan_name]]
  set resize_area [expr {$resize_area + [master_area [$inst getMaster]] - $before}]
  if {$routed_master eq $scan_name} {
    continue
  }
  incr changed
  set from [vt_of $scan_name]
  set to [vt_of $routed_master]
  if {$from ne $to} {
    dict incr vt_moves "$from to $to"
  }
  if {[regsub {_ASAP7.*} $routed_master ""] ne [regsub {_ASAP7.*} $scan_name ""]} {
    incr size_changes
  }
}
set removed_count 0
set removed_area 0.0
set removed_kinds [dict create]
dict for {name master_name} $synthesis {
  if {[dict exists $layout_names $name]} {
    continue
  }
  set master [$db findMaster [scan_master_name $master_name]]
  if {[$master getType] eq "BLOCK"} {
    fail "queue macro $name of synthesis is not in the layout"
  }
  incr removed_count
  set removed_area [expr {$removed_area + [master_area $master]}]
  regexp {^([A-Z]+)} $master_name -> kind
  dict incr removed_kinds $kind
}

# CLASSES OF ADDED CELLS
# The first rule that matches gives the class. Tie cells are told apart by
# master, since they take the name of the pin they drive.
set class_rules {
  tie            master {^TIE(HI|LO)x}
  rebuffer       name   {^rebuffer\d+$}
  hold           name   {^hold\d+$}
  input_port     name   {^input\d+$}
  output_port    name   {^output\d+$}
  clock_tree     name   {^clkbuf_}
  clock_tree     name   {^clkload\d+$}
  macro_clock    name   {_[wr]clk_buffer$}
  clock_gate     master {^ICG}
  remap          name   {^remap\d+$}
  load           name   {^load\w*\d+$}
  scan_out_gate  name   {^scan_out_gate_\d+$}
}
set class_titles {
  rebuffer       "rebuffer chains (rebuffer*)"
  hold           "hold buffers (hold*)"
  input_port     "input port buffers (input*)"
  output_port    "output port buffers (output*)"
  tie            "tie cells"
  clock_tree     "clock tree builder (clkbuf_*)"
  macro_clock    "macro clock buffers (*_wclk_buffer, *_rclk_buffer)"
  clock_gate     "clock gates not in synthesis"
  remap          "remapped cones (remap*)"
  load           "load buffers (load*)"
  scan_out_gate  "scan output gates (scan_out_gate_*)"
  unclassed      "unclassed"
}
set class_of [dict create]
set members [dict create]
foreach class [dict keys $class_titles] {
  dict set members $class {}
}
foreach inst $added {
  set name [plain [$inst getName]]
  set master_name [[$inst getMaster] getName]
  set class unclassed
  foreach {candidate field pattern} $class_rules {
    set subject [expr {$field eq "name" ? $name : $master_name}]
    if {[regexp $pattern $subject]} {
      set class $candidate
      break
    }
  }
  dict set class_of $name $class
  dict lappend members $class $inst
}

proc class_area {insts} {
  set area 0.0
  foreach inst $insts {
    set area [expr {$area + [master_area [$inst getMaster]]}]
  }
  return $area
}
proc master_counts {insts} {
  set counts [dict create]
  foreach inst $insts {
    dict incr counts [regsub {_ASAP7_75t_} [[$inst getMaster] getName] _]
  }
  lsort -stride 2 -index 1 -integer -decreasing $counts
}

# NETLIST WALKS
proc signal_iterms {inst direction} {
  set result {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {($direction eq "in" && [$iterm isInputSignal]) || ($direction eq "out" && [$iterm isOutputSignal])} {
      lappend result $iterm
    }
  }
  return $result
}
# Driver of a net: an instance pin, a port, or nothing.
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [list iterm $iterm]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [list port $bterm]
    }
  }
  return [list none {}]
}
proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [$iterm getSigType] ni {POWER GROUND}} {
      lappend loads [list iterm $iterm]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend loads [list port $bterm]
    }
  }
  return $loads
}
proc input_net {inst} {
  set inputs [signal_iterms $inst in]
  if {[llength $inputs] != 1} {
    fail "[$inst getName] ([[$inst getMaster] getName]) has [llength $inputs] signal inputs, not one"
  }
  [lindex $inputs 0] getNet
}
proc output_net {inst} {
  set outputs [signal_iterms $inst out]
  if {[llength $outputs] != 1} {
    fail "[$inst getName] ([[$inst getMaster] getName]) has [llength $outputs] signal outputs, not one"
  }
  [lindex $outputs 0] getNet
}
proc class_name {inst} {
  set name [plain [$inst getName]]
  if {[dict exists $::class_of $name]} {
    return [dict get $::class_of $name]
  }
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    return macro
  }
  return synthesis
}
# Unit of a synthesis cell: its first-level instance name, with the queue
# index kept.
proc unit_name {name} {
  if {[regexp {^(queue\[\d+\]\.[^.]+)\.} $name -> unit]} {
    return $unit
  }
  if {[regexp {^([^.]+)\.} $name -> unit]} {
    return $unit
  }
  return "top-level glue"
}

# REBUFFER ROOTS
# Each repair buffer is followed up through the repair buffers above it to
# the net that an original cell or a port drives.
set rebuffers [dict get $members rebuffer]
set is_rebuffer [dict create]
foreach inst $rebuffers {
  dict set is_rebuffer [$inst getName] 1
}
set driven_by [dict create]
set roots [dict create]
foreach inst $rebuffers {
  set net [input_net $inst]
  if {$net eq "NULL"} {
    fail "rebuffer [$inst getName] has an open input"
  }
  lassign [net_driver $net] kind driver
  if {$kind eq "port"} {
    dict incr driven_by "a port"
  } elseif {$kind eq "none"} {
    fail "net [$net getName] at rebuffer [$inst getName] has no driver"
  } else {
    set class [class_name [$driver getInst]]
    dict incr driven_by [expr {$class eq "rebuffer" ? "another rebuffer" : $class eq "synthesis" ? "a synthesis cell" : "[dict get $class_titles $class]"}]
  }
  set steps 0
  while {$kind eq "iterm" && [dict exists $is_rebuffer [[$driver getInst] getName]]} {
    set net [input_net [$driver getInst]]
    lassign [net_driver $net] kind driver
    if {[incr steps] > 10000} {
      fail "rebuffer [$inst getName] lies on a loop"
    }
  }
  if {$kind eq "none"} {
    fail "root net [$net getName] of rebuffer [$inst getName] has no driver"
  }
  dict lappend roots [$net getName] $inst
}

# Root nets: their driver, unit, original sinks and depth of repair buffers.
set root_rows {}
set unit_counts [dict create]
set unit_areas [dict create]
foreach root_name [dict keys $roots] {
  set net [$block findNet $root_name]
  lassign [net_driver $net] kind driver
  if {$kind eq "port"} {
    set unit ports
    set source "port [$driver getName]"
  } else {
    set driver_inst [$driver getInst]
    set class [class_name $driver_inst]
    set source "[plain [$driver_inst getName]]/[[$driver getMTerm] getName]"
    if {$class eq "synthesis" || $class eq "macro"} {
      set unit [unit_name [plain [$driver_inst getName]]]
    } elseif {$class eq "input_port"} {
      set unit ports
      lassign [net_driver [input_net $driver_inst]] port_kind port
      if {$port_kind eq "port"} {
        append source " from port [$port getName]"
      }
    } else {
      set unit "$class cells"
    }
  }
  set buffers [dict get $roots $root_name]
  set area [class_area $buffers]
  dict incr unit_counts $unit [llength $buffers]
  dict set unit_areas $unit [expr {[dict exists $unit_areas $unit] ? [dict get $unit_areas $unit] + $area : $area}]

  set original 0
  set other_sinks 0
  set sink_pins [dict create]
  set depth 0
  set stack [list [list $net 0]]
  while {[llength $stack] > 0} {
    lassign [lindex $stack end] current level
    set stack [lrange $stack 0 end-1]
    foreach load [net_loads $current] {
      lassign $load load_kind object
      if {$load_kind eq "port"} {
        incr original
        dict incr sink_pins port
        set depth [expr {max($depth, $level)}]
        continue
      }
      set load_inst [$object getInst]
      if {[dict exists $is_rebuffer [$load_inst getName]]} {
        lappend stack [list [output_net $load_inst] [expr {$level + 1}]]
        continue
      }
      set depth [expr {max($depth, $level)}]
      if {[class_name $load_inst] in {synthesis macro}} {
        incr original
        dict incr sink_pins [[$object getMTerm] getName]
      } else {
        incr other_sinks
      }
    }
  }
  set pins [lsort -stride 2 -index 1 -integer -decreasing $sink_pins]
  lappend root_rows [list $root_name [llength $buffers] $area $unit $original $other_sinks $depth \
    [lrange $pins 0 3] $source]
}
set root_rows [lsort -integer -decreasing -index 1 $root_rows]

# HOLD CHAINS
# Each hold buffer is followed down through the hold buffers below it to the
# pins it pads.
set holds [dict get $members hold]
set is_hold [dict create]
foreach inst $holds {
  dict set is_hold [$inst getName] 1
}
proc endpoint_class {load} {
  lassign $load kind object
  if {$kind eq "port"} {
    return "output port"
  }
  set inst [$object getInst]
  set master [$inst getMaster]
  set pin [[$object getMTerm] getName]
  if {[$master getType] eq "BLOCK"} {
    return "macro pin"
  }
  if {[string match SDF* [$master getName]] && $pin eq "SI"} {
    return "scan SI pin"
  }
  if {[string match SDF* [$master getName]] && $pin eq "SE"} {
    return "scan SE pin"
  }
  if {[string match *DF* [$master getName]] && $pin eq "D"} {
    return "functional D pin"
  }
  return other
}
proc load_key {load} {
  lassign $load kind object
  if {$kind eq "port"} {
    return "port:[$object getName]"
  }
  return "[[$object getInst] getName]/[[$object getMTerm] getName]"
}
set endpoints [dict create]
set hold_endpoints [dict create]
foreach inst $holds {
  set keys {}
  set stack [list [output_net $inst]]
  while {[llength $stack] > 0} {
    set net [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    if {$net eq "NULL"} {
      fail "hold buffer [$inst getName] has an open output"
    }
    foreach load [net_loads $net] {
      lassign $load kind object
      if {$kind eq "iterm" && [dict exists $is_hold [[$object getInst] getName]]} {
        lappend stack [output_net [$object getInst]]
        continue
      }
      set key [load_key $load]
      if {![dict exists $endpoints $key]} {
        dict set endpoints $key [list [endpoint_class $load] $load]
      }
      lappend keys $key
    }
  }
  if {[llength $keys] == 0} {
    fail "hold buffer [$inst getName] drives nothing"
  }
  dict set hold_endpoints [$inst getName] [lsort -unique $keys]
}

# CONSTRAINTS AND PARASITICS
if {[catch {read_spef $::env(SPEF_FILE)} message]} {
  fail "read_spef $::env(SPEF_FILE): $message"
}
set ::clock_tree_built 1
if {[catch {uplevel #0 [list source $::env(SDC_FILE)]} message]} {
  fail "constraints $::env(SDC_FILE): $message"
}

# CLOCK ARRIVALS AT HOLD ENDPOINTS
# Capture arrival at the endpoint's clock pin minus launch arrival at the
# start point's clock pin, on the worst hold path at the fast corner, both
# with the derates and before reconvergence pessimism is removed.
proc clock_net {inst} {
  set iterm [$inst findITerm CLK]
  if {$iterm eq "NULL"} {
    return ""
  }
  set net [$iterm getNet]
  expr {$net eq "NULL" ? "" : [$net getName]}
}
# Nets of the scan_en tree, through every buffer and inverter
set scan_enable_nets [dict create]
set port [$block findBTerm scan_en]
if {$port eq "NULL" || [$port getNet] eq "NULL"} {
  fail "the layout has no scan_en net"
}
set stack [list [$port getNet]]
while {[llength $stack] > 0} {
  set net [lindex $stack end]
  set stack [lrange $stack 0 end-1]
  if {[dict exists $scan_enable_nets [$net getName]]} {
    continue
  }
  dict set scan_enable_nets [$net getName] 1
  foreach load [net_loads $net] {
    lassign $load kind object
    if {$kind eq "iterm" && [regexp {^(BUF|INV|HB)} [[[$object getInst] getMaster] getName]]} {
      lappend stack [output_net [$object getInst]]
    }
  }
}

set skew_bins {{<0 -1e9 0} {0-10 0 10} {10-20 10 20} {20-30 20 30} {30-40 30 40} {>40 40 1e9}}
set bin_labels [concat [lmap bin $skew_bins {lindex $bin 0}] untimed]
set endpoint_skew [dict create]
set leaf_counts [dict create]
set unpathed {}
dict for {key entry} $endpoints {
  lassign $entry class load
  lassign $load kind object
  if {$kind eq "port"} {
    set target [get_ports -quiet [$object getName]]
  } else {
    set target [get_pins -quiet "[[$object getInst] getName]/[[$object getMTerm] getName]"]
  }
  if {[llength $target] != 1} {
    fail "the timer has no pin $key"
  }
  set direction [expr {$class eq "other" ? "-through" : "-to"}]
  set ends [find_timing_paths $direction $target -path_delay min]
  if {[llength $ends] == 0} {
    # scan_en is held by case analysis in functional mode, so its tree has
    # no path. Any other endpoint without one fails the report.
    if {$kind eq "iterm" && [dict exists $scan_enable_nets [[$object getNet] getName]]} {
      dict set endpoint_skew $key untimed
    } else {
      lappend unpathed $key
    }
    continue
  }
  set end [lindex $ends 0]
  set capture_pin [get_property $end endpoint_clock_pin]
  set start [get_property $end startpoint]
  set first_arrival [get_property [lindex [get_property $end points] 0] arrival]
  if {[llength $capture_pin] != 1} {
    fail "no capture clock pin on the hold path to $key"
  }
  set capture [get_property $capture_pin arrival_max_rise]

  # A path from a port starts at the arrival that its input delay gives it.
  set start_db NULL
  if {[get_property $start direction] eq "input" && ![string match */* [get_full_name $start]]} {
    set launch $first_arrival
  } else {
    set start_cell [get_cells -of_objects $start]
    set start_db [sta::sta_to_db_inst $start_cell]
    # Some flops on a gated clock have no register clock pin in the timer, so
    # their CLK pin is taken by name.
    set launch_pins [get_pins -quiet -of_objects $start_cell -filter "is_register_clock == true"]
    if {[llength $launch_pins] == 0} {
      set launch_pins [get_pins -quiet -of_objects $start_cell -filter "lib_pin_name == CLK"]
    }
    if {[llength $launch_pins] != 1} {
      fail "start point [get_full_name $start] of the hold path to $key has [llength $launch_pins] clock pins"
    }
    set launch [get_property $launch_pins arrival_min_rise]
  }
  foreach value [list $capture $launch] {
    if {![string is double -strict $value] || abs($value) > 1e6} {
      fail "no clock arrival on the hold path to $key"
    }
  }
  dict set endpoint_skew $key [expr {$capture - $launch}]
  if {$class eq "scan SI pin"} {
    if {$start_db eq "NULL" || [clock_net $start_db] eq ""} {
      dict incr leaf_counts "launched from a port"
    } elseif {[clock_net $start_db] eq [clock_net [$object getInst]]} {
      dict incr leaf_counts "same leaf net"
    } else {
      dict incr leaf_counts "different leaf nets"
    }
  }
}
if {[llength $unpathed] > 0} {
  fail "[llength $unpathed] hold-buffered endpoints have no hold path, first [lindex $unpathed 0]"
}
proc skew_bin {value} {
  if {$value eq "untimed"} {
    return untimed
  }
  foreach bin $::skew_bins {
    lassign $bin label low high
    if {$value >= $low && $value < $high} {
      return $label
    }
  }
}

# REPORT
set report [open $::env(REPORT_FILE) w]
proc out {{line ""}} {
  puts $::report $line
}
proc rule {} {
  out [string repeat - 78]
}
set growth [expr {$routed_area - $synthesis_area}]
proc share {area} {
  expr {$::growth != 0 ? 100.0 * $area / $::growth : 0.0}
}

out "Cells added to the synthesized netlist by the layout"
out "Layout:      $::env(DEF_FILE)"
out "Synthesis:   $::env(SYNTH_NETLIST)"
out "Constraints: $::env(SDC_FILE), parasitics $::env(SPEF_FILE), fast corner"
out "Areas are LEF footprints in um2. Shares are of the routed area minus the synthesized area."
out
out "SUMMARY"
out [format "%-52s %8s %10s" "" cells um2]
out [format "%-52s %8d %10.1f" "synthesized, flops at scan size" $synthesis_count $synthesis_area]
out [format "%-52s %8d %10.1f" "routed standard cells" $routed_count $routed_area]
out [format "%-52s %8d %10.1f  %+.1f%%" "growth" [expr {$routed_count - $synthesis_count}] $growth \
  [expr {100.0 * $growth / $synthesis_area}]]
out [format "Routed Vt mix: RVT %.1f%%, LVT %.1f%%, SLVT %.1f%%" \
  [expr {100.0 * [dict get $vt_count RVT] / $routed_count}] [expr {100.0 * [dict get $vt_count LVT] / $routed_count}] \
  [expr {100.0 * [dict get $vt_count SLVT] / $routed_count}]]
out "Queue macros: $synthesis_macros in synthesis, [expr {[dict size $layout_names] - $routed_count}] in the layout"
set physical_text {}
dict for {kind count} $physical {
  lappend physical_text "$kind $count"
}
out "Physical cells, not counted: [join $physical_text {, }]"
out
out "BALANCE"
out [format "%-52s %8s %10s %7s" class cells um2 share]
rule
set class_total_count 0
set class_total_area 0.0
foreach class [dict keys $class_titles] {
  set insts [dict get $members $class]
  if {$class eq "unclassed" && [llength $insts] == 0} {
    continue
  }
  set area [class_area $insts]
  incr class_total_count [llength $insts]
  set class_total_area [expr {$class_total_area + $area}]
  out [format "%-52s %8d %10.1f %6.1f%%" [dict get $class_titles $class] [llength $insts] $area [share $area]]
}
out [format "%-52s %8s %10.1f %6.1f%%" "synthesis cells resized (area change)" "" $resize_area [share $resize_area]]
out [format "%-52s %8d %10.1f %6.1f%%" "synthesis cells removed" [expr {-$removed_count}] [expr {-$removed_area}] \
  [share [expr {-$removed_area}]]]
rule
set balance_area [expr {$class_total_area + $resize_area - $removed_area}]
set balance_count [expr {$class_total_count - $removed_count}]
out [format "%-52s %8d %10.1f %6.1f%%" total $balance_count $balance_area [share $balance_area]]
out
set removed_text {}
dict for {kind count} [lsort -stride 2 -index 1 -integer -decreasing $removed_kinds] {
  lappend removed_text "$kind $count"
}
out "Synthesis cells removed, by master: [join $removed_text {, }]"
set moves_text {}
dict for {move count} $vt_moves {
  lappend moves_text "$move $count"
}
out [format "Synthesis cells kept: %d, of which %d on another master than at scan size" [llength $kept] $changed]
out "  size or function changed: $size_changes"
out "  Vt changed: [join $moves_text {, }]"
out

# REBUFFER CHAINS
out "1. REBUFFER CHAINS"
out "By unit of the driver at the root of the chain"
out [format "%-28s %8s %10s %7s" unit cells um2 share]
foreach unit [lsort -command {apply {{a b} {expr {[dict get $::unit_counts $b] - [dict get $::unit_counts $a]}}}} \
                [dict keys $unit_counts]] {
  set area [dict get $unit_areas $unit]
  out [format "%-28s %8d %10.1f %6.1f%%" $unit [dict get $unit_counts $unit] $area [share $area]]
}
out
out "Input of each rebuffer driven by"
dict for {kind count} [lsort -stride 2 -index 1 -integer -decreasing $driven_by] {
  out [format "  %-26s %6d" $kind $count]
}
out
out "Root nets: [dict size $roots]. Top 20 by rebuffer count"
out "Sinks: pins of synthesis cells, macros and ports below the chain, other: pins of other added cells."
out "Depth: rebuffers in series from the root net to the farthest sink."
out [format "%-26s %6s %7s %-18s %6s %5s %5s  %s" "root net" cells um2 unit sinks other depth "sink pins, driver"]
foreach row [lrange $root_rows 0 19] {
  lassign $row root_name count area unit original other_sinks depth pins source
  set pin_text {}
  foreach {pin pin_count} $pins {
    lappend pin_text "$pin $pin_count"
  }
  out [format "%-26s %6d %7.1f %-18s %6d %5d %5d  %s; %s" [plain $root_name] $count $area $unit $original \
    $other_sinks $depth [join $pin_text {, }] $source]
}
out
set tree_cells [dict create]
foreach inst $added {
  set outputs [signal_iterms $inst out]
  if {[llength $outputs] == 1 && [[lindex $outputs 0] getNet] ne "NULL"
      && [dict exists $scan_enable_nets [[[lindex $outputs 0] getNet] getName]]} {
    dict lappend tree_cells [dict get $class_of [plain [$inst getName]]] $inst
  }
}
set text {}
set tree_total {}
dict for {class insts} $tree_cells {
  lappend text [format "%s %d (%.1f um2)" $class [llength $insts] [class_area $insts]]
  lappend tree_total {*}$insts
}
out [format "Added cells on the scan_en tree: %d, %.1f um2: %s" [llength $tree_total] [class_area $tree_total] \
  [join $text {, }]]
out
out "Rebuffer masters"
foreach {master count} [master_counts $rebuffers] {
  out [format "  %-16s %6d" $master $count]
}
out

# HOLD BUFFERS
out "2. HOLD BUFFERS"
out "By endpoint class (a buffer that pads endpoints of several classes is mixed)"
set hold_class_insts [dict create]
set hold_bin_insts [dict create]
foreach inst $holds {
  set classes {}
  set widest -1e9
  foreach key [dict get $hold_endpoints [$inst getName]] {
    lappend classes [lindex [dict get $endpoints $key] 0]
    set difference [dict get $endpoint_skew $key]
    if {$difference ne "untimed"} {
      set widest [expr {max($widest, $difference)}]
    }
  }
  if {$widest == -1e9} {
    set widest untimed
  }
  set classes [lsort -unique $classes]
  set class [expr {[llength $classes] == 1 ? [lindex $classes 0] : "mixed"}]
  dict lappend hold_class_insts $class $inst
  dict lappend hold_bin_insts [skew_bin $widest] $inst
}
set endpoint_counts [dict create]
set bin_endpoints [dict create]
dict for {key entry} $endpoints {
  dict incr endpoint_counts [lindex $entry 0]
  dict incr bin_endpoints "[lindex $entry 0],[skew_bin [dict get $endpoint_skew $key]]"
}
out [format "%-20s %8s %10s %7s %10s  %s" class cells um2 share endpoints masters]
set endpoint_classes {"scan SI pin" "functional D pin" "scan SE pin" "macro pin" "output port" other}
foreach class [concat $endpoint_classes mixed] {
  set insts [expr {[dict exists $hold_class_insts $class] ? [dict get $hold_class_insts $class] : {}}]
  set count [expr {[dict exists $endpoint_counts $class] ? [dict get $endpoint_counts $class] : 0}]
  set area [class_area $insts]
  set text {}
  foreach {master master_count} [master_counts $insts] {
    lappend text "$master $master_count"
  }
  out [format "%-20s %8d %10.1f %6.1f%% %10s  %s" $class [llength $insts] $area [share $area] \
    [expr {$class eq "mixed" ? "" : $count}] [join $text {, }]]
}
out
out "Hold buffer masters"
foreach {master count} [master_counts $holds] {
  out [format "  %-16s %6d" $master $count]
}
out
out "Capture minus launch clock arrival on the worst hold path at FF (ps), endpoints by class"
set header [format "%-20s" class]
foreach label $bin_labels {
  append header [format " %7s" $label]
}
out $header
foreach class $endpoint_classes {
  set line [format "%-20s" $class]
  foreach label $bin_labels {
    set bin_key "$class,$label"
    append line [format " %7d" [expr {[dict exists $bin_endpoints $bin_key] ? [dict get $bin_endpoints $bin_key] : 0}]]
  }
  out $line
}
set line [format "%-20s" "hold buffers"]
foreach label $bin_labels {
  append line [format " %7d" [expr {[dict exists $hold_bin_insts $label] ? [llength [dict get $hold_bin_insts $label]] : 0}]]
}
out $line
out "A buffer counts in the bin of the widest difference among the endpoints it pads. Untimed: scan_en"
out "is held by case analysis in functional mode, so its pins have no hold path."
out
set other_pins [dict create]
dict for {key entry} $endpoints {
  lassign $entry class load
  lassign $load kind object
  if {$class eq "other"} {
    dict incr other_pins "[regsub {_ASAP7.*} [[[$object getInst] getMaster] getName] ""]/[[$object getMTerm] getName]"
  }
}
set text {}
foreach {pin count} [lrange [lsort -stride 2 -index 1 -integer -decreasing $other_pins] 0 15] {
  lappend text "$pin $count"
}
out "Other endpoints by master and pin: [join $text {, }]"
out
out "Scan SI endpoints, launch and capture flops"
dict for {kind count} $leaf_counts {
  out [format "  %-44s %6d" $kind $count]
}
set worst_path [lindex [find_timing_paths -path_delay min] 0]
# Every scan link, for comparison: the flop whose QN reaches an SI pin
# through buffers and inverters, against the flop that owns the pin.
set links [dict create]
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm SI] getNet]
  set source ""
  for {set steps 0} {$steps < 100 && $net ne "NULL"} {incr steps} {
    lassign [net_driver $net] kind driver
    if {$kind ne "iterm"} {
      break
    }
    set driver_inst [$driver getInst]
    if {[regexp {^(BUF|INV|HB)} [[$driver_inst getMaster] getName]]} {
      set net [input_net $driver_inst]
      continue
    }
    set source $driver_inst
    break
  }
  if {$source eq "" || ![string match SDF* [[$source getMaster] getName]]} {
    dict incr links "from a port or another cell"
  } elseif {[clock_net $source] eq [clock_net $inst]} {
    dict incr links "same leaf net"
  } else {
    dict incr links "different leaf nets"
  }
}
out "Every scan link in the layout"
dict for {kind count} $links {
  out [format "  %-44s %6d" $kind $count]
}
out [format "Worst hold slack at FF: %.1f ps, %s to %s" [get_property $worst_path slack] \
  [get_full_name [get_property $worst_path startpoint]] [get_full_name [get_property $worst_path endpoint]]]
out

# OTHER CLASSES
out "3. OTHER CLASSES"
set tie_loads [dict create]
foreach inst [dict get $members tie] {
  set kinds {}
  foreach load [net_loads [output_net $inst]] {
    lassign $load kind object
    if {$kind eq "iterm" && [[[$object getInst] getMaster] getType] eq "BLOCK"} {
      lappend kinds "macro pins"
    } else {
      lappend kinds "other pins"
    }
  }
  set kinds [lsort -unique $kinds]
  set kind [expr {[llength $kinds] == 1 ? [lindex $kinds 0] : [llength $kinds] == 0 ? "nothing" : "both"}]
  dict lappend tie_loads "[regsub {_ASAP7_75t_} [[$inst getMaster] getName] _] driving $kind" $inst
}
out "Tie cells by what they drive"
dict for {kind insts} $tie_loads {
  out [format "  %-40s %6d %8.1f um2" $kind [llength $insts] [class_area $insts]]
}
out
foreach class {input_port output_port clock_tree macro_clock clock_gate remap load scan_out_gate} {
  set insts [dict get $members $class]
  set text {}
  foreach {master count} [master_counts $insts] {
    lappend text "$master $count"
  }
  out [format "%-52s %6d %8.1f um2" [dict get $class_titles $class] [llength $insts] [class_area $insts]]
  if {[llength $text] > 0} {
    out "  [join [lrange $text 0 11] {, }][expr {[llength $text] > 12 ? ", ..." : ""}]"
  }
}
out
set unclassed [dict get $members unclassed]
if {[llength $unclassed] > 0} {
  out "Unclassed cells: [llength $unclassed]"
  foreach inst [lrange $unclassed 0 49] {
    out "  [plain [$inst getName]] [[$inst getMaster] getName]"
  }
}

# CHECKS
set failures {}
if {[llength $unclassed] > 0} {
  lappend failures "[llength $unclassed] added cells fit no class, first [plain [[lindex $unclassed 0] getName]]"
}
if {abs($balance_area - $growth) > 0.01} {
  lappend failures [format "classes add up to %.3f um2, routed minus synthesized area is %.3f um2" $balance_area $growth]
}
if {$balance_count != $routed_count - $synthesis_count} {
  lappend failures "classes add up to $balance_count cells, routed minus synthesized is\
    [expr {$routed_count - $synthesis_count}]"
}
foreach message $failures {
  out "FAIL cell classes: $message"
}
if {[llength $failures] == 0} {
  out [format "PASS cell classes: %d added cells in %d classes, %.1f um2 of growth accounted for" \
    $class_total_count [llength [lsearch -all -inline -not [dict keys $class_titles] unclassed]] $growth]
}
close $report
if {[llength $failures] > 0} {
  foreach message $failures {
    puts "FAIL cell classes: $message"
  }
  exit 1
}
puts "PASS cell classes: report in $::env(REPORT_FILE)"
