# The flow reads the project's constraints through this file. A warning while
# they are read, such as a name that matches nothing, stops the flow here.
#
# scan_en is left free in the flow, so that repair gives it a buffer tree and
# fixes hold on the scan paths. Sign-off holds it by case analysis in each mode.
# Free, it needs a budget. 200 ps leaves its path through the chain-tail AND
# gates to scan_out, which has a 500 ps output delay, room in the cycle.
set ::flow_scan_enable_free 1
sta::redirect_string_begin
uplevel #0 [list source $::env(FUNC_SDC_FILE)]
set_input_delay {*}$::outside -max 200 [get_ports scan_en]
set_input_delay {*}$::outside -min 0 [get_ports scan_en]

# The enable changes only in shift mode, where sign-off times its setup against
# the 10 ns scan clock. Timed at 1 GHz here, its tree to the chain-tail gates
# missed by 195 ps, and since setup repair sizes the whole design while any
# endpoint misses, that one path cost thousands of resized cells and LVT
# swaps. Its hold paths stay timed, since shift mode needs them.
set_false_path -setup -from [get_ports scan_en]
set messages [sta::redirect_string_end]
puts -nonewline $messages
if {[regexp -nocase {warning} $messages]} {
  error "constraints: $::env(FUNC_SDC_FILE) must read without a warning"
}
