.DEFAULT_GOAL := all
SIGNOFF_CONFIG := signoff/tile_router.toml

include tools/sim.mk
include tools/synth.mk
include tools/pnr.mk
include tools/checks.mk

.PHONY: all test ci ci-function ci-layout ci-summary signoff

all: synth pnr-views pnr-pictures

# QUICK TESTS
test: model-test bench xcheck

# CONTINUOUS INTEGRATION
ci: ci-function ci-layout

ci-function: model-test
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff_ci

# The layout path stops at global placement, where the scan chains are stitched. Its netlist is
# proved equal to the RTL, and its DEF holds the constraints and taps to the specification.
ci-layout: synth pnr-global-place pnr-check-plan
	$(MAKE) --no-print-directory equivalence NETLIST=$(PNR_DIR)/global_place.v
	signoff run $(SIGNOFF_CONFIG) --early $(PNR_DIR)/global_place.def --out build/signoff_early

# Make stops at the first step that fails, so reaching this line means that all six passed.
ci: ci-summary
ci-summary: ci-function ci-layout
	@echo "ci: 6 passed, 0 failed"

# SIGN-OFF
# The ECO layout is the one signed off and handed off.
# The project's own checks cover what the sign-off command does not measure: the scan chains,
# clock skew and insertion over every register and macro clock pin, and the clock trunk layers.
FINAL := $(PNR_RESULTS)/7_eco
# For example --record, after a change that moves the recorded figures.
SIGNOFF_ARGS ?=

signoff: synth pnr-eco pnr-views xcheck
	$(MAKE) --no-print-directory own-checks
	$(MAKE) --no-print-directory slvt NETLIST=$(FINAL).v
	$(MAKE) --no-print-directory pnr-check-plan PNR_PLAN_DEF=$(FINAL).def
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_ARGS)
