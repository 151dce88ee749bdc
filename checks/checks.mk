# the project's own checks of the targets that sign-off does not measure

CHECKS_DIR ?= $(BUILD)/checks

# the latest stage the flow has saved, unless a database is named
# an empty value passed down from an outer make, taken before the flow ran, counts as unset
ifeq ($(strip $(CHECK_DB)),)
CHECK_DB = $(lastword $(sort $(wildcard $(FLOW_DIR)/[0-9]_[0-9]_*.odb)))
endif
CHECK_SPEF ?=
CHECK_RCX_RULES ?= $(PLATFORM_DIR)/rcx_patterns.rules
export CHECK_DB CHECK_SPEF CHECK_RCX_RULES

# the clock checks read sign-off's extraction of each corner, which make signoff writes here
CHECK_SPEF_DIR ?= $(BUILD)/signoff/parasitics
CHECK_SPEF_SLOW ?= $(CHECK_SPEF_DIR)/slow_1p08V_125C.spef
CHECK_SPEF_FAST ?= $(CHECK_SPEF_DIR)/fast_1p32V_m40C.spef
export CHECK_SPEF_SLOW CHECK_SPEF_FAST

.PHONY: checks checks-selftest checks-selftest-layout clock-tree stagger hold-share clock-tree-bad stagger-bad hold-share-bad xcheck xcheck-bad \
  scan-enable scan-enable-bad scan-sim scan-sim-bad ir-shift ir-shift-bad ir-func

checks: clock-tree stagger scan-enable hold-share scan-sim xcheck ir-shift

# Every check must fail on its bad case. The first group needs at most a database with a grid and
# the RTL, as CI has them; the second needs a clock tree and a netlist build of a few minutes.
checks-selftest: xcheck-bad ir-shift-bad power-breakdown-bad power-clock-parts-bad bank-activity-bad

checks-selftest-layout: clock-tree-bad stagger-bad scan-enable-bad hold-share-bad scan-sim-bad clock-structure-bad

# one check on the database: name, script, case (may be empty)
define run_check
	@mkdir -p $(CHECKS_DIR)
	@CHECK_CASE=$(3) $(PNR_RUN) -log $(CHECKS_DIR)/$(1).log $(2) > /dev/null 2>&1; status=$$?; \
	  grep -h -E "^(PASS|FAIL|ERROR|clock tree|stagger|scan enable|  )" $(CHECKS_DIR)/$(1).log; \
	  grep -q -E "^(PASS|FAIL)" $(CHECKS_DIR)/$(1).log || { echo "FAIL $(1): no verdict, see $(CHECKS_DIR)/$(1).log"; exit 1; }; \
	  exit $$status
endef

# a bad case must end in a failure and leave this line in the log: name, script, case, line
define expect_failure
	@mkdir -p $(CHECKS_DIR)
	@if CHECK_CASE=$(3) $(PNR_RUN) -log $(CHECKS_DIR)/$(1).log $(2) > /dev/null 2>&1; then \
	  echo "$(2) passed $(3)"; exit 1; fi
	@grep -q -E "$(4)" $(CHECKS_DIR)/$(1).log \
	  || { echo "$(2) failed on $(3), but not with '$(4)':"; grep -h "^FAIL" $(CHECKS_DIR)/$(1).log; exit 1; }
	@echo "$(2) failed on $(3), as it must:"; grep -h "^FAIL" $(CHECKS_DIR)/$(1).log
endef

# clock tree, stagger, scan enable and hold buffers
clock-tree:
	$(call run_check,clock_tree,checks/clock_tree.tcl,)

clock-tree-bad:
	$(call expect_failure,clock_tree_bad,checks/clock_tree.tcl,tests/cases/clock_late_sram.tcl,^  latest +[0-9.]+ ns +u_core.u_dup_ram.u_macro/A_CLK)

stagger:
	$(call run_check,stagger,checks/stagger.tcl,)

stagger-bad:
	$(call expect_failure,stagger_bad,checks/stagger.tcl,tests/cases/stagger_short_step.tcl,^FAIL stagger: separations slow [0-9.]+, -)

scan-enable:
	$(call run_check,scan_enable,checks/scan_enable.tcl,)

