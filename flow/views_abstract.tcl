# The layout is the ECO's, or the one that VIEW_LAYOUT names (NAME without .odb).
set layout [expr {[info exists ::env(VIEW_LAYOUT)] ? $::env(VIEW_LAYOUT) : "$::env(RESULTS_DIR)/7_eco"}]
read_db $layout.odb
set block [ord::get_db_block]
set lef $::env(VIEWS_DIR)/tile_router.lef
write_abstract_lef -bloat_occupied_layers $lef

# INTERFACE ORDER
# West port in bit order, the four die ports from north to south, then the
# south pins and the supplies.
proc bus_pins {block name} {
  set pins {}
  for {set bit 0} {[$block findBTerm "$name\[$bit\]"] ne "NULL"} {incr bit} {
    lappend pins "$name\[$bit\]"
  }
  return $pins
}
set groups [dict create]
dict set groups west [concat [bus_pins $block setup_data] setup_valid setup_ready]
foreach die_index {0 1 2 3} {
  dict set groups die$die_index \
    [concat [bus_pins $block die${die_index}_data] die${die_index}_ready die${die_index}_valid]
}
dict set groups south \
  [concat clk rst_n scan_en [bus_pins $block scan_in] [bus_pins $block scan_out]]
dict set groups supply {VDD VSS}
set order [concat {*}[dict values $groups]]

set ports [lsort [lmap bterm [$block getBTerms] {$bterm getName}]]
if {[lsort $order] ne $ports} {
  error "abstract: the interface order does not name every port of the block exactly once"
}

# PIN BLOCKS IN THAT ORDER
# The abstract lists pins by name, so its pin blocks are put back in the
# order above. Everything before the first pin and from the obstructions on
# stays as written.
set stream [open $lef]
set lines [split [read -nonewline $stream] \n]
close $stream
set head {}
set tail {}
set pins [dict create]
set current ""
foreach line $lines {
  if {$current ne ""} {
    dict lappend pins $current $line
    if {$line eq "  END $current"} {
      set current ""
    }
  } elseif {[regexp {^  PIN (\S+)$} $line -> name]} {
    set current $name
    dict set pins $name [list $line]
  } elseif {[dict size $pins] == 0} {
    lappend head $line
  } else {
    lappend tail $line
  }
}
if {[lsort [dict keys $pins]] ne $ports} {
  error "abstract: $lef does not hold one pin block for each port"
}
set stream [open $lef w]
puts $stream [join $head \n]
foreach name $order {
  puts $stream [join [dict get $pins $name] \n]
}
puts $stream [join $tail \n]
close $stream

# PIN PLACES
# Each signal pin must lie on its edge, the west and die pins in list order
# from south to north, and each die port wholly north of the next.
regexp {SIZE (\S+) BY} [join $head \n] -> width
proc pin_box {lines} {
  foreach line $lines {
    if {[regexp {^\s+RECT\s+(\S+) (\S+) (\S+) (\S+) ;} $line -> x0 y0 x1 y1]} {
      return [list $x0 $y0 $x1 $y1]
    }
  }
  error "abstract: a pin has no shape"
}
set faults {}
set stream [open $::env(VIEWS_DIR)/tile_router_pins.rpt w]
puts $stream [format "%-7s %5s  %-18s %-18s %s" group pins first last "span (um)"]
set previous_bottom ""
dict for {group names} $groups {
  if {$group eq "supply"} {
    continue
  }
  set positions {}
  foreach name $names {
    lassign [pin_box [dict get $pins $name]] x0 y0 x1 y1
    switch -glob $group {
      west {set on_edge [expr {$x0 == 0}]}
      die* {set on_edge [expr {$x1 == $width}]}
      south {set on_edge [expr {$y0 == 0}]}
    }
    if {!$on_edge} {
      lappend faults "$name is not on its edge"
    }
    set position [expr {$group eq "south" ? ($x0 + $x1) / 2.0 : ($y0 + $y1) / 2.0}]
    if {$group ne "south" && [llength $positions] > 0 && $position <= [lindex $positions end]} {
      lappend faults "$name is not north of the pin before it"
    }
    lappend positions $position
  }
  set bottom [tcl::mathfunc::min {*}$positions]
  set top [tcl::mathfunc::max {*}$positions]
  if {[string match die* $group]} {
    if {$previous_bottom ne "" && $top >= $previous_bottom} {
      lappend faults "$group is not south of the die port before it"
    }
    set previous_bottom $bottom
  }
  puts $stream [format "%-7s %5d  %-18s %-18s %s %.3f to %.3f" $group [llength $names] \
    [lindex $names 0] [lindex $names end] [expr {$group eq "south" ? "x" : "y"}] $bottom $top]
}
close $stream
if {[llength $faults] > 0} {
  error "abstract: [llength $faults] pins out of place, first: [lindex $faults 0]"
}
puts "Abstract: [llength $order] pins in interface order, every pin on its edge"
