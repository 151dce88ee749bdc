# An engineering change on the release's routed database. The release's RTL, flow and sign-off
# configuration stay as they are, so that the stages of flow/flow.mk rebuild its database. A
# change's RTL and tests come as patches in eco/, applied to a copy of design.json and rtl/; with
# no patch the change adds, moves and removes nothing.

include flow/eco_config.mk

ECO_DIR := $(BUILD)/eco
ECO_SRC := $(ECO_DIR)/src
ECO_FLOW := $(ECO_DIR)/flow
ECO_FINAL := $(ECO_FLOW)/final
ECO_SYNTH_DIR := $(ECO_DIR)/synth
ECO_NETLIST := $(ECO_SYNTH_DIR)/$(TOP).v
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_SIGNOFF_OUT ?= $(BUILD)/signoff-eco

# files of the patched copy, read when a recipe runs, since the copy is made by make itself
ECO_RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO_DIR)/design.json"))["files"]))' 2>/dev/null)
ECO_BENCH_RUNS = $(shell python3 -c 'import json; print(" ".join(a.split("=")[1] for a in json.load(open("$(ECO_DIR)/design.json"))["bench"]["plusargs"]))' 2>/dev/null)

.PHONY: eco-copy eco-synth eco-layout eco-bench eco-bench-sim

# the patched copy, with a design.json that names its files from the project's root
$(ECO_DIR)/src.stamp: design.json $(RTL_FILES) $(ECO_PATCHES) FORCE
	$(write_stamp)

$(ECO_DIR)/design.json: $(ECO_DIR)/src.stamp
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	cp --parents design.json $(RTL_FILES) $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -p1 -s -d $(ECO_SRC) < $$patch || exit 1; done
	python3 -c 'import json, sys; design = json.load(open("$(ECO_SRC)/design.json")); \
	  design["files"] = ["$(ECO_SRC)/" + name if name.startswith("rtl/") else name for name in design["files"]]; \
	  json.dump(design, open("$@", "w"), indent=2)'

eco-copy: $(ECO_DIR)/design.json

# synthesis of the copy with the release's script and settings
$(ECO_SYNTH_DIR)/synth.stamp: $(ECO_DIR)/design.json $(SYNTH_SDC) tools/synth.tcl flow/config.mk FORCE
	$(write_stamp)

$(ECO_NETLIST): private SYNTH_DIR = $(ECO_SYNTH_DIR)
$(ECO_NETLIST): private RTL_FILES = $(ECO_RTL_FILES)
$(ECO_NETLIST): $(ECO_SYNTH_DIR)/synth.stamp
	$(run_synthesis)

eco-synth: $(ECO_NETLIST)

# the testbench on the copy, every run of its design.json
eco-bench: $(ECO_DIR)/design.json
	$(MAKE) --no-print-directory bench BENCH_RTL="$(ECO_RTL_FILES)" BENCH_RUNS="$(ECO_BENCH_RUNS)" BENCH_BUILD=$(ECO_DIR)/tb

eco-bench-sim: $(ECO_DIR)/design.json
	$(MAKE) --no-print-directory bench-sim BENCH_RTL="$(realpath $(ECO_RTL_FILES))" BENCH_RUNS="$(ECO_BENCH_RUNS)" BENCH_BUILD=$(ECO_DIR)/tb

# The patch: the gates that the changed register inputs need, found by comparing the copy's
# netlist with the netlist of the release's routed database, in functional mode.
ECO_COMPARE = python3 flow/eco_cones.py --lib $(LIB_STDCELL_SLOW) $(LIB_IO_SLOW) $(LIB_SRAM_SLOW) \
  --hold scan_en=0 test_mode=0 --ignore-cells bondpad_70x70 --new $(ECO_NETLIST)

# the netlist of a routed database: stage, folder, output
define write_database_netlist
	@mkdir -p $(dir $(3))
	STAGE_INPUT=$(1) FLOW_DIR=$(2) ECO_NETLIST_OUT=$(3).new $(PNR_RUN) -log $(3).log flow/eco_netlist.tcl > /dev/null 2>&1 \
	  || { tail -20 $(3).log; exit 1; }
	mv -f $(3).new $(3)
endef

$(ECO_DIR)/base.v: $(FLOW_DIR)/5_6_eco_setup.odb flow/eco_netlist.tcl
	$(call write_database_netlist,5_6_eco_setup,$(FLOW_DIR),$@)

