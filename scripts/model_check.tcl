set mode $::env(MODE)
set corner $::env(CORNER)
set view $::env(VIEW)
set work $::env(WORK_DIR)
set tolerance_ps [expr {[info exists ::env(TOLERANCE_PS)] ? $::env(TOLERANCE_PS) : 2.0}]
set budgets_file $work/budgets_${mode}_$corner.sdc
set flat_file $work/flat_${mode}_$corner.tsv

proc fail {message} {
  puts "MODEL CHECK $::mode $::corner FAIL: $message"
  exit 1
}

# INPUT FILES
if {$view eq "flat"} {
  set needed [concat $::env(LIB_FILES) $::env(NETLIST) $::env(SPEF_FILE) $::env(SDC_FILE)]
} elseif {$view eq "model"} {
  set needed [list $::env(MODEL_LIB) $::env(SDC_FILE) $budgets_file $flat_file]
} else {
  fail "VIEW must be flat or model, not $view"
}
foreach path $needed {
  if {![file readable $path]} {
    fail "no file $path"
  }
}

# HAND-OFF CONSTRAINTS
# The flat side reads them as the model was written from them, without the
# port drivers. The port budgets name a register's clock pin as reference,
# which the black box does not have, so the model side gets each budget with
# that pin's clock arrival from the flat side added as a number.
set stream [open $::env(SDC_FILE)]
set lines [split [read -nonewline $stream] \n]
close $stream
set base {}
set held {}
set budgets {}
set io_pattern {^set_(input|output)_delay ([-0-9.e]+) -clock \[get_clocks \{(\S+)\}\] -(min|max) -add_delay(?: -reference_pin \[get_pins \{(\S+)\}\])? \[get_ports \{(\S+)\}\]$}
foreach line $lines {
  if {[regexp {^\s*(#|$)} $line] || [regexp {^set_driving_cell } $line]} {
    continue
  }
  if {[regexp {^set_(input|output)_delay } $line]} {
    if {![regexp $io_pattern $line -> direction value clock bound reference port]} {
      fail "unparsed port budget in $::env(SDC_FILE): $line"
    }
    lappend budgets [list $direction $value $clock $bound $reference $port]
    if {$view eq "model"} {
      continue
    }
  } elseif {$view eq "model" && [regexp {^(set_timing_derate|current_design) } $line]} {
    # The model's arcs already carry the derates, and the black box is not a
    # design of its own.
    continue
  } elseif {$view eq "flat" && [regexp {^set_case_analysis 1 \[get_ports \{(\S+)\}\]$} $line -> port]} {
    lappend held $port
  }
  lappend base $line
}
if {[llength $budgets] == 0} {
  fail "no port budget in $::env(SDC_FILE)"
}
set base_file $work/base_${view}_${mode}_$corner.sdc
set stream [open $base_file w]
if {$view eq "flat"} {
  puts $stream [join [lsearch -all -inline -not -regexp $base {^set_case_analysis 1 \[get_ports }] \n]
} else {
  puts $stream [join $base \n]
}
close $stream

# DESIGN
if {$view eq "flat"} {
  foreach library $::env(LIB_FILES) {
    read_liberty $library
  }
  read_verilog $::env(NETLIST)
  link_design tile_router
  read_spef $::env(SPEF_FILE)
} else {
  read_liberty $::env(MODEL_LIB)
  set cell [get_lib_cells -quiet */tile_router]
  if {[llength $cell] != 1} {
    fail "$::env(MODEL_LIB) has no cell tile_router"
  }

  # The black box sits alone in a top whose ports take its pin names.
  set ports {}
  set bits [dict create]
  foreach pin [get_lib_pins -of_objects $cell] {
    set name [get_name $pin]
    if {[regexp {^(\w+)\[(\d+)\]$} $name -> bus bit]} {
      dict lappend bits $bus $bit
    } else {
      lappend ports $name
      set pin_direction($name) [get_property $pin direction]
    }
  }
  set declarations {}
  set connections {}
  foreach name $ports {
    set range ""
    if {[dict exists $bits $name]} {
      set indices [dict get $bits $name]
      set range "\[[tcl::mathfunc::max {*}$indices]:[tcl::mathfunc::min {*}$indices]\] "
    }
    lappend declarations "  $pin_direction($name) $range$name;"
    lappend connections ".$name\($name\)"
  }
  set wrapper $work/model_top_${mode}_$corner.v
  set stream [open $wrapper w]
  puts $stream "module model_top ([join $ports {, }]);"
  puts $stream [join $declarations \n]
  puts $stream "  tile_router block ([join $connections {, }]);"
  puts $stream "endmodule"
  close $stream
  read_verilog $wrapper
  link_design model_top
}
read_sdc $base_file

# CLOCK GATES HELD OPEN
# This timer passes no rising edge through a clock gate whose enable is held
# at 1, as scan_en holds them in shift, so the registers behind the gates
# would lose their clock on the flat side. A port held at 1 is held instead
# at the pins that it reaches through its buffers and inverters, with the
# value there, and the gates' enables are left free.
proc held_loads {net value} {
  set loads {}
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
    set cell [get_cells -of_objects $pin]
    set lib_cell [get_lib_cells -of_objects $cell]
    set output [get_pins -of_objects $cell -filter "direction == output"]
    if {[get_property $lib_cell is_buffer]} {
      lappend loads {*}[held_loads [get_nets -of_objects $output] $value]
    } elseif {[get_property $lib_cell is_inverter]} {
      lappend loads {*}[held_loads [get_nets -of_objects $output] [expr {1 - $value}]]
    } else {
      lappend loads [list $pin $value]
    }
  }
  return $loads
}
set free_enables 0
foreach port $held {
  set pins(0) {}
  set pins(1) {}
  foreach load [held_loads [get_nets $port] 1] {
    lassign $load pin value
    set gate 0
    foreach lib_pin [get_lib_pins -of_objects [get_lib_cells -of_objects [get_cells -of_objects $pin]]] {
      if {[get_property $lib_pin is_clock] && ![get_property $lib_pin is_register_clock]} {
        set gate 1
      }
    }
    if {$gate && $value == 1} {
      incr free_enables
    } else {
      lappend pins($value) $pin
    }
  }
  if {[llength $pins(0)] + [llength $pins(1)] == 0} {
    fail "port $port, held at 1, reaches no pin"
  }
  foreach value {0 1} {
    if {[llength $pins($value)] > 0} {
      set_case_analysis $value $pins($value)
    }
  }
  puts "Model check $mode $corner: $port held at 1 on [llength $pins(1)] pins and at 0 on [llength $pins(0)]"
}
if {[llength $held] > 0} {
  puts "Model check $mode $corner: $free_enables clock gate enables left free"
}

# REFERENCE ARRIVALS
# The timer takes the reference pin's late arrival for every -max delay and
# its early arrival for every -min delay, on inputs and outputs alike.
if {$view eq "flat"} {
  # This timer crashes on a pin's arrival asked before any timing report.
  report_worst_slack -max

  # A register without a clock drops its ports from both sides unseen.
  set unclocked {}
  foreach pin [all_registers -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
      lappend unclocked [get_full_name $pin]
    }
  }
  if {[llength $unclocked] > 0} {
    fail "[llength $unclocked] register clock pins have no clock arrival, first [lindex $unclocked 0]"
  }
  set references [lsort -unique [lmap budget $budgets {lindex $budget 4}]]
  set stream [open $budgets_file w]
  foreach reference $references {
    if {$reference eq ""} {
      set reference_arrival(max,) 0.0
      set reference_arrival(min,) 0.0
      continue
    }
    set pin [get_pins -quiet $reference]
    if {[llength $pin] != 1} {
      fail "reference pin $reference is not in the netlist"
    }
    set reference_arrival(max,$reference) [get_property $pin arrival_max_rise]
    set reference_arrival(min,$reference) [get_property $pin arrival_min_rise]
    foreach bound {max min} {
      set value $reference_arrival($bound,$reference)
      if {![string is double -strict $value] || abs($value) > 1e6} {
        fail "no $bound clock arrival at reference pin $reference"
      }
    }
    puts $stream [format "# reference %s late %.3f early %.3f" $reference $reference_arrival(max,$reference) \
      $reference_arrival(min,$reference)]
  }
  foreach budget $budgets {
    lassign $budget direction value clock bound reference port
    set offset $reference_arrival($bound,$reference)
    set delay [expr {$direction eq "input" ? $value + $offset : $value - $offset}]
    puts $stream [format "set_%s_delay %.3f -clock \[get_clocks {%s}\] -%s -add_delay \[get_ports {%s}\]" \
      $direction $delay $clock $bound $port]
  }
  close $stream
} else {
  read_sdc $budgets_file
}

# PORT SLACKS
# Each port's worst setup and hold path: from an input to registers, macros
# and outputs, and from registers to an output. The clock port and ports held
# by case analysis have no data path of their own.
set skipped [get_property [get_clocks *] sources]
foreach line $base {
  if {[regexp {^set_case_analysis \S+ \[get_ports \{(\S+)\}\]} $line -> port]} {
    lappend skipped [get_ports $port]
  }
}
set skipped_names [lmap port $skipped {get_full_name $port}]
set results [dict create]
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {$name in $skipped_names} {
    continue
  }
  set port_direction [get_property $port direction]
  if {$port_direction ni {input output}} {
    fail "port $name is $port_direction"
  }
  foreach check {setup hold} delay_type {max min} {
    if {$port_direction eq "input"} {
      set ends [find_timing_paths -from $port -path_delay $delay_type]
    } else {
      set ends [find_timing_paths -to $port -path_delay $delay_type]
    }
    if {[llength $ends] == 0} {
      dict set results $name $check [list none - -]
      continue
    }
    set end [lindex $ends 0]
    set slack [get_property $end slack]
    set points [get_property $end points]
    set arrival [get_property [lindex $points end] arrival]
    if {![string is double -strict $slack] || ![string is double -strict $arrival]} {
      fail "unparsed $check slack at $name: $slack"
    }
    if {$port_direction eq "input"} {
      set other [get_full_name [get_property $end endpoint]]
    } else {
      set other [get_full_name [get_property $end startpoint]]
    }
    dict set results $name $check [list $slack $other $arrival]
  }
  dict set results $name direction $port_direction
}

if {$view eq "flat"} {
  set stream [open $flat_file w]
  dict for {name result} $results {
    foreach check {setup hold} {
      lassign [dict get $result $check] slack other arrival
      puts $stream [join [list $name [dict get $result direction] $check $slack $other $arrival] \t]
    }
  }
  close $stream
  puts "Model check $mode $corner: flat analysis of [dict size $results] ports written to $flat_file"
  exit 0
}

# COMPARISON
set stream [open $flat_file]
set flat_lines [split [read -nonewline $stream] \n]
close $stream
set flat_names [dict create]
set misses {}
set checked 0
set worst [dict create setup {0 -} hold {0 -}]
foreach line $flat_lines {
  set fields [split $line \t]
  if {[llength $fields] != 6} {
    fail "unparsed line in $flat_file: $line"
  }
  lassign $fields name port_direction check flat_slack flat_other flat_arrival
  dict set flat_names $name 1
  if {![dict exists $results $name]} {
    lappend misses [list $name $check $flat_slack - - "the model has no pin $name"]
    continue
  }
  lassign [dict get $results $name $check] model_slack model_other model_arrival
  if {$flat_slack eq "none" && $model_slack eq "none"} {
    continue
  }
  incr checked
  if {$flat_slack eq "none"} {
    lappend misses [list $name $check - $model_slack - "the model has an arc that the flat analysis does not time"]
    continue
  }
  if {$model_slack eq "none"} {
    lappend misses [list $name $check $flat_slack - - "no $check arc in the model (flat path at $flat_other)"]
    continue
  }
  set difference [expr {$model_slack - $flat_slack}]
  if {abs($difference) > abs([lindex [dict get $worst $check] 0])} {
    dict set worst $check [list $difference $name]
  }
  if {abs($difference) <= $tolerance_ps} {
    continue
  }
  set sense [expr {$difference > 0 ? "optimistic" : "pessimistic"}]
  if {$port_direction eq "output"} {
    set ratio [expr {$model_arrival != 0 ? $flat_arrival / $model_arrival : 0}]
    set reason [format "clock-to-output arc %s: arrival %.1f in the model, %.1f flat (ratio %.3f), from %s" \
      $sense $model_arrival $flat_arrival $ratio $flat_other]
  } else {
    set reason [format "%s arc %s against the flat path to %s" $check $sense $flat_other]
  }
  lappend misses [list $name $check $flat_slack $model_slack $difference $reason]
}
foreach name [dict keys $results] {
  if {![dict exists $flat_names $name]} {
    lappend misses [list $name - - - - "the flat block has no port $name"]
  }
}

# REPORT
puts "# Port slacks of the $mode timing model against the flat routed block at the $corner corner (ps)."
puts "# Difference: model slack minus flat slack. Tolerance $tolerance_ps ps."
foreach check {setup hold} {
  lassign [dict get $worst $check] difference name
  puts [format "Worst %s difference: %+.2f ps at %s" $check $difference $name]
}
if {[llength $misses] > 0} {
  puts [format "%-20s %-5s %9s %9s %8s  %s" port check flat model diff reason]
  foreach miss $misses {
    lassign $miss name check flat_slack model_slack difference reason
    if {[string is double -strict $difference]} {
      set difference [format "%+.2f" $difference]
    }
    puts [format "%-20s %-5s %9s %9s %8s  %s" $name $check $flat_slack $model_slack $difference $reason]
  }
  puts "MODEL CHECK $mode $corner FAIL: [llength $misses] of $checked port checks differ by more than $tolerance_ps ps or have no match"
  exit 1
}
if {$checked == 0} {
  fail "no port check compared"
}
puts "MODEL CHECK $mode $corner PASS: $checked port checks within $tolerance_ps ps"
