# FENCE PATCH
# The fence waits in the input buffer while the router holds anything of an
# earlier packet. In the 1.2 netlist the next state of in_valid is an AO32,
# ~reset & in_valid & blocked | ~reset & accept, where blocked is 1 while the
# range stage cannot take the buffer. The patch feeds that input with
# blocked | fence & busy instead, from spare gates, and changes nothing else:
# for a fence the range stage loads nothing whether it takes it or not, so
# in_valid is the only register whose next state changes. busy is the drain
# term, the OR of the range stage's valid, the walker's idle term and, for
# each die, write enable, read issue, read in flight and head valid.
# send_mask of a die sets its write enable in the same cycle, so the send
# flags need no term of their own.

# Wires of a tapped net are routed again, so a tap is taken only from a net
# whose wires lie on the layers that the change may use. Vias from M1 pins
# count as the lowest of them.
proc layer_range {range} {
  lassign [split $range -] bottom top
  set tech [[ord::get_db] getTech]
  list [[$tech findLayer $bottom] getRoutingLevel] [[$tech findLayer $top] getRoutingLevel]
}

proc net_on_layers {net range} {
  lassign [layer_range $range] bottom top
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 1
  }
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set level [[$via getTopLayer] getRoutingLevel]
      if {$level < $bottom || $level > $top} {
        return 0
      }
    } else {
      set level [[$shape getTechLayer] getRoutingLevel]
      if {$level < $bottom || $level > $top} {
        return 0
      }
    }
  }
  return 1
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc is_repeater {inst} {
  regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]
}

proc is_inverter {inst} {
  string match INV* [[$inst getMaster] getName]
}

# TAPS
# A signal is found by a pin that carries it. Its copies are the nets that
# repair made of it, through buffers and inverters, each with its polarity.
proc signal_copies {net} {
  set inverted 0
  while {[set driver [driver_of $net]] ne "NULL" && [is_repeater [$driver getInst]]} {
    set inverted [expr {$inverted ^ [is_inverter [$driver getInst]]}]
    set net [[[$driver getInst] findITerm A] getNet]
  }
  set copies {}
  set open [list [list $net $inverted]]
  while {[llength $open] > 0} {
    set open [lassign $open entry]
    lassign $entry copy copy_inverted
    lappend copies $entry
    foreach iterm [$copy getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [is_repeater $inst]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend open [list $output [expr {$copy_inverted ^ [is_inverter $inst]}]]
        }
      }
    }
  }
  return $copies
}

# A tap: the copy of the pin's signal nearest to its logic driver, counted in
# repeaters, whose wires lie on the change's layers, as {net busy x y 1}. It
# arrives first. Polarity is "busy" when the net is 1 while the stage holds
# something. A wanted polarity, if given, must match.
proc find_tap {pin_name pin_busy {wanted ""}} {
  set block [ord::get_db_block]
  lassign [split $pin_name /] inst_name term
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "fence change: no cell $inst_name"
  }
  set pin_net [[$inst findITerm $term] getNet]
  set copies [signal_copies $pin_net]
  set pin_inverted [lindex $copies [lsearch -index 0 $copies $pin_net] 1]
  foreach entry $copies {
    lassign $entry net inverted
    set busy [expr {$pin_busy ^ $inverted ^ $pin_inverted}]
    set driver [driver_of $net]
    if {($wanted ne "" && $busy != $wanted) || $driver eq "NULL" || ![net_on_layers $net $::env(FENCE_LAYERS)]} {
      continue
    }
    lassign [centre [$driver getInst]] x y
    return [list $net $busy $x $y 1]
  }
  error "fence change: no copy of $pin_name on $::env(FENCE_LAYERS)"
}

# The walker's idle term: the AND of inverted register outputs, through AND
# gates and buffers only, that the configuration load already forms from the
# valids of the edge-setup stages, W1 and W2 and the walker phase.
proc and_cone {net} {
  set driver [driver_of $net]
  if {$driver eq "NULL"} {
    return ""
  }
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master] && [[$driver getMTerm] getName] eq "QN"} {
    return [list [string map {\\ {}} [$inst getName]]]
  }
  if {![regexp {^(AND[2-5]|BUF)} $master]} {
    return ""
  }
  set registers {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set cone [and_cone [$iterm getNet]]
    if {$cone eq ""} {
      return ""
    }
    lappend registers {*}$cone
  }
  return $registers
}

