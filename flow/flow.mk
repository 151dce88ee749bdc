include flow/config.mk

SYNTH_DIR ?= $(BUILD)/synth
export FLOW_DIR ?= $(BUILD)/flow
export SYNTH_NETLIST ?= $(SYNTH_DIR)/$(TOP).v
export FLOW_SDC ?= constraints/func.sdc
SYNTH_SDC ?= $(FLOW_SDC)
SYNTH_PARAMS ?=
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

.PHONY: views views-check views-check-bad views-trace-bad ir-maps ir-maps-bad synth floorplan place cts spares groute route eco gds flow-ci check-floorplan check-floorplan-bad check-place-bad equiv early picture FORCE
FORCE:

# a stamp holds the hashes of a stage's inputs and is rewritten only when one of them changes,
# so a stage reruns on a change of content, not of time
define write_stamp
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@cmp -s $@.new $@ && rm -f $@.new || mv -f $@.new $@
endef

# synthesis
$(SYNTH_DIR)/synth.stamp: $(RTL_FILES) $(SYNTH_SDC) tools/synth.tcl flow/config.mk FORCE
	$(write_stamp)

$(SYNTH_NETLIST): $(SYNTH_DIR)/synth.stamp
	$(run_synthesis)

synth: $(SYNTH_NETLIST)

# layout stages: name, inputs, script
FLOW_LIBRARY := flow/setup.tcl flow/config.mk

define stage
$(FLOW_DIR)/$(1).stamp: $(2) $(FLOW_LIBRARY) flow/$(3) FORCE
	$$(write_stamp)

$(FLOW_DIR)/$(1).odb: $(FLOW_DIR)/$(1).stamp
	$$(call run_stage,$(1),flow/$(3),$(4))
endef

$(eval $(call stage,2_1_floorplan,$(SYNTH_NETLIST) $(FLOW_SDC) flow/pads.tcl,floorplan.tcl))
$(eval $(call stage,2_2_macros,$(FLOW_DIR)/2_1_floorplan.odb,macros.tcl,2_1_floorplan))
$(eval $(call stage,2_3_scan,$(FLOW_DIR)/2_2_macros.odb,scan_swap.tcl,2_2_macros))
$(eval $(call stage,2_4_grid,$(FLOW_DIR)/2_3_scan.odb,grid.tcl,2_3_scan))
$(eval $(call stage,3_1_global,$(FLOW_DIR)/2_4_grid.odb $(FLOW_SDC),global_place.tcl,2_4_grid))
$(eval $(call stage,3_2_stitch,$(FLOW_DIR)/3_1_global.odb,stitch.tcl,3_1_global))
$(eval $(call stage,3_3_detail,$(FLOW_DIR)/3_2_stitch.odb $(FLOW_SDC) flow/fanout_trees.tcl,detail_place.tcl,3_2_stitch))

floorplan: $(FLOW_DIR)/2_4_grid.odb

place: $(FLOW_DIR)/3_3_detail.odb

# clock trees with setup and functional hold repair, then hold in each test mode, one
# constraint file to a session
$(eval $(call stage,4_1_cts,$(FLOW_DIR)/3_3_detail.odb $(FLOW_SDC) flow/gate_buffers.tcl,cts.tcl,3_3_detail))
$(eval $(call stage,4_2_shift,$(FLOW_DIR)/4_1_cts.odb constraints/shift.sdc,hold.tcl,4_1_cts))
$(eval $(call stage,4_3_capture,$(FLOW_DIR)/4_2_shift.odb constraints/capture.sdc,hold.tcl,4_2_shift))
$(FLOW_DIR)/4_2_shift.odb: private export FLOW_SDC = constraints/shift.sdc
$(FLOW_DIR)/4_2_shift.odb: private export STAGE_NAME = 4_2_shift
$(FLOW_DIR)/4_3_capture.odb: private export FLOW_SDC = constraints/capture.sdc
$(FLOW_DIR)/4_3_capture.odb: private export STAGE_NAME = 4_3_capture

cts: $(FLOW_DIR)/4_3_capture.odb

# spare cells in the free sites that the tree and its repairs left
$(eval $(call stage,4_4_spares,$(FLOW_DIR)/4_3_capture.odb flow/spares.tcl,spares_stage.tcl,4_3_capture))

spares: $(FLOW_DIR)/4_4_spares.odb

# routing
$(eval $(call stage,5_1_groute,$(FLOW_DIR)/4_4_spares.odb $(FLOW_SDC),global_route.tcl,4_4_spares))

