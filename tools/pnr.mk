PNR_PROJECT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

FLOW_HOME ?= /opt/orfs/flow
ROUTER ?= /usr/local/bin/laypnr
OPENROAD ?= openroad
# Layouts repeat exactly only at one thread count, so the count is fixed.
PNR_THREADS ?= 8
PNR_NETLIST ?= $(PNR_PROJECT)/build/synth/tile_router.v
PNR_SDC ?= $(PNR_PROJECT)/constraints/func.sdc
PNR_DIR ?= $(PNR_PROJECT)/build/flow
# A speed grade points the flow at its own settings, which include the base ones.
PNR_CONFIG ?= $(PNR_PROJECT)/flow/config.mk
PNR_CONFIG_FILES ?= $(PNR_CONFIG)

PNR_FLOW := $(PNR_PROJECT)/flow
PNR_RESULTS := $(PNR_DIR)/results/asap7/tile_router/base
PNR_PLATFORM := $(FLOW_HOME)/platforms/asap7
PNR_LEFS := $(PNR_PLATFORM)/lef/asap7_tech_1x_201209.lef \
  $(PNR_PLATFORM)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $(PNR_PLATFORM)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $(PNR_PLATFORM)/lef/fakeregfile_128x64.lef

# CLOCK TREE OPTIONS
# The router's tree builder spends skew on data paths unless -max_skew bounds
# it. The specification's 80 ps holds with the derates, late 1.092 against
# early 0.95, which widen the spread by about 35 ps at 250 ps of insertion, so
# the builder gets 40 ps. At 80 the first 1.6:1 layout came out at 87.3 ps.
PNR_CTS_ARGS ?= -sink_clustering_enable -repair_clock_nets -max_skew 40

# HOLD REPAIR OPTIONS
# After the tree only the endpoints that miss the margin are repaired. The
# router's default also pads those that meet it narrowly.
PNR_CTS_HOLD_ARGS ?= -hold_missed_only

# ROUTING HOOK
PNR_GLOBAL_ROUTE_HOOK := $(PNR_PROJECT)/tools/clock_routing.tcl

# The flow's own synthesis is skipped: the netlist and a one-line SDC that
# reads the project's constraints are staged as 1_2_yosys.v and .sdc, and -o
# keeps make from rebuilding them.
PNR_MAKE = $(MAKE) --no-print-directory -C $(PNR_DIR) -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(PNR_CONFIG) WORK_HOME=$(PNR_DIR) \
  OPENROAD_EXE=$(ROUTER) NUM_CORES=$(PNR_THREADS) \
  SYNTH_NETLIST_FILES=$(PNR_NETLIST) SDC_FILE=$(PNR_SDC) \
  CTS_ARGS="$(PNR_CTS_ARGS)" CTS_HOLD_ARGS="$(PNR_CTS_HOLD_ARGS)" PRE_GLOBAL_ROUTE_TCL=$(PNR_GLOBAL_ROUTE_HOOK) \
  -o $(PNR_RESULTS)/1_2_yosys.v -o $(PNR_RESULTS)/1_2_yosys.sdc

# STAGE INPUTS
# The flow redoes a stage by file dates alone and does not see its hooks.
# Each stage below is redone, with all after it, when the content of its
# inputs changes.
PNR_STAGES := 1_synth 2_1_floorplan 2_2_floorplan_macro 2_4_floorplan_pdn \
  3_1_place_gp_skip_io 3_3_place_gp 3_5_place_dp 4_1_cts 5_1_grt 5_2_route 6_report
