SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
BUILD := $(ROOT)/build
SYNTH_DIR := $(BUILD)/synth
EQCHECK_DIR := $(BUILD)/eqcheck
THREADS ?= 4

# KIT
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
export PLATFORM_DIR
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
LIB_GROUPS := AO INVBUF OA SEQ SIMPLE
cell_libs = $(foreach vt,$(1),$(foreach group,$(LIB_GROUPS),$(wildcard $(LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*)))
MACRO_LIB := $(LIB_DIR)/fakeregfile_128x64.lib
SYNTH_LIBS := $(call cell_libs,RVT LVT) $(MACRO_LIB)
# Netlists from the flow can hold SLVT cells after repair.
CHECK_LIBS := $(call cell_libs,RVT LVT SLVT) $(MACRO_LIB)
comma := ,
space := $() $()
CHECK_LIB_LIST := $(subst $(space),$(comma)$(space),$(foreach lib,$(CHECK_LIBS),'$(lib)'))

# DESIGN
RTL := $(sort $(wildcard $(ROOT)/rtl/*.sv))
RTL_FILES := $(filter %_pkg.sv,$(RTL)) $(filter-out %_pkg.sv,$(RTL))
CONSTRAINTS := $(ROOT)/constraints/func.sdc $(ROOT)/constraints/grade.tcl $(ROOT)/constraints/kit_transition.tcl
NETLIST ?= $(SYNTH_DIR)/tile_router.v
HINTS ?= $(SYNTH_DIR)/stages
COUNTS ?= $(SYNTH_DIR)/counts.txt

.PHONY: synth cells slvt eqcheck equivalence

# SYNTHESIS
synth: $(SYNTH_DIR)/tile_router.v cells

# The synthesis Tcl cannot run a program and has no zlib, so the kit's least SS max_transition is
# read once by tclsh and passed in. An SDC line that synthesis cannot run is only a warning
# (SDC-002), so the log is searched for it and the netlist is refused.
KIT_TRANSITION := $(ROOT)/constraints/kit_transition.tcl

$(SYNTH_DIR)/kit_transition.txt: $(KIT_TRANSITION) $(wildcard $(LIB_DIR)/*_SS_nldm_*)
	mkdir -p $(SYNTH_DIR)
	tclsh $(KIT_TRANSITION) > $@.log 2>&1 || { cat $@.log; rm -f $@; exit 1; }
	sed -n 's/^grade: kit max_transition \([0-9.]*\) ps.*/\1/p' $@.log > $@
	@test -s $@ || { echo "synth: no kit transition in $@.log"; rm -f $@; exit 1; }
	cat $@.log

$(SYNTH_DIR)/tile_router.v: $(RTL) $(CONSTRAINTS) $(ROOT)/tools/synth.tcl $(SYNTH_DIR)/kit_transition.txt
	@test -n "$(RTL)" || { echo "synth: no RTL in $(ROOT)/rtl"; exit 1; }
	mkdir -p $(SYNTH_DIR)
	rm -f $(SYNTH_DIR)/run.json
	cd $(ROOT) && GRADE_KIT_TRANSITION_PS=$$(cat $(SYNTH_DIR)/kit_transition.txt) \
	  gatesyn --run-record $(SYNTH_DIR)/run.json tools/synth.tcl $(SYNTH_DIR) $(THREADS) 2>&1 | tee $(SYNTH_DIR)/synth.log
	@if grep -q 'SDC-002' $(SYNTH_DIR)/synth.log; then \
	  echo "synth: constraints not applied"; grep 'SDC-002' $(SYNTH_DIR)/synth.log; rm -f $@; exit 1; fi

# CELL COUNTS
cells: $(NETLIST)
	gatesyn tools/cells.tcl $(NETLIST) $(COUNTS) 2>&1 | tee $(COUNTS:.txt=.log)
	tclsh $(ROOT)/scripts/slvt_share.tcl $(NETLIST)

slvt: $(NETLIST)
	tclsh $(ROOT)/scripts/slvt_share.tcl $(NETLIST)

# EQUIVALENCE
# The checker refuses paths through links and inputs in its own folder, so it runs in the real
# folder with its inputs one level below. The scan outputs leave both sides because they are
# rewired after synthesis, and scan_en is held at 0. Taps, fill and decap of a placed netlist have
# no Liberty view and are dropped from the copy.
# The project's Makefile asks for the proof by this name.
equivalence: eqcheck

eqcheck: $(NETLIST)
	rm -rf $(EQCHECK_DIR) && mkdir -p $(EQCHECK_DIR)/in
	gatesyn ref --top tile_router $(addprefix --lib ,$(SYNTH_LIBS)) --remove-port scan_out \
	    --findings $(EQCHECK_DIR)/in/ref.findings -o $(EQCHECK_DIR)/in/ref.v $(RTL_FILES) \
	    2>&1 | tee $(EQCHECK_DIR)/ref.log
	perl -0pe 's/(module\s+tile_router\s*\([^;]*?)(\bscan_out\s*,\s*|,\s*scan_out\b(?=\s*\)))/$$1/s; s/\boutput(\s+\[15:0\])?\s+scan_out\s*;/wire$$1 scan_out;/; s/^\s*(TAPCELL|FILLER|DECAP)\w*\s+\S+\s*\([^;]*\);\n//mg' \
	    $(NETLIST) > $(EQCHECK_DIR)/in/net.v
	perl -0ne 'exit(/module\s+tile_router\s*\([^;]*\bscan_out\b|\boutput\b[^;]*\bscan_out\b/ ? 1 : 0)' $(EQCHECK_DIR)/in/net.v
	if [ -d $(HINTS) ]; then cp -rL $(HINTS) $(EQCHECK_DIR)/in/hints; fi
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: 'tile_router'"; \
	  echo "verilog_design2_top: 'tile_router'"; \
	  echo "liberty_files: [$(CHECK_LIB_LIST)]"; \
	  echo "mode: replace"; \
	  echo "clock: ['clk']"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  if [ -d $(EQCHECK_DIR)/in/hints ]; then echo "hints: ['in/hints']"; fi; \
	  echo "threads: $(THREADS)"; \
	  echo "budget_wall_s: 3600"; \
	  echo "report_json: 'report.json'"; \
	  echo "log_file: 'eqcheck.log'"; \
	} > $(EQCHECK_DIR)/job.yaml
	cd "$$(realpath $(EQCHECK_DIR))" && eqcheck --config job.yaml 2>&1 | tee run.log

# 1.0 GHZ NETLIST OF RELEASE 1.6
# The patched RTL of eco/ (make eco-sources), synthesized as the release 1.2
# RTL is, for the 1.0 GHz layout of release 1.6 and its sign-off.
G1000_SYNTH_DIR := $(BUILD)/eco/synth
G1000_RTL := $(ROOT)/build/eco/src/rtl

$(G1000_SYNTH_DIR)/tile_router.v: $(ROOT)/build/eco/src/applied $(CONSTRAINTS) $(ROOT)/tools/synth.tcl $(SYNTH_DIR)/kit_transition.txt
	mkdir -p $(G1000_SYNTH_DIR)
	rm -f $(G1000_SYNTH_DIR)/run.json
	cd $(ROOT) && GRADE_KIT_TRANSITION_PS=$$(cat $(SYNTH_DIR)/kit_transition.txt) \
	  gatesyn --run-record $(G1000_SYNTH_DIR)/run.json tools/synth.tcl $(G1000_SYNTH_DIR) $(THREADS) $(G1000_RTL) \
	  2>&1 | tee $(G1000_SYNTH_DIR)/synth.log
	@if grep -q 'SDC-002' $(G1000_SYNTH_DIR)/synth.log; then \
	  echo "synth: constraints not applied"; grep 'SDC-002' $(G1000_SYNTH_DIR)/synth.log; rm -f $@; exit 1; fi

.PHONY: synth-1000
synth-1000: $(G1000_SYNTH_DIR)/tile_router.v

# 1.1 GHZ GRADE NETLIST
# The grade's copy of the sources (release 1.3 with the patches of eco/1100/),
# synthesized to the grade's constraints.
G1100_SYNTH_DIR := $(BUILD)/g1100/synth
G1100_RTL := $(ROOT)/build/g1100/src/rtl
G1100_SDC := $(ROOT)/constraints/func_1100.sdc

$(G1100_SYNTH_DIR)/tile_router.v: $(ROOT)/build/g1100/src/applied $(CONSTRAINTS) $(G1100_SDC) $(ROOT)/tools/synth.tcl \
    $(SYNTH_DIR)/kit_transition.txt
	mkdir -p $(G1100_SYNTH_DIR)
	rm -f $(G1100_SYNTH_DIR)/run.json
	cd $(ROOT) && GRADE_KIT_TRANSITION_PS=$$(cat $(SYNTH_DIR)/kit_transition.txt) \
	  gatesyn --run-record $(G1100_SYNTH_DIR)/run.json tools/synth.tcl $(G1100_SYNTH_DIR) $(THREADS) $(G1100_RTL) $(G1100_SDC) \
	  2>&1 | tee $(G1100_SYNTH_DIR)/synth.log
	@if grep -q 'SDC-002' $(G1100_SYNTH_DIR)/synth.log; then \
	  echo "synth: constraints not applied"; grep 'SDC-002' $(G1100_SYNTH_DIR)/synth.log; rm -f $@; exit 1; fi

.PHONY: synth-1100
synth-1100: $(G1100_SYNTH_DIR)/tile_router.v

# DERIVATIVE NETLIST
# The derivative's copy of the sources (release 1.3 with the patches of
# eco/deep/), synthesized to the 1.0 GHz constraints.
DEEP_SYNTH_DIR := $(BUILD)/deep/synth
DEEP_RTL := $(ROOT)/build/deep/src/rtl

$(DEEP_SYNTH_DIR)/tile_router.v: $(ROOT)/build/deep/src/applied $(CONSTRAINTS) $(ROOT)/tools/synth.tcl $(SYNTH_DIR)/kit_transition.txt
	mkdir -p $(DEEP_SYNTH_DIR)
	rm -f $(DEEP_SYNTH_DIR)/run.json
	cd $(ROOT) && GRADE_KIT_TRANSITION_PS=$$(cat $(SYNTH_DIR)/kit_transition.txt) \
	  gatesyn --run-record $(DEEP_SYNTH_DIR)/run.json tools/synth.tcl $(DEEP_SYNTH_DIR) $(THREADS) $(DEEP_RTL) \
	  2>&1 | tee $(DEEP_SYNTH_DIR)/synth.log
	@if grep -q 'SDC-002' $(DEEP_SYNTH_DIR)/synth.log; then \
	  echo "synth: constraints not applied"; grep 'SDC-002' $(DEEP_SYNTH_DIR)/synth.log; rm -f $@; exit 1; fi

.PHONY: synth-deep
synth-deep: $(DEEP_SYNTH_DIR)/tile_router.v