$(eval $(call stage,5_2_route,$(FLOW_DIR)/5_1_groute.odb $(FLOW_SDC),route.tcl,5_1_groute))

groute: $(FLOW_DIR)/5_1_groute.odb

route: $(FLOW_DIR)/5_2_route.odb

# last repairs on the routed database, on sign-off's parasitics where ECO_SPEF_DIR names a run's:
# limits, setup and hold in func, then hold in capture and in shift, one mode to a session
$(eval $(call stage,5_3_eco,$(FLOW_DIR)/5_2_route.odb $(FLOW_SDC) flow/clock_leaves.tcl flow/scan_en_root.tcl flow/eco_parasitics.tcl,eco.tcl,5_2_route))
$(eval $(call stage,5_4_eco_capture,$(FLOW_DIR)/5_3_eco.odb constraints/capture.sdc flow/spi_clock.tcl,eco.tcl,5_3_eco))
$(eval $(call stage,5_5_eco_shift,$(FLOW_DIR)/5_4_eco_capture.odb constraints/shift.sdc,eco.tcl,5_4_eco_capture))
$(FLOW_DIR)/5_3_eco.odb: private export STAGE_NAME = 5_3_eco
$(FLOW_DIR)/5_3_eco.odb: private export ECO_REPAIR = all
$(FLOW_DIR)/5_4_eco_capture.odb: private export FLOW_SDC = constraints/capture.sdc
$(FLOW_DIR)/5_4_eco_capture.odb: private export STAGE_NAME = 5_4_eco_capture
$(FLOW_DIR)/5_4_eco_capture.odb: private export ECO_REPAIR = hold
$(FLOW_DIR)/5_4_eco_capture.odb: private export ECO_TEST_SETUP_MARGIN = $(CAPTURE_SETUP_MARGIN)
$(FLOW_DIR)/5_5_eco_shift.odb: private export FLOW_SDC = constraints/shift.sdc
$(FLOW_DIR)/5_5_eco_shift.odb: private export STAGE_NAME = 5_5_eco_shift
$(FLOW_DIR)/5_5_eco_shift.odb: private export ECO_REPAIR = shift
$(FLOW_DIR)/5_5_eco_shift.odb: private export ECO_TEST_SETUP_MARGIN = $(SHIFT_SETUP_MARGIN)

# the test modes' hold buffers land on D pins that func paths share, so func setup is repaired
# once more after them, keeping every buffer
$(eval $(call stage,5_6_eco_setup,$(FLOW_DIR)/5_5_eco_shift.odb $(FLOW_SDC) flow/eco_parasitics.tcl,eco.tcl,5_5_eco_shift))
$(FLOW_DIR)/5_6_eco_setup.odb: private export STAGE_NAME = 5_6_eco_setup
$(FLOW_DIR)/5_6_eco_setup.odb: private export ECO_REPAIR = setup

eco: $(FLOW_DIR)/5_6_eco_setup.odb

# metal fill, then the GDS: the DEF merged with the kit's layouts of cells, pads and SRAMs,
# the seal ring and the tiles of Activ and GatPoly fill
$(eval $(call stage,6_1_fill,$(FLOW_DIR)/5_6_eco_setup.odb flow/fill.json flow/fill_core.json,fill.tcl,5_6_eco_setup))

FLOW_FINAL := $(FLOW_DIR)/final
KIT_SCRIPTS := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/scripts

$(FLOW_DIR)/sealring.gds: flow/config.mk
	PDK=ihp-sg13g2 KLAYOUT_PATH=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout klayout -n sg13g2 -zz -r $(KIT_SCRIPTS)/sealring.py \
	  -rd width=$(DIE_SIDE) -rd height=$(DIE_SIDE) -rd output=$@ > $(FLOW_DIR)/sealring.log 2>&1

