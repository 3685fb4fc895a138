foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF_FILE)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc microns {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# OPEN ITEMS
# A check that misses and stands in signoff/pending as plan_NAME is printed as
# open and does not stop the build. A row under which nothing misses fails.
# A speed grade's layout has rows of its own, under PLAN_PENDING_PREFIX.
set ::plan_prefix [expr {[info exists ::env(PLAN_PENDING_PREFIX)] ? $::env(PLAN_PENDING_PREFIX) : "plan_"}]
set pending [dict create]
set pending_file [expr {[info exists ::env(PENDING_FILE)] ? $::env(PENDING_FILE) : "signoff/pending"}]
if {[file exists $pending_file]} {
  set stream [open $pending_file]
  foreach line [split [read $stream] \n] {
    if {[regexp {^(plan_\w+)\s+(.*)$} $line -> key reason]} {
      dict set pending $key $reason
    }
  }
  close $stream
}
set opens 0

proc result {name passed detail} {
  global failures pending opens
  set key $::plan_prefix$name
  if {$passed && [dict exists $pending $key]} {
    puts "FAIL $name: $detail, but signoff/pending still lists $key"
    incr failures
  } elseif {$passed} {
    puts "PASS $name: $detail"
  } elseif {[dict exists $pending $key]} {
    puts "OPEN $name: $detail (signoff/pending: [dict get $pending $key])"
    incr opens
  } else {
    puts "FAIL $name: $detail"
    incr failures
  }
}

# Repair places buffers, delay cells and pairs of inverters on long nets, and the chains
# and the scan enable are traced through them.
proc is_repeater {inst} {
  return [regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]
}

# Follows a net forward through repeaters and returns the input pins it
# finally reaches.
proc loads_through_buffers {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_repeater $inst]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend loads {*}[loads_through_buffers $output]
      }
    } else {
      lappend loads $iterm
    }
  }
  return $loads
}

# Follows a net back through repeaters and returns the port that drives it,
# or an empty string.
proc source_port {net} {
  while {1} {
    if {[llength [$net getBTerms]] > 0} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![is_repeater $driver]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
}

# Follows a net forward through repeaters and returns the port that it
# drives, or an empty string.
proc sink_port {net} {
  if {[llength [$net getBTerms]] > 0} {
    return [[lindex [$net getBTerms] 0] getName]
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [is_repeater $inst]} {
      set port [sink_port [[$inst findITerm Y] getNet]]
      if {$port ne ""} {
        return $port
      }
    }
  }
  return ""
}

# FLOW SETTINGS
set settings [dict create]
# A grade's settings file follows the base one and overrides it.
foreach file $::env(FLOW_CONFIG) {
  set stream [open $file]
  foreach line [split [read $stream] "\n"] {
    if {[regexp {^(?:override\s+)?export\s+(\w+)\s*[:?]?=\s*(.*)$} $line -> name value]} {
      dict set settings $name [string trim $value]
    }
  }
  close $stream
}
set stream [open $::env(GRADE_SCRIPT)]
set grade [read $stream]
close $stream

# OUTLINE
# The die, ring included, is 1.6:1 within 0.5%, long from west to east.
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [microns [$die dx]]
set die_height [microns [$die dy]]
set core_width [microns [$core dx]]
set core_height [microns [$core dy]]
set aspect [expr {$die_width / $die_height}]
result outline [expr {abs($aspect / 1.6 - 1.0) <= 0.005}] \
  [format "die %.3f x %.3f um, %.4f:1 west to east (1.6:1 within 0.5%%), core %.3f x %.3f um" \
    $die_width $die_height $aspect $core_width $core_height]

# The outline is the one fixed at RTL freeze: release 1.0's, or the derivative's that
# PLAN_FROZEN_OUTLINE gives as die width, die height, core width and core height in um.
set frozen [expr {[info exists ::env(PLAN_FROZEN_OUTLINE)] ? $::env(PLAN_FROZEN_OUTLINE) : "142.506 89.100 138.186 84.780"}]
lassign $frozen frozen_die_width frozen_die_height frozen_core_width frozen_core_height
result frozen_outline [expr {[llength $frozen] == 4 && abs($die_width - $frozen_die_width) < 0.0005
  && abs($die_height - $frozen_die_height) < 0.0005 && abs($core_width - $frozen_core_width) < 0.0005
  && abs($core_height - $frozen_core_height) < 0.0005}] \
  [format "die %.3f x %.3f um, core %.3f x %.3f um (frozen: %s x %s, %s x %s)" \
    $die_width $die_height $core_width $core_height {*}$frozen]