proc find_walker_idle {} {
  set block [ord::get_db_block]
  set needed {edge_setup.es1_valid$_DFF_P_ edge_setup.es2_valid$_DFF_P_ walker.w1_valid$_DFF_P_
    tile_test.w2_valid$_DFF_P_ walker.phase[0]$_DFFE_PP_ walker.phase[1]$_DFFE_PP_}
  set allowed [concat $needed [lmap die {0 1 2 3} {format {die_split.send_mask[%d]$_DFF_P_} $die}]]
  set phase [[[$block findInst {walker.phase[0]$_DFFE_PP_}] findITerm QN] getNet]
  set best ""
  foreach iterm [$phase getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![string match AND* [[$inst getMaster] getName]]} {
      continue
    }
    set output [[$inst findITerm Y] getNet]
    set cone [lsort -unique [and_cone $output]]
    set fits [expr {[llength $cone] > 0 && [net_on_layers $output $::env(FENCE_LAYERS)]}]
    foreach name $needed {
      if {$name ni $cone} {
        set fits 0
      }
    }
    foreach name $cone {
      if {$name ni $allowed} {
        set fits 0
      }
    }
    if {$fits} {
      set best $output
    }
  }
  if {$best eq ""} {
    error "fence change: no AND of the walker's idle flags on $::env(FENCE_LAYERS)"
  }
  lassign [centre [[driver_of $best] getInst]] x y
  puts "Fence change: walker idle term [$best getName], the AND of [join [lsort -unique [and_cone $best]] {, }]"
  return [list $best 0 $x $y 1]
}

# The AO32 that loads in_valid, and its input that carries blocked: the one
# pin that is neither in_valid itself, the inverted reset nor the input
# gate's enable (accept or reset).
proc find_in_valid_logic {} {
  set block [ord::get_db_block]
  set flop [$block findInst {input_stage.in_valid$_DFF_P_}]
  set logic [[driver_of [[$flop findITerm D] getNet]] getInst]
  if {![string match AO32* [[$logic getMaster] getName]]} {
    error "fence change: in_valid is loaded by [[$logic getMaster] getName], not an AO32"
  }
  set in_valid [[$flop findITerm QN] getNet]
  set enable [[[$block findInst input_stage.input_gate.gate] findITerm ENA] getNet]
  set reset [[[$block findInst {reset_stages.second_stage_n$_DFF_P_}] findITerm QN] getNet]
  set reset_copies [lmap entry [signal_copies $reset] {lindex $entry 0}]
  set in_valid_copies [lmap entry [signal_copies $in_valid] {lindex $entry 0}]
  set free {}
  foreach iterm [$logic getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set net [$iterm getNet]
    if {$net ne $enable && $net ni $reset_copies && $net ni $in_valid_copies} {
      lappend free [[$iterm getMTerm] getName]
    }
  }
  if {$free ne "A2"} {
    error "fence change: the AO32 of in_valid has free inputs {$free}, A2 alone expected"
  }
  return $logic
}

# The in_take term, in_valid & ~blocked: the NOR2 of the inverted in_valid
# and blocked. With in_valid as the AO32's third input, NAND2(in_take, ~hold)
# in place of blocked gives blocked | hold.
proc find_in_take {logic} {
  set block [ord::get_db_block]
  set blocked [[$logic findITerm A2] getNet]
  set in_valid [[[$block findInst {input_stage.in_valid$_DFF_P_}] findITerm QN] getNet]
  foreach iterm [$blocked getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![string match NOR2* [[$inst getMaster] getName]]} {
      continue
    }
    set others [lmap pin [$inst getITerms] {expr {[$pin isInputSignal] && [$pin getNet] ne $blocked ? [$pin getNet] : [continue]}}]
    if {$others eq [list $in_valid]} {
      set net [[$inst findITerm Y] getNet]
      if {![net_on_layers $net $::env(FENCE_LAYERS)]} {
        error "fence change: in_take [$net getName] has wires off $::env(FENCE_LAYERS)"
      }
      lassign [centre $inst] x y
      return [list $net 1 $x $y 1]
    }
  }
  error "fence change: no NOR2 of in_valid and blocked"
}