$(FLOW_FINAL)/$(TOP).gds: $(FLOW_DIR)/6_1_fill.odb $(FLOW_DIR)/sealring.gds flow/gds.py
	@mkdir -p $(FLOW_FINAL)
	cp $(FLOW_DIR)/6_1_fill.def $(FLOW_FINAL)/$(TOP).def
	cp $(FLOW_DIR)/6_1_fill.odb $(FLOW_FINAL)/$(TOP).odb
	$(PYTHON_EXE) flow/gds.py --def $(FLOW_FINAL)/$(TOP).def --lef $(LEF_TECH) $(LEF_STDCELL) $(LEF_IO) $(LEF_BONDPAD) $(LEF_SRAM) \
	  --map $(GDS_MAP) --gds $(GDS_FILES) --seal $(FLOW_DIR)/sealring.gds --allow-empty '$(GDS_ALLOW_EMPTY)' \
	  --fill-inset $(ACTIV_FILL_INSET) --out $@.new > $(FLOW_DIR)/gds.log 2>&1 || { tail -20 $(FLOW_DIR)/gds.log; exit 1; }
	mv -f $@.new $@

gds: $(FLOW_FINAL)/$(TOP).gds

# The release rebuilt from a clean checkout, then the sign-off command and the project's own checks
# on its final database. Both run whatever the other gives, and their failures are the next work.
.PHONY: signoff function
# the cut-window DRC runs beside the sign-off command, on the cores that it leaves free
SIGNOFF_DRC_CUT_JOBS ?= 6
signoff: $(FLOW_FINAL)/$(TOP).gds
	status=0; \
	$(MAKE) --no-print-directory drc-cut DRC_CUT_JOBS=$(SIGNOFF_DRC_CUT_JOBS) > $(BUILD)/drc_cut.out 2>&1 & cut=$$!; \
	signoff run signoff/prospero.toml -j $(TOOL_THREADS) -D build=$(BUILD) --out $(BUILD)/signoff || status=1; \
	$(MAKE) --no-print-directory -k checks check-spares CHECK_DB=$(FLOW_FINAL)/$(TOP).odb || status=1; \
	wait $$cut || status=1; cat $(BUILD)/drc_cut.out; \
	exit $$status

# the sign-off command's function checks, as CI runs them
function:
	signoff run signoff/prospero.toml -j $(TOOL_THREADS) -D build=$(BUILD) --only lock,design,bench,coverage,mutants \
	  --out $(BUILD)/ci/function

# Hand-off views of the final database, each mode and each corner in a session of its own.
# FINAL_DIR may name the final folder of another build, whose files are then read as they stand
# and never rebuilt.
FINAL_DIR ?= $(FLOW_FINAL)
VIEWS_DIR ?= $(BUILD)/views
VIEW_DB = $(FINAL_DIR)/$(TOP).odb
VIEW_CHAINS ?= $(FINAL_DIR)/../3_2_stitch.chains
VIEW_RCX_RULES ?= $(PLATFORM_DIR)/rcx_patterns.rules
VIEW_MODES := func shift capture
VIEW_CORNERS := slow typ fast
VIEW_FILES := $(addprefix $(VIEWS_DIR)/$(TOP),.gds .v .lef .chains $(VIEW_MODES:%=_%.sdc) $(VIEW_CORNERS:%=_%.lib) $(VIEW_CORNERS:%=_%.spef))

# one session: step, corner, mode, log
define run_view
	@mkdir -p $(VIEWS_DIR)
	VIEW_STEP=$(1) VIEW_CORNER=$(2) VIEW_MODE=$(3) VIEW_DIR=$(VIEWS_DIR) VIEW_DB=$(VIEW_DB) VIEW_CHAINS=$(VIEW_CHAINS) \
	  VIEW_RCX_RULES=$(VIEW_RCX_RULES) $(PNR_RUN) -log $(VIEWS_DIR)/$(4).log flow/views.tcl > /dev/null 2>&1 \
	  || { tail -20 $(VIEWS_DIR)/$(4).log; exit 1; }
endef

$(VIEWS_DIR)/$(TOP).gds: $(FINAL_DIR)/$(TOP).gds
	@mkdir -p $(@D)
	cp $< $@.new
	mv -f $@.new $@

$(VIEWS_DIR)/$(TOP).v $(VIEWS_DIR)/$(TOP).lef $(VIEWS_DIR)/$(TOP).chains &: $(FINAL_DIR)/$(TOP).gds flow/views.tcl
	$(call run_view,netlist,slow,,netlist)
	@grep -h "^chain order" $(VIEWS_DIR)/netlist.log

$(VIEWS_DIR)/$(TOP)_%.sdc: $(FINAL_DIR)/$(TOP).gds flow/views.tcl constraints/%.sdc
	$(call run_view,sdc,slow,$*,sdc_$*)

$(VIEWS_DIR)/$(TOP)_%.lib $(VIEWS_DIR)/$(TOP)_%.spef: $(FINAL_DIR)/$(TOP).gds flow/views.tcl constraints/func.sdc
	$(call run_view,corner,$*,,$*)

