# power of the functional workload by group, unit and kind, and the activity of its register banks

POWER_DIR ?= $(BUILD)/power

# The build whose sign-off tables and final netlist are read: make signoff leaves the tables in
# BUILD/signoff and make views the netlist. A change's sign-off is read with POWER_SIGNOFF=signoff-eco
# and POWER_NETLIST naming the change's final.v, as for release 1.4 (power-01).
POWER_BUILD ?= $(BUILD)
POWER_SIGNOFF ?= signoff
POWER_REPORT ?= $(POWER_BUILD)/$(POWER_SIGNOFF)/report.json
POWER_INSTANCES ?= $(POWER_BUILD)/$(POWER_SIGNOFF)/power/instances.tsv
POWER_NETLIST ?= $(POWER_BUILD)/views/prospero_chip.v

.PHONY: power-breakdown power-breakdown-bad power-clock-parts-bad bank-activity bank-activity-bad

power-breakdown:
	@python3 tests/power/power_breakdown.py --report $(POWER_REPORT) --instances $(POWER_INSTANCES) --netlist $(POWER_NETLIST)

# a table cut off in its last row, beside a report and netlist that would pass
power-breakdown-bad:
	@mkdir -p $(POWER_DIR)
	@if python3 tests/power/power_breakdown.py --report tests/cases/power_report.json \
	    --instances tests/cases/power_instances_truncated.tsv --netlist tests/cases/power_netlist.v > $(POWER_DIR)/breakdown_bad.log 2>&1; then \
	  echo "the power breakdown passed a truncated table"; exit 1; fi
	@grep -q "^FAIL power breakdown: .* line [0-9]* has [0-9] fields" $(POWER_DIR)/breakdown_bad.log \
	  || { echo "the power breakdown failed, but not on the cut row:"; cat $(POWER_DIR)/breakdown_bad.log; exit 1; }
	@grep -q "^power by" $(POWER_DIR)/breakdown_bad.log && { echo "the power breakdown printed a table before it failed"; exit 1; } || true
	@echo "the power breakdown failed on a truncated table, as it must:"; cat $(POWER_DIR)/breakdown_bad.log

# a report whose clock group is not the sum of the clock network's cells in a whole table
power-clock-parts-bad:
	@mkdir -p $(POWER_DIR)
	@if python3 tests/power/power_breakdown.py --report tests/cases/power_report_clock_off.json \
	    --instances tests/cases/power_instances_whole.tsv --netlist tests/cases/power_netlist.v > $(POWER_DIR)/clock_parts_bad.log 2>&1; then \
	  echo "the power breakdown passed clock parts that miss the report's clock group"; exit 1; fi
	@grep -q "^FAIL power breakdown: the clock network's parts add up to 0.0030 mW, and the report's clock group is 0.0032 mW" \
	    $(POWER_DIR)/clock_parts_bad.log \
	  || { echo "the power breakdown failed, but not on the clock parts:"; cat $(POWER_DIR)/clock_parts_bad.log; exit 1; }
	@grep -q "^power by" $(POWER_DIR)/clock_parts_bad.log && { echo "the power breakdown printed a table before it failed"; exit 1; } || true
	@echo "the power breakdown failed on clock parts that miss the report's clock group, as it must:"; cat $(POWER_DIR)/clock_parts_bad.log

# The workload run of the testbench on the patched RTL, dumped from time 0 past its end, so that
# the counts cover the whole run, whose saturated window sign-off's power takes.
POWER_WINDOW_NS ?= 0 400000

$(POWER_DIR)/workload.vcd: $(ECO_DIR)/design.json tb/prospero_tb.sv tb/prospero_workload.svh tests/power/func_activity.sv
	@mkdir -p $(POWER_DIR)
	@rm -f $@
	@$(SIM_RUN) -DFUNCTIONAL -Itb $(BENCH_MODELS) $(ECO_RTL_FILES) tb/prospero_tb.sv tests/power/func_activity.sv \
	  +test=workload +period_ns=$(BENCH_PERIOD_NS) +activity_vcd=$@ \
	  +activity_from_ns=$(word 1,$(POWER_WINDOW_NS)) +activity_to_ns=$(word 2,$(POWER_WINDOW_NS)) > $(POWER_DIR)/sim.log 2>&1; \
	  grep -h -E "^FIGURE|^BENCH (PASS|FAIL)|^run workload" $(POWER_DIR)/sim.log; \
	  grep -q "^BENCH PASS" $(POWER_DIR)/sim.log && test -s $@ || { echo "FAIL bank activity: no passing run, see $(POWER_DIR)/sim.log"; rm -f $@; exit 1; }

bank-activity: $(POWER_DIR)/workload.vcd $(ECO_NETLIST)
	@python3 tests/power/bank_activity.py --netlist $(ECO_NETLIST) --vcd $< --scope func_activity.bench.dut.u_core \
	  --cycles $$(sed -n 's/^run workload: [0-9]* errors in \([0-9]*\) cycles$$/\1/p' $(POWER_DIR)/sim.log) \
	  --instances $(POWER_INSTANCES) --tsv $(POWER_DIR)/banks.tsv

# a dump that stops after three cycles of a run of twelve
bank-activity-bad:
	@mkdir -p $(POWER_DIR)
	@if python3 tests/power/bank_activity.py --netlist tests/cases/activity_registers.v --vcd tests/cases/activity_short.vcd \
	    --scope bench.dut.u_core --cycles 12 > $(POWER_DIR)/activity_bad.log 2>&1; then \
	  echo "the bank activity passed a short dump"; exit 1; fi
	@grep -q "^FAIL bank activity: the dump holds 3 rising edges" $(POWER_DIR)/activity_bad.log \
	  || { echo "the bank activity failed, but not on the short dump:"; cat $(POWER_DIR)/activity_bad.log; exit 1; }
	@echo "the bank activity failed on a short dump, as it must:"; cat $(POWER_DIR)/activity_bad.log

# The sign-off's power is taken over the workload's saturated window. The same run's average over
# its whole length, at the same corner, comes from a copy of the configuration without the window.
.PHONY: power-average
power-average:
	@mkdir -p $(POWER_DIR)
	@grep -v -E '^(from_ns|to_ns) = ' signoff/prospero.toml > $(POWER_DIR)/average.toml
	@test $$(grep -c -E '^(from_ns|to_ns) = ' signoff/prospero.toml) -eq 2 || { echo "FAIL power average: no window in signoff/prospero.toml"; exit 1; }
	signoff run $(POWER_DIR)/average.toml -j $(TOOL_THREADS) -D build=$(POWER_BUILD) --only power --out $(POWER_BUILD)/power-average