# UTILIZATION
# On the floorplan (stage start) the netlist holds the synthesized cells at scan size, which must
# fill 52% of the core within half a point. Once placed, taps, buffers and the tree come on top.
if {![info exists ::env(PLAN_STAGE)] || $::env(PLAN_STAGE) ni {start layout}} {
  error "check_plan: PLAN_STAGE must be start or layout"
}
set cell_area 0.0
set macro_area 0.0
set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master getType] eq "BLOCK"} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } elseif {[$master getType] eq "CORE"} {
    set cell_area [expr {$cell_area + $area}]
    lappend cells $inst
  }
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
if {$::env(PLAN_STAGE) eq "start"} {
  result start_utilization [expr {abs($utilization - 52.0) <= 0.5}] \
    [format "%.2f%% of the core at the floorplan (52%% within 0.5 point), cells %.1f um2, macros %.1f um2" \
      $utilization $cell_area $macro_area]
} else {
  result utilization [expr {$utilization >= 51.5 && $utilization <= 62.0}] \
    [format "%.1f%% of the core once placed (at most 62%%)" $utilization]
}

# QUEUE MACROS
# Pairs of one MY west of one R0, so that both pin edges face a shared channel
# of 12 to 15 um. Release 1.0 has one pair per die. The derivative
# (PLAN_MACROS_PER_DIE = 4) has two, each holding one half (low or high, in
# the instance name) of both banks. Dies 0 and 1 flush with the north core
# edge, dies 2 and 3 with the south, with a strip of at least 14 um for the
# output buffers along the east edge.
set macros_per_die [expr {[info exists ::env(PLAN_MACROS_PER_DIE)] ? $::env(PLAN_MACROS_PER_DIE) : 2}]
result macro_count [expr {[llength $macros] == 4 * $macros_per_die}] \
  "[llength $macros] queue macros ([expr {4 * $macros_per_die}] wanted)"
set pairs [dict create]
foreach inst $macros {
  regexp {(\d+)} [$inst getName] -> die_index
  if {$macros_per_die == 4} {
    set half none
    regexp {bank\d_(low|high)} [$inst getName] -> half
    dict lappend pairs "$die_index $half" $inst
  } else {
    dict lappend pairs $die_index $inst
  }
}
set east_strip $core_width
set pair_keys [expr {$macros_per_die == 4 ? {{0 low} {0 high} {1 low} {1 high} {2 low} {2 high} {3 low} {3 high}} : {0 1 2 3}}]
foreach pair_key $pair_keys {
  set die_index [lindex $pair_key 0]
  set pair [expr {[dict exists $pairs $pair_key] ? [dict get $pairs $pair_key] : {}}]
  if {[llength $pair] != 2} {
    result "die $pair_key pair" 0 "[llength $pair] macros"
    continue
  }
  set west ""
  set east ""
  foreach inst $pair {
    switch [$inst getOrient] {
      MY {set west $inst}
      R0 {set east $inst}
    }
  }
  if {$west eq "" || $east eq ""} {
    result "die $pair_key orientation" 0 "[lmap inst $pair {$inst getOrient}], one MY and one R0 wanted"
    continue
  }
  set west_box [$west getBBox]
  set east_box [$east getBBox]
  set channel [microns [expr {[$east_box xMin] - [$west_box xMax]}]]
  result "die $pair_key channel" [expr {$channel >= 12.0 && $channel <= 15.0 && [$west_box yMin] == [$east_box yMin]}] \
    [format "MY then R0, pin edges %.2f um apart (12 to 15)" $channel]
  # A macro's origin lies on a multiple of the M4 pitch (0.048 um), which puts its pins on track.
  # The north row stands below the core edge by less than one pitch to reach it.
  if {$die_index < 2} {
    set gap [microns [expr {[$core yMax] - [$west_box yMax]}]]
    set edge north
  } else {
    set gap [microns [expr {[$west_box yMin] - [$core yMin]}]]
    set edge south
  }
  set origin [expr {[$west_box yMin] / (0.048 * $dbu)}]
  result "die $pair_key row" [expr {$gap > -0.001 && $gap < 0.048 && abs($origin - round($origin)) < 1e-6}] \
    [format "%.3f um from the %s core edge, origin at %.3f um (on the M4 pitch: %s)" $gap $edge \
      [microns [$west_box yMin]] [expr {abs($origin - round($origin)) < 1e-6 ? "yes" : "no"}]]
  set east_strip [expr {min($east_strip, [microns [expr {[$core xMax] - [$east_box xMax]}]])}]
}
result east_strip [expr {$east_strip >= 14.0}] [format "%.2f um between the macros and the east core edge" $east_strip]