views: $(VIEW_FILES) views-check
	@echo "$(VIEW_DB) $$(date -u -r $(VIEW_DB) +%FT%TZ), views written at HEAD $$(git rev-parse --short HEAD)" > $(VIEWS_DIR)/origin
	@cd $(VIEWS_DIR) && sha256sum $(notdir $(VIEW_FILES)) > SHA256SUMS
	@echo "views of $$(cat $(VIEWS_DIR)/origin) in $(VIEWS_DIR)"

# The chain order against the scan shift simulation of the hand-off netlist: the bench shifts
# random data through every chain, and the order monitor checks each listed flop against the
# one before it after every shift. The bench reads its pins without the bit brackets.
VIEWS_CHECK_DIR ?= $(BUILD)/views-check

$(VIEWS_CHECK_DIR)/scan_taps.svh: $(VIEWS_DIR)/$(TOP).v tests/scan/taps.py
	@mkdir -p $(@D)
	python3 tests/scan/taps.py $< $@

# the cell models come from the scan checks, whose folder is named after this file is read
$(VIEWS_CHECK_DIR)/obj/order_sim: $(VIEWS_CHECK_DIR)/scan_taps.svh $(VIEWS_DIR)/$(TOP).v \
    tests/scan/cells.v tests/scan/clock_gates.v tests/scan/scan_tb.sv tests/scan/order_tb.sv
	$(MAKE) --no-print-directory $(SCAN_DIR)/liberty_cells.v
	$(SCAN_VERILATOR:scan_tb=scan_order_tb) -I$(VIEWS_CHECK_DIR) --Mdir $(VIEWS_CHECK_DIR)/obj -o order_sim $(SCAN_MODELS) \
	  tests/scan/clock_gates.v $(VIEWS_DIR)/$(TOP).v tests/scan/scan_tb.sv tests/scan/order_tb.sv > $(VIEWS_CHECK_DIR)/build.log 2>&1 \
	  || { grep -m 10 "%Error" $(VIEWS_CHECK_DIR)/build.log; exit 1; }

# one run of the simulation: chain order file, name
define run_order_sim
	@sed -E 's/ (scan_in|scan_out) ([a-z]+_[a-z]+)\[([0-9]+)\]/ \1 \2\3/g' $(1) > $(VIEWS_CHECK_DIR)/$(2).bench.chains
	@cd $(VIEWS_CHECK_DIR) && ./obj/order_sim +order=$(abspath $(1)) +chains=$(2).bench.chains \
	  +verilator+rand+reset+2 +verilator+seed+1 > $(2).log 2>&1; echo $$? > $(2).status
endef

views-check: $(VIEWS_CHECK_DIR)/obj/order_sim $(VIEWS_DIR)/$(TOP).chains
	$(call run_order_sim,$(VIEWS_DIR)/$(TOP).chains,order)
	@grep -h -E "^(PASS|FAIL) scan (shift|order)" $(VIEWS_CHECK_DIR)/order.log | head -12
	@test "$$(cat $(VIEWS_CHECK_DIR)/order.status)" = 0 && grep -q "^PASS scan shift" $(VIEWS_CHECK_DIR)/order.log \
	  && grep -q "^PASS scan order" $(VIEWS_CHECK_DIR)/order.log

# two neighbours of chain 9 swapped in a chain order file: input, output
VIEWS_SWAP_CHAIN := 9
VIEWS_SWAP_AT := 200
define swap_flops
	@mkdir -p $(dir $(2))
	@awk -v chain=$(VIEWS_SWAP_CHAIN) -v at=$(VIEWS_SWAP_AT) '/^chain / { current = $$2; position = -1 } \
	  /^  / { position++ } current == chain && position == at { held = $$0; next } \
	  { print } current == chain && position == at + 1 { print held }' $(1) > $(2)
	@! cmp -s $(1) $(2) || { echo "no flops swapped in $(1)"; exit 1; }
endef