$(ECO_DIR)/patch.tcl: $(ECO_DIR)/base.v $(ECO_NETLIST) flow/eco_cones.py
	$(ECO_COMPARE) --database $(ECO_DIR)/base.v --tcl $@.new --report $(ECO_DIR)/patch.rpt
	mv -f $@.new $@

# the changed layout must compute what the copy's netlist does
$(ECO_DIR)/final.v: $(ECO_FLOW)/6_1_fill.odb flow/eco_netlist.tcl
	$(call write_database_netlist,6_1_fill,$(ECO_FLOW),$@)

.PHONY: eco-verify eco-verify-bad
eco-verify: $(ECO_DIR)/final.v $(ECO_NETLIST)
	@$(ECO_COMPARE) --database $(ECO_DIR)/final.v --report $(ECO_DIR)/verify.rpt

# A copy of the changed netlist with one NAND gate made a NOR, which the check must find in the
# changed layout. The gate is the first that drives a register's D pin, since random patterns
# can miss a change deep in a cone that wide conditions mask.
eco-verify-bad: $(ECO_DIR)/final.v $(ECO_NETLIST)
	@python3 -c 'import re, sys; text = open(sys.argv[1]).read(); \
	  data = set(re.findall(r"\.D\(([^()]*?)\)", text)); \
	  gates = [m for m in re.finditer(r"\bsg13g2_nand2_1(\s+\S+\s*\(\s*\.Y\(([^()]*?)\))", text) if m.group(2) in data]; \
	  assert gates, "no NAND gate at a D pin"; \
	  bad = text[:gates[0].start()] + "sg13g2_nor2_1" + gates[0].group(1) + text[gates[0].end():]; \
	  open(sys.argv[2], "w").write(bad)' $(ECO_NETLIST) $(ECO_DIR)/bad_new.v
	@if $(subst --new $(ECO_NETLIST),--new $(ECO_DIR)/bad_new.v,$(ECO_COMPARE)) --database $(ECO_DIR)/final.v \
	    --report $(ECO_DIR)/verify_bad.rpt > $(ECO_DIR)/verify_bad.log 2>&1; then \
	  echo "the patch check passed the layout against a netlist with one gate changed"; exit 1; fi
	@grep -q "^FAIL eco cones: [0-9]* of [0-9]* endpoints differ" $(ECO_DIR)/verify_bad.log \
	  || { echo "the patch check failed, but not on differing endpoints:"; cat $(ECO_DIR)/verify_bad.log; exit 1; }
	@echo "the patch check failed on a netlist with one gate changed, as it must:"; tail -1 $(ECO_DIR)/verify_bad.log

# The layout starts from the release's last repair, before metal fill: the patch on the base's spare
# cells and free sites, the repair of its paths, then metal fill and the GDS as in the release.
$(ECO_FLOW)/5_5_base.odb: $(FLOW_DIR)/5_6_eco_setup.odb
	@mkdir -p $(@D)
	cp $< $@.new
	mv -f $@.new $@

$(ECO_FLOW)/5_6_patch.stamp: $(ECO_FLOW)/5_5_base.odb $(ECO_DIR)/patch.tcl flow/eco_patch.tcl flow/eco_keepout.tcl \
    flow/eco_config.mk $(FLOW_LIBRARY) $(FLOW_SDC) FORCE
	$(write_stamp)

$(ECO_FLOW)/5_6_patch.odb: private export FLOW_DIR = $(ECO_FLOW)
$(ECO_FLOW)/5_6_patch.odb: private export STAGE_NAME = 5_6_patch
$(ECO_FLOW)/5_6_patch.odb: private export ECO_PATCH = $(ECO_DIR)/patch.tcl
$(ECO_FLOW)/5_6_patch.odb: $(ECO_FLOW)/5_6_patch.stamp
	$(call run_stage,5_6_patch,flow/eco_patch.tcl,5_5_base)

$(ECO_FLOW)/5_7_repair.stamp: $(ECO_FLOW)/5_6_patch.odb $(ECO_DIR)/patch.tcl flow/eco_repair.tcl flow/eco_keepout.tcl flow/eco_parasitics.tcl flow/eco_config.mk \
    $(FLOW_LIBRARY) $(FLOW_SDC) FORCE
	$(write_stamp)

