# the team's tools: commands, pinned threads and the recipes that name them

TOOL_THREADS ?= 8

SYNTH := gatesyn
PNR := laypnr
SIM := poppy
EQUIV := eqcheck

PNR_RUN = $(PNR) -threads $(TOOL_THREADS) -no_init -no_splash -exit
SIGNOFF_SDC_DIR ?= /opt/signoff

# synthesis of the whole chip; flow/flow.mk gives the inputs and the stamp
define run_synthesis
	@mkdir -p $(SYNTH_DIR)
	SYNTH_OUT=$(SYNTH_DIR) SYNTH_TOP=$(TOP) SYNTH_FILES="$(RTL_FILES)" SYNTH_SDC=$(SYNTH_SDC) \
	SYNTH_PARAMS="$(SYNTH_PARAMS)" SYNTH_THREADS=$(TOOL_THREADS) SIGNOFF_SDC_DIR=$(SIGNOFF_SDC_DIR) \
	$(SYNTH) tools/synth.tcl > $(SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -30 $(SYNTH_DIR)/synth.log; exit 1; }
	$(SYNTH) counts --lib $(LIB_STDCELL_SLOW) --lib $(LIB_IO_SLOW) $(addprefix --lib ,$(LIB_SRAM_SLOW)) \
	  --top $(TOP) -o $(SYNTH_DIR)/cells.rpt $(SYNTH_DIR)/$(TOP).v > $(SYNTH_DIR)/counts.log 2>&1
endef

# one layout stage: name, script and the stage it starts from; a failed run leaves no result
define run_stage
	@mkdir -p $(FLOW_DIR)
	$(if $(3),STAGE_INPUT=$(3)) $(PNR_RUN) -log $(FLOW_DIR)/$(1).log $(2) > /dev/null 2>&1 \
	  || { rm -f $(FLOW_DIR)/$(1).odb; tail -40 $(FLOW_DIR)/$(1).log; exit 1; }
endef

# the simulator compiles and runs in one call, in four states; the top is the one module left over
SIM_THREADS ?= 4
SIM_RUN = $(SIM) sim --threads $(SIM_THREADS)

# functional equivalence of the stitched netlist with the RTL (tools/equiv.yaml)
EQUIV_DIR ?= $(BUILD)/equiv