scan-enable-bad:
	$(call expect_failure,scan_enable_bad,checks/scan_enable.tcl,tests/cases/scan_enable_slow_net.tcl,^FAIL scan enable: shift slow [0-9]+ of [0-9]+ timed. setup -[0-9.]+.*capture slow [0-9]+ of [0-9]+ timed. setup -)

hold-share:
	$(call run_check,hold_share,checks/hold_share.tcl,)

hold-share-bad:
	$(call expect_failure,hold_share_bad,checks/hold_share.tcl,tests/cases/hold_padding.tcl,^FAIL hold share: [0-9]+ hold buffers)

# cells of the clock tree by gate and group, and hold buffers by path class, in any build folder
CLOCK_BUILD ?= $(BUILD)
CLOCK_DB ?= $(lastword $(sort $(wildcard $(CLOCK_BUILD)/flow/[0-9]_[0-9]_*.odb)))
CLOCK_STAGES ?= $(sort $(wildcard $(CLOCK_BUILD)/flow/[0-9]_[0-9]_*.def))
CLOCK_REPORT ?= $(CHECKS_DIR)/clock_structure.txt

.PHONY: clock-structure clock-structure-bad
clock-structure:
	@mkdir -p $(CHECKS_DIR)
	@test -n "$(CLOCK_DB)" || { echo "FAIL clock structure: no database in $(CLOCK_BUILD)/flow"; exit 1; }
	@CHECK_DB=$(CLOCK_DB) CLOCK_STAGES="$(CLOCK_STAGES)" $(PNR_RUN) -log $(CHECKS_DIR)/clock_structure.log \
	  checks/clock_structure.tcl > /dev/null 2>&1; status=$$?; \
	  sed -n '/^clock structure:/,$$p' $(CHECKS_DIR)/clock_structure.log | grep -v "^\[" > $(CLOCK_REPORT); \
	  grep -h "^FAIL" $(CHECKS_DIR)/clock_structure.log; \
	  grep -q "^  all " $(CLOCK_REPORT) && test $$status -eq 0 || { echo "FAIL clock structure: no tables, see $(CHECKS_DIR)/clock_structure.log"; exit 1; }; \
	  cat $(CLOCK_REPORT)

# the duplicate window's SRAM cut off the tree, so the tables would miss one clock pin
clock-structure-bad:
	@mkdir -p $(CHECKS_DIR)
	@if CHECK_CASE=tests/cases/clock_sram_off_tree.tcl CHECK_DB=$(CLOCK_DB) CLOCK_STAGES="$(CLOCK_STAGES)" \
	    $(PNR_RUN) -log $(CHECKS_DIR)/clock_structure_bad.log checks/clock_structure.tcl > /dev/null 2>&1; then \
	  echo "the clock structure passed an SRAM off the tree"; exit 1; fi
	@grep -q "^FAIL clock structure: the tree reaches 10 SRAM clock pins, and the core holds 11 SRAMs" $(CHECKS_DIR)/clock_structure_bad.log \
	  || { echo "the clock structure failed, but not on the SRAM:"; grep -h "^FAIL" $(CHECKS_DIR)/clock_structure_bad.log; exit 1; }
	@echo "the clock structure failed on an SRAM off the tree, as it must:"; grep -h "^FAIL" $(CHECKS_DIR)/clock_structure_bad.log

