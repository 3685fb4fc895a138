HANDOFF_DIR ?= $(PNR_PROJECT)/build/handoff
HANDOFF_LAYOUT ?= $(PNR_RESULTS)/7_eco
HANDOFF_LOG_STEM ?= 9_handoff
# A speed grade has its own functional constraints.
HANDOFF_SDC_func ?= $(PNR_PROJECT)/constraints/func.sdc
HANDOFF_SDC_shift ?= $(PNR_PROJECT)/constraints/shift.sdc

# LAYOUT INPUTS
# The hand-off is written from the ECO layout as it stands in the build,
# which is the one the sign-off run judged. No view names a layout file as a
# prerequisite, because the flow's rules would then redo the layout after any
# change to a flow input. A stamp of the layout's and the constraints'
# content stands in for them.
HANDOFF_INPUTS := $(HANDOFF_LAYOUT).odb $(HANDOFF_LAYOUT).gds $(HANDOFF_LAYOUT).v \
  $(HANDOFF_LAYOUT).spef $(wildcard $(PNR_PROJECT)/constraints/*)
HANDOFF_STAMP ?= $(PNR_DIR)/stamps/handoff_inputs

.PHONY: handoff-force
handoff-force:

$(HANDOFF_STAMP): handoff-force
	@for file in $(HANDOFF_INPUTS); do \
	  test -f $$file || { echo "handoff: no $$file (make pnr-eco builds the ECO layout)"; exit 1; }; \
	done
	@mkdir -p $(dir $@) $(HANDOFF_DIR)
	@sha256sum $(HANDOFF_INPUTS) | cmp -s - $@ || sha256sum $(HANDOFF_INPUTS) > $@

# GENERATED-BY LINES
# The router heads its files with a line of its own. It is replaced by one
# that names the step, so that the committed copies read the same from any
# build of this layout.
# $(1) file, $(2) and $(3) the format's comment marks, $(4) the script
define handoff_head
sed -i '1{/generated-by/d}' $(1)
sed -i '1i $(2)generated-by: make handoff, $(4), from $(notdir $(HANDOFF_LAYOUT)).odb$(3)' $(1)
endef

# The view sessions' output goes to their logs, and the end of a log to the
# console when a session fails.
# $(1) script under flow/, $(2) log name, $(3) further variables
define handoff_run
$(PNR_MAKE) run RUN_SCRIPT=$(PNR_FLOW)/$(1) RUN_LOG_NAME_STEM=$(HANDOFF_LOG_STEM)_$(2) \
  VIEWS_DIR=$(HANDOFF_DIR) VIEW_LAYOUT=$(HANDOFF_LAYOUT) $(3) > /dev/null || { tail -20 $(PNR_LOGS)/$(HANDOFF_LOG_STEM)_$(2).log; exit 1; }
endef

# ABSTRACT AND PIN MAP
$(HANDOFF_DIR)/tile_router.lef: $(HANDOFF_STAMP) $(PNR_FLOW)/views_abstract.tcl
	$(call handoff_run,views_abstract.tcl,abstract)
	$(call handoff_head,$@,# ,,flow/views_abstract.tcl)
	$(call handoff_head,$(HANDOFF_DIR)/tile_router_pins.rpt,# ,,flow/views_abstract.tcl)

$(HANDOFF_DIR)/tile_router_pins.rpt: $(HANDOFF_DIR)/tile_router.lef
	@test -f $@

# CONSTRAINTS
$(HANDOFF_DIR)/tile_router_%.sdc: $(HANDOFF_STAMP) $(PNR_FLOW)/views_constraints.tcl
	$(call handoff_run,views_constraints.tcl,$*,VIEW_MODE=$* VIEW_SDC=$(HANDOFF_SDC_$*))
	$(call handoff_head,$@,# ,,flow/views_constraints.tcl $* mode)

# TIMING MODELS AND PARASITICS
# One session a corner and mode, each loading only its own corner's
# libraries. The parasitics come from the functional sessions.
$(HANDOFF_DIR)/tile_router_%.lib: $(HANDOFF_DIR)/tile_router_func.sdc $(PNR_FLOW)/views_timing.tcl \
    $(PNR_VIEWS_TIMING_HOOK)
	$(call handoff_run,views_timing.tcl,$*,VIEW_MODE=func CORNERS=$* VIEWS_TIMING_TCL=$(PNR_VIEWS_TIMING_HOOK))
	$(call handoff_head,$@,/* , */,flow/views_timing.tcl $* corner)

$(HANDOFF_DIR)/tile_router_shift_%.lib: $(HANDOFF_DIR)/tile_router_shift.sdc $(PNR_FLOW)/views_timing.tcl \
    $(PNR_VIEWS_TIMING_HOOK)
	$(call handoff_run,views_timing.tcl,shift_$*,VIEW_MODE=shift CORNERS=$* VIEWS_TIMING_TCL=$(PNR_VIEWS_TIMING_HOOK))
	$(call handoff_head,$@,/* , */,flow/views_timing.tcl shift mode $* corner)

$(HANDOFF_DIR)/tile_router_%.spef: $(HANDOFF_DIR)/tile_router_%.lib
	@test -f $@

# CLOCK LAYERS
$(HANDOFF_DIR)/tile_router_clock_layers.rpt: $(HANDOFF_STAMP) $(PNR_PROJECT)/scripts/clock_layers.tcl
	ODB_FILE=$(HANDOFF_LAYOUT).odb GRADE_SCRIPT=$(PNR_PROJECT)/constraints/grade.tcl \
	  $(ROUTER) -no_init -threads $(PNR_THREADS) -exit $(PNR_PROJECT)/scripts/clock_layers.tcl \
	  > $(PNR_LOGS)/$(HANDOFF_LOG_STEM)_clock_layers.log 2>&1 \
	  || { grep FAIL $(PNR_LOGS)/$(HANDOFF_LOG_STEM)_clock_layers.log; exit 1; }
	sed -n '/^# Clock nets/,$$p' $(PNR_LOGS)/$(HANDOFF_LOG_STEM)_clock_layers.log > $@
	grep -q '^CLOCK LAYERS PASS' $@
	$(call handoff_head,$@,# ,,scripts/clock_layers.tcl)