# The checker refuses inputs behind a link or in its own folder, so it runs in the real build
# folder with its inputs one folder below. Pads become wires in both designs (tools/equiv_pads.py).
EQUIV_NETLIST ?= $(FLOW_DIR)/3_2_stitch.v
define run_equivalence
	@rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)/in
	$(SYNTH) ref --top $(TOP) --lib $(LIB_STDCELL_SLOW) --lib $(LIB_IO_SLOW) $(addprefix --lib ,$(LIB_SRAM_SLOW)) \
	  -o $(EQUIV_DIR)/ref.full.v --findings $(EQUIV_DIR)/ref.findings $(RTL_FILES) > $(EQUIV_DIR)/ref.log 2>&1 \
	  || { tail -20 $(EQUIV_DIR)/ref.log; exit 1; }
	python3 tools/equiv_pads.py $(EQUIV_DIR)/ref.full.v $(EQUIV_DIR)/in/ref.v
	cp $(EQUIV_DIR)/ref.full.v.boxes $(EQUIV_DIR)/in/ref.v.boxes
	python3 tools/equiv_pads.py $(EQUIV_NETLIST) $(EQUIV_DIR)/in/net.v
	mkdir -p $(EQUIV_DIR)/in/stages && cp $(SYNTH_DIR)/stages/*.lec $(SYNTH_DIR)/stages/*.txt $(EQUIV_DIR)/in/stages/
	for stage in $(SYNTH_DIR)/stages/*.v; do \
	  python3 tools/equiv_pads.py $$stage $(EQUIV_DIR)/in/stages/$$(basename $$stage) > /dev/null || exit 1; done
	cp $(LIB_STDCELL_SLOW) $(EQUIV_DIR)/in/stdcell.lib
	cp $(LIB_IO_SLOW) $(EQUIV_DIR)/in/io.lib
	$(foreach size,$(SRAM_SIZES),cp $(filter %$(size)_c2_bm_bist_slow_1p08V_125C.lib,$(LIB_SRAM_SLOW)) $(EQUIV_DIR)/in/sram_$(size).lib;)
	cp tools/equiv.yaml $(EQUIV_DIR)/job.yaml
	cd $$(realpath $(EQUIV_DIR)) && $(EQUIV) --config job.yaml > run.log 2>&1; status=$$?; \
	  grep -h "Verdict" run.log; exit $$status
endef

equiv:
	$(run_equivalence)

# cells and registers by unit, with every unit and wrapper kept as a module (tools/unit_counts.tcl)
UNIT_COUNTS_DIR ?= $(BUILD)/unit-counts
.PHONY: unit-counts
unit-counts:
	@mkdir -p $(UNIT_COUNTS_DIR)
	SYNTH_OUT=$(UNIT_COUNTS_DIR) SYNTH_TOP=$(TOP) SYNTH_FILES="$(RTL_FILES)" SYNTH_SDC=$(SYNTH_SDC) \
	SYNTH_PARAMS="$(SYNTH_PARAMS)" SYNTH_THREADS=$(TOOL_THREADS) SIGNOFF_SDC_DIR=$(SIGNOFF_SDC_DIR) \
	$(SYNTH) tools/unit_counts.tcl > $(UNIT_COUNTS_DIR)/synth.log 2>&1 \
	  || { tail -30 $(UNIT_COUNTS_DIR)/synth.log; exit 1; }
	@cat $(UNIT_COUNTS_DIR)/units.txt

# Each unit that the clock gates changed, proved equal to its RTL before the gates (a2c29aa), with
# the settings of gating-01. The bad case leaves one term out of an enable and must be disproved
# (exit 1) before the proofs count.
GATING_BASE ?= a2c29aa
GATING_EQUIV_DIR ?= $(BUILD)/gating-equiv
GATING_EQUIV_BUDGET_S ?= 900
GATING_RESET := "constants: {scan_en: 0}" "reset: {rst_n: 0}" "reset_cycles: 2"
GATING_UNITS := request_tracker replay_engine csr host_merge sram_256x16 sram_256x32 sram_256x48 sram_256x64
gating_settings_request_tracker := $(GATING_RESET) "control_rule: off"
gating_settings_replay_engine := $(GATING_RESET) "race: hold"
gating_settings_csr := $(GATING_RESET) "race: hold"
gating_settings_host_merge := $(GATING_RESET) "race: hold"
gating_settings_sram_256x16 := "constants: {scan_en: 0}"
gating_settings_sram_256x32 := "constants: {scan_en: 0}"
gating_settings_sram_256x48 := "constants: {scan_en: 0}"
gating_settings_sram_256x64 := "constants: {scan_en: 0}"

unit_equiv = TOOL_THREADS=$(TOOL_THREADS) UNIT_EQUIV_BUDGET_S=$(GATING_EQUIV_BUDGET_S) \
  bash tools/unit_equiv.sh $(GATING_EQUIV_DIR)/$(2) $(GATING_BASE) $(1) $(gating_settings_$(1))

.PHONY: gating-equiv gating-equiv-bad
gating-equiv: gating-equiv-bad
	@status=0; for unit in $(GATING_UNITS); do \
	  $(MAKE) -s gating-equiv-unit GATING_UNIT=$$unit || status=1; done; \
	  if [ $$status -eq 0 ]; then echo "PASS gating-equiv"; else echo "FAIL gating-equiv"; fi; exit $$status

.PHONY: gating-equiv-unit
gating-equiv-unit:
	@set -o pipefail; $(call unit_equiv,$(GATING_UNIT),$(GATING_UNIT)) | cut -c1-160

gating-equiv-bad:
	@UNIT_EQUIV_PATCH=tests/cases/gating_enable_missing.patch $(call unit_equiv,host_merge,bad) > /dev/null; status=$$?; \
	  grep -h -m1 "Verdict" $(GATING_EQUIV_DIR)/bad/run.log | cut -c1-160; \
	  if [ $$status -eq 1 ]; then echo "pass  gating-equiv-bad disproved"; else echo "fail  gating-equiv-bad ended $$status, not disproved"; exit 1; fi