PNR_INPUTS_1_synth = $(PNR_NETLIST) $(PNR_SDC) $(wildcard $(PNR_PROJECT)/constraints/*.tcl) \
  $(PNR_FLOW)/read_constraints.tcl $(PNR_CONFIG_FILES)
PNR_INPUTS_2_1_floorplan = $(PNR_FLOW)/outline.tcl $(PNR_FLOW)/pins.tcl $(PNR_FLOW)/scan_swap.tcl
PNR_INPUTS_2_2_floorplan_macro = $(PNR_FLOW)/macros.tcl
PNR_INPUTS_2_4_floorplan_pdn = $(PNR_FLOW)/pdn.tcl $(PNR_FLOW)/pdn_check.tcl $(PNR_FLOW)/upper_layer_rc.tcl
PNR_INPUTS_3_1_place_gp_skip_io = $(PNR_FLOW)/spare_cells.tcl $(PNR_FLOW)/scan_stitch.tcl $(PNR_FLOW)/spare_keep.tcl
PNR_INPUTS_3_3_place_gp = $(PNR_FLOW)/place_checks.tcl
PNR_INPUTS_3_5_place_dp = $(PNR_FLOW)/place_report.tcl
PNR_INPUTS_4_1_cts = $(PNR_FLOW)/cts_pre.tcl $(PNR_FLOW)/cts_post.tcl $(PNR_FLOW)/scan_restitch.tcl \
  $(PNR_FLOW)/hold_repair.tcl $(PNR_FLOW)/buffer_recovery.tcl $(PNR_FLOW)/size_recovery.tcl \
  $(PNR_FLOW)/spare_keep.tcl
PNR_VALUES_4_1_cts = $(PNR_CTS_ARGS) $(PNR_CTS_HOLD_ARGS)
PNR_INPUTS_5_1_grt = $(PNR_FLOW)/clock_nets.tcl $(PNR_FLOW)/clock_report.tcl $(PNR_FLOW)/grt_post.tcl \
  $(PNR_FLOW)/buffer_recovery.tcl $(PNR_FLOW)/size_recovery.tcl $(PNR_GLOBAL_ROUTE_HOOK)
PNR_INPUTS_5_2_route = $(PNR_FLOW)/clock_nets.tcl $(PNR_FLOW)/clock_report.tcl
PNR_INPUTS_6_report = $(PNR_FLOW)/upper_layer_rc.tcl

define pnr_refresh_stage
sum=$$({ cat $(PNR_INPUTS_$(1)); echo '$(PNR_VALUES_$(1))'; } | sha256sum | cut -c1-64); \
if [ "$$sum" != "$$(cat $(PNR_DIR)/stamps/$(1) 2>/dev/null)" ]; then \
  echo "pnr: inputs of $(1) changed"; \
  rm -f $(PNR_RESULTS)/$(1).odb $(PNR_DIR)/logs/asap7/tile_router/base/$(1).log; \
  echo $$sum > $(PNR_DIR)/stamps/$(1); \
fi;
endef

.PHONY: pnr-inputs
pnr-inputs:
	@test -f $(PNR_NETLIST) || { echo "pnr: no netlist at $(PNR_NETLIST)"; exit 1; }
	@mkdir -p $(PNR_RESULTS) $(PNR_DIR)/stamps
	@cmp -s $(PNR_NETLIST) $(PNR_RESULTS)/1_2_yosys.v || cp $(PNR_NETLIST) $(PNR_RESULTS)/1_2_yosys.v
	@echo 'source $(PNR_FLOW)/read_constraints.tcl' | cmp -s - $(PNR_RESULTS)/1_2_yosys.sdc || \
	  echo 'source $(PNR_FLOW)/read_constraints.tcl' > $(PNR_RESULTS)/1_2_yosys.sdc
	@$(foreach stage,$(PNR_STAGES),$(call pnr_refresh_stage,$(stage)))

# STAGES
PNR_DATABASES := $(PNR_RESULTS)/2_floorplan.odb $(PNR_RESULTS)/3_3_place_gp.odb \
  $(PNR_RESULTS)/3_place.odb $(PNR_RESULTS)/4_cts.odb $(PNR_RESULTS)/5_1_grt.odb
$(PNR_DATABASES): pnr-inputs
	$(PNR_MAKE) $@

# The last stage writes the GDS, the final DEF and the netlist together.
$(PNR_RESULTS)/6_final.def: pnr-inputs
	$(PNR_MAKE) finish

.PHONY: pnr-floorplan pnr-global-place pnr-place pnr-cts pnr-global-route pnr-final
pnr-floorplan: $(PNR_DIR)/floorplan.png
pnr-global-place: $(PNR_DIR)/global_place.def $(PNR_DIR)/global_place.v
pnr-place: $(PNR_DIR)/placed.png
pnr-cts: $(PNR_RESULTS)/4_cts.odb
pnr-global-route: $(PNR_RESULTS)/5_1_grt.odb
pnr-final: $(PNR_DIR)/final.png

# VIEWS
# The router's databases open only in the router, so layouts pass to
# openroad as DEF, each with the list of its dont_touch cells and nets
# (NAME.keep), which DEF does not carry.
PNR_DEF_WRITER := $(PNR_FLOW)/write_def.tcl $(PNR_FLOW)/spare_keep.tcl
define pnr_write_def
ODB_FILE=$< DEF_FILE=$@ $(ROUTER) -no_init -exit $(PNR_FLOW)/write_def.tcl > $@.log 2>&1
endef

$(PNR_DIR)/floorplan.def: $(PNR_RESULTS)/2_floorplan.odb $(PNR_DEF_WRITER)
	$(pnr_write_def)

$(PNR_DIR)/global_place.def: $(PNR_RESULTS)/3_3_place_gp.odb $(PNR_DEF_WRITER)
	$(pnr_write_def)

$(PNR_DIR)/placed.def: $(PNR_RESULTS)/3_place.odb $(PNR_DEF_WRITER)
	$(pnr_write_def)

# Netlist after scan stitching and global placement, for the equivalence check
$(PNR_DIR)/global_place.v: $(PNR_RESULTS)/3_3_place_gp.odb $(PNR_FLOW)/write_netlist.tcl
	ODB_FILE=$< VERILOG_FILE=$@ $(ROUTER) -no_init -exit $(PNR_FLOW)/write_netlist.tcl > $@.log 2>&1

$(PNR_DIR)/final.def: $(PNR_RESULTS)/6_final.def
	cp $< $@

$(PNR_DIR)/%.png: $(PNR_DIR)/%.def $(PNR_FLOW)/picture.tcl
	QT_QPA_PLATFORM=offscreen LEF_FILES="$(PNR_LEFS)" DEF_FILE=$< PNG_FILE=$@ \
	  $(OPENROAD) -no_init -exit $(PNR_FLOW)/picture.tcl > $@.log 2>&1

# PICTURES
# The placement and routed pictures share one frame, the die with a margin
# and a strip below it for the legend (both in um), so that they overlay.
PICTURE_WIDTH := 1600
PICTURE_MARGIN := 3
PICTURE_LEGEND := 12
PICTURE_FRAME = PICTURE_WIDTH=$(PICTURE_WIDTH) PICTURE_MARGIN=$(PICTURE_MARGIN) PICTURE_LEGEND=$(PICTURE_LEGEND)
PICTURE_THREADS := 2
PICTURE_MAX_BYTES := 1000000

# The DEF carries the macro halos. For a DEF that does not, the picture falls
# back on the halo that the macro placement script sets.
PICTURE_HALO := $(shell sed -n 's/^set halo \([0-9.]*\).*/\1/p' $(PNR_FLOW)/macros.tcl)

define picture_size_check
@size=$$(stat -c %s $@); echo "$@: $$size bytes"; \
  test $$size -lt $(PICTURE_MAX_BYTES) || { echo "picture: $@ exceeds $(PICTURE_MAX_BYTES) bytes"; rm $@; exit 1; }
endef

.PHONY: pnr-pictures
pnr-pictures: $(PNR_DIR)/placement.png $(PNR_DIR)/routed.png

# The legend is also written beside the picture, with cell counts and areas.
$(PNR_DIR)/placement.png: $(PNR_DIR)/placed.def $(PNR_FLOW)/placement_picture.py
	LEF_FILES="$(PNR_LEFS)" DEF_FILE=$< PNG_FILE=$@ LEGEND_FILE=$(@:.png=_legend.txt) \
	  MACRO_HALO=$(PICTURE_HALO) $(PICTURE_FRAME) \
	  klayout -zz -r $(PNR_FLOW)/placement_picture.py > $@.log 2>&1
	$(picture_size_check)

# OpenROAD writes the routed picture in full colour at about 3 MB. Reduced to
# 128 colours it stays under the size limit with no visible change.
$(PNR_DIR)/routed.png: $(PNR_RESULTS)/7_eco.def $(PNR_FLOW)/picture.tcl
	QT_QPA_PLATFORM=offscreen LEF_FILES="$(PNR_LEFS)" DEF_FILE=$< PNG_FILE=$(@:.png=_full.png) \
	  $(PICTURE_FRAME) $(OPENROAD) -no_init -threads $(PICTURE_THREADS) -exit $(PNR_FLOW)/picture.tcl > $@.log 2>&1
	MAGICK_THREAD_LIMIT=$(PICTURE_THREADS) magick $(@:.png=_full.png) -alpha off +dither -colors 128 \
	  -define png:compression-level=9 PNG8:$@
	rm $(@:.png=_full.png)
	$(picture_size_check)

# ECO
# The ECO runs on the routed database in a session with the flow's settings
# and writes 7_eco.* beside the flow's results, which stay as they are. Its
# reports go to a folder of their own so that the flow's are kept. It runs on
# a fixed thread count, so that a rerun gives the same layout whatever
# PNR_THREADS the flow had.
PNR_ECO_THREADS := 4

# The router's hold repair also pads endpoints that meet the margin narrowly.
# On the first routed block that took 730 buffers and 340 resized cells while
# every endpoint met the margin, so the ECO repairs only the endpoints that
# miss it.
PNR_ECO_HOLD_ARGS := -hold_missed_only

PNR_ECO_REPORTS := $(PNR_DIR)/reports/asap7/tile_router/eco
PNR_LOGS := $(PNR_DIR)/logs/asap7/tile_router/base
PNR_GDS := $(PNR_PLATFORM)/gds/asap7sc7p5t_28_L_220121a.gds \
  $(PNR_PLATFORM)/gds/asap7sc7p5t_28_R_220121a.gds

# The second session checks slew on the extracted wires of the routed ECO
# and writes the results (flow/eco_slew.tcl).
$(PNR_RESULTS)/7_eco.def: $(PNR_RESULTS)/6_final.def $(PNR_FLOW)/eco.tcl $(PNR_FLOW)/eco_timing.tcl \
    $(PNR_FLOW)/eco_slew.tcl $(PNR_FLOW)/spare_keep.tcl $(PNR_FLOW)/clock_access.tcl $(PNR_FLOW)/clock_nets.tcl $(PNR_FLOW)/hold_repair.tcl \
    $(PNR_FLOW)/vt_recovery.tcl $(PNR_FLOW)/buffer_recovery.tcl $(PNR_CONFIG_FILES) $(PNR_FLOW)/fastroute.tcl \
    $(PNR_FLOW)/clock_report.tcl $(PNR_GLOBAL_ROUTE_HOOK)
	$(PNR_MAKE) NUM_CORES=$(PNR_ECO_THREADS) run RUN_SCRIPT=$(PNR_FLOW)/eco.tcl \
	  RUN_LOG_NAME_STEM=7_eco REPORTS_DIR=$(PNR_ECO_REPORTS) ECO_HOLD_ARGS="$(PNR_ECO_HOLD_ARGS)"
	$(PNR_MAKE) NUM_CORES=$(PNR_ECO_THREADS) run RUN_SCRIPT=$(PNR_FLOW)/eco_slew.tcl \
	  RUN_LOG_NAME_STEM=7_eco_slew REPORTS_DIR=$(PNR_ECO_REPORTS)
	@grep '^ECO slew' $(PNR_LOGS)/7_eco_slew.log
	@sed -n '/^Before/,$$p' $(PNR_ECO_REPORTS)/7_eco.rpt | grep -E '^(Before|After|  (slow|fast))'

# The GDS is merged as the flow merges its own, from a DEF in the results
# folder, since the layer file finds its LEFs relative to that folder. The
# queue macro has no layout. The merge stamps every cell with the time of day,
# so the dates are cleared to let a rebuild repeat the file byte for byte.
$(PNR_RESULTS)/7_eco.gds: $(PNR_RESULTS)/7_eco.def
	GDS_ALLOW_EMPTY='fakeregfile.*' klayout -zz -rd design_name=tile_router -rd in_def=$< \
	  -rd in_files="$(PNR_GDS)" -rd seal_file= -rd layer_map= -rd out_file=$@ \
	  -rd tech_file=$(PNR_DIR)/objects/asap7/tile_router/base/klayout.lyt \
	  -r $(FLOW_HOME)/util/def2stream.py > $(PNR_LOGS)/7_eco_merge.log 2>&1
	python3 $(PNR_PROJECT)/scripts/gds_clear_dates.py $@

.PHONY: pnr-eco
pnr-eco: $(PNR_RESULTS)/7_eco.gds

# HAND-OFF VIEWS
# Every view is written from the ECO database, and each timing model in a
# session that loads only its own corner and mode.
PNR_VIEWS ?= $(PNR_PROJECT)/build/views
PNR_VIEW_FILES := tile_router.gds tile_router.v tile_router.lef tile_router_func.sdc \
  tile_router_shift.sdc tile_router_slow.lib tile_router_fast.lib \
  tile_router_shift_slow.lib tile_router_shift_fast.lib

$(PNR_VIEWS)/tile_router.gds: $(PNR_RESULTS)/7_eco.gds
	@mkdir -p $(PNR_VIEWS)
	cp $< $@

$(PNR_VIEWS)/tile_router.v: $(PNR_RESULTS)/7_eco.def
	@mkdir -p $(PNR_VIEWS)
	cp $(PNR_RESULTS)/7_eco.v $@

$(PNR_VIEWS)/tile_router.lef: $(PNR_RESULTS)/7_eco.def $(PNR_FLOW)/views_abstract.tcl
	@mkdir -p $(PNR_VIEWS)
	$(PNR_MAKE) run RUN_SCRIPT=$(PNR_FLOW)/views_abstract.tcl RUN_LOG_NAME_STEM=8_views_abstract \
	  VIEWS_DIR=$(PNR_VIEWS)

$(PNR_VIEWS)/tile_router_%.sdc: $(PNR_RESULTS)/7_eco.def $(PNR_PROJECT)/constraints/%.sdc \
    $(PNR_FLOW)/views_constraints.tcl
	@mkdir -p $(PNR_VIEWS)
	$(PNR_MAKE) run RUN_SCRIPT=$(PNR_FLOW)/views_constraints.tcl RUN_LOG_NAME_STEM=8_views_$* \
	  VIEWS_DIR=$(PNR_VIEWS) VIEW_MODE=$* VIEW_SDC=$(PNR_PROJECT)/constraints/$*.sdc

# The timing hook holds the one setting that the models need beyond the
# flow's (tools/joint_inputs.tcl).
PNR_VIEWS_TIMING_HOOK := $(PNR_PROJECT)/tools/joint_inputs.tcl

$(PNR_VIEWS)/tile_router_%.lib: $(PNR_VIEWS)/tile_router_func.sdc $(PNR_FLOW)/views_timing.tcl \
    $(PNR_VIEWS_TIMING_HOOK)
	$(PNR_MAKE) run RUN_SCRIPT=$(PNR_FLOW)/views_timing.tcl RUN_LOG_NAME_STEM=8_views_$* \
	  VIEWS_DIR=$(PNR_VIEWS) VIEW_MODE=func CORNERS=$* VIEWS_TIMING_TCL=$(PNR_VIEWS_TIMING_HOOK)

# Scan shift models, tile_router_shift_slow.lib and _fast.lib
$(PNR_VIEWS)/tile_router_shift_%.lib: $(PNR_VIEWS)/tile_router_shift.sdc $(PNR_FLOW)/views_timing.tcl \
    $(PNR_VIEWS_TIMING_HOOK)
	$(PNR_MAKE) run RUN_SCRIPT=$(PNR_FLOW)/views_timing.tcl RUN_LOG_NAME_STEM=8_views_shift_$* \
	  VIEWS_DIR=$(PNR_VIEWS) VIEW_MODE=shift CORNERS=$* VIEWS_TIMING_TCL=$(PNR_VIEWS_TIMING_HOOK)

.PHONY: pnr-views
pnr-views: $(addprefix $(PNR_VIEWS)/,$(PNR_VIEW_FILES))

# PLAN CHECK
.PHONY: pnr-check-plan
PNR_PLAN_DEF ?= $(PNR_DIR)/global_place.def
PNR_PLAN_CHECK = LEF_FILES="$(PNR_LEFS)" FLOW_CONFIG="$(PNR_CONFIG_FILES)" \
  GRADE_SCRIPT=$(PNR_PROJECT)/constraints/grade.tcl $(OPENROAD) -no_init -exit $(PNR_PROJECT)/scripts/check_plan.tcl

# The starting utilization is judged on the floorplan, the rest again on the layout.
pnr-check-plan: $(PNR_DIR)/floorplan.def $(PNR_PLAN_DEF)
	DEF_FILE=$(PNR_DIR)/floorplan.def PLAN_STAGE=start $(PNR_PLAN_CHECK)
	DEF_FILE=$(PNR_PLAN_DEF) PLAN_STAGE=layout $(PNR_PLAN_CHECK)

.PHONY: pnr-clean
pnr-clean:
	rm -rf $(PNR_DIR)/results $(PNR_DIR)/logs $(PNR_DIR)/reports $(PNR_DIR)/objects $(PNR_DIR)/stamps \
	  $(PNR_DIR)/*.def $(PNR_DIR)/*.png $(PNR_DIR)/*.log
