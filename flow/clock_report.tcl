source $::env(FLOW_DIR)/clock_nets.tcl

# CLOCK LAYERS
# Every clock net above the leaf level runs on the clock layers and drops
# below them only to reach its pins. After global routing that shows as
# guides of at most two routing cells (about 1.2 um) below the clock layers.
# After detailed routing it shows as at most 0.6 um of wire below them for
# each pin, which a via stack with its landings stays well under.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set lowest [lindex [split $::clock_trunk_layers -] 0]
set lowest_level [[[ord::get_db_tech] findLayer $lowest] getRoutingLevel]
set nets [clock_nets_above_leaf]
set routed [expr {[llength $nets] > 0 && [[lindex $nets 0] getWire] ne "NULL"}]

set below [dict create]
if {$routed} {
  set stage 6
  set lengths $::env(REPORTS_DIR)/6_clock_wire_lengths.csv
  report_wire_length -net [lmap net $nets {$net getName}] -detailed_route -verbose -file $lengths
  set stream [open $lengths]
  set header [regexp -all -inline {\S+} [gets $stream]]
  while {[gets $stream line] >= 0} {
    set fields [regexp -all -inline {\S+} $line]
    set length 0.0
    foreach column $header value $fields {
      if {[regexp {^(\w+)_wl$} $column -> layer] && [[ord::get_db_tech] findLayer $layer] ne "NULL"
          && [[[ord::get_db_tech] findLayer $layer] getRoutingLevel] < $lowest_level} {
        set length [expr {$length + $value}]
      }
    }
    dict set below [lindex $fields 1] [list $length [expr {0.6 * [lindex $fields 3]}]]
  }
  close $stream
} else {
  set stage 5
  foreach net $nets {
    set longest 0.0
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      if {[[$guide getLayer] getRoutingLevel] < $lowest_level} {
        set longest [expr {max($longest, double(max([$box dx], [$box dy])) / $dbu)}]
      }
    }
    dict set below [$net getName] [list $longest 1.2]
  }
}

set report $::env(REPORTS_DIR)/${stage}_clock_layers.rpt
set stream [open $report w]
set offenders 0
dict for {name figures} $below {
  lassign $figures length allowed
  set fault [expr {$length > $allowed}]
  incr offenders $fault
  puts $stream [format "%-44s %6.2f um below %s, %5.2f allowed %s" $name $length $lowest $allowed \
    [expr {$fault ? "FAIL" : "ok"}]]
}
close $stream
puts "Clock layers: [dict size $below] nets above the leaf level, $offenders of them routed below $lowest"
# A guide is only the router's plan for the wire, so after global routing an
# offender is reported, and the routed layout decides.
if {$offenders > 0 && $routed} {
  error "clock layers: $offenders clock nets above the leaf level leave $::clock_trunk_layers, see $report"
} elseif {$offenders > 0} {
  puts "Clock layers: $offenders nets have guides below $lowest beyond pin access, see $report"
}
