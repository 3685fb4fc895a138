# HALOS
# An instance halo holds the four distances, not a box.
set halo_dbu [expr {round($halo * $dbu)}]
foreach inst [concat {*}[dict values $macros]] {
  odb::dbBox_create $inst $halo_dbu $halo_dbu $halo_dbu $halo_dbu
  set box [$inst getBBox]
  puts [format "Macro %s at (%.3f, %.3f) %s" [$inst getName] \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] [$inst getOrient]]
}

# LEGALITY
# Every macro lies inside the core, and none reaches into another's halo.
set placed [concat {*}[dict values $macros]]
foreach inst $placed {
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] \
      || [$box yMax] > [$core yMax]} {
    error "macros: [$inst getName] lies outside the core"
  }
  foreach other $placed {
    set other_box [$other getBBox]
    if {$other ne $inst && [$other_box xMax] > [$box xMin] - $halo_dbu && [$other_box xMin] < [$box xMax] + $halo_dbu
        && [$other_box yMax] > [$box yMin] - $halo_dbu && [$other_box yMin] < [$box yMax] + $halo_dbu} {
      error "macros: [$other getName] reaches into the halo of [$inst getName]"
    }
  }
}

# WRITE MASK TIES
# The write masks are tied high. Each macro gets one tie cell of its own for
# its 64 mask pins, beside its pin edge, in place of the single tie of the
# netlist or one for each pin. The nets are constant, so they carry no
# transition that a limit would hold.
set tie_master [[ord::get_db] findMaster [lindex $::env(TIEHI_CELL_AND_PORT) 0]]
set tie_pin [lindex $::env(TIEHI_CELL_AND_PORT) 1]
set old_ties [dict create]
foreach inst $placed {
  set tie [odb::dbInst_create $block $tie_master "[$inst getName]_mask_tie"]
  set net [odb::dbNet_create $block "[$inst getName]_mask_high"]
  [$tie findITerm $tie_pin] connect $net
  set pins 0
  foreach iterm [$inst getITerms] {
    if {![string match wmask_in* [[$iterm getMTerm] getName]]} {
      continue
    }
    set old [$iterm getNet]
    foreach driver [$old getITerms] {
      if {[$driver isOutputSignal]} {
        if {![string match TIEHI* [[[$driver getInst] getMaster] getName]]} {
          error "macros: [$inst getName]/[[$iterm getMTerm] getName] is not tied high"
        }
        dict set old_ties [[$driver getInst] getName] [$old getName]
      }
    }
    $iterm disconnect
    $iterm connect $net
    incr pins
  }
  if {$pins != 64} {
    error "macros: [$inst getName] has $pins write mask pins, not 64"
  }
}
set removed 0
dict for {name net_name} $old_ties {
  set net [$block findNet $net_name]
  if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    odb::dbInst_destroy [$block findInst $name]
    odb::dbNet_destroy $net
    incr removed
  }
}
puts "Macros: [llength $placed] write mask tie cells, $removed tie cells of the netlist removed"
