# SIZE RECOVERY
# Setup repair sizes every cell of the design while any endpoint misses, and
# leaves many larger than their paths need. Each cell in turn takes the next
# smaller drive of its function and threshold voltage, for as long as its
# outputs keep the setup margin and the slew limit (slews_within, in
# buffer_recovery.tcl).
proc recover_sizes {setup_margin slew_limit} {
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
  set dbu [$block getDbUnitsPerMicron]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || [regexp {^(input|output|clkbuf|hold)} $name]
        || ![regexp $pattern [$master getName] -> base size suffix vt]
        || [regexp {^(ICG|TAPCELL|FILLER|DECAP|TIE)} $base]} {
      continue
    }
    set outputs {}
    set clocked 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
        set clocked 1
      }
      if {$net ne "NULL" && [$iterm isOutputSignal]} {
        lappend outputs [get_pins "$name/[[$iterm getMTerm] getName]"]
      }
    }
    if {$clocked || [llength $outputs] == 0} {
      continue
    }
    set floor [tcl::mathfunc::min $setup_margin {*}[lmap pin $outputs {get_property $pin slack_max}]]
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
      if {!$good} {
        replace_cell $inst [$current getName]
        break
      }
      set area_saved [expr {$area_saved + double([$current getWidth] - [$candidate getWidth]) * [$current getHeight] / $dbu / $dbu}]
      incr smaller
      set size $next
    }
  }
  puts [format "Size recovery: %d steps to a smaller drive, %.1f um2" $smaller $area_saved]
}
