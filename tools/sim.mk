SIM_DIR ?= build/tb
SIM_JOBS ?= 4
PERIOD_NS ?= 1.0

# BENCH_RTL_DIR and BENCH_TB point the bench at another copy of the RTL or of the bench, such as
# the patched copies of a later release.
BENCH_RTL_DIR ?= rtl
SIM_RTL = $(sort $(wildcard $(BENCH_RTL_DIR)/*_pkg.sv)) $(filter-out %_pkg.sv,$(sort $(wildcard $(BENCH_RTL_DIR)/*.sv)))
SIM_MODELS = $(sort $(wildcard sim/*.sv))

# BENCH_MODELS replaces the cell and macro models of the bench, such as by the derivative's macro
# model that watches the bank clocks, with the bench package that it reports to.
BENCH_MODELS ?= $(SIM_MODELS)
BENCH_TOP = tile_router_tb
BENCH_TB ?= tb/$(BENCH_TOP).sv
XCHECK_TOP = tile_router_xcheck_tb

# run names as the sign-off bench names them, commas between plusargs
BENCH_RUNS ?= test=workload test=random,seed=1 test=random,seed=2 test=config test=edges \
             test=latency test=row_hold test=full_queue test=reset test=toggle

comma := ,

.PHONY: model-test cases bench bench-build xcheck xcheck-netlist

# REFERENCE MODEL
model-test:
	python3 model/test_model.py

cases:
	python3 model/gen_cases.py

# BENCH
$(SIM_DIR)/obj/bench: $(SIM_RTL) $(BENCH_MODELS) $(BENCH_TB)
	@test -n "$(strip $(SIM_RTL))" || { echo "bench: no RTL in $(BENCH_RTL_DIR)"; exit 1; }
	mkdir -p $(SIM_DIR)/obj
	poppy verilate --binary --timing -j $(SIM_JOBS) -Wno-fatal -Wno-lint -Wno-style \
	  --top-module $(BENCH_TOP) -Mdir $(SIM_DIR)/obj -o bench \
	  $(SIM_RTL) $(BENCH_MODELS) $(BENCH_TB) > $(SIM_DIR)/build.log 2>&1 \
	  || { tail -40 $(SIM_DIR)/build.log; exit 1; }

bench-build: $(SIM_DIR)/obj/bench

bench: $(SIM_DIR)/obj/bench
	@failed=0; \
	for run in $(BENCH_RUNS); do \
	  args="+$$(echo $$run | sed 's/$(comma)/ +/g') +period_ns=$(PERIOD_NS)"; \
	  (ulimit -f 4096; timeout 300 $(SIM_DIR)/obj/bench $$args > $(SIM_DIR)/$$run.log 2>&1); \
	  last=$$(grep -v '^- ' $(SIM_DIR)/$$run.log | tail -1); \
	  if [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL\|%Error' $(SIM_DIR)/$$run.log; then \
	    echo "PASS $$run $$(grep '^FIGURE' $(SIM_DIR)/$$run.log | tr '\n' ' ')"; \
	  else \
	    echo "FAIL $$run: $$(grep -m1 'BENCH FAIL\|%Error' $(SIM_DIR)/$$run.log)"; failed=1; \
	  fi; \
	done; \
	exit $$failed

# FOUR-STATE RESET CHECK
# Logs are capped in size because a run that goes wrong in four states can
# print without end.
# XCHECK_RTL_DIR points the check at another copy of the RTL, such as the patched one.
XCHECK_RTL_DIR ?= rtl
XCHECK_RTL = $(sort $(wildcard $(XCHECK_RTL_DIR)/*_pkg.sv)) $(filter-out %_pkg.sv,$(sort $(wildcard $(XCHECK_RTL_DIR)/*.sv)))
XCHECK_RTL_LOG ?= $(SIM_DIR)/xcheck

xcheck: $(XCHECK_RTL) $(SIM_MODELS) tb/$(XCHECK_TOP).sv
	@test -n "$(strip $(XCHECK_RTL))" || { echo "xcheck: no RTL in $(XCHECK_RTL_DIR)"; exit 1; }
	mkdir -p $(dir $(XCHECK_RTL_LOG))
	printf '%s\n' $(XCHECK_RTL) $(SIM_MODELS) tb/$(XCHECK_TOP).sv > $(XCHECK_RTL_LOG).f
	(ulimit -f 4096; timeout 300 poppy sim -f $(XCHECK_RTL_LOG).f --top $(XCHECK_TOP) --seed 1 \
	  > $(XCHECK_RTL_LOG).log 2>&1); \
	  status=$$?; cat $(XCHECK_RTL_LOG).log; \
	  if [ $$status -ne 0 ] || ! grep -q '^XCHECK PASS' $(XCHECK_RTL_LOG).log; then exit 1; fi

# FOUR-STATE RESET CHECK ON A NETLIST
# The same bench on a layout's netlist, with the cell and clock gate models
# that the scan shift check writes (make scan-shift with the same netlist).
XCHECK_NETLIST ?=
XCHECK_MODELS ?=
XCHECK_DIR ?= $(SIM_DIR)/xcheck_netlist

xcheck-netlist:
	@for file in $(XCHECK_NETLIST) $(XCHECK_MODELS); do \
	  test -f $$file || { echo "xcheck-netlist: no $$file"; exit 1; }; done
	@test -n "$(XCHECK_NETLIST)" || { echo "xcheck-netlist: XCHECK_NETLIST is not set"; exit 1; }
	rm -rf $(XCHECK_DIR) && mkdir -p $(XCHECK_DIR)
	printf '%s\n' $(XCHECK_NETLIST) $(XCHECK_MODELS) $(SIM_MODELS) tb/$(XCHECK_TOP).sv > $(XCHECK_DIR)/files.f
	(ulimit -f 65536; timeout 600 poppy sim -f $(XCHECK_DIR)/files.f --top $(XCHECK_TOP) --timescale 1ns/1ps --seed 1 \
	  > $(XCHECK_DIR)/sim.log 2>&1); \
	  status=$$?; grep -v '^- ' $(XCHECK_DIR)/sim.log | tail -5; \
	  if [ $$status -ne 0 ] || ! grep -q '^XCHECK PASS' $(XCHECK_DIR)/sim.log; then exit 1; fi
