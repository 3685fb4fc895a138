# SLEW ON A NET AND ONE STAGE BEHIND IT
# A heavier load on a driver slows the edges of the cells that it drives too,
# so their outputs are held to the limit as well.
proc slews_within {driver limit} {
  foreach pin [get_pins -of_objects [get_nets -of_objects $driver]] {
    if {[get_property $pin slew_max] > $limit} {
      return 0
    }
    if {[get_property $pin direction] ne "input"} {
      continue
    }
    foreach output [get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "direction == output"] {
      if {[get_property $output slew_max] > $limit} {
        return 0
      }
    }
  }
  return 1
}

# BUFFER RECOVERY
# Repair after placement buffers every net that misses the slew limit, and
# setup repair then sizes most drivers up, so that many of those buffers no
# longer serve. Each repair buffer is taken out in turn and put back unless
# the driver then keeps the setup margin, the joined net and the stage behind
# it keep the slew limit, and its loads keep the hold margin. A dont_touch
# buffer, such as a spare, is never taken out, nor one that drives a
# dont_touch cell (a spare flip-flop), whose pins may not change nets.
proc recover_buffers {setup_margin hold_margin slew_limit} {
  set block [ord::get_db_block]
  set candidates {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp {^(load_slew|load|rebuffer|split|wire)[0-9]} $name] || ![string match BUF* [[$inst getMaster] getName]]
        || [$inst isDoNotTouch]} {
      continue
    }
    set output [[$inst findITerm Y] getNet]
    set input [[$inst findITerm A] getNet]
    if {$output eq "NULL" || $input eq "NULL" || [$output getSigType] ne "SIGNAL"
        || [llength [$output getBTerms]] > 0 || [llength [$input getBTerms]] > 0} {
      continue
    }
    set fixed_load 0
    foreach iterm [$output getITerms] {
      if {[[$iterm getInst] isDoNotTouch]} {
        set fixed_load 1
      }
    }
    if {$fixed_load} {
      continue
    }
    lappend candidates $name
  }

  set area_before 0.0
  set removed 0
  set kept 0
  foreach name $candidates {
    set cell [get_cells -quiet $name]
    if {[llength $cell] != 1} {
      continue
    }
    set inst [$block findInst $name]
    set master [$inst getMaster]
    set input [[$inst findITerm A] getNet]
    set driver ""
    foreach iterm [$input getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      }
    }
    if {$driver eq ""} {
      continue
    }
    set loads {}
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
      if {![$iterm isOutputSignal]} {
        lappend loads "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      }
    }
    lassign [$inst getLocation] x y
    set dbu [$block getDbUnitsPerMicron]
    set location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    set master_name [$master getName]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]

    # Setup and hold may not fall below their margins, or below what they were
    set setup_floor [expr {min([get_property $driver slack_max], $setup_margin)}]
    set hold_floor $hold_margin
    foreach pin [get_pins $loads] {
      set hold_floor [expr {min($hold_floor, [get_property $pin slack_min])}]
    }

    remove_buffers $cell
    set good [expr {[get_property $driver slack_max] >= $setup_floor && [slews_within $driver $slew_limit]}]
    foreach pin [get_pins $loads] {
      if {[get_property $pin slack_min] < $hold_floor} {
        set good 0
      }
    }
    if {$good} {
      incr removed
      set area_before [expr {$area_before + $area}]
    } else {
      insert_buffer -buffer_cell $master_name -load_pins [get_pins $loads] -location $location \
        -buffer_name $name -net_name ${name}_net
      incr kept
    }
  }
  puts [format "Buffer recovery: %d repair buffers, %d taken out (%.1f um2), %d kept" \
    [llength $candidates] $removed $area_before $kept]
}