$(ECO_FLOW)/5_7_repair.odb: private export FLOW_DIR = $(ECO_FLOW)
$(ECO_FLOW)/5_7_repair.odb: private export STAGE_NAME = 5_7_repair
$(ECO_FLOW)/5_7_repair.odb: private export ECO_PATCH = $(ECO_DIR)/patch.tcl
$(ECO_FLOW)/5_7_repair.odb: $(ECO_FLOW)/5_7_repair.stamp
	$(call run_stage,5_7_repair,flow/eco_repair.tcl,5_6_patch)

$(ECO_FLOW)/6_1_fill.stamp: $(ECO_FLOW)/5_7_repair.odb flow/fill.tcl flow/fill.json flow/fill_core.json $(FLOW_LIBRARY) FORCE
	$(write_stamp)

$(ECO_FLOW)/6_1_fill.odb: private export FLOW_DIR = $(ECO_FLOW)
$(ECO_FLOW)/6_1_fill.odb: $(ECO_FLOW)/6_1_fill.stamp
	$(call run_stage,6_1_fill,flow/fill.tcl,5_7_repair)

$(ECO_FINAL)/$(TOP).gds: $(ECO_FLOW)/6_1_fill.odb $(FLOW_DIR)/sealring.gds flow/gds.py
	@mkdir -p $(ECO_FINAL)
	cp $(ECO_FLOW)/6_1_fill.def $(ECO_FINAL)/$(TOP).def
	cp $(ECO_FLOW)/6_1_fill.odb $(ECO_FINAL)/$(TOP).odb
	$(PYTHON_EXE) flow/gds.py --def $(ECO_FINAL)/$(TOP).def --lef $(LEF_TECH) $(LEF_STDCELL) $(LEF_IO) $(LEF_BONDPAD) $(LEF_SRAM) \
	  --map $(GDS_MAP) --gds $(GDS_FILES) --seal $(FLOW_DIR)/sealring.gds --allow-empty '$(GDS_ALLOW_EMPTY)' \
	  --fill-inset $(ACTIV_FILL_INSET) --out $@.new > $(ECO_FLOW)/gds.log 2>&1 || { tail -20 $(ECO_FLOW)/gds.log; exit 1; }
	mv -f $@.new $@

eco-layout: $(ECO_FINAL)/$(TOP).gds $(FLOW_FINAL)/$(TOP).gds

# The change on the release's database, rebuilt from a clean checkout, then the sign-off command
# with the change's configuration and the project's own checks on the changed database. Both run
# whatever the other gives, and their failures are the next work.
.PHONY: eco-signoff
eco-signoff: eco-layout
	status=0; \
	signoff run signoff/prospero_eco.toml -j $(TOOL_THREADS) -D build=$(BUILD) --out $(ECO_SIGNOFF_OUT) || status=1; \
	$(MAKE) --no-print-directory -k eco-verify checks check-spares CHECK_DB=$(ECO_FINAL)/$(TOP).odb SPARES_DEF=$(ECO_FINAL)/$(TOP).def \
	  CHECK_SPEF_SLOW=$(ECO_SIGNOFF_OUT)/parasitics/slow_1p08V_125C.spef CHECK_SPEF_FAST=$(ECO_SIGNOFF_OUT)/parasitics/fast_1p32V_m40C.spef \
	  CHECKS_DIR=$(ECO_DIR)/checks XCHECK_RTL="$(realpath $(ECO_RTL_FILES))" || status=1; \
	exit $$status

# CI on the patched copy: the sign-off command's function checks, the four-state check, and the
# change on the release's database with its own checks
.PHONY: eco-function eco-xcheck eco-ci
eco-function: $(ECO_DIR)/design.json
	signoff run signoff/prospero_eco.toml -j $(TOOL_THREADS) -D build=$(BUILD) --only lock,design,bench,coverage,mutants \
	  --out $(BUILD)/ci/function

eco-xcheck: $(ECO_DIR)/design.json
	$(MAKE) --no-print-directory xcheck XCHECK_RTL="$(realpath $(ECO_RTL_FILES))" CHECKS_DIR=$(ECO_DIR)/checks

eco-ci: $(ECO_FINAL)/$(TOP).gds eco-verify eco-verify-bad check-spares-bad
	$(MAKE) --no-print-directory check-spares SPARES_DEF=$(ECO_FINAL)/$(TOP).def
