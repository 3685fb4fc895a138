# SIZE RECOVERY
# Setup repair sizes every cell of the design while any endpoint misses, and
# leaves many larger than their paths need. Each cell in turn takes the next
# smaller drive of its function and threshold voltage, for as long as its
# outputs keep the setup margin and the slew limit (slews_within, in
# buffer_recovery.tcl).
#
# Flip-flops are sized too. Setup repair takes about a third of them from x1
# to x2 or x4, and an SDFHx4 draws nearly twice the internal power of an
# SDFHx1 on every clock edge. A flip-flop's setup and hold times and its load
# on the clock leaf change with its drive, so a smaller flip-flop must also
# keep the setup margin at its data pins and the hold margin at all its pins,
# and the design's worst setup and hold slack may not fall below the margins
# or below what they were. Spare cells are dont_touch and keep their size.
proc recover_sizes {setup_margin hold_margin slew_limit} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set pattern {^(.+)x([0-9]+)(f?)_ASAP7_75t_([RLS])$}

  # Drives of each function, by threshold voltage and suffix
  set sizes [dict create]
  foreach lib [$db getLibs] {
    foreach master [$lib getMasters] {
      if {[regexp $pattern [$master getName] -> base size suffix vt]} {
        dict lappend sizes "$base $suffix $vt" $size
      }
    }
  }

  set area_saved 0.0
  set smaller 0
  set flops_smaller 0
  set worst_setup [expr {min([sta::time_sta_ui [sta::worst_slack_cmd max]], $setup_margin)}]
  set worst_hold [expr {min([sta::time_sta_ui [sta::worst_slack_cmd min]], $hold_margin)}]
  set dbu [$block getDbUnitsPerMicron]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || [$inst isDoNotTouch] || [regexp {^(input|output|clkbuf|hold)} $name]
        || ![regexp $pattern [$master getName] -> base size suffix vt]
        || [regexp {^(ICG|TAPCELL|FILLER|DECAP|TIE)} $base]} {
      continue
    }
    set outputs {}
    set data {}
    set clocked 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        continue
      }
      set pin [get_pins "$name/[[$iterm getMTerm] getName]"]
      if {[$net getSigType] eq "CLOCK"} {
        set clocked 1
      } elseif {[$iterm isOutputSignal]} {
        lappend outputs $pin
      } elseif {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {D SI}} {
        lappend data $pin
      }
    }
    set flop [regexp {^SDFH$} $base]
    if {($clocked && !$flop) || [llength $outputs] == 0} {
      continue
    }
    if {!$flop} {
      set data {}
    }
    set floor [tcl::mathfunc::min $setup_margin {*}[lmap pin [concat $outputs $data] {get_property $pin slack_max}]]
    set hold_floor [tcl::mathfunc::min $hold_margin {*}[lmap pin [concat $outputs $data] {get_property $pin slack_min}]]
    foreach next [lsort -integer -decreasing [lsort -unique [dict get $sizes "$base $suffix $vt"]]] {
      if {$next >= $size} {
        continue
      }
      set current [$inst getMaster]
      set candidate [$db findMaster "${base}x${next}${suffix}_ASAP7_75t_$vt"]
      if {$candidate eq "NULL" || [$candidate getWidth] >= [$current getWidth]} {
        continue
      }
      replace_cell $inst [$candidate getName]
      set good 1
      foreach pin $outputs {
        if {[get_property $pin slack_max] < $floor || ![slews_within $pin $slew_limit]} {
          set good 0
        }
      }
      if {$flop && $good} {
        foreach pin [concat $outputs $data] {
          if {[get_property $pin slack_max] < $floor || [get_property $pin slack_min] < $hold_floor} {
            set good 0
          }
        }
        if {[sta::time_sta_ui [sta::worst_slack_cmd max]] < $worst_setup
            || [sta::time_sta_ui [sta::worst_slack_cmd min]] < $worst_hold} {
          set good 0
        }
      }
      if {!$good} {
        replace_cell $inst [$current getName]
        break
      }
      set area_saved [expr {$area_saved + double([$current getWidth] - [$candidate getWidth]) * [$current getHeight] / $dbu / $dbu}]
      incr smaller
      incr flops_smaller $flop
      set size $next
    }
  }
  puts [format "Size recovery: %d steps to a smaller drive, %d of them on flip-flops, %.1f um2" \
    $smaller $flops_smaller $area_saved]
}