# the simulation must fail on the hand-off order with the swap
views-check-bad: $(VIEWS_CHECK_DIR)/obj/order_sim $(VIEWS_DIR)/$(TOP).chains
	$(call swap_flops,$(VIEWS_DIR)/$(TOP).chains,$(VIEWS_CHECK_DIR)/swapped.chains)
	$(call run_order_sim,$(VIEWS_CHECK_DIR)/swapped.chains,swapped)
	@if [ "$$(cat $(VIEWS_CHECK_DIR)/swapped.status)" = 0 ]; then echo "the scan shift simulation passed a swapped chain order"; exit 1; fi
	@grep -q "^FAIL scan order: chain $(VIEWS_SWAP_CHAIN) position $(VIEWS_SWAP_AT) " $(VIEWS_CHECK_DIR)/swapped.log \
	  || { echo "the simulation failed, but not at the swap:"; grep -h "FAIL" $(VIEWS_CHECK_DIR)/swapped.log | head -5; exit 1; }
	@echo "the scan shift simulation failed on the swapped chain order, as it must:"; grep -h "^FAIL" $(VIEWS_CHECK_DIR)/swapped.log | head -5

# and the trace of the chains in the final database must stop on the stitched order with the swap
views-trace-bad: $(FINAL_DIR)/$(TOP).gds
	$(call swap_flops,$(VIEW_CHAINS),$(VIEWS_CHECK_DIR)/trace/stitched.chains)
	@if VIEW_STEP=netlist VIEW_CORNER=slow VIEW_DIR=$(VIEWS_CHECK_DIR)/trace VIEW_DB=$(VIEW_DB) \
	    VIEW_CHAINS=$(VIEWS_CHECK_DIR)/trace/stitched.chains $(PNR_RUN) -log $(VIEWS_CHECK_DIR)/trace/netlist.log flow/views.tcl > /dev/null 2>&1; then \
	  echo "the chain trace passed a swapped stitching order"; exit 1; fi
	@grep -q "chain $(VIEWS_SWAP_CHAIN) holds .* where stitching put" $(VIEWS_CHECK_DIR)/trace/netlist.log \
	  || { echo "the chain trace failed, but not at the swap:"; grep -h "rror" $(VIEWS_CHECK_DIR)/trace/netlist.log | head -5; exit 1; }
	@echo "the chain trace failed on the swapped stitching order, as it must:"; grep -h -o "chain $(VIEWS_SWAP_CHAIN) holds .*" $(VIEWS_CHECK_DIR)/trace/netlist.log

# IR maps of each rail for doc/: the functional workload from sign-off's voltages, the shift
# workload from the project's own analysis
SIGNOFF_OUT ?= $(BUILD)/signoff
IR_SHIFT_OUT ?= $(CHECKS_DIR)/ir_shift

# the functional voltages are sign-off's, at the supply of its power corner (slow, 1.08 V)
IR_FUNC_SUPPLY := 1.08

ir-maps:
	$(PYTHON_EXE) flow/ir_map.py --workload functional --voltages $(SIGNOFF_OUT)/ir --supply $(IR_FUNC_SUPPLY) --out doc/ir_func
	$(PYTHON_EXE) flow/ir_map.py --workload shift --voltages $(IR_SHIFT_OUT) --out doc/ir_shift