# four-state simulation of the chip from power-up, in the simulator that tools/tools.mk names
XCHECK_RTL ?= $(RTL_FILES)
XCHECK_SOURCES = tb/models/kit_cells.sv $(SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(foreach size,$(SRAM_SIZES),$(SRAM_MODELS)/RM_IHPSG13_1P_$(size)_c2_bm_bist.v) \
  $(XCHECK_RTL) tests/xcheck/xcheck_tb.sv

define run_xcheck
	@mkdir -p $(CHECKS_DIR)
	@if [ -z "$(SIM_RUN)" ]; then echo "FAIL xcheck: no simulator command line (SIM_RUN) in tools/tools.mk"; exit 1; fi
	@$(SIM_RUN) $(XCHECK_SOURCES) $(1) > $(CHECKS_DIR)/$(2).log 2>&1; status=$$?; \
	  if [ $$status -eq 0 ] && grep -q "PASS xcheck" $(CHECKS_DIR)/$(2).log; then \
	    grep -h -o "PASS xcheck.*" $(CHECKS_DIR)/$(2).log; exit 0; fi; \
	  grep -h -o "FAIL xcheck.*" $(CHECKS_DIR)/$(2).log \
	    || echo "FAIL xcheck: the simulator ended with status $$status after the bench's own verdict:" \
	       "$$(grep -h -o "PASS xcheck.*" $(CHECKS_DIR)/$(2).log || echo none)"; \
	  grep -h -A1 -m 4 "^ERROR\|^FATAL" $(CHECKS_DIR)/$(2).log | sed 's/^/  /'; exit 1
endef

xcheck:
	$(call run_xcheck,,xcheck)

# the plane A frame register held unknown, as if it had no reset
xcheck-bad:
	@if $(MAKE) -s --no-print-directory xcheck-case > /dev/null 2>&1; then echo "the four-state check passed a frame register with no reset"; exit 1; fi
	@grep -q "FAIL xcheck: a_txf is x" $(CHECKS_DIR)/xcheck_bad.log \
	  || { echo "the four-state check failed, but not on a_txf:"; grep -h "FAIL" $(CHECKS_DIR)/xcheck_bad.log; exit 1; }
	@echo "the four-state check failed on the unreset frame register, as it must:"; grep -h -o "FAIL xcheck.*" $(CHECKS_DIR)/xcheck_bad.log

.PHONY: xcheck-case
xcheck-case:
	$(call run_xcheck,tests/cases/xcheck_unreset_frame.sv,xcheck_bad)

# scan shift simulation of the latest netlist, which also gives the shift workload's activity
SCAN_DIR = $(CHECKS_DIR)/scan
ifeq ($(strip $(SCAN_ORDER)),)
SCAN_ORDER = $(lastword $(sort $(wildcard $(FLOW_DIR)/[0-9]_[0-9]_*.chains)))
endif
SCAN_VCD = $(SCAN_DIR)/scan_shift.vcd
SCAN_MODELS = $(SCAN_DIR)/liberty_cells.v tests/scan/cells.v $(SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(foreach size,$(SRAM_SIZES),$(SRAM_MODELS)/RM_IHPSG13_1P_$(size)_c2_bm_bist.v)
SCAN_VERILATOR = verilator --binary --timing -j $(THREADS) -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps --top-module scan_tb

# The flow's files are named by a stamp of their paths and times rather than as prerequisites,
# so that these checks read what the flow has and never start its stages.
.PHONY: checks-inputs
checks-inputs:

$(SCAN_DIR)/inputs.stamp: checks-inputs
	@mkdir -p $(@D)
	@echo "$(CHECK_DB) $$(stat -c %Y $(CHECK_DB) 2>/dev/null) $(SCAN_ORDER) $$(stat -c %Y $(SCAN_ORDER) 2>/dev/null)" > $@.new
	@cmp -s $@.new $@ && rm -f $@.new || mv -f $@.new $@

# The netlist comes from the database itself, so that the activity names its cells exactly. The
# database and the chain order are copied with it, because the flow may run again meanwhile, and
# the IR drop checks read that copy.
$(SCAN_DIR)/netlist.v: $(SCAN_DIR)/inputs.stamp tests/scan/netlist.tcl
	@mkdir -p $(SCAN_DIR)
	@test -n "$(CHECK_DB)" || { echo "FAIL scan shift: no database in $(FLOW_DIR)"; exit 1; }
	@test -n "$(SCAN_ORDER)" || { echo "FAIL scan shift: no chain order file in $(FLOW_DIR)"; exit 1; }
	cp $(CHECK_DB) $(SCAN_DIR)/database.odb
	cp $(SCAN_ORDER) $(SCAN_DIR)/chains.txt
	echo "$(CHECK_DB) $$(date -u -r $(CHECK_DB) +%FT%TZ), copied at HEAD $$(git rev-parse --short HEAD)" > $(SCAN_DIR)/database.origin
	NETLIST_DB=$(SCAN_DIR)/database.odb NETLIST_OUT=$@ $(PNR_RUN) -log $(SCAN_DIR)/netlist.log tests/scan/netlist.tcl > /dev/null 2>&1 \
	  || { tail -5 $(SCAN_DIR)/netlist.log; exit 1; }

# cell functions from Liberty, less the cells that tests/scan models itself
$(SCAN_DIR)/liberty_cells.v: $(LIB_STDCELL_SLOW) $(LIB_IO_SLOW)
	@mkdir -p $(SCAN_DIR)
	TMPDIR=/tmp yosys -q -l $(SCAN_DIR)/liberty_cells.log -p "read_liberty -ignore_miss_func -ignore_miss_dir $(LIB_STDCELL_SLOW); \
	  read_liberty -ignore_miss_func -ignore_miss_dir $(LIB_IO_SLOW); delete sg13g2_dlygate4sd3_1; write_verilog -noattr $@"

$(SCAN_DIR)/obj/scan_sim: $(SCAN_DIR)/netlist.v $(SCAN_DIR)/liberty_cells.v tests/scan/cells.v tests/scan/clock_gates.v tests/scan/scan_tb.sv
	$(SCAN_VERILATOR) --trace --trace-underscore --Mdir $(SCAN_DIR)/obj -o scan_sim $(SCAN_MODELS) tests/scan/clock_gates.v \
	  $(SCAN_DIR)/netlist.v tests/scan/scan_tb.sv > $(SCAN_DIR)/build.log 2>&1 || { grep -m 10 "%Error" $(SCAN_DIR)/build.log; exit 1; }

$(SCAN_VCD): $(SCAN_DIR)/obj/scan_sim $(SCAN_DIR)/inputs.stamp
	@rm -f $@
	@cd $(SCAN_DIR) && ./obj/scan_sim +chains=chains.txt +activity +verilator+rand+reset+2 +verilator+seed+1 > sim.log 2>&1; status=$$?; \
	  grep -h -E "^(PASS|FAIL) scan shift|^scan shift|^activity" sim.log; \
	  grep -q "^PASS scan shift" sim.log && test $$status -eq 0 || { rm -f scan_shift.vcd; exit 1; }

scan-sim: $(SCAN_VCD)
	@grep -h "^PASS scan shift" $(SCAN_DIR)/sim.log
	@echo "  netlist of $$(cat $(SCAN_DIR)/database.origin)"

# The same netlist with clock gates that have no latch, so each switch is a plain multiplexer:
# the shift to capture to shift sequence must then add edges.
$(SCAN_DIR)/obj_bad/scan_sim: $(SCAN_DIR)/netlist.v $(SCAN_DIR)/liberty_cells.v tests/scan/cells.v tests/cases/scan_gate_without_latch.v tests/scan/scan_tb.sv
	$(SCAN_VERILATOR) --Mdir $(SCAN_DIR)/obj_bad -o scan_sim $(SCAN_MODELS) tests/cases/scan_gate_without_latch.v \
	  $(SCAN_DIR)/netlist.v tests/scan/scan_tb.sv > $(SCAN_DIR)/build_bad.log 2>&1 || { grep -m 10 "%Error" $(SCAN_DIR)/build_bad.log; exit 1; }

scan-sim-bad: $(SCAN_DIR)/obj_bad/scan_sim
	@if (cd $(SCAN_DIR) && ./obj_bad/scan_sim +chains=chains.txt +verilator+rand+reset+2 +verilator+seed+1 > sim_bad.log 2>&1); then \
	  echo "the scan shift simulation passed clock gates without a latch"; exit 1; fi
	@grep -q "second rising edge" $(SCAN_DIR)/sim_bad.log \
	  || { echo "the scan shift simulation failed, but not on an added edge:"; grep -h "FAIL" $(SCAN_DIR)/sim_bad.log; exit 1; }
	@echo "the scan shift simulation failed with latchless clock gates, as it must:"; grep -h "^FAIL" $(SCAN_DIR)/sim_bad.log | head -5

# static IR drop under the shift and the functional workload
export LIB_STDCELL_TYP := $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
export LIB_IO_TYP := $(PLATFORM_DIR)/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib
export LIB_SRAM_TYP := $(foreach size,$(SRAM_SIZES),$(call sram_view,lib,$(size),_typ_1p20V_25C.lib))
IR_FUNC_SCOPE ?= func_activity/bench/dut
FUNC_DIR = $(CHECKS_DIR)/func
IR_FUNC_ACTIVITY ?= $(FUNC_DIR)/func_workload.vcd

define run_ir
	@mkdir -p $(CHECKS_DIR)/$(1)
	@echo "database $$(cat $(SCAN_DIR)/database.origin)"
	@CHECK_DB=$(SCAN_DIR)/database.odb IR_ACTIVITY=$(2) IR_SCOPE=$(3) IR_WORKLOAD=$(4) IR_SDC=$(5) IR_OUT=$(CHECKS_DIR)/$(1) \
	  $(PNR_RUN) -log $(CHECKS_DIR)/$(1).log checks/ir_shift.tcl > /dev/null 2>&1; status=$$?; \
	  grep -h -E "^(PASS|FAIL)|^IR drop .*(worst|annotated)" $(CHECKS_DIR)/$(1).log; \
	  grep -q -E "^(PASS|FAIL)" $(CHECKS_DIR)/$(1).log || { echo "FAIL IR drop: no verdict, see $(CHECKS_DIR)/$(1).log"; exit 1; }; \
	  exit $$status
endef

ir-shift: $(SCAN_VCD)
	$(call run_ir,ir_shift,$(SCAN_VCD),scan_tb/dut,shift,constraints/shift.sdc)

ir-func: $(IR_FUNC_ACTIVITY)
	$(call run_ir,ir_func,$(IR_FUNC_ACTIVITY),$(IR_FUNC_SCOPE),func,constraints/func.sdc)

# The testbench's sustained workload on the same netlist. The window is 1,000 cycles from slot
# 9,520 of the run, after plane A has been left out at slot 9,511 and while plane B replays its
# requests with every port saturated, as the workload run on the RTL logs it.
FUNC_WINDOW_NS ?= 285600 293100

$(FUNC_DIR)/obj/func_sim: $(SCAN_DIR)/netlist.v $(SCAN_DIR)/liberty_cells.v tests/scan/cells.v tests/scan/clock_gates.v \
    tb/prospero_tb.sv tb/prospero_workload.svh tests/power/func_activity.sv
	@mkdir -p $(FUNC_DIR)
	$(SCAN_VERILATOR:scan_tb=func_activity) --assert -Itb --trace --trace-underscore --Mdir $(FUNC_DIR)/obj -o func_sim \
	  $(SCAN_MODELS) tests/scan/clock_gates.v $(SCAN_DIR)/netlist.v tb/prospero_tb.sv tests/power/func_activity.sv \
	  > $(FUNC_DIR)/build.log 2>&1 || { grep -m 10 "%Error" $(FUNC_DIR)/build.log; exit 1; }

$(FUNC_DIR)/func_workload.vcd: $(FUNC_DIR)/obj/func_sim
	@rm -f $@
	@$(FUNC_DIR)/obj/func_sim +test=workload +period_ns=7.5 +activity_vcd=$@ \
	  +activity_from_ns=$(word 1,$(FUNC_WINDOW_NS)) +activity_to_ns=$(word 2,$(FUNC_WINDOW_NS)) > $(FUNC_DIR)/sim.log 2>&1; \
	  grep -h -E "^activity|^FIGURE|^BENCH (PASS|FAIL)|^run workload" $(FUNC_DIR)/sim.log; \
	  test -s $@ || { echo "FAIL functional activity: no dump, see $(FUNC_DIR)/sim.log"; exit 1; }

# an activity dump of two pins must be refused, not read as a design at rest
ir-shift-bad:
	@mkdir -p $(CHECKS_DIR)/ir_shift_bad
	@if IR_ACTIVITY=tests/cases/ir_partial_activity.vcd IR_SCOPE=scan_tb/dut IR_WORKLOAD=shift IR_SDC=constraints/shift.sdc \
	    IR_OUT=$(CHECKS_DIR)/ir_shift_bad $(PNR_RUN) -log $(CHECKS_DIR)/ir_shift_bad.log checks/ir_shift.tcl > /dev/null 2>&1; then \
	  echo "the IR drop check passed a dump of two pins"; exit 1; fi
	@grep -q "gives activity to only" $(CHECKS_DIR)/ir_shift_bad.log \
	  || { echo "the IR drop check failed, but not on the activity:"; grep -h "^FAIL" $(CHECKS_DIR)/ir_shift_bad.log; exit 1; }
	@echo "the IR drop check failed on a dump of two pins, as it must:"; grep -h "^FAIL" $(CHECKS_DIR)/ir_shift_bad.log

# spare cells of a routed DEF against their clusters, ties and regions
SPARES_DEF ?= $(FLOW_FINAL)/$(TOP).def

.PHONY: check-spares check-spares-bad
check-spares:
	@test -n "$(SPARES_DEF)" || { echo "FAIL spares: no DEF named (SPARES_DEF)"; exit 1; }
	@python3 checks/spares.py $(SPARES_DEF) --lef $(LEF_STDCELL)

# one input of a spare NAND left on the net of a functional gate
check-spares-bad:
	@mkdir -p $(CHECKS_DIR)
	@if python3 checks/spares.py tests/cases/spares_functional_input.def --lef $(LEF_STDCELL) > $(CHECKS_DIR)/spares_bad.log 2>&1; then \
	  echo "the spare check passed a spare input on a functional net"; exit 1; fi
	@grep -q "^FAIL spares: spare_000_nand2_1/B is on functional net _000123_" $(CHECKS_DIR)/spares_bad.log \
	  || { echo "the spare check failed, but not on the functional net:"; grep -h "^FAIL" $(CHECKS_DIR)/spares_bad.log; exit 1; }
	@echo "the spare check failed on a spare input on a functional net, as it must:"; grep -h "^FAIL" $(CHECKS_DIR)/spares_bad.log

# The kit's main and extra DRC rules on windows cut from the GDS around the kit's pads, bond pads
# and SRAMs, whose insides sign-off takes as black boxes and so never holds against the design's
# own shapes. One window a job, each on one thread.
DRC_CUT_GDS ?= $(FLOW_FINAL)/$(TOP).gds
DRC_CUT_JOBS ?= $(TOOL_THREADS)

.PHONY: drc-cut drc-cut-bad
drc-cut:
	@mkdir -p $(CHECKS_DIR)
	@$(PYTHON_EXE) checks/drc_cut.py --gds $(DRC_CUT_GDS) --out $(CHECKS_DIR)/drc_cut --jobs $(DRC_CUT_JOBS) \
	  > $(CHECKS_DIR)/drc_cut.log 2>&1; status=$$?; cat $(CHECKS_DIR)/drc_cut.log; \
	  grep -q -E "^(PASS|FAIL) drc-cut" $(CHECKS_DIR)/drc_cut.log || { echo "FAIL drc-cut: no verdict"; exit 1; }; exit $$status

# a 3 x 3 TopVia2 array over a bond pad's own cuts, 0.04 um off their grid, in one window
drc-cut-bad:
	@mkdir -p $(CHECKS_DIR)/drc_cut_bad
	@window=$$($(PYTHON_EXE) tests/cases/drc_cut_bad_via.py $(DRC_CUT_GDS) $(CHECKS_DIR)/drc_cut_bad/chip.gds) || exit 1; \
	  if $(PYTHON_EXE) checks/drc_cut.py --gds $(CHECKS_DIR)/drc_cut_bad/chip.gds --window $$window \
	    --out $(CHECKS_DIR)/drc_cut_bad --jobs 1 > $(CHECKS_DIR)/drc_cut_bad.log 2>&1; then \
	    echo "the cut-window DRC check passed a TopVia2 array over a bond pad's cuts"; exit 1; fi
	@grep -q -E "^FAIL drc-cut: [0-9]+ markers: .*'TV2.a'.*'TV2.b'" $(CHECKS_DIR)/drc_cut_bad.log \
	  || { echo "the cut-window DRC check failed, but not on TV2.a and TV2.b:"; tail -5 $(CHECKS_DIR)/drc_cut_bad.log; exit 1; }
	@echo "the cut-window DRC check failed on a TopVia2 array over a bond pad's cuts, as it must:"; \
	  grep -h -E "^    TV2|^FAIL" $(CHECKS_DIR)/drc_cut_bad.log