# SPARES
# The nearest free spare that can serve a function, by name pattern and
# place. A spare of the function's own kind is preferred to a substitute
# unless the substitute is more than SUBSTITUTE_UM nearer. Pin maps name the
# function's inputs a and b; a pin left out stays on the group's tie net.
set ::fence_forms [dict create \
  nand2 {{nand2 {A a B b}} {oai21 {A1 a B b}} {aoi21 {A1 a A2 b}}} \
  nor2  {{nor2 {A a B b}} {aoi21 {A1 a A2 a B b}}} \
  inv   {{inv {A a}} {nand2 {A a B a}} {nor2 {A a B a}}} \
  buf   {{buf {A a}}} \
  oai21 {{oai21 {A1 a A2 b B c}}} \
  and2  {{ao22 {A1 a A2 b}}} \
  or2   {{ao22 {A1 a A2 a B1 b B2 b}}}]
set ::fence_substitute_um 4.0
set ::fence_used [dict create]

proc collect_spares {} {
  set ::fence_spares {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^spare_x[0-9]+_y[0-9]+_([a-z0-9]+)_[0-9]+$} [$inst getName] -> kind]} {
      lappend ::fence_spares [list $kind $inst {*}[centre $inst]]
    }
  }
}

proc choose_spare {function x y} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set best ""
  set best_cost -1
  set rank 0
  foreach form [dict get $::fence_forms $function] {
    lassign $form kind pins
    foreach spare $::fence_spares {
      lassign $spare spare_kind inst sx sy
      if {$spare_kind ne $kind || [dict exists $::fence_used [$inst getName]]} {
        continue
      }
      set cost [expr {abs($sx - $x) + abs($sy - $y) + ($rank > 0 ? $::fence_substitute_um * $dbu : 0)}]
      if {$best_cost < 0 || $cost < $best_cost} {
        set best [list $inst $pins $sx $sy]
        set best_cost $cost
      }
    }
    incr rank
  }
  if {$best eq ""} {
    error "fence change: no free spare for $function"
  }
  dict set ::fence_used [[lindex $best 0] getName] 1
  return $best
}

# GATES
# A gate takes the spare nearest its place that can serve its function, and
# its output becomes the net fence_LABEL.
proc add_gate {function inputs label {place ""}} {
  if {$place eq ""} {
    set xs [lmap input $inputs {lindex $input 2}]
    set ys [lmap input $inputs {lindex $input 3}]
    set place [list [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}] \
      [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]]
  }
  lassign [choose_spare $function {*}$place] inst pins sx sy
  set output fence_$label
  set connections {}
  foreach {pin role} $pins {
    set index [lsearch {a b c} $role]
    lappend connections $pin [lindex $inputs $index 0]
  }
  lappend ::fence_gates [list $inst $connections $output $function]
  return [list $output "" $sx $sy 0]
}

# REACH
# An x1 gate drives FENCE_REACH_UM of wire within the transition limit and a
# spare BUFx2 FENCE_HOP_UM (doc/plan.rst, Fence change). Each new net and
# each tap branch is printed with its length, driver to load, and one over
# its driver's reach stops the change.
proc report_reach {} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set over {}
  foreach gate $::fence_gates {
    lassign $gate inst connections output function
    lassign [centre $inst] x y
    foreach {pin net} $connections {
      if {[string match fence_* $net]} {
        set source [lindex $::fence_gates [lsearch -index 2 $::fence_gates $net]]
        set driver [lindex $source 0]
        set reach [expr {[lindex $source 3] eq "buf" ? $::env(FENCE_HOP_UM) : $::env(FENCE_REACH_UM)}]
      } else {
        set driver [[driver_of $net] getInst]
        set reach $::env(FENCE_TAP_UM)
        set net [$net getName]
      }
      lassign [centre $driver] sx sy
      set length [expr {double(abs($x - $sx) + abs($y - $sy)) / $dbu}]
      puts [format "Fence change: %-24s %6.1f um from %s to %s/%s" $net $length [$driver getName] [$inst getName] $pin]
      if {$length > $reach} {
        lappend over [format "%s %.1f um" $net $length]
      }
    }
  }
  if {[llength $over] > 0} {
    error "fence change: nets beyond their driver's reach: [join $over {, }]"
  }
}

