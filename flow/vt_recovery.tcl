# LVT BACK TO RVT
# Setup repair swaps cells to LVT along the paths that it works on, also where
# sizing later left slack, and an LVT cell leaks about ten times as much as
# its RVT twin. On the routed layout each LVT cell whose paths keep the setup
# margin and whose net, with the stage behind it, keeps the slew limit
# (slews_within, in buffer_recovery.tcl) goes back to RVT. The twins
# differ only in their implant layers, so no wire changes. Spare cells are
# dont_touch and stay as they are.
proc recover_vt {setup_margin slew_limit} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set floor [expr {min([sta::time_sta_ui [sta::worst_slack_cmd max]], $setup_margin)}]

  # Candidates, most slack first
  set candidates {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master getType] ne "CORE" || [$inst isDoNotTouch] || ![regsub {_ASAP7_75t_L$} $name {_ASAP7_75t_R} twin_name]} {
      continue
    }
    if {[regexp {^(TAPCELL|FILLER|DECAP|ICG)} $name]} {
      continue
    }
    set outputs {}
    set clocked 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        continue
      }
      if {[$net getSigType] eq "CLOCK"} {
        set clocked 1
      }
      if {[$iterm isOutputSignal]} {
        lappend outputs [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
      }
    }
    if {$clocked || [llength $outputs] == 0 || [$db findMaster $twin_name] eq "NULL"} {
      continue
    }
    set slack [tcl::mathfunc::min {*}[lmap pin $outputs {get_property $pin slack_max}]]
    if {$slack > $setup_margin} {
      lappend candidates [list $inst $name $twin_name $outputs $slack]
    }
  }
  set candidates [lsort -real -decreasing -index 4 $candidates]

  # Swap, time, and take back what breaks the margin or the slew limit
  set swapped 0
  set kept_back 0
  foreach candidate $candidates {
    lassign $candidate inst name twin_name outputs
    replace_cell $inst $twin_name
    set good [expr {[sta::time_sta_ui [sta::worst_slack_cmd max]] >= $floor}]
    foreach pin $outputs {
      if {[get_property $pin slack_max] < $setup_margin || ![slews_within $pin $slew_limit]} {
        set good 0
      }
    }
    if {$good} {
      incr swapped
    } else {
      replace_cell $inst $name
      incr kept_back
    }
  }
  puts "Vt recovery: [llength $candidates] LVT cells with slack over $setup_margin ps, $swapped back to RVT,\
    $kept_back kept"
}
