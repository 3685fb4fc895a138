# KIT LIBERTY
# A session that cannot read the kit's Liberty itself, as in synthesis, is given the figure in
# ::grade_kit_transition_ps beforehand.
if {![info exists ::grade_kit_transition_ps]} {
    source [file join [file dirname [info script]] kit_transition.tcl]
}

# DERATES
# Aging multiplies the OCV window: late 1.05 x 1.04 = 1.092 at end of life. The queue macro has
# only a typical view, so its window is 10% wide before aging (1.10 x 1.04 = 1.144).
set_timing_derate -late 1.092 -cell_delay
set_timing_derate -late 1.092 -net_delay
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.144 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]

# TRANSITION LIMITS
set grade_data_ps [expr {min(80.0, $::grade_kit_transition_ps)}]
set grade_clock_ps [expr {min(50.0, $::grade_kit_transition_ps)}]
set_max_transition $grade_data_ps [current_design]
set_max_transition -clock_path $grade_clock_ps [all_clocks]
puts "grade: max transition $grade_data_ps ps on data, $grade_clock_ps ps on clocks"

# CLOCK LAYERS
# Every clock net above the leaf level is routed on this range. Leaf nets use the signal layers.
set ::clock_trunk_layers M6-M7
