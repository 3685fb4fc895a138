# HOLD REPAIR WITH DELAY CELLS
# The platform bars the kit's delay cells together with its other xp cells.
# For the same delay they take about half the area of buffers, so hold repair
# alone may use them. They drive no more than a few fF within the slew limit,
# which suits a pad in front of one pin.
proc repair_hold {args} {
  set delay_cells [get_lib_cells */HB*xp67_ASAP7_75t_R]
  if {[llength $delay_cells] == 0} {
    error "hold repair: no delay cells in the libraries"
  }
  unset_dont_use $delay_cells
  repair_timing -hold -hold_margin $::env(HOLD_REPAIR_MARGIN) {*}$args -verbose
  set_dont_use $delay_cells
}
