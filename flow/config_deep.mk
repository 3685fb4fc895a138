include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# 256-ENTRY DERIVATIVE
# The derivative's layout takes every setting of the 1.0 GHz grade but these
# (doc/plan.rst, The 256-entry derivative).

# FLOORPLAN
# The outline follows from the derivative's netlist at its RTL freeze, with
# sixteen queue macros in two rows.
export FROZEN_CELL_AREA = 3873.7
export FROZEN_MACRO_AREA = 4494.3
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros_deep.tcl
