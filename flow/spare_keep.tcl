# SPARE CELL MARKS
# Every spare cell, its group's tie cell and the tie net are dont_touch, so
# that repair, recovery and the removal of unloaded cells pass over them
# (spare_cells.tcl). A dont_touch cell keeps its connections too, so the
# spare flip-flops take the mark only once the chains are stitched, give it
# up while the tree is built and they join its leaves, and take it again once
# the chains are stitched leaf by leaf after the tree.
proc spare_flops {} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^spare_x[0-9]+_y[0-9]+_flop_[0-9]+$} [$inst getName]]} {
      lappend flops $inst
    }
  }
  return $flops
}

proc mark_spare_flops {keep} {
  set flops [spare_flops]
  foreach inst $flops {
    $inst setDoNotTouch $keep
  }
  puts "Spare cells: [llength $flops] spare flip-flops [expr {$keep ? {marked dont_touch} : {free for the tree builder}}]"
}

# The marks do not pass through DEF, so every DEF that the plan check reads
# has beside it the list of dont_touch cells and nets, NAME.keep.
proc write_keep_list {path} {
  set block [ord::get_db_block]
  set lines {}
  foreach inst [$block getInsts] {
    if {[$inst isDoNotTouch]} {
      lappend lines "cell [$inst getName]"
    }
  }
  foreach net [$block getNets] {
    if {[$net isDoNotTouch]} {
      lappend lines "net [$net getName]"
    }
  }
  set stream [open $path w]
  puts $stream "# dont_touch cells and nets of [file rootname [file tail $path]], written by flow/spare_keep.tcl"
  puts -nonewline $stream [join [concat [lsort $lines] {{}}] \n]
  close $stream
}

# SPARE FLIP-FLOP CLOCKS
# On the ungated clock the spare flip-flops, spread over every row, drew the
# ungated tree into regions where no other register uses it: 49 more leaves
# and 88 uW more clock power on the workload in the first layout with spares.
# They therefore leave the clock net while the tree is built, and each then
# joins the leaf of the register nearest to it, whose buffer already reaches
# that place. On a gated leaf a spare is clocked while that gate is open, and
# in shift always, since scan_en opens every gate.
proc detach_spare_clocks {} {
  foreach inst [spare_flops] {
    [$inst findITerm CLK] disconnect
  }
}

proc attach_spare_clocks {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set registers {}
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
      set leaf [[$inst findITerm CLK] getNet]
      if {$leaf ne "NULL"} {
        lassign [$inst getLocation] x y
        lappend registers [list $x $y $leaf]
      }
    }
  }
  set farthest 0
  foreach inst [spare_flops] {
    lassign [$inst getLocation] x y
    set best ""
    set best_distance -1
    foreach register $registers {
      lassign $register rx ry leaf
      set distance [expr {abs($rx - $x) + abs($ry - $y)}]
      if {$best_distance < 0 || $distance < $best_distance} {
        set best $leaf
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      error "spare cells: no clocked register for [$inst getName] to share a leaf with"
    }
    [$inst findITerm CLK] connect $best
    set farthest [expr {max($farthest, $best_distance)}]
  }
  puts [format "Spare cells: %d spare flip-flops on the leaves of their nearest registers, at most %.1f um away" \
    [llength [spare_flops]] [expr {double($farthest) / $dbu}]]
}