# PLAN
# Chooses taps and spares and returns the gates, the cut pin and the nets
# that the change touches, without changing the database.
proc plan_fence_patch {} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  collect_spares
  set ::fence_gates {}

  # TAPS
  foreach die {0 1 2 3} {
    set queue "queue\[$die\].die_queue"
    set terms(write_$die) [find_tap "$queue.low_half.macro/wen_in" 1]
    set terms(read_$die) [find_tap "$queue.low_half.macro/ren_in" 1]
    set terms(flight_$die) [find_tap "$queue.read_pending\$_DFF_P_/QN" 0]
    set terms(head_$die) [find_tap "$queue.head_valid\$_DFF_P_/QN" 0]
  }
  set terms(walker) [find_walker_idle]
  set terms(range) [find_tap {range_stage.tr_valid$_DFF_P_/QN} 0]
  set terms(kind_high) [find_tap {input_stage.in_kind[1]$_DFF_P_/QN} 1 0]
  set terms(kind_low_inverted) [find_tap {input_stage.in_kind[0]$_DFF_P_/QN} 0 0]
  set logic [find_in_valid_logic]
  set terms(take) [find_in_take $logic]

  # GATES
  # Label, function, inputs and place in um, one spare each. The places are
  # spare groups. Write enables and read issues arrive late, after the
  # writers' and read sides' logic, so they meet in four NOR2s by their dies
  # and reach the input stage through two gates and four buffers. Reads in
  # flight and head entries are register outputs with time to spare and take
  # the long way round the south edge. Each group sends one signal onward,
  # through its one buffer.
  set patch {
    read_0_hop      buf   {read_0}                        107 80
    idle_0          nor2  {write_0 read_0_hop}            105 51
    idle_0_hop      buf   {idle_0}                        105 51
    read_1_hop      buf   {read_1}                        77 66
    idle_1          nor2  {write_1 read_1_hop}            75 51
    idle_2          nor2  {write_2 read_2}                75 25
    idle_2_hop      buf   {idle_2}                        75 25
    idle_3          nor2  {write_3 read_3}                107 25
    idle_3_flight   and2  {idle_3 flight_3}               107 25
    idle_3_hop      buf   {idle_3_flight}                 107 25
    idle_3_hop_2    buf   {idle_3_hop}                    91 38
    busy_01         nand2 {idle_0_hop idle_1}             75 51
    busy_23         nand2 {idle_2_hop idle_3_hop_2}       75 51
    busy_late       or2   {busy_01 busy_23}               75 51
    late_hop        buf   {busy_late}                     75 51
    late_hop_2      buf   {late_hop}                      47 51
    head_1_hop      buf   {head_1}                        137 58
    busy_heads_01   nand2 {head_0 head_1_hop}             135 80
    heads_01_hop    buf   {busy_heads_01}                 135 80
    busy_flights_01 nand2 {flight_0 flight_1}             111 66
    idle_early_01   nor2  {heads_01_hop busy_flights_01}  111 66
    early_01_hop    buf   {idle_early_01}                 111 66
    busy_heads_23   nand2 {head_2 head_3}                 137 28
    idle_early_23   nor2  {busy_heads_23 flight_2}        137 28
    early_23_hop    buf   {idle_early_23}                 135 21
    early_01_hop_2  buf   {early_01_hop}                  119 38
    busy_early      nand2 {early_01_hop_2 early_23_hop}   111 6
    early_hop_2     buf   {busy_early}                    111 6
    early_hop_3     buf   {early_hop_2}                   77 6
    early_hop_4     buf   {early_hop_3}                   55 6
    busy_walker     inv   {walker}                        45 25
    idle_early      nor2  {early_hop_4 busy_walker}       45 25
    idle_early_hop  buf   {idle_early}                    45 25
    busy_other      nand2 {idle_early_hop range}          31 36
    not_fence       nand2 {kind_high kind_low_inverted}   5 36
    fence           inv   {not_fence}                     5 36
    fence_hop       buf   {fence}                         5 36
    hold_n          oai21 {late_hop_2 busy_other fence_hop} 31 36
    take_held       nand2 {take hold_n}                   31 36
  }

  # Polarity: a NOR2 or OR2 takes two busy terms, a NAND2 or AND2 two idle
  # ones, and the OAI21 two busy terms and the fence, which is 1 for a fence.
  foreach {label function inputs x y} $patch {
    set busy [lmap input $inputs {lindex $terms($input) 1}]
    switch $function {
      nor2 - or2 {
        set wanted {1 1}
      }
      nand2 - and2 {
        set wanted {0 0}
      }
      oai21 {
        set wanted {1 1 0}
      }
      default {
        set wanted $busy
      }
    }
    if {$label eq "take_held"} {
      set wanted $busy
    }
    if {$busy ne $wanted} {
      error "fence change: $label ($function) takes terms of polarity {$busy}, {$wanted} wanted"
    }
    set output [add_gate $function [lmap input $inputs {set terms($input)}] $label \
      [list [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]]]
    switch $function {
      nor2 - nand2 - inv - oai21 {
        set polarity [expr {![lindex $busy 0]}]
      }
      default {
        set polarity [lindex $busy 0]
      }
    }
    lset output 1 $polarity
    set terms($label) $output
  }
  report_reach

  # Nets that change: new nets, tapped nets, the tie nets of the spares
  # used and the net that the AO32 leaves
  set nets [dict create]
  foreach gate $::fence_gates {
    lassign $gate inst connections output
    dict set nets $output 1
    foreach {pin net} $connections {
      dict set nets [expr {[string match fence_* $net] ? $net : [$net getName]}] 1
    }
    set group [regsub {_[a-z0-9]+_[0-9]+$} [$inst getName] {}]
    dict set nets ${group}_low 1
  }
  dict set nets [[[$logic findITerm A2] getNet] getName] 1
  return [dict create gates $::fence_gates logic $logic nets $nets]
}

