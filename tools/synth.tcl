# PATHS
set root [file dirname [file dirname [file normalize [info script]]]]
lassign $argv out_dir threads rtl_dir sdc_file
if {$out_dir eq ""} {
    set out_dir [file join $root build synth]
}
if {$threads eq ""} {
    set threads 4
}
file mkdir $out_dir
set_thread_count $threads

# KIT
if {[info exists ::env(PLATFORM_DIR)]} {
    set kit $::env(PLATFORM_DIR)
} elseif {[info exists ::env(FLOW_HOME)]} {
    set kit [file join $::env(FLOW_HOME) platforms asap7]
} else {
    error "synth: neither PLATFORM_DIR nor FLOW_HOME is set"
}
# The constraints read the kit Liberty, and an SDC file may only read below PLATFORM_DIR.
set ::env(PLATFORM_DIR) $kit
set lib_dir [file join $kit lib NLDM]
set lef_dir [file join $kit lef]

# LIBERTY
# The cell libraries come first because they set the units (ps, fF). SLVT stays out unless
# timing needs it.
foreach vt {RVT LVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
        read_liberty [glob [file join $lib_dir asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]]
    }
}
read_liberty [file join $lib_dir fakeregfile_128x64.lib]

read_lef [file join $lef_dir asap7_tech_1x_201209.lef]
read_lef [file join $lef_dir asap7sc7p5t_28_R_1x_220121a.lef]
read_lef [file join $lef_dir asap7sc7p5t_28_L_1x_220121a.lef]
read_lef [file join $lef_dir fakeregfile_128x64.lef]

# DONT USE
# The xp cells cannot drive 3 fF within the 80 ps limit. FAx1 is the only full adder and passes
# 80 ps at about 1.5 fF, so repair could only buffer it on the adder paths that set the clock.
# The flow swaps every DFFHQN for its SDFH twin, so flip-flops without such a twin, latches and
# the scan cells themselves stay out. Clock gates stay in, against the platform's list.
set_dont_use {*xp*_ASAP7_75t_* FAx1_* DFFHQx4_* DFFLQx4_* DFFLQN* DFFASRHQN* DHL* DLL* SDF*}

# DESIGN
# The third argument names another RTL folder, such as a patched copy.
if {$rtl_dir eq ""} {
    set rtl_dir [file join $root rtl]
}
set sources [lsort [glob [file join $rtl_dir *.sv]]]
set packages [lsearch -all -inline -glob $sources *_pkg.sv]
set modules [lsearch -all -inline -not -glob $sources *_pkg.sv]
read_rtl -top tile_router {*}$packages {*}$modules

# Every register of the RTL keeps its name and polarity, so that the sign-off comparison with the
# RTL can pair them one to one. Hierarchy is kept only for the names of the units.
set_keep_hierarchy -all -across
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# CONSTRAINTS
# The kit's transition figure comes from make, since this Tcl cannot read compressed Liberty.
if {![info exists ::env(GRADE_KIT_TRANSITION_PS)]} {
    error "synthesis: GRADE_KIT_TRANSITION_PS is not set"
}
set ::grade_kit_transition_ps $::env(GRADE_KIT_TRANSITION_PS)
# The fourth argument names a speed grade's constraints.
if {$sdc_file eq ""} {
    set sdc_file [file join $root constraints func.sdc]
}
read_sdc -read_dir /opt/signoff $sdc_file

# The port budgets count from the mean clock arrival at the registers. With a tree in the
# estimate, inputs would gain its depth and outputs lose it, so the tree is left out.
set_layout_estimate -figures {latency 0}

# SYNTHESIS
file delete -force [file join $out_dir stages]
synthesize -stages [file join $out_dir stages]

# RESULTS
write_netlist -flat -paths [file join $out_dir tile_router.v]
write_register_record -flat [file join $out_dir registers.tsv]
report_results > [file join $out_dir results.txt]
report_wns -digits 1 > [file join $out_dir timing.txt]
report_tns -digits 1 >> [file join $out_dir timing.txt]
report_checks -path_count 20 -format end >> [file join $out_dir timing.txt]
report_checks -path_count 5 -digits 1 >> [file join $out_dir timing.txt]
report_estimate -path_count 4 > [file join $out_dir estimate.txt]
report_check_types -max_slew -max_capacitance -violators > [file join $out_dir electrical.txt]
report_cell_usage -flat > [file join $out_dir cell_usage.txt]