# a missing voltage file and one with a short line must each stop the maps
ir-maps-bad:
	@mkdir -p $(BUILD)/ir-maps-bad
	@for entry in $(BUILD)/ir-maps-bad/none:"no voltage file" tests/cases/ir_garbled:"not understood"; do \
	  folder=$${entry%%:*}; expected=$${entry#*:}; \
	  if $(PYTHON_EXE) flow/ir_map.py --workload case --voltages $$folder --out $(BUILD)/ir-maps-bad/map > $(BUILD)/ir-maps-bad/log 2>&1; then \
	    echo "the IR maps were drawn from $$folder"; exit 1; fi; \
	  grep -q "^FAIL IR map case: .*$$expected" $(BUILD)/ir-maps-bad/log \
	    || { echo "the IR maps stopped on $$folder, but not with '$$expected':"; cat $(BUILD)/ir-maps-bad/log; exit 1; }; \
	  echo "the IR maps stopped on $$folder, as they must: $$(grep -h '^FAIL' $(BUILD)/ir-maps-bad/log)"; \
	done

# make signoff and make signoff-base stand in flow/eco.mk

# checks of the placed design against the floorplan and scan targets
check-floorplan: $(FLOW_DIR)/3_2_stitch.odb
	$(PNR_RUN) -log $(FLOW_DIR)/check_floorplan.log checks/floorplan.tcl > /dev/null 2>&1; status=$$?; \
	  grep -h "^PASS\|^FAIL\|^Error" $(FLOW_DIR)/check_floorplan.log; exit $$status

# the same checks must fail on the chip with the duplicate windows turned the wrong way, on a
# list of chain ends that an earlier stitching left, and on a core sized with plain flops
check-floorplan-bad: $(FLOW_DIR)/3_2_stitch.odb
	@if CHECK_PLACEMENT=tests/cases/macro_flipped.def $(PNR_RUN) -log $(FLOW_DIR)/check_floorplan_bad.log \
	    checks/floorplan.tcl > /dev/null 2>&1; then \
	  echo "the floorplan checks passed a flipped macro"; exit 1; fi
	@grep -h "^FAIL orientation: u_core.u_dup_ram" $(FLOW_DIR)/check_floorplan_bad.log \
	  || { echo "the floorplan checks failed, but not on the flipped macro"; exit 1; }
	@echo "the floorplan checks failed on the flipped macro, as they must"
	@if CHECK_OFFSETS=tests/cases/offsets_stale.toml $(PNR_RUN) -log $(FLOW_DIR)/check_floorplan_offsets.log \
	    checks/floorplan.tcl > /dev/null 2>&1; then \
	  echo "the floorplan checks passed a stale list of chain ends"; exit 1; fi
	@grep -h "^FAIL chain_ends: .* lists u_core.u_host_rx.sample_data\[0\]\$$_DFFE_PP_ .* which ends no chain" $(FLOW_DIR)/check_floorplan_offsets.log \
	  || { echo "the floorplan checks failed, but not on the stale chain end"; exit 1; }
	@echo "the floorplan checks failed on a stale list of chain ends, as they must"
	@if CHECK_AREA=tests/cases/floorplan_plain_flops.area $(PNR_RUN) -log $(FLOW_DIR)/check_floorplan_area.log \
	    checks/floorplan.tcl > /dev/null 2>&1; then \
	  echo "the floorplan checks passed a core sized with plain flops"; exit 1; fi
	@grep -h "^FAIL utilization: the floorplan counted 0 flops as scan flops" $(FLOW_DIR)/check_floorplan_area.log \
	  || { echo "the floorplan checks failed, but not on the plain flops"; exit 1; }
	@echo "the floorplan checks failed on a core sized with plain flops, as they must"

# the checks before global placement must fail on each of these cases, with the message given
PLACE_CASES := unmatched.sdc:match_nothing unconstrained.sdc:unconstrained_endpoints \
  macro_overlap.def:overlaps open_supply.tcl:supply_pins_unconnected
check-place-bad: $(FLOW_DIR)/2_4_grid.odb
	@for entry in $(PLACE_CASES); do \
	  case=tests/cases/$${entry%%:*}; expected="$$(echo $${entry#*:} | tr _ ' ')"; sdc=$(FLOW_SDC); \
	  case $$case in *.sdc) sdc=$$case;; esac; \
	  log=$(FLOW_DIR)/check_place_$$(basename $$case).log; \
	  if STAGE_INPUT=2_4_grid FLOW_SDC=$$sdc CHECK_CASE=$$case $(PNR_RUN) -log $$log checks/place_case.tcl > /dev/null 2>&1; then \
	    echo "$$case passed the placement checks"; exit 1; fi; \
	  grep -q "$$expected" $$log || { echo "$$case failed, but not with '$$expected'"; exit 1; }; \
	  echo "$$case failed with '$$expected', as it must"; \
	done

# the chain ends of the sign-off configurations, written from the stitching's chain file
.PHONY: chain-ends
chain-ends: $(FLOW_DIR)/3_2_stitch.odb
	python3 flow/chain_ends.py --chains $(FLOW_DIR)/3_2_stitch.chains signoff/prospero.toml signoff/prospero_eco.toml

equiv: $(FLOW_DIR)/3_2_stitch.odb

flow-ci: $(FLOW_DIR)/3_2_stitch.odb check-floorplan check-floorplan-bad check-place-bad

early: $(FLOW_DIR)/3_3_detail.odb
	signoff run signoff/prospero.toml -j $(TOOL_THREADS) --early $(FLOW_DIR)/3_3_detail.def --out $(BUILD)/signoff-early

# the picture of the routed chip, before metal fill, which would hide the wires
picture: $(FLOW_DIR)/5_2_route.odb
	PICTURE_DEF=$(FLOW_DIR)/5_2_route.def PICTURE_PNG=doc/layout.png PICTURE_WIDTH=560 QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -exit flow/picture.tcl > $(FLOW_DIR)/picture.log 2>&1