# HALOS
# Each macro has a halo of 2 um, and no row of standard cells enters it.
set halo_faults 0
set intruders 0
foreach inst $macros {
  set halo [$inst getHalo]
  if {$halo eq "NULL" || [$halo xMin] != 2 * $dbu || [$halo yMin] != 2 * $dbu \
      || [$halo xMax] != 2 * $dbu || [$halo yMax] != 2 * $dbu} {
    incr halo_faults
  }
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] - 2 * $dbu}]
  set y0 [expr {[$box yMin] - 2 * $dbu}]
  set x1 [expr {[$box xMax] + 2 * $dbu}]
  set y1 [expr {[$box yMax] + 2 * $dbu}]
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMax] > $x0 && [$row_box xMin] < $x1 && [$row_box yMax] > $y0 && [$row_box yMin] < $y1} {
      incr intruders
    }
  }
}
result halos [expr {$halo_faults == 0 && $intruders == 0}] \
  "$halo_faults macros without a 2 um halo, $intruders rows inside a halo"

# PINS
# Side of each pin, and its position along that side.
set pins [dict create]
set off_layer 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set box [$bterm getBBox]
  if {[$box xMin] == [$die xMin]} {
    set side west
  } elseif {[$box xMax] == [$die xMax]} {
    set side east
  } elseif {[$box yMin] == [$die yMin]} {
    set side south
  } elseif {[$box yMax] == [$die yMax]} {
    set side north
  } else {
    set side inside
  }
  dict set pins [$bterm getName] [list $side [microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
  foreach pin [$bterm getBPins] {
    foreach pin_box [$pin getBoxes] {
      if {![regexp {^M[1-7]$} [[$pin_box getTechLayer] getName]]} {
        incr off_layer
      }
    }
  }
}
result pin_layers [expr {$off_layer == 0}] "$off_layer pin shapes outside M1 to M7"

set west_order {}
for {set bit 0} {$bit < 256} {incr bit} {
  lappend west_order "setup_data\[$bit\]"
}
lappend west_order setup_valid setup_ready
set misplaced {}
set last_y -1
foreach name $west_order {
  lassign [dict get $pins $name] side x y
  if {$side ne "west" || $y <= $last_y} {
    lappend misplaced $name
  }
  set last_y $y
}
set middle [expr {([lindex [dict get $pins setup_data\[0\]] 2] + [lindex [dict get $pins setup_ready] 2]) / 2}]
set core_middle [microns [expr {([$core yMin] + [$core yMax]) / 2}]]
result west_pins [expr {[llength $misplaced] == 0 && abs($middle - $core_middle) < 1.0}] \
  [format "setup_* in bit order south to north, centred %.2f um from the core middle, out of order: %s" \
    [expr {$middle - $core_middle}] [lrange $misplaced 0 4]]

set misplaced {}
set floor [microns [$die yMax]]
for {set die_index 0} {$die_index < 4} {incr die_index} {
  set band_top -1
  set band_bottom 1e9
  foreach name [dict keys $pins die${die_index}_*] {
    lassign [dict get $pins $name] side x y
    if {$side ne "east"} {
      lappend misplaced $name
    }
    set band_top [expr {max($band_top, $y)}]
    set band_bottom [expr {min($band_bottom, $y)}]
  }
  if {[llength [dict keys $pins die${die_index}_*]] != 130 || $band_top >= $floor} {
    lappend misplaced "die$die_index band"
  }
  set floor $band_bottom
}
result east_pins [expr {[llength $misplaced] == 0}] \
  "die0 to die3 in 130-pin bands north to south, out of place: [lrange $misplaced 0 4]"

set misplaced {}
foreach name [concat clk rst_n scan_en [dict keys $pins scan_*]] {
  if {[lindex [dict get $pins $name] 0] ne "south"} {
    lappend misplaced $name
  }
}
set core_centre [microns [expr {([$core xMin] + [$core xMax]) / 2}]]
set clock_offset [expr {[lindex [dict get $pins clk] 1] - $core_centre}]
result south_pins [expr {[llength $misplaced] == 0 && abs($clock_offset) < 1.0}] \
  [format "clk %.2f um from the centre, reset and test on the south edge, out of place: %s" \
    $clock_offset [lrange $misplaced 0 4]]

# SCAN CHAINS
# 16 chains from scan_in[i] through SI and QN of each flop to an AND2 with
# scan_en that drives scan_out[i], every flop in exactly one, of equal length
# within one flop.
# The chains are stitched after global placement, so the floorplan has none.
if {$::env(PLAN_STAGE) eq "start"} {
  puts "SKIP scan_chains: not stitched at the floorplan, checked at stage layout"
} else {
  set flops [dict create]
  set unscanned 0
  foreach inst $cells {
    set name [[$inst getMaster] getName]
    if {[string match SDFH* $name]} {
      dict set flops [$inst getName] 0
      if {[source_port [[$inst findITerm SE] getNet]] ne "scan_en"} {
        incr unscanned
      }
    } elseif {[string match DFF* $name]} {
      incr unscanned
    }
  }
  set lengths {}
  set broken {}
  for {set chain 0} {$chain < 16} {incr chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    set net [expr {$port eq "NULL" ? "NULL" : [$port getNet]}]
    set length 0
    set tail ""
    while {$net ne "NULL"} {
      set loads [loads_through_buffers $net]
      set scan_loads {}
      foreach iterm $loads {
        if {[[$iterm getMTerm] getName] eq "SI"} {
          lappend scan_loads $iterm
        }
      }
      if {[llength $scan_loads] == 1} {
        set flop [[lindex $scan_loads 0] getInst]
        dict incr flops [$flop getName]
        incr length
        set net [[$flop findITerm QN] getNet]
        continue
      }
      foreach iterm $loads {
        set gate [$iterm getInst]
        if {[string match AND2* [[$gate getMaster] getName]]
            && [sink_port [[$gate findITerm Y] getNet]] eq "scan_out\[$chain\]"} {
          set tail $iterm
        }
      }
      break
    }
    set enable ""
    if {$tail ne ""} {
      set other [expr {[[$tail getMTerm] getName] eq "A" ? "B" : "A"}]
      set enable [source_port [[[$tail getInst] findITerm $other] getNet]]
    }
    if {$enable ne "scan_en"} {
      lappend broken $chain
    }
    lappend lengths $length
  }
  set twice [dict size [dict filter $flops script {name count} {expr {$count > 1}}]]
  set missed [dict size [dict filter $flops value 0]]
  set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
  result scan_chains [expr {[llength $broken] == 0 && $twice == 0 && $missed == 0 && $unscanned == 0 && $spread <= 1}] \
    "[dict size $flops] flops, lengths [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths],\
   chains broken: $broken, flops in no chain $missed, in two $twice, without scan $unscanned"
}

# SPARE CELLS
# The plan's groups (doc/plan.rst, Floorplan, Spare cells): each named
# spare_xXXX_yYY by its centre in um, with one TIELOx1 tie cell and the kinds
# below, RVT. Every spare input but a flop's clock, scan enable and scan input
# is on the group's tie net, which nothing else loads; a spare flop is on the
# tree of clk and on scan_en; no spare output drives anything but a spare
# flop's chain; every spare and tie cell is fixed in place
# and dont_touch, and so is the tie net; none stands in a macro halo; and every
# standard cell has a spare of each kind within SPARE_REACH, centre to centre.
# A spare taken by a metal-only change is listed as used in the keep list. It
# keeps its master and fixed place, is no longer dont_touch and must drive a
# load. Its inputs may stay on the tie net, and a group with every spare used
# may lose the tie net. The reach is still judged on all spares, and the reach
# left to the unused ones is printed for the next change.
set spare_kinds [dict create \
  inv   {INVx1_ASAP7_75t_R 2} \
  nand2 {NAND2x1_ASAP7_75t_R 1} \
  nor2  {NOR2x1_ASAP7_75t_R 1} \
  aoi21 {AOI21x1_ASAP7_75t_R 1} \
  oai21 {OAI21x1_ASAP7_75t_R 1} \
  xor2  {XOR2x1_ASAP7_75t_R 1} \
  ao22  {AO22x1_ASAP7_75t_R 1} \
  buf   {BUFx2_ASAP7_75t_R 1} \
  flop  {SDFHx1_ASAP7_75t_R 1}]

# Follows a clock net back through buffers, inverters and clock gates and
# returns the port at its root, or an empty string.
proc clock_source {net} {
  while {[llength [$net getBTerms]] == 0} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set master [[$driver getMaster] getName]
    if {[regexp {^(BUF|INV|CKINV)} $master]} {
      set net [[$driver findITerm A] getNet]
    } elseif {[string match ICG* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } else {
      return ""
    }
    if {$net eq "NULL"} {
      return ""
    }
  }
  return [[lindex [$net getBTerms] 0] getName]
}

proc centre_of {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

if {$::env(PLAN_STAGE) eq "start"} {
  puts "SKIP spare_cells: inserted at global placement, checked at stage layout"
} else {
  set reach [expr {round([dict get $settings SPARE_REACH] * $dbu)}]
  set groups [dict create]
  set faults {}
  foreach inst [$block getInsts] {
    if {![regexp {^(spare_x[0-9]{3}_y[0-9]{2})_(.+)$} [$inst getName] -> prefix member]} {
      continue
    }
    dict lappend groups $prefix [list $member $inst]
  }

  # Keep list beside the DEF
  set keep_file [file rootname $::env(DEF_FILE)].keep
  set keep [dict create]
  if {[file exists $keep_file]} {
    set stream [open $keep_file]
    foreach line [split [read $stream] \n] {
      if {[regexp {^(cell|net|used) (\S+)$} $line -> kind name]} {
        dict set keep "$kind $name" 1
      } elseif {$line ne "" && ![string match #* $line]} {
        lappend faults "unread line in $keep_file: $line"
      }
    }
    close $stream
  } else {
    lappend faults "no keep list $keep_file"
  }

  # Used spares
  set used_faults {}
  set used_lines [dict keys $keep {used *}]
  foreach key $used_lines {
    set name [lindex $key 1]
    if {![regexp {^spare_x[0-9]{3}_y[0-9]{2}_([a-z0-9]+)_[0-9]+$} $name -> kind]
        || ![dict exists $spare_kinds $kind] || [$block findInst $name] eq "NULL"} {
      lappend used_faults "$name is not a spare of the plan"
    }
  }
  set used_by_kind [dict create]

  set kind_counts [dict create]
  set spare_area 0.0
  set group_members [dict create]
  set macro_boxes {}
  foreach inst $macros {
    set box [$inst getBBox]
    set halo [$inst getHalo]
    set margin [expr {$halo eq "NULL" ? 2 * $dbu : max([$halo xMin], [$halo yMin], [$halo xMax], [$halo yMax])}]
    lappend macro_boxes [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
      [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
  }
  set in_halo 0
  set unmarked 0
  dict for {prefix members} $groups {
    set low [$block findNet ${prefix}_low]
    set counts [dict create]
    set ties 0
    set unused_spares 0
    foreach entry $members {
      lassign $entry member inst
      set name [$inst getName]
      set master [[$inst getMaster] getName]
      set mbox [$inst getBBox]
      set spare_area [expr {$spare_area + double([$mbox getDX]) * [$mbox getDY] / $dbu / $dbu}]
      set used [expr {$member ne "tie" && [dict exists $keep "used $name"]}]
      # Mark and place
      if {$used} {
        if {[$inst getPlacementStatus] ni {FIXED FIRM LOCKED}} {
          lappend used_faults "$name is not fixed"
        }
        if {[dict exists $keep "cell $name"]} {
          lappend used_faults "$name is still dont_touch"
        }
      } elseif {[$inst getPlacementStatus] ni {FIXED FIRM LOCKED} || ![dict exists $keep "cell $name"]} {
        incr unmarked
      }
      foreach box $macro_boxes {
        lassign $box x0 y0 x1 y1
        if {[$mbox xMax] > $x0 && [$mbox xMin] < $x1 && [$mbox yMax] > $y0 && [$mbox yMin] < $y1} {
          incr in_halo
        }
      }
      if {$member eq "tie"} {
        incr ties
        if {$master ne "TIELOx1_ASAP7_75t_R"} {
          lappend faults "$prefix: tie cell is $master"
        }
        continue
      }
      if {![regexp {^([a-z0-9]+)_([0-9]+)$} $member -> kind number] || ![dict exists $spare_kinds $kind]} {
        lappend faults "[$inst getName]: not a spare kind of the plan"
        continue
      }
      dict incr counts $kind
      dict incr kind_counts $kind
      dict lappend group_members $prefix [list $kind {*}[centre_of $inst] $used]
      if {$used} {
        dict lappend used_by_kind $kind $name
      } else {
        incr unused_spares
      }
      if {$master ne [lindex [dict get $spare_kinds $kind] 0]} {
        lappend faults "[$inst getName] is $master"
      }
      # Inputs and outputs
      foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} {
          continue
        }
        set pin [[$iterm getMTerm] getName]
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $used} {
          # A used flop's chain load does not count, as the unused flop has it too
          set loads {}
          set drivers 0
          if {$net ne "NULL"} {
            foreach load [loads_through_buffers $net] {
              if {$kind ne "flop" || ([[$load getMTerm] getName] ne "SI"
                  && ![string match scan_out_gate_* [[$load getInst] getName]])} {
                lappend loads $load
              }
            }
            foreach other [$net getITerms] {
              if {[$other isOutputSignal]} {
                incr drivers
              }
            }
            foreach port [$net getBTerms] {
              if {[$port getIoType] eq "INPUT"} {
                incr drivers
              }
            }
          }
          if {[llength $loads] == 0 && ($net eq "NULL" || [sink_port $net] eq "")} {
            lappend used_faults "$name/$pin drives nothing"
          }
          if {$drivers > 1} {
            lappend used_faults "$name/$pin shares [$net getName] with another driver"
          }
          continue
        }
        if {[$iterm isOutputSignal]} {
          if {$kind eq "flop" && $net eq "NULL"} {
            lappend faults "[$inst getName]/$pin is in no chain"
          } elseif {$kind eq "flop"} {
            # QN feeds the chain only: scan inputs and the scan output gates
            foreach load [loads_through_buffers $net] {
              if {[[$load getMTerm] getName] ne "SI"
                  && ![string match scan_out_gate_* [[$load getInst] getName]]} {
                lappend faults "[$inst getName]/$pin drives [[$load getInst] getName]/[[$load getMTerm] getName]"
              }
            }
          } elseif {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
            lappend faults "[$inst getName]/$pin drives [$net getName]"
          }
          continue
        }
        if {$kind eq "flop" && $pin eq "CLK"} {
          # On the tree of clk, through clock buffers and clock gates
          if {$net eq "NULL" || [clock_source $net] ne "clk"} {
            lappend faults "[$inst getName]/CLK is not on the tree of clk"
          }
        } elseif {$kind eq "flop" && $pin eq "SE"} {
          if {$net eq "NULL" || [source_port $net] ne "scan_en"} {
            lappend faults "[$inst getName]/SE is not on scan_en"
          }
        } elseif {$kind eq "flop" && $pin eq "SI"} {
          if {$net eq "NULL"} {
            lappend faults "[$inst getName]/SI is open"
          }
        } elseif {$used} {
          if {$net eq "NULL"} {
            lappend used_faults "$name/$pin is open"
          }
        } elseif {$net eq "NULL" || $low eq "NULL" || $net ne $low} {
          lappend faults "[$inst getName]/$pin is not on ${prefix}_low"
        }
      }
    }
    if {$ties != 1} {
      lappend faults "$prefix: $ties tie cells"
    }
    dict for {kind spec} $spare_kinds {
      set have [expr {[dict exists $counts $kind] ? [dict get $counts $kind] : 0}]
      if {$have != [lindex $spec 1]} {
        lappend faults "$prefix: $have $kind, [lindex $spec 1] wanted"
      }
    }
    # The tie net: driven by the group's tie alone, loaded by the group's spares alone, marked
    if {$low eq "NULL"} {
      if {$unused_spares > 0} {
        lappend faults "$prefix: no tie net ${prefix}_low"
      }
    } else {
      if {![dict exists $keep "net ${prefix}_low"]} {
        incr unmarked
      }
      if {[llength [$low getBTerms]] > 0} {
        lappend faults "${prefix}_low reaches a port"
      }
      foreach iterm [$low getITerms] {
        set name [[$iterm getInst] getName]
        if {![string match ${prefix}_* $name]} {
          lappend faults "${prefix}_low reaches $name"
        } elseif {[$iterm isOutputSignal] && $name ne "${prefix}_tie"} {
          lappend faults "${prefix}_low is driven by $name"
        }
      }
    }
  }

  # Reach: every other standard cell to the nearest spare of each kind
  set spread [dict create]
  set group_centre [dict create]
  dict for {prefix members} $group_members {
    set xs [lmap member $members {lindex $member 1}]
    set ys [lmap member $members {lindex $member 2}]
    set gx [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
    set gy [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
    dict set group_centre $prefix [list $gx $gy]
    dict set spread $prefix [tcl::mathfunc::max {*}[lmap member $members {
      expr {abs([lindex $member 1] - $gx) + abs([lindex $member 2] - $gy)}}]]
  }
  # Nearest spare of each kind to a point, of all spares and of the unused
  # ones, searched in the groups that can lie within limit of the point.
  proc nearest_spares {cx cy limit} {
    upvar 1 group_centre group_centre group_members group_members spread spread
    set nearest [dict create]
    set unused [dict create]
    dict for {prefix centre} $group_centre {
      lassign $centre gx gy
      if {abs($gx - $cx) + abs($gy - $cy) > $limit + [dict get $spread $prefix]} {
        continue
      }
      foreach member [dict get $group_members $prefix] {
        lassign $member kind x y used
        set distance [expr {abs($x - $cx) + abs($y - $cy)}]
        if {![dict exists $nearest $kind] || $distance < [dict get $nearest $kind]} {
          dict set nearest $kind $distance
        }
        if {!$used && (![dict exists $unused $kind] || $distance < [dict get $unused $kind])} {
          dict set unused $kind $distance
        }
      }
    }
    list $nearest $unused
  }

  # Records the farthest nearest spare over all points in worst, and returns 1
  # if a kind is out of reach. A kind in reach only through used spares is
  # counted in lost, for the cell named or else as a row point.
  proc spare_missed {cx cy {name ""}} {
    upvar 1 group_centre group_centre group_members group_members spread spread reach reach \
      spare_kinds spare_kinds worst worst lost lost
    lassign [nearest_spares $cx $cy $reach] nearest unused
    set missed 0
    dict for {kind spec} $spare_kinds {
      if {![dict exists $nearest $kind] || [dict get $nearest $kind] > $reach} {
        set missed 1
        dict set worst $kind none
        continue
      } elseif {![dict exists $worst $kind] || ([dict get $worst $kind] ne "none"
                 && [dict get $nearest $kind] > [dict get $worst $kind])} {
        dict set worst $kind [dict get $nearest $kind]
      }
      if {[dict exists $unused $kind] && [dict get $unused $kind] <= $reach} {
        continue
      }
      # The window above may miss the nearest unused spare beyond reach, so search every group.
      set everywhere [lindex [nearest_spares $cx $cy 1e12] 1]
      set distance [expr {[dict exists $everywhere $kind] ? [dict get $everywhere $kind] : "none"}]
      if {$name eq ""} {
        dict incr lost "$kind points"
      } else {
        dict incr lost "$kind cells"
        if {![dict exists $lost "$kind names"] || [llength [dict get $lost "$kind names"]] < 3} {
          dict lappend lost "$kind names" $name
        }
      }
      if {![dict exists $lost "$kind farthest"] || ([dict get $lost "$kind farthest"] ne "none"
          && ($distance eq "none" || $distance > [dict get $lost "$kind farthest"]))} {
        dict set lost "$kind farthest" $distance
      }
    }
    return $missed
  }

  # Every standard cell on a row, and the row area itself every um, so that
  # a cell that is not yet legal at global placement has a spare in reach
  # wherever legalisation takes it.
  set row_boxes [dict create]
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend row_boxes [$box yMin] [list [$box xMin] [$box xMax] [$box yMax]]
  }
  set worst [dict create]
  set lost [dict create]
  set out_of_reach 0
  set far_cells {}
  set judged 0
  set off_rows 0
  foreach inst $cells {
    if {[string match spare_* [$inst getName]]} {
      continue
    }
    set box [$inst getBBox]
    set on_row 0
    if {[dict exists $row_boxes [$box yMin]]} {
      foreach segment [dict get $row_boxes [$box yMin]] {
        if {[$box xMin] >= [lindex $segment 0] && [$box xMax] <= [lindex $segment 1]} {
          set on_row 1
        }
      }
    }
    if {!$on_row} {
      incr off_rows
      continue
    }
    incr judged
    lassign [centre_of $inst] cx cy
    set missed [spare_missed $cx $cy [$inst getName]]
    if {$missed && [llength $far_cells] < 3} {
      lappend far_cells [format "%s at (%.1f, %.1f)" [$inst getName] [expr {double($cx) / $dbu}] [expr {double($cy) / $dbu}]]
    }
    incr out_of_reach $missed
  }
  set row_points 0
  set row_misses 0
  dict for {y segments} $row_boxes {
    foreach segment $segments {
      lassign $segment x0 x1 y1
      for {set x [expr {$x0 + $dbu / 2}]} {$x < $x1} {incr x $dbu} {
        incr row_points
        if {[spare_missed $x [expr {($y + $y1) / 2}]]} {
          incr row_misses
          if {[llength $far_cells] < 3} {
            lappend far_cells [format "row point (%.1f, %.1f)" [expr {double($x) / $dbu}] [expr {double($y + $y1) / 2 / $dbu}]]
          }
        }
      }
    }
  }

  set count_text [join [lmap kind [dict keys $spare_kinds] {
    format "%s %d" $kind [expr {[dict exists $kind_counts $kind] ? [dict get $kind_counts $kind] : 0}]}] ", "]
  result spare_kinds [expr {[dict size $groups] > 0 && [llength $faults] == 0}] \
    [format "%d groups (%s), %.1f um2 with the ties, %.2f%% of the standard-cell area; faults: %s" \
      [dict size $groups] $count_text $spare_area [expr {100.0 * $spare_area / $cell_area}] [lrange $faults 0 4]]
  result spare_keep [expr {[dict size $groups] > 0 && $unmarked == 0 && $in_halo == 0}] \
    "$unmarked spare or tie cells or tie nets not fixed and dont_touch, $in_halo in a macro halo"
  set worst_text [join [lmap kind [dict keys $spare_kinds] {
    set value [expr {[dict exists $worst $kind] ? [dict get $worst $kind] : "none"}]
    expr {$value eq "none" ? "$kind none" : [format "%s %.1f" $kind [expr {double($value) / $dbu}]]}}] ", "]
  result spare_reach [expr {[dict size $groups] > 0 && $out_of_reach == 0 && $row_misses == 0}] \
    [format "%d of %d standard cells on the rows and %d of %d row points without a spare of each kind within %.1f um%s;\
 farthest nearest spare, um: %s; %d cells off the rows not judged (not yet legal)" \
      $out_of_reach $judged $row_misses $row_points [expr {double($reach) / $dbu}] \
      [expr {[llength $far_cells] ? " ([join $far_cells {, }])" : ""}] $worst_text $off_rows]

  # The used spares and the reach they leave are printed only once a change has taken some.
  if {[llength $used_lines] > 0} {
    set used_text {}
    set used_count 0
    foreach kind [dict keys $spare_kinds] {
      if {[dict exists $used_by_kind $kind]} {
        set names [lsort [dict get $used_by_kind $kind]]
        lappend used_text [format "%s %d: %s" $kind [llength $names] [join $names ", "]]
        incr used_count [llength $names]
      }
    }
    result spare_used [expr {[llength $used_faults] == 0}] \
      "$used_count spares used by a metal-only change ([join $used_text {; }]); faults: [lrange $used_faults 0 4]"
    set left_text {}
    set intact {}
    dict for {kind spec} $spare_kinds {
      if {![dict exists $lost "$kind farthest"]} {
        lappend intact $kind
        continue
      }
      set cells_lost [expr {[dict exists $lost "$kind cells"] ? [dict get $lost "$kind cells"] : 0}]
      set points_lost [expr {[dict exists $lost "$kind points"] ? [dict get $lost "$kind points"] : 0}]
      set farthest [dict get $lost "$kind farthest"]
      set names [expr {[dict exists $lost "$kind names"] ? " ([join [dict get $lost "$kind names"] {, }])" : ""}]
      lappend left_text [format "%s %d cells and %d row points, nearest unused up to %s%s" $kind $cells_lost $points_lost \
        [expr {$farthest eq "none" ? "none left" : [format "%.1f um" [expr {double($farthest) / $dbu}]]}] $names]
    }
    if {[llength $intact]} {
      lappend left_text "[join $intact {, }] in reach everywhere"
    }
    puts [format "NOTE spare_reach_left: beyond %.1f um of an unused spare of the kind: %s" \
      [expr {double($reach) / $dbu}] [join $left_text "; "]]
  }
}

# ROUTING LAYERS
set signal_range "[dict get $settings MIN_ROUTING_LAYER]-[dict get $settings MAX_ROUTING_LAYER]"
result signal_layers [regexp {^M[1-7]-M[1-7]$} $signal_range] "signals on $signal_range (within M1 to M7)"
result clock_layers [regexp {set ::clock_trunk_layers M6-M7\s} $grade] "clock nets above the leaf level on M6-M7"

# Supply wires longer than a via landing belong on M1 and M2 (rails) or on
# M8 and M9 (straps).
set strays 0
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia]} {
        continue
      }
      set layer [[$box getTechLayer] getName]
      set length [expr {max([$box xMax] - [$box xMin], [$box yMax] - [$box yMin])}]
      if {[regexp {^M[3-7]$} $layer] && $length > 2 * $dbu} {
        incr strays
      }
    }
  }
}
result supply_layers [expr {$strays == 0}] "$strays supply wires on M3 to M7 beyond via landings"

# VERDICT
if {$failures > 0} {
  puts "check_plan: $failures checks failed"
  exit 1
}
if {$opens > 0} {
  puts "check_plan: all checks passed but $opens open in signoff/pending"
} else {
  puts "check_plan: all checks passed"
}
