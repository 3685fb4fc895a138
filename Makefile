.DEFAULT_GOAL := all
SIGNOFF_CONFIG := signoff/tile_router.toml

include tools/sim.mk
include tools/synth.mk
include tools/pnr.mk
include tools/checks.mk
include tools/handoff.mk

.PHONY: all test ci ci-function ci-layout ci-1000 ci-1100 ci-deep ci-summary signoff

all: synth pnr-views pnr-pictures

# QUICK TESTS
test: model-test bench xcheck

# CONTINUOUS INTEGRATION
ci: ci-function ci-layout ci-1000 ci-1100 ci-deep

# The bench of release 1.6 runs on the patched RTL, patches applied to a copy.
ci-function: model-test eco-sources
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff_ci
	signoff run $(G1000_CONFIG) --only design,bench --out build/signoff_ci_1000

# The layout path stops at global placement, where the scan chains are stitched. Its netlist is
# proved equal to the RTL, and its DEF holds the constraints and taps to the specification.
ci-layout: synth pnr-global-place pnr-check-plan
	$(MAKE) --no-print-directory equivalence NETLIST=$(PNR_DIR)/global_place.v
	signoff run $(SIGNOFF_CONFIG) --early $(PNR_DIR)/global_place.def --out build/signoff_early

# The 1.0 GHz layout of release 1.6: its synthesis and layout through global placement with the
# plan check and the early sign-off run.
ci-1000: synth-1000
	$(MAKE) --no-print-directory pnr-global-place pnr-check-plan $(G1000_FLOW)
	signoff run $(G1000_CONFIG) --early $(G1000_DIR)/flow/global_place.def --out build/signoff_early_1000

# The 1.1 GHz grade: its design and bench on its patched RTL at 909 ps, and its synthesis and
# layout through global placement with the plan check and the early sign-off run.
ci-1100: g1100-sources synth-1100
	signoff run $(G1100_CONFIG) --only design,bench --out build/signoff_ci_1100
	$(MAKE) --no-print-directory pnr-global-place pnr-check-plan $(G1100_FLOW)
	signoff run $(G1100_CONFIG) --early $(G1100_DIR)/flow/global_place.def --out build/signoff_early_1100

# The derivative: its design and bench on its patched RTL, and its synthesis and layout through
# global placement with the plan check against its frozen outline and the early sign-off run.
ci-deep: deep-sources synth-deep
	signoff run $(DEEP_CONFIG) --only design,bench --out build/signoff_ci_deep
	$(MAKE) --no-print-directory pnr-global-place pnr-check-plan $(DEEP_FLOW) $(DEEP_PLAN)
	signoff run $(DEEP_CONFIG) --early $(DEEP_DIR)/flow/global_place.def --out build/signoff_early_deep

# Make stops at the first step that fails, so reaching this line means that all sixteen passed.
ci: ci-summary
ci-summary: ci-function ci-layout ci-1000 ci-1100 ci-deep
	@echo "ci: 16 passed, 0 failed"

# SIGN-OFF
# The ECO layout is the one signed off and handed off.
# The project's own checks cover what the sign-off command does not measure: the scan chains,
# clock skew and insertion over every register and macro clock pin, the clock trunk layers and
# register bits that equal another.
FINAL := $(PNR_RESULTS)/7_eco
# For example --record, after a change that moves the recorded figures.
SIGNOFF_ARGS ?=

signoff: synth pnr-eco pnr-views xcheck
	$(MAKE) --no-print-directory own-checks
	$(MAKE) --no-print-directory xcheck-1.2
	$(MAKE) --no-print-directory equal-registers
	$(MAKE) --no-print-directory slvt NETLIST=$(FINAL).v
	$(MAKE) --no-print-directory pnr-check-plan PNR_PLAN_DEF=$(FINAL).def
	$(MAKE) --no-print-directory handoff-views
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_ARGS)

# FOUR-STATE RESET CHECK OF THE 1.2 NETLIST
# Its cell models are those that the scan shift check writes for the same netlist.
.PHONY: xcheck-1.2

xcheck-1.2:
	$(MAKE) --no-print-directory xcheck-netlist XCHECK_NETLIST=$(FINAL).v XCHECK_DIR=build/tb/xcheck_1.2 \
	  XCHECK_MODELS="build/own/scan_shift/cells.v build/own/scan_shift/clock_gates.v"

