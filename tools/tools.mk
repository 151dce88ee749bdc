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
