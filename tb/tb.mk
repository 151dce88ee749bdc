# top-level testbench on the chip pins

BENCH_TOP := prospero_tb
BENCH_BUILD := $(BUILD)/tb
# the runs of design.json; make eco-bench runs those of a patched copy's design.json
BENCH_RUNS := $(shell python3 -c "import json; print(' '.join(arg.split('=')[1] for arg in json.load(open('design.json'))['bench']['plusargs']))" 2>/dev/null)
BENCH_PERIOD_NS := 7.5
BENCH_THREADS ?= 4

SRAM_MODELS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
BENCH_RTL := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))" 2>/dev/null)
BENCH_MODELS := tb/models/kit_cells.sv \
	$(SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(SRAM_MODELS)/RM_IHPSG13_1P_256x16_c2_bm_bist.v \
	$(SRAM_MODELS)/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
	$(SRAM_MODELS)/RM_IHPSG13_1P_256x48_c2_bm_bist.v \
	$(SRAM_MODELS)/RM_IHPSG13_1P_256x64_c2_bm_bist.v
BENCH_SOURCES := $(BENCH_MODELS) $(BENCH_RTL) tb/prospero_tb.sv

.PHONY: bench bench-build bench-sim bench-vectors

bench-vectors:
	python3 model/generate.py --out tb/vectors

$(BENCH_BUILD)/verilator/V$(BENCH_TOP): $(BENCH_SOURCES) tb/prospero_workload.svh tb/prospero_directed.svh
	mkdir -p $(BENCH_BUILD)/verilator
	verilator --binary --timing --assert -j $(BENCH_THREADS) -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
		--top-module $(BENCH_TOP) -Itb -Irtl --Mdir $(BENCH_BUILD)/verilator \
		$(BENCH_SOURCES) > $(BENCH_BUILD)/verilator.log 2>&1 || (tail -40 $(BENCH_BUILD)/verilator.log; exit 1)

bench-build: $(BENCH_BUILD)/verilator/V$(BENCH_TOP)

# every run from the project root, one verdict line each. The bench passes a run whose vector file
# is missing, with only a warning of the simulator, so the file is checked first
bench: bench-build
	@mkdir -p $(BENCH_BUILD)/logs
	@passed=0; failed=0; \
	for run in $(BENCH_RUNS); do \
	  if [ ! -s tb/vectors/$$run.hex ]; then \
	    failed=$$((failed + 1)); echo "FAIL $$run: no vector file tb/vectors/$$run.hex"; continue; \
	  fi; \
	  start=$$(date +%s.%N); \
	  $(BENCH_BUILD)/verilator/V$(BENCH_TOP) +test=$$run +period_ns=$(BENCH_PERIOD_NS) > $(BENCH_BUILD)/logs/$$run.log 2>&1; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  if [ "$$(grep -E '^BENCH (PASS|FAIL)$$' $(BENCH_BUILD)/logs/$$run.log | tail -n 1)" = "BENCH PASS" ]; then \
	    passed=$$((passed + 1)); echo "PASS $$run ($$seconds s)"; \
	  else \
	    failed=$$((failed + 1)); echo "FAIL $$run ($$seconds s): $$(grep -m 1 '^BENCH ERROR\|^%Error\|Assertion' $(BENCH_BUILD)/logs/$$run.log)"; \
	  fi; \
	  grep '^FIGURE' $(BENCH_BUILD)/logs/$$run.log | sed 's/^/  /'; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# the same runs in the team simulator, whose command line SIM_RUN comes from the tools include
bench-sim:
	@mkdir -p $(BENCH_BUILD)/sim
	@passed=0; failed=0; \
	for run in $(BENCH_RUNS); do \
	  if [ ! -s tb/vectors/$$run.hex ]; then \
	    failed=$$((failed + 1)); echo "FAIL $$run: no vector file tb/vectors/$$run.hex"; continue; \
	  fi; \
	  $(SIM_RUN) -DFUNCTIONAL -Itb $(BENCH_SOURCES) +test=$$run +period_ns=$(BENCH_PERIOD_NS) > $(BENCH_BUILD)/sim/$$run.log 2>&1; \
	  if [ "$$(grep -E '^BENCH (PASS|FAIL)$$' $(BENCH_BUILD)/sim/$$run.log | tail -n 1)" = "BENCH PASS" ]; then \
	    passed=$$((passed + 1)); echo "PASS $$run"; \
	  else \
	    failed=$$((failed + 1)); echo "FAIL $$run: $$(grep -m 1 '^BENCH ERROR\|error:\|Assertion' $(BENCH_BUILD)/sim/$$run.log)"; \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0
