export FLOW_DIR := $(abspath $(dir $(DESIGN_CONFIG)))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)

# DESIGN
export DESIGN_NAME = tile_router
export PLATFORM = asap7
export SYNTH_NETLIST_FILES ?= $(PROJECT_DIR)/build/synth/tile_router.v
export SDC_FILE ?= $(PROJECT_DIR)/constraints/func.sdc

# The SDC is read again after the clock tree, when the flow has already
# dropped SDC_FILE from its environment.
export FUNC_SDC_FILE = $(SDC_FILE)

# LIBRARIES AND CORNERS
# LVT comes first, so that the clock tree is LVT and keeps its slew within
# 50 ps. Port buffers, hold cells and the Vt recovery of the ECO name RVT
# themselves.
export ASAP7_USE_VT = LVT RVT
export CORNER = WC
export CORNERS = slow fast
MACRO_LEF = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
MACRO_LIB = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export ADDITIONAL_LEFS = $(MACRO_LEF)
export ADDITIONAL_LIBS = $(MACRO_LIB)
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MACRO_LIB)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MACRO_LIB)
export GDS_ALLOW_EMPTY = fakeregfile.*

# The platform bars SDF* and ICG* and assigns its list after this file is
# read, so the list is set with override. Scan flops and clock gates must stay
# usable by repair and the clock tree. DFFHQx4 has no scan twin.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* DFFLQx4_ASAP7*

# FLOORPLAN
# The outline was fixed at the RTL freeze of release 1.0 from 3,844.0 um2 of
# cells at scan size and 2,247.2 um2 of macros (doc/plan.rst, RTL freeze).
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/outline.tcl
export FROZEN_CELL_AREA = 3844.0
export FROZEN_MACRO_AREA = 2247.2
export FOOTPRINT_TCL = $(FLOW_DIR)/pins.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(FLOW_DIR)/pdn_check.tcl

# PLACEMENT
# Port buffers are the smallest RVT buffer, which drives the 5 fF of a port
# within the slew limit. The placement is timing driven by net weights only:
# the buffers that it put in on the way were chosen for a spread that is not
# final, and the repair after placement buffers the final one with half as
# many.
export BUFFER_PORTS_ARGS = -buffer_cell BUFx2_ASAP7_75t_R
export PLACE_DENSITY = 0.62
export GPL_TIMING_DRIVEN = 1
export GPL_KEEP_OVERFLOW = 0
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scan_stitch.tcl

# SPARE CELLS
# Groups of spare gates and a spare scan flip-flop go in ahead of the first
# placement, on a cover of the rows in which every standard cell has a spare
# of each kind within SPARE_REACH (um, centre to centre, Manhattan): an x1
# gate drives about 4 fF within the 80 ps limit at SS, which leaves 3 fF for
# wire beside a 1 fF input, 17 um at the flow's 0.173 fF/um, 16 um with the
# pin escapes (doc/plan.rst, Floorplan, Spare cells).
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/spare_cells.tcl
export SPARE_REACH = 16
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/place_checks.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/place_report.tcl

# CLOCK TREE
export PRE_CTS_TCL = $(FLOW_DIR)/cts_pre.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/cts_post.tcl

# TIMING MARGINS
# Setup repair keeps 22 ps in hand, so that the extracted layout keeps the
# 20 ps that release 1.0 shipped with. Hold is repaired to 7 ps after the
# tree and again on the routed layout (HOLD_REPAIR_MARGIN, cts_post.tcl and
# eco.tcl), since sign-off read 2 ps less at FF than the ECO's extraction
# (signoff-4: +3.4 ps against +5.4). Global routing repairs only what misses
# hold, since its estimate of the wires is not the one that counts.
export SETUP_SLACK_MARGIN = 22
export HOLD_SLACK_MARGIN = -1
export HOLD_REPAIR_MARGIN = 7

# RECOVERY
# After the tree, repair buffers and drive that no path needs come out while
# every pin on the nets concerned stays at or under RECOVERY_SLEW, 6 ps inside
# the 80 ps limit as estimated on the placement. The ECO takes LVT cells back
# to RVT where setup keeps SETUP_SLACK_MARGIN and the output transition stays
# under VT_RECOVERY_SLEW on the extracted wires.
export RECOVERY_SLEW = 74
export VT_RECOVERY_SLEW = 76

# ROUTING
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export FASTROUTE_TCL = $(FLOW_DIR)/fastroute.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/grt_post.tcl
export POST_DETAIL_ROUTE_TCL = $(FLOW_DIR)/clock_report.tcl

# FINISH
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/upper_layer_rc.tcl