# RELEASE 1.6 SOURCES
# rtl/ and tb/ stay as release 1.2 has them, so that make still rebuilds the 1.2 layout, and
# tests/cases/ and model/ keep its cases beside the row_hold cases of release 1.6.2. The fence packet and the reset mend of setup_ready are patches in eco/ to the RTL and
# the bench, applied here in this order to a fresh copy. The copy is made again whenever a patch or
# a copied file changes. The patches are named, so that those of a grade or derivative in a folder
# below never reach this copy.
ECO_SOURCE_DIR := $(ROOT)/build/eco/src
ECO_PATCHES := eco/fence_rtl.patch eco/fence_bench.patch eco/reset_rtl.patch eco/reset_bench.patch
ECO_COPIED := design.json $(wildcard rtl/*.sv tb/*.sv model/*.py tests/cases/*.hex)

$(ECO_SOURCE_DIR)/applied: $(ECO_PATCHES) $(ECO_COPIED)
	rm -rf $(ECO_SOURCE_DIR) && mkdir -p $(ECO_SOURCE_DIR)/tests
	cp -r rtl tb model design.json $(ECO_SOURCE_DIR)/
	cp -r tests/cases $(ECO_SOURCE_DIR)/tests/
	for patch in $(ECO_PATCHES); do \
	  patch -p1 --forward --no-backup-if-mismatch --quiet -d $(ECO_SOURCE_DIR) < $$patch || exit 1; \
	done
	printf '%s\n' $(ECO_PATCHES) > $@

.PHONY: eco-sources
eco-sources: $(ECO_SOURCE_DIR)/applied

# HAND-OFF
# The views are written from the ECO layout in the build without redoing it.
# The sign-off run compares the committed copies in handoff/ with them, so
# they are built ahead of it. make handoff then records the commit and the
# run's verdict, and stops unless that run passed on this layout.
HANDOFF_FILES := tile_router.gds tile_router.v tile_router.lef tile_router_pins.rpt \
  tile_router_func.sdc tile_router_shift.sdc tile_router_slow.lib tile_router_fast.lib \
  tile_router_shift_slow.lib tile_router_shift_fast.lib \
  tile_router_slow.spef tile_router_fast.spef tile_router_clock_layers.rpt
HANDOFF_COMMITTED := tile_router.lef tile_router_pins.rpt tile_router_func.sdc tile_router_shift.sdc \
  tile_router_slow.lib tile_router_fast.lib tile_router_shift_slow.lib tile_router_shift_fast.lib \
  tile_router_clock_layers.rpt tile_router_manifest.txt
SIGNOFF_RUN ?= build/signoff/tile_router

.PHONY: handoff handoff-views handoff-update

$(HANDOFF_DIR)/tile_router.gds: $(HANDOFF_STAMP)
	cp $(HANDOFF_LAYOUT).gds $@

$(HANDOFF_DIR)/tile_router.v: $(HANDOFF_STAMP)
	cp $(HANDOFF_LAYOUT).v $@

$(HANDOFF_DIR)/tile_router_manifest.txt: $(addprefix $(HANDOFF_DIR)/,$(HANDOFF_FILES)) scripts/handoff_manifest.py
	python3 scripts/handoff_manifest.py checksums $(HANDOFF_DIR) $(HANDOFF_FILES)

handoff-views: $(HANDOFF_DIR)/tile_router_manifest.txt

handoff: handoff-views
	python3 scripts/handoff_manifest.py provenance $(HANDOFF_DIR) --signoff $(SIGNOFF_RUN) \
	  $(if $(filter 1,$(HANDOFF_ALLOW_UNSIGNED)),--allow-unsigned)

# Copies the small views into handoff/ for a commit.
handoff-update: handoff-views
	mkdir -p handoff
	cp $(addprefix $(HANDOFF_DIR)/,$(HANDOFF_COMMITTED)) handoff/

# RELEASE 1.6: THE 1.0 GHZ LAYOUT
# The function of release 1.3 with the reset mend of setup_ready, laid out at 1.0 GHz on the
# outline and pins of release 1.2 with its settings and flow/config_1000.mk (doc/plan.rst, Release
# 1.6). Its netlist is the
# patched copy's (make synth-1000), and synthesis, layout, own checks and hand-off write to
# build/eco and build/g1000, so nothing of it reaches the 1.2 build.
G1000_CONFIG := signoff/tile_router_1000.toml
G1000_DIR := $(ROOT)/build/g1000
G1000_FLOW := PNR_DIR=$(G1000_DIR)/flow PNR_NETLIST=$(G1000_SYNTH_DIR)/tile_router.v \
  PNR_CONFIG=$(ROOT)/flow/config_1000.mk PNR_CONFIG_FILES="$(ROOT)/flow/config.mk $(ROOT)/flow/config_1000.mk" \
  PNR_VIEWS=$(G1000_DIR)/views PLAN_PENDING_PREFIX=plan_1000_
G1000_LAYOUT := $(G1000_DIR)/flow/results/asap7/tile_router/base/7_eco
G1000_SIGNOFF_RUN := build/signoff/tile_router_1000
G1000_CHECKS := CHECKS_NETLIST=$(G1000_LAYOUT).v CHECKS_ODB=$(G1000_LAYOUT).odb \
  CHECKS_SPEF=$(G1000_LAYOUT).spef CHECKS_DIR=$(G1000_DIR)/own
G1000_HANDOFF_DIR := $(G1000_DIR)/handoff
G1000_HANDOFF := $(G1000_FLOW) HANDOFF_DIR=$(G1000_HANDOFF_DIR) HANDOFF_LAYOUT=$(G1000_LAYOUT) \
  HANDOFF_STAMP=$(G1000_DIR)/flow/stamps/handoff_inputs SIGNOFF_RUN=$(G1000_SIGNOFF_RUN)
# For example --release
G1000_SIGNOFF_ARGS ?=

.PHONY: pnr-1000 pnr-1000-pictures signoff-1000 checks-1000
.PHONY: handoff-1000 handoff-1000-views handoff-1000-update pins-1000

pnr-1000: eco-sources synth-1000
	$(MAKE) --no-print-directory pnr-eco $(G1000_FLOW)

pnr-1000-pictures: pnr-1000
	$(MAKE) --no-print-directory pnr-pictures $(G1000_FLOW)

signoff-1000: pnr-1000
	$(MAKE) --no-print-directory checks-1000
	$(MAKE) --no-print-directory handoff-1000-views
	signoff run $(G1000_CONFIG) $(G1000_SIGNOFF_ARGS)

# The own checks of release 1.2 on the 1.0 GHz layout: scan shift, clock tree and clock layers,
# the four-state check of the patched RTL and of the netlist, equal registers, the SLVT share and
# the plan check with the spare cells.
checks-1000:
	$(MAKE) --no-print-directory own-checks $(G1000_CHECKS)
	$(MAKE) --no-print-directory xcheck XCHECK_RTL_DIR=$(ECO_SOURCE_DIR)/rtl XCHECK_RTL_LOG=build/tb/xcheck_1000_rtl
	$(MAKE) --no-print-directory xcheck-netlist XCHECK_NETLIST=$(G1000_LAYOUT).v XCHECK_DIR=build/tb/xcheck_1000 \
	  XCHECK_MODELS="$(G1000_DIR)/own/scan_shift/cells.v $(G1000_DIR)/own/scan_shift/clock_gates.v"
	$(MAKE) --no-print-directory equal-registers EQUAL_REGISTERS_NETLIST=$(G1000_SYNTH_DIR)/tile_router.v
	$(MAKE) --no-print-directory slvt NETLIST=$(G1000_LAYOUT).v
	$(MAKE) --no-print-directory pnr-check-plan PNR_PLAN_DEF=$(G1000_LAYOUT).def $(G1000_FLOW)

handoff-1000-views:
	$(MAKE) --no-print-directory handoff-views $(G1000_HANDOFF)
	$(MAKE) --no-print-directory pins-1000

# Every layout keeps the pins of release 1.2: its pin report equals 1.2's below the first line,
# which names the layout it was written from.
PINS_1.2 := handoff/tile_router_pins.rpt

pins-1000:
	tail -n +2 $(PINS_1.2) | cmp - <(tail -n +2 $(G1000_HANDOFF_DIR)/tile_router_pins.rpt) \
	  && echo "pins: the 1.0 GHz layout's pin report equals the 1.2 one"

handoff-1000: handoff-1000-views
	$(MAKE) --no-print-directory handoff $(G1000_HANDOFF)

handoff-1000-update: handoff-1000-views
	mkdir -p handoff/1.6/1000
	cp $(addprefix $(G1000_HANDOFF_DIR)/,$(HANDOFF_COMMITTED)) handoff/1.6/1000/

# RELEASE 1.6: THE 1.1 GHZ GRADE
# The grade lays the function of the 1.0 GHz layout out a second time at 909 ps (doc/plan.rst, The
# 1.1 GHz grade). Its RTL is the patched copy of eco/ with the patches of eco/1100/ applied on top,
# in a copy of its own, and its design file is patched there to the grade's clock. The bench and
# its cases stay those of the patched copy. Synthesis, layout, own checks and hand-off write to
# build/g1100, so nothing of the grade reaches the other builds.
G1100_CONFIG := signoff/tile_router_1100.toml
G1100_DIR := $(ROOT)/build/g1100
G1100_SOURCE_DIR := $(G1100_DIR)/src
G1100_PATCHES := $(sort $(wildcard eco/1100/*.patch))

$(G1100_SOURCE_DIR)/applied: $(ECO_SOURCE_DIR)/applied $(G1100_PATCHES)
	rm -rf $(G1100_SOURCE_DIR) && mkdir -p $(G1100_SOURCE_DIR)
	cp -r $(ECO_SOURCE_DIR)/rtl $(ECO_SOURCE_DIR)/design.json $(G1100_SOURCE_DIR)/
	for patch in $(G1100_PATCHES); do \
	  patch -p1 --forward --no-backup-if-mismatch --quiet -d $(G1100_SOURCE_DIR) < $$patch || exit 1; \
	done
	printf '%s\n' $(G1100_PATCHES) > $@

.PHONY: g1100-sources
g1100-sources: $(G1100_SOURCE_DIR)/applied

# The layout rules of the 1.0 GHz grade, pointed at the grade's folders, netlist, constraints
# and settings.
G1100_FLOW := PNR_DIR=$(G1100_DIR)/flow PNR_NETLIST=$(G1100_SYNTH_DIR)/tile_router.v \
  PNR_SDC=$(ROOT)/constraints/func_1100.sdc PNR_CONFIG=$(ROOT)/flow/config_1100.mk \
  PNR_CONFIG_FILES="$(ROOT)/flow/config.mk $(ROOT)/flow/config_1100.mk" PNR_VIEWS=$(G1100_DIR)/views \
  PLAN_PENDING_PREFIX=plan_1100_
G1100_LAYOUT := $(G1100_DIR)/flow/results/asap7/tile_router/base/7_eco
G1100_SIGNOFF_RUN := build/signoff/tile_router_1100
G1100_CHECKS := CHECKS_NETLIST=$(G1100_LAYOUT).v CHECKS_ODB=$(G1100_LAYOUT).odb CHECKS_SPEF=$(G1100_LAYOUT).spef \
  CHECKS_SDC=$(ROOT)/constraints/func_1100.sdc CHECKS_DIR=$(G1100_DIR)/own
G1100_HANDOFF_DIR := $(G1100_DIR)/handoff
G1100_HANDOFF := $(G1100_FLOW) HANDOFF_DIR=$(G1100_HANDOFF_DIR) HANDOFF_LAYOUT=$(G1100_LAYOUT) \
  HANDOFF_STAMP=$(G1100_DIR)/flow/stamps/handoff_inputs HANDOFF_SDC_func=$(ROOT)/constraints/func_1100.sdc \
  SIGNOFF_RUN=$(G1100_SIGNOFF_RUN)
# For example --release
G1100_SIGNOFF_ARGS ?=

.PHONY: pnr-1100 pnr-1100-pictures signoff-1100 checks-1100 leakage slack-classes
.PHONY: handoff-1100 handoff-1100-views handoff-1100-update pins-1100

pnr-1100: g1100-sources synth-1100
	$(MAKE) --no-print-directory pnr-eco $(G1100_FLOW)

pnr-1100-pictures: pnr-1100
	$(MAKE) --no-print-directory pnr-pictures $(G1100_FLOW)

signoff-1100: pnr-1100
	$(MAKE) --no-print-directory checks-1100
	$(MAKE) --no-print-directory handoff-1100-views
	signoff run $(G1100_CONFIG) $(G1100_SIGNOFF_ARGS)
	$(MAKE) --no-print-directory slack-classes

# The own checks of the 1.0 GHz grade on the grade's layout, and its leakage by threshold voltage.
checks-1100:
	$(MAKE) --no-print-directory own-checks $(G1100_CHECKS)
	$(MAKE) --no-print-directory xcheck XCHECK_RTL_DIR=$(G1100_SOURCE_DIR)/rtl XCHECK_RTL_LOG=build/tb/xcheck_1100_rtl
	$(MAKE) --no-print-directory xcheck-netlist XCHECK_NETLIST=$(G1100_LAYOUT).v XCHECK_DIR=build/tb/xcheck_1100 \
	  XCHECK_MODELS="$(G1100_DIR)/own/scan_shift/cells.v $(G1100_DIR)/own/scan_shift/clock_gates.v"
	$(MAKE) --no-print-directory equal-registers EQUAL_REGISTERS_NETLIST=$(G1100_SYNTH_DIR)/tile_router.v
	$(MAKE) --no-print-directory slvt NETLIST=$(G1100_LAYOUT).v
	$(MAKE) --no-print-directory pnr-check-plan PNR_PLAN_DEF=$(G1100_LAYOUT).def $(G1100_FLOW)
	$(MAKE) --no-print-directory leakage

# LEAKAGE BY THRESHOLD VOLTAGE
# Sign-off reads power at the typical corner and 25 C, where leakage does not show the Vt mix, so
# the grade's leakage is reported from the SS libraries at 100 C.
LEAKAGE_NETLIST ?= $(G1100_LAYOUT).v
LEAKAGE_REPORT ?= $(G1100_DIR)/leakage.rpt

leakage:
	@mkdir -p $(dir $(LEAKAGE_REPORT))
	NETLIST=$(LEAKAGE_NETLIST) LIB_FILES="$(CHECK_LIBS)" sta -no_init -threads 4 -exit scripts/leakage.tcl \
	  > $(LEAKAGE_REPORT).log 2>&1; status=$$?; \
	  sed -n '/^class/,$$p' $(LEAKAGE_REPORT).log | tee $(LEAKAGE_REPORT); \
	  grep -q '^PASS leakage' $(LEAKAGE_REPORT).log && [ $$status -eq 0 ] || { \
	    grep -e '^FAIL' -e '^Error' $(LEAKAGE_REPORT).log || echo "FAIL leakage: sta stopped without a verdict (exit $$status)"; exit 1; }

# SETUP SLACK BY CLASS
# Endpoints near the clock by pipeline class, and the worst slack at each port group, at SS with
# the sign-off run's parasitics.
SLACK_CLASSES_NETLIST ?= $(G1100_LAYOUT).v
SLACK_CLASSES_SPEF ?= $(G1100_SIGNOFF_RUN)/parasitics/SS.spef
SLACK_CLASSES_SDC ?= constraints/func_1100.sdc
SLACK_CLASSES_REPORT ?= $(G1100_DIR)/slack_classes.rpt

slack-classes:
	@mkdir -p $(dir $(SLACK_CLASSES_REPORT))
	NETLIST=$(SLACK_CLASSES_NETLIST) SPEF_FILE=$(SLACK_CLASSES_SPEF) SDC_FILE=$(SLACK_CLASSES_SDC) \
	  LIB_FILES="$(CHECK_LIBS)" sta -no_init -threads 4 -exit scripts/slack_classes.tcl \
	  > $(SLACK_CLASSES_REPORT).log 2>&1; status=$$?; \
	  sed -n '/^class/,$$p' $(SLACK_CLASSES_REPORT).log | tee $(SLACK_CLASSES_REPORT); \
	  grep -q '^PASS slack classes' $(SLACK_CLASSES_REPORT).log && [ $$status -eq 0 ] || { \
	    grep -e '^FAIL' -e '^Error' $(SLACK_CLASSES_REPORT).log || echo "FAIL slack classes: sta stopped without a verdict (exit $$status)"; exit 1; }

# HAND-OFF OF THE GRADE
handoff-1100-views:
	$(MAKE) --no-print-directory handoff-views $(G1100_HANDOFF)
	$(MAKE) --no-print-directory pins-1100

# The grade keeps the pins of release 1.2: its pin report equals 1.2's below the first line.
pins-1100:
	tail -n +2 $(PINS_1.2) | cmp - <(tail -n +2 $(G1100_HANDOFF_DIR)/tile_router_pins.rpt) \
	  && echo "pins: the 1.1 GHz grade's pin report equals the 1.2 one"

handoff-1100: handoff-1100-views
	$(MAKE) --no-print-directory handoff $(G1100_HANDOFF)

handoff-1100-update: handoff-1100-views
	mkdir -p handoff/1.6/1100
	cp $(addprefix $(G1100_HANDOFF_DIR)/,$(HANDOFF_COMMITTED)) handoff/1.6/1100/

# RELEASE 1.6: THE DERIVATIVE WITH 256-ENTRY DIE QUEUES
# The derivative is the function of the 1.0 GHz layout with every die queue doubled to 256 records
# in four macros (doc/plan.rst, The 256-entry derivative). Its RTL, bench and design-file changes
# are the patches of eco/deep/, applied on top of the patched copy of eco/ in a copy of its own.
# Synthesis, layout, own checks and hand-off write to build/deep, so nothing of the derivative
# reaches the other builds.
DEEP_CONFIG := signoff/tile_router_deep.toml
DEEP_DIR := $(ROOT)/build/deep
DEEP_SOURCE_DIR := $(DEEP_DIR)/src
DEEP_PATCHES := $(sort $(wildcard eco/deep/*.patch))

$(DEEP_SOURCE_DIR)/applied: $(ECO_SOURCE_DIR)/applied $(DEEP_PATCHES)
	rm -rf $(DEEP_SOURCE_DIR) && mkdir -p $(DEEP_SOURCE_DIR)
	cp -r $(ECO_SOURCE_DIR)/rtl $(ECO_SOURCE_DIR)/tb $(ECO_SOURCE_DIR)/model $(ECO_SOURCE_DIR)/tests \
	  $(ECO_SOURCE_DIR)/design.json $(DEEP_SOURCE_DIR)/
	for patch in $(DEEP_PATCHES); do \
	  patch -p1 --forward --no-backup-if-mismatch --quiet -d $(DEEP_SOURCE_DIR) < $$patch || exit 1; \
	done
	printf '%s\n' $(DEEP_PATCHES) > $@

.PHONY: deep-sources
deep-sources: $(DEEP_SOURCE_DIR)/applied

# The layout rules of the 1.0 GHz grade, pointed at the derivative's folders, netlist and settings.
DEEP_FLOW := PNR_DIR=$(DEEP_DIR)/flow PNR_NETLIST=$(DEEP_SYNTH_DIR)/tile_router.v \
  PNR_CONFIG=$(ROOT)/flow/config_deep.mk PNR_CONFIG_FILES="$(ROOT)/flow/config.mk $(ROOT)/flow/config_deep.mk" \
  PNR_VIEWS=$(DEEP_DIR)/views PLAN_PENDING_PREFIX=plan_deep_
DEEP_LAYOUT := $(DEEP_DIR)/flow/results/asap7/tile_router/base/7_eco

.PHONY: pnr-deep pnr-deep-pictures slack-classes-deep

pnr-deep: deep-sources synth-deep
	$(MAKE) --no-print-directory pnr-eco $(DEEP_FLOW)

pnr-deep-pictures: pnr-deep
	$(MAKE) --no-print-directory pnr-pictures $(DEEP_FLOW)

DEEP_SIGNOFF_RUN := build/signoff/tile_router_deep
DEEP_CHECKS := CHECKS_NETLIST=$(DEEP_LAYOUT).v CHECKS_ODB=$(DEEP_LAYOUT).odb CHECKS_SPEF=$(DEEP_LAYOUT).spef \
  CHECKS_DIR=$(DEEP_DIR)/own
DEEP_HANDOFF_DIR := $(DEEP_DIR)/handoff
DEEP_HANDOFF := $(DEEP_FLOW) HANDOFF_DIR=$(DEEP_HANDOFF_DIR) HANDOFF_LAYOUT=$(DEEP_LAYOUT) \
  HANDOFF_STAMP=$(DEEP_DIR)/flow/stamps/handoff_inputs SIGNOFF_RUN=$(DEEP_SIGNOFF_RUN)
# The outline fixed at the derivative's RTL freeze: die width and height, core width and height.
DEEP_OUTLINE := 165.888 103.950 161.568 99.630
DEEP_PLAN := PLAN_FROZEN_OUTLINE="$(DEEP_OUTLINE)" PLAN_MACROS_PER_DIE=4
# For example --release
DEEP_SIGNOFF_ARGS ?=

.PHONY: signoff-deep checks-deep handoff-deep handoff-deep-views handoff-deep-update
.PHONY: macro-crossings macro-power stall-128 full-queue-deep full-queue-deep-128

signoff-deep: pnr-deep
	$(MAKE) --no-print-directory checks-deep
	$(MAKE) --no-print-directory handoff-deep-views
	signoff run $(DEEP_CONFIG) $(DEEP_SIGNOFF_ARGS)
	$(MAKE) --no-print-directory slack-classes-deep
	$(MAKE) --no-print-directory macro-power

# The own checks of the 1.0 GHz grade on the derivative's layout: scan shift, clock tree and clock
# layers, the four-state check of its RTL and netlist, equal registers, the SLVT share, the plan
# check against its frozen outline, the nets over each macro on M6 and the leakage by Vt.
checks-deep:
	$(MAKE) --no-print-directory own-checks $(DEEP_CHECKS)
	$(MAKE) --no-print-directory xcheck XCHECK_RTL_DIR=$(DEEP_SOURCE_DIR)/rtl XCHECK_RTL_LOG=build/tb/xcheck_deep_rtl
	$(MAKE) --no-print-directory xcheck-netlist XCHECK_NETLIST=$(DEEP_LAYOUT).v XCHECK_DIR=build/tb/xcheck_deep \
	  XCHECK_MODELS="$(DEEP_DIR)/own/scan_shift/cells.v $(DEEP_DIR)/own/scan_shift/clock_gates.v"
	$(MAKE) --no-print-directory equal-registers EQUAL_REGISTERS_NETLIST=$(DEEP_SYNTH_DIR)/tile_router.v
	$(MAKE) --no-print-directory slvt NETLIST=$(DEEP_LAYOUT).v
	$(MAKE) --no-print-directory pnr-check-plan PNR_PLAN_DEF=$(DEEP_LAYOUT).def $(DEEP_FLOW) $(DEEP_PLAN)
	$(MAKE) --no-print-directory macro-crossings
	$(MAKE) --no-print-directory leakage LEAKAGE_NETLIST=$(DEEP_LAYOUT).v LEAKAGE_REPORT=$(DEEP_DIR)/leakage.rpt

# NETS OVER THE MACROS
# Every east-west wire over a queue macro runs on M6, where the macros' supply via stacks leave
# about 240 of 525 tracks (doc/plan.rst, The 256-entry derivative, Floorplan). The nets whose
# global routing guides cross a macro from edge to edge are counted for each macro.
MACRO_CROSSINGS_DIR ?= $(DEEP_DIR)/flow

macro-crossings:
	python3 scripts/macro_crossings.py $(MACRO_CROSSINGS_DIR)/floorplan.def \
	  $(MACRO_CROSSINGS_DIR)/results/asap7/tile_router/base/route.guide \
	  --lef $(PNR_PLATFORM)/lef/fakeregfile_128x64.lef --layer M6 --limit 240 | tee $(MACRO_CROSSINGS_DIR)/macro_crossings.rpt

# SETUP SLACK BY CLASS OF THE DERIVATIVE
slack-classes-deep:
	$(MAKE) --no-print-directory slack-classes SLACK_CLASSES_NETLIST=$(DEEP_LAYOUT).v \
	  SLACK_CLASSES_SPEF=$(DEEP_SIGNOFF_RUN)/parasitics/SS.spef SLACK_CLASSES_SDC=constraints/func.sdc \
	  SLACK_CLASSES_REPORT=$(DEEP_DIR)/slack_classes.rpt

# MACRO POWER
# The derivative's macro and standard-cell power on the workload beside the 1.0 GHz layout's, which
# its sign-off run read (runs/reset-1.rst).
MACRO_POWER_1000 := 1.0_GHz_layout 68.22 4.845

macro-power:
	python3 scripts/macro_power.py $(DEEP_SIGNOFF_RUN)/report.json --macros 16 \
	  --reference $(MACRO_POWER_1000) --reference-macros 8 | tee $(DEEP_DIR)/macro_power.rpt

# DERIVATIVE BENCH OUTSIDE THE SIGN-OFF
# The derivative's macro model watches the bank clocks and reports to a package of the bench, which
# the bench needs in every build. The RTL of the 128-entry queues has no bank gates, so runs of this
# bench on it take the plain macro model and turn the watch off.
DEEP_BENCH := BENCH_TB=$(DEEP_SOURCE_DIR)/tb/tile_router_tb.sv
DEEP_BENCH_MODELS := sim/ICGx1_ASAP7_75t_R.sv $(DEEP_SOURCE_DIR)/tb/macro_clock_watch.sv \
  $(DEEP_SOURCE_DIR)/tb/fakeregfile_128x64.sv
DEEP_BENCH_ON_128 := $(DEEP_BENCH) BENCH_RTL_DIR=$(ECO_SOURCE_DIR)/rtl \
  BENCH_MODELS="$(SIM_MODELS) $(DEEP_SOURCE_DIR)/tb/macro_clock_watch.sv"

# CAPACITY RUN ON THE 128-ENTRY QUEUES
# The derivative's stall run on the RTL of the 1.0 GHz layout, for the figure beside the
# derivative's.
stall-128: deep-sources
	$(MAKE) --no-print-directory bench SIM_DIR=build/tb/stall_128 $(DEEP_BENCH_ON_128) \
	  BENCH_RUNS=test=stall,macro_clocks=off

# The derivative's full-queue case on the RTL of the 1.0 GHz layout. It fails by design, first by
# its stop check, which prints the count of die 0 at which the west port stopped.
full-queue-deep-128: deep-sources
	$(MAKE) --no-print-directory bench SIM_DIR=build/tb/full_queue_deep_128 $(DEEP_BENCH_ON_128) \
	  BENCH_RUNS=test=full_queue_deep,macro_clocks=off

# The derivative's full-queue case with every fill and limit derived from a depth of 128 (admission
# limit 112, walk limit 122), on the RTL of the 1.0 GHz layout. The case is written into the build
# on each run. The bench reads its cases from build/deep/src/tests/cases below its working folder,
# so it runs from a folder of its own. FULL_QUEUE_128_RTL and FULL_QUEUE_128_MODELS point it at
# another RTL, such as the derivative's, on which it must fail.
FULL_QUEUE_128_DIR := $(ROOT)/build/tb/full_queue_128
FULL_QUEUE_128_RTL ?= $(ECO_SOURCE_DIR)/rtl
FULL_QUEUE_128_MODELS ?= $(addprefix $(ROOT)/,$(SIM_MODELS)) $(DEEP_SOURCE_DIR)/tb/macro_clock_watch.sv

.PHONY: full-queue-128
full-queue-128: deep-sources
	rm -rf $(FULL_QUEUE_128_DIR)
	python3 scripts/full_queue_case.py $(DEEP_SOURCE_DIR)/model \
	  $(FULL_QUEUE_128_DIR)/run/build/deep/src/tests/cases --depth 128
	$(MAKE) --no-print-directory -C $(FULL_QUEUE_128_DIR)/run -f $(ROOT)/tools/sim.mk bench \
	  SIM_DIR=$(FULL_QUEUE_128_DIR) BENCH_TB=$(DEEP_SOURCE_DIR)/tb/tile_router_tb.sv \
	  BENCH_RTL_DIR=$(FULL_QUEUE_128_RTL) BENCH_MODELS="$(FULL_QUEUE_128_MODELS)" \
	  BENCH_RUNS=test=full_queue_128,macro_clocks=off

# THE LAST-ROW FAULT OF THE WALKER
# tests/cases/row_hold_fault.patch makes the walker judge the first window of a last row of windows
# by the wrong height. The row_hold case must fail by its hold check on copies of the release 1.2
# RTL, the patched RTL and the derivative's RTL with the fault (row_hold_deep on the derivative's
# bench). The copies are written into the build on each run, and the target fails if any run
# passes or fails by another check. ROW_HOLD_FAULT_PATCH points it at another patch.
ROW_HOLD_FAULT_DIR := $(ROOT)/build/tb/row_hold_fault
ROW_HOLD_FAULT_PATCH ?= tests/cases/row_hold_fault.patch

.PHONY: row-hold-fault
row-hold-fault: deep-sources
	rm -rf $(ROW_HOLD_FAULT_DIR)
	set -e; for copy in base:rtl eco:$(ECO_SOURCE_DIR)/rtl deep:$(DEEP_SOURCE_DIR)/rtl; do \
	  name=$${copy%%:*}; mkdir -p $(ROW_HOLD_FAULT_DIR)/$$name; \
	  cp -r $${copy#*:} $(ROW_HOLD_FAULT_DIR)/$$name/rtl; \
	  patch -p1 --no-backup-if-mismatch --quiet -d $(ROW_HOLD_FAULT_DIR)/$$name < $(ROW_HOLD_FAULT_PATCH); \
	done
	! $(MAKE) --no-print-directory bench SIM_DIR=$(ROW_HOLD_FAULT_DIR)/base \
	  BENCH_RTL_DIR=$(ROW_HOLD_FAULT_DIR)/base/rtl BENCH_RUNS=test=row_hold
	! $(MAKE) --no-print-directory bench SIM_DIR=$(ROW_HOLD_FAULT_DIR)/eco \
	  BENCH_TB=$(ECO_SOURCE_DIR)/tb/tile_router_tb.sv BENCH_RTL_DIR=$(ROW_HOLD_FAULT_DIR)/eco/rtl \
	  BENCH_RUNS=test=row_hold
	! $(MAKE) --no-print-directory bench SIM_DIR=$(ROW_HOLD_FAULT_DIR)/deep $(DEEP_BENCH) \
	  BENCH_RTL_DIR=$(ROW_HOLD_FAULT_DIR)/deep/rtl BENCH_MODELS="$(DEEP_BENCH_MODELS)" \
	  BENCH_RUNS=test=row_hold_deep
	set -e; for run in base/test=row_hold eco/test=row_hold deep/test=row_hold_deep; do \
	  log=$(ROW_HOLD_FAULT_DIR)/$$run.log; \
	  if grep 'BENCH FAIL' $$log | grep -qv 'waits for record'; then \
	    echo "row-hold-fault: $$run failed by another check"; exit 1; fi; \
	  grep -q 'BENCH FAIL.*waits for record' $$log || { echo "row-hold-fault: $$run passed"; exit 1; }; \
	  echo "row-hold-fault: $$run fails by its hold check ($$(grep -c 'waits for record' $$log) times)"; \
	done

# The full-queue case of the 128-entry queues on the derivative. Its stops are set for them, so
# it fails there by design, and the derivative's bench runs full_queue_deep in its place.
full-queue-deep: deep-sources
	$(MAKE) --no-print-directory bench SIM_DIR=build/tb/full_queue_deep $(DEEP_BENCH) \
	  BENCH_RTL_DIR=$(DEEP_SOURCE_DIR)/rtl BENCH_MODELS="$(DEEP_BENCH_MODELS)" BENCH_RUNS=test=full_queue

# HAND-OFF OF THE DERIVATIVE
handoff-deep-views:
	$(MAKE) --no-print-directory handoff-views $(DEEP_HANDOFF)

handoff-deep: handoff-deep-views
	$(MAKE) --no-print-directory handoff $(DEEP_HANDOFF)

handoff-deep-update: handoff-deep-views
	mkdir -p handoff/1.6/deep
	cp $(addprefix $(DEEP_HANDOFF_DIR)/,$(HANDOFF_COMMITTED)) handoff/1.6/deep/

# TIMING MODEL CHECK
# Each model is timed as a black box under the hand-off constraints of its
# mode and compared port by port with the flat block, its netlist and that
# corner's parasitics, in both modes at both corners. MODEL_CHECK_MODELS
# points the check at other models.
MODEL_CHECK_DIR ?= build/model_check
MODEL_CHECK_VIEWS ?= $(HANDOFF_DIR)
MODEL_CHECK_MODELS ?= $(MODEL_CHECK_VIEWS)

.PHONY: model-check

# The kit's library lists come from the flow's make, which runs in the flow's folder, so the
# folder is made first for a build that holds only the grade.
model-check:
	@mkdir -p $(MODEL_CHECK_DIR) $(PNR_DIR)
	@failed=""; \
	for mode in func shift; do \
	  prefix=tile_router; test $$mode = func || prefix=tile_router_$$mode; \
	  for corner in slow fast; do \
	    libraries=$$($(PNR_MAKE) print-$$(echo $$corner | tr a-z A-Z)_LIB_FILES | sed -n 's/^[A-Z]*_LIB_FILES: //p'); \
	    test -n "$$libraries" || { echo "MODEL CHECK $$mode $$corner FAIL: no $$corner libraries from the flow"; exit 1; }; \
	    export MODE=$$mode CORNER=$$corner WORK_DIR=$(MODEL_CHECK_DIR) SDC_FILE=$(MODEL_CHECK_VIEWS)/tile_router_$$mode.sdc; \
	    run=$(MODEL_CHECK_DIR)/$${mode}_$$corner; \
	    VIEW=flat LIB_FILES="$$libraries" NETLIST=$(MODEL_CHECK_VIEWS)/tile_router.v \
	      SPEF_FILE=$(MODEL_CHECK_VIEWS)/tile_router_$$corner.spef \
	      sta -no_init -threads 4 -exit scripts/model_check.tcl > $${run}_flat.log 2>&1 \
	    && VIEW=model MODEL_LIB=$(MODEL_CHECK_MODELS)/$${prefix}_$$corner.lib \
	      sta -no_init -threads 4 -exit scripts/model_check.tcl > $${run}_model.log 2>&1; \
	    status=$$?; \
	    log=$${run}_model.log; \
	    grep -q '^MODEL CHECK' $${run}_flat.log && log=$${run}_flat.log; \
	    sed -n '/^# Port slacks/,$$p' $$log | grep -v '^MODEL CHECK' | head -24; \
	    grep '^MODEL CHECK' $$log || echo "MODEL CHECK $$mode $$corner FAIL: the timer stopped without a verdict (exit $$status, $$log)"; \
	    if [ $$status -ne 0 ] || ! grep -q "^MODEL CHECK $$mode $$corner PASS" $$log; then failed="$$failed $$mode/$$corner"; fi; \
	  done; \
	done; \
	if [ -n "$$failed" ]; then echo "model check failed:$$failed"; exit 1; fi

# EQUAL REGISTERS
# Every register bit of the netlist is compared with every other, and a bit that equals or
# complements another fails. EQUAL_REGISTERS_NETLIST points the check at another netlist.
EQUAL_REGISTERS_NETLIST ?= $(SYNTH_DIR)/tile_router.v

.PHONY: equal-registers

equal-registers: $(EQUAL_REGISTERS_NETLIST)
	python3 scripts/equal_registers.py $(EQUAL_REGISTERS_NETLIST) $(addprefix --liberty ,$(CHECK_LIBS))

# CELL CLASSES
# Every standard cell that the layout adds to the synthesized netlist, by
# cause, with the hold paths timed at the fast corner. CELL_CLASSES_BUILD
# points it at another build folder, CELL_CLASSES_LAYOUT at another stage.
CELL_CLASSES_BUILD ?= build
CELL_CLASSES_LAYOUT ?= $(CELL_CLASSES_BUILD)/flow/results/asap7/tile_router/base/7_eco
CELL_CLASSES_SYNTH ?= $(CELL_CLASSES_BUILD)/synth/tile_router.v
CELL_CLASSES_DIR ?= $(CELL_CLASSES_BUILD)/cell_classes
# The kit has two RVT FF files of the SIMPLE group, one a link to the other,
# and the flow names the older date.
CELL_CLASSES_LIBS := $(foreach vt,LVT RVT,$(foreach group,AO INVBUF OA SEQ SIMPLE, \
  $(firstword $(wildcard $(PNR_PLATFORM)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_FF_nldm_*.lib*)))) \
  $(PNR_PLATFORM)/lib/NLDM/fakeregfile_128x64.lib

.PHONY: cell-classes

cell-classes:
	@mkdir -p $(CELL_CLASSES_DIR)
	@DEF_FILE=$(CELL_CLASSES_LAYOUT).def ECO_NETLIST=$(CELL_CLASSES_LAYOUT).v SPEF_FILE=$(CELL_CLASSES_LAYOUT).spef \
	  SYNTH_NETLIST=$(CELL_CLASSES_SYNTH) SDC_FILE=constraints/func.sdc LEF_FILES="$(PNR_LEFS)" \
	  FAST_LIB_FILES="$(CELL_CLASSES_LIBS)" REPORT_FILE=$(CELL_CLASSES_DIR)/cell_classes.rpt \
	  $(OPENROAD) -no_init -threads 4 -exit scripts/cell_classes.tcl > $(CELL_CLASSES_DIR)/cell_classes.log 2>&1; \
	  status=$$?; \
	  test -f $(CELL_CLASSES_DIR)/cell_classes.rpt && cat $(CELL_CLASSES_DIR)/cell_classes.rpt; \
	  grep -q '^PASS cell classes' $(CELL_CLASSES_DIR)/cell_classes.log && [ $$status -eq 0 ] || { \
	    grep -e '^FAIL' -e 'ERROR' -e '^Error' $(CELL_CLASSES_DIR)/cell_classes.log \
	      || echo "FAIL cell classes: openroad stopped without a verdict (exit $$status)"; exit 1; }
