# CONSTRAINTS AND PARASITICS
# The constraints are read again over the extracted wires, so that the port
# budgets count from the routed clock arrival. A load set after read_spef is
# timed wrongly until the SPEF is read again, hence the second read.
proc read_parasitics {spef} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}

# REPORT BY CORNER
# The timer checks no limits on a net under case analysis, which leaves out
# the scan_en tree in both modes. Sign-off holds it to the slew limit, so the
# limits are counted with the case analysis lifted.
proc report_corners {title} {
  set stream [open $::env(REPORTS_DIR)/7_eco.rpt a]
  puts $stream $title
  foreach corner $::env(CORNERS) {
    set scene [sta::find_scene $corner]
    set slacks [list \
      [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
      [sta::time_sta_ui [sta::worst_slack_scene $scene min]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]]
    unset_case_analysis [get_ports scan_en]
    set violations {}
    set details ""
    foreach check {max_slew max_capacitance max_fanout} {
      sta::redirect_string_begin
      report_check_types -$check -violators -scenes $corner
      set text [sta::redirect_string_end]
      lappend violations [regexp -all {VIOLATED} $text]
      append details $text
    }
    set_case_analysis 0 [get_ports scan_en]
    set line "  %-5s setup %7.1f ps, tns %8.1f ps, hold %6.1f ps, tns %8.1f ps,"
    append line " slew %d, cap %d, fanout %d"
    puts $stream [format $line $corner {*}$slacks {*}$violations]
    puts -nonewline $stream $details
  }
  close $stream
}

# SLEW VIOLATIONS
# Pins over the slew limit at any corner, with the case analysis on scan_en
# lifted as for the report. Every line that the timer marks as violated must
# name a pin. ECO_ROUTED_SLEW_MARGIN (percent), where a layout sets it, lowers
# the data limit of the grade by that much for this query alone, so that a pin
# that sign-off's extraction may read over the limit counts too.
proc slew_violators {} {
  set margin 0
  if {[info exists ::env(ECO_ROUTED_SLEW_MARGIN)]} {
    if {![info exists ::grade_data_ps]} {
      error "ECO: a routed slew margin is set, but the constraints gave no data transition limit"
    }
    set margin $::env(ECO_ROUTED_SLEW_MARGIN)
    set_max_transition [expr {$::grade_data_ps * (1.0 - $margin / 100.0)}] [current_design]
  }
  set pins {}
  unset_case_analysis [get_ports scan_en]
  foreach corner $::env(CORNERS) {
    sta::redirect_string_begin
    report_check_types -max_slew -violators -scenes $corner
    set text [sta::redirect_string_end]
    foreach line [split $text \n] {
      if {![string match *VIOLATED* $line]} {
        continue
      }
      if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)$} $line -> pin]} {
        set_case_analysis 0 [get_ports scan_en]
        error "ECO: unread slew report line: $line"
      }
      lappend pins $pin
    }
  }
  set_case_analysis 0 [get_ports scan_en]
  if {$margin > 0} {
    set_max_transition $::grade_data_ps [current_design]
  }
  return [lsort -unique $pins]
}
