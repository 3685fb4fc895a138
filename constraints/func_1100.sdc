# CLOCK
# 1.1 GHz speed grade. Everything below the clock is the 1.0 GHz grade's, port budgets included:
# they are mostly wire across the die to the adapters, which a faster clock does not shorten.
create_clock -name clk -period 909 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [get_clocks clk]
}

# LONG-LIFE GRADE
if {[info script] ne ""} {
    source [file join [file dirname [info script]] grade.tcl]
} else {
    source constraints/grade.tcl
}

# TEST MODE
# Case analysis: scan_en is held low in functional mode, which selects the data inputs of the scan
# flip-flops and leaves the clock gates to their functional enables. Shift is timed in its own mode.
# The layout flow sets ::flow_scan_enable_free and leaves scan_en free, because repair neither
# buffers a net under case analysis nor fixes hold on the scan paths behind it.
if {![info exists ::flow_scan_enable_free] || !$::flow_scan_enable_free} {
    set_case_analysis 0 [get_ports scan_en]
}

# PORT DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# West, primitive setup
set_input_delay {*}$outside -max 400 [get_ports {setup_valid setup_data[*]}]
set_input_delay {*}$outside -min 0 [get_ports {setup_valid setup_data[*]}]
set_output_delay {*}$outside -max 450 [get_ports setup_ready]
set_output_delay {*}$outside -min 0 [get_ports setup_ready]

# East, die ports
set_input_delay {*}$outside -max 500 [get_ports {die0_ready die1_ready die2_ready die3_ready}]
set_input_delay {*}$outside -min 0 [get_ports {die0_ready die1_ready die2_ready die3_ready}]
set_output_delay {*}$outside -max 500 [get_ports {die*_valid die*_data[*]}]
set_output_delay {*}$outside -min 0 [get_ports {die*_valid die*_data[*]}]

# South, reset
# rst_n comes from the chip's reset synchronizer and is registered by the first reset stage next
# to its pin. The block needs little of the cycle, so the chip's reset fan-out gets 600 ps.
set_input_delay {*}$outside -max 600 [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# South, scan
# The scan inputs of the flip-flops keep their checks with scan_en low, so scan_in is timed to clk
# with half the cycle outside. scan_out is held at 0 and only needs a delay to be constrained.
set_input_delay {*}$outside -max 500 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 500 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