# APPLY
proc apply_fence_patch {plan} {
  set block [ord::get_db_block]
  foreach gate [dict get $plan gates] {
    lassign $gate inst connections output function
    if {[$block findNet $output] eq "NULL"} {
      odb::dbNet_create $block $output
    }
  }
  foreach gate [dict get $plan gates] {
    lassign $gate inst connections output function
    $inst setDoNotTouch 0
    foreach {pin net} $connections {
      if {[string match fence_* $net]} {
        set net [$block findNet $net]
      }
      set iterm [$inst findITerm $pin]
      $iterm disconnect
      $iterm connect $net
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        $iterm connect [$block findNet $output]
      }
    }
    puts [format "Fence change: %-28s %-6s %s -> %s" [$inst getName] $function \
      [join [lmap {pin net} $connections {format %s=%s $pin [expr {[string match fence_* $net] ? $net : [$net getName]}]}] { }] $output]
  }
  set logic [dict get $plan logic]
  set pin [$logic findITerm A2]
  $pin disconnect
  $pin connect [$block findNet fence_take_held]
  puts "Fence change: [$logic getName]/A2 moves to fence_take_held"
}

# TIMING THROUGH NETS
# The worst setup slack at the slow corner and hold slack at the fast corner
# of the paths through each net.
proc report_through_nets {nets path title} {
  set stream [open $path w]
  puts $stream $title
  puts $stream [format "%-40s %10s %10s" net "setup ps" "hold ps"]
  dict for {name -} $nets {
    set net [get_nets -quiet $name]
    if {[llength $net] == 0} {
      puts $stream [format "%-40s %10s %10s" $name new new]
      continue
    }
    set setup ""
    set hold ""
    foreach pin [get_pins -quiet -of_objects $net] {
      foreach {kind scene} {max slow min fast} {
        set paths [find_timing_paths -through $pin -path_delay $kind -scene $scene]
        if {[llength $paths] == 0} {
          continue
        }
        set slack [get_property [lindex $paths 0] slack]
        if {$kind eq "max" && ($setup eq "" || $slack < $setup)} {
          set setup $slack
        } elseif {$kind eq "min" && ($hold eq "" || $slack < $hold)} {
          set hold $slack
        }
      }
    }
    puts $stream [format "%-40s %10s %10s" $name [expr {$setup eq "" ? "none" : [format %.1f $setup]}] \
      [expr {$hold eq "" ? "none" : [format %.1f $hold]}]]
  }
  close $stream
}
