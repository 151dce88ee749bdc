# kit
PDK_ROOT ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow
KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_SIZES := 256x16 256x32 256x48 256x64

# Cells, pads and the technology come from the flow platform, whose views the sign-off reads too;
# an SRAM comes from the platform where it has one, else from the kit.
sram_view = $(firstword $(wildcard $(PLATFORM_DIR)/$(1)/RM_IHPSG13_1P_$(2)_c2_bm_bist$(3)) $(KIT)/sg13g2_sram/$(1)/RM_IHPSG13_1P_$(2)_c2_bm_bist$(3))
export LIB_STDCELL_SLOW := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
export LIB_STDCELL_FAST := $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
export LIB_IO_SLOW := $(PLATFORM_DIR)/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
export LIB_IO_FAST := $(PLATFORM_DIR)/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib
export LIB_SRAM_SLOW := $(foreach size,$(SRAM_SIZES),$(call sram_view,lib,$(size),_slow_1p08V_125C.lib))
export LIB_SRAM_FAST := $(foreach size,$(SRAM_SIZES),$(call sram_view,lib,$(size),_fast_1p32V_m55C.lib))
export LEF_TECH := $(PLATFORM_DIR)/lef/sg13g2_tech.lef
export LEF_STDCELL := $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
export LEF_IO := $(PLATFORM_DIR)/lef/sg13g2_io.lef
export LEF_BONDPAD := $(PLATFORM_DIR)/lef/bondpad_70x70.lef
export LEF_SRAM := $(foreach size,$(SRAM_SIZES),$(call sram_view,lef,$(size),.lef))
export RC_SETUP := $(PLATFORM_DIR)/setRC.tcl

# floorplan
export DIE_SIDE := 2440
export CORE_UTILIZATION := 52
# core side in um; empty sizes it from the netlist, with every flop at its scan twin's area, for
# the starting utilization
export CORE_SIDE ?=
export IO_SEALRING_OFFSET := 70
export IO_BONDPAD_SIZE := 70
export IO_FILLERS := sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200

# macros
# the crossing of the channels between the four replay banks overflowed in global routing at 40 um
export MACRO_CHANNEL := 60
export MACRO_PIN_CHANNEL := 60
export MACRO_HALO := 10

# power grid
export GRID_TOP_WIDTH := 6.0
export GRID_TOP_PITCH := 150.0
# the core of about 1,709 um leaves 45 um between its edge and the pad row, and the ring keeps
# about 6 um of it clear
export GRID_RING_WIDTH := 12.0
export GRID_RING_SPACING := 5.0
export GRID_RING_OFFSET := 10.0
# TopMetal wider than 30 um needs slits (Slt.c in the kit's extra rules)
export GRID_PAD_STRAP_WIDTH := 28.0
export GRID_MACRO_WIDTH := 2.0
export GRID_MACRO_PITCH := 20.0

# routing layers; Metal1 carries only the cells' own pins and the rails
export SIGNAL_MIN_LAYER := Metal2
export SIGNAL_MAX_LAYER := Metal5
export GRID_LAYERS := TopMetal1 TopMetal2

# placement
# cells spread evenly over the free area, since the ready sets' logic crowded the routes where
# it was packed to 0.6
export PLACE_DENSITY := uniform
export SCAN_CHAINS := 16
export SCAN_GROUPS := 4
export SCAN_BALANCE_PCT := 5

# clock tree: the skew bound of the tree builder (0.25 left the registers 0.51 ns apart by the
# timer, 0.12 took them to 0.38 ns at 0.1 ns more insertion, and 0.06 gave the same tree as 0.12).
# A gate's buffer is size 2 for registers within 150 um, size 4 within 300 um and size 8 beyond.
export CTS_MAX_SKEW := 0.12
export GATE_SPAN_SMALL := 150
export GATE_SPAN_LARGE := 300

# The functional ECO pass corrects the clock leaves on the routed wires in two rounds. A gated leaf
# later than the latest free one moves one level up the tree, and a gated leaf takes up to two
# size-1 pads of about CLOCK_GATE_PAD_DELAY each towards the middle of the aim; a free leaf earlier
# than CLOCK_SPREAD_AIM before the latest free one gets one buffer after its driver. The derates on
# the unshared part of the tree, about 1.5 ns at the slow corner, add some 0.15 ns to the spread.
# An aim of 0.13 ns put a size-8 buffer on 124 free leaves behind a latest leaf at the end of a
# deep branch, for 14.3 mW of clock power and 47.8 mW in all; 0.20 ns put one on 2 leaves, for
# 13.1 and 46.6 mW (clock-07).
export CLOCK_SPREAD_AIM := 0.20
export CLOCK_LATE_TOLERANCE := 0.03
export CLOCK_MAX_FANOUT := 8
export CLOCK_ROUNDS := 3
export CLOCK_GATE_PAD := sg13g2_buf_1
export CLOCK_GATE_PAD_DELAY := 0.10
export CLOCK_LEAF_BUFFER := sg13g2_buf_8
export CLOCK_LEAF_PAD_DELAY := 0.09
# a gate's buffer whose routed leaf wire is longer than this is size 8, since a size-4 buffer on
# 726 um of wire gave 151 ps at sign-off's typical corner against the clock slew limit of 150 ps
export CLOCK_LEAF_LONG_WIRE := 500

# The SPI registers in capture: buffers of about SPI_CLOCK_STEP each after the SPI clock
# multiplexer bring the earliest within SPI_CLOCK_AIM of the mean arrival, against sign-off's
# 0.75 ns (0.774 ns without them).
export SPI_CLOCK_AIM := 0.50
export SPI_CLOCK_STEP := 0.12
export SPI_CLOCK_BUFFER := sg13g2_buf_4

# hold repair; a margin of 0.05 ns left 14 capture-mode ends up to 19 ps short at
# the fast corner on sign-off's extraction (run-10), and 0.1 ns left the least hold slack at
# 0.127 ns in the test modes, below release 1.4's 0.132 ns. The functional passes take 0.10 ns:
# after the leaf corrections, 0.12 ns left func hold at +0.159 ns at sign-off with 1,278 hold
# buffers (clock-06, trial 15).
export HOLD_MARGIN := 0.12
export FUNC_HOLD_MARGIN := 0.10
# The ECO passes time the routed wires by the kit's extraction rules. On the placement estimate,
# the scan paths from the SPI flops, clocked through their own multiplexer, into flops behind a
# group tree's clock gates read 0.07 ns more hold slack than at sign-off (0.032 ns at the fast
# corner on the first release 1.2 layout), and in func the paths from the ingress byte registers
# and the engine's scan pointer into SRAM inputs read up to 0.04 ns more (0.021 ns on the first
# release 1.3 layout)
export ECO_RCX_RULES := $(PLATFORM_DIR)/rcx_patterns.rules

# ECO on the routed database: margin on slew and load, in percent of the limits; sign-off read
# an SRAM data input 3% over its slew limit on run-11
export ECO_LIMIT_MARGIN := 10
# The functional ECO pass repairs setup to this margin on the scaled extraction. Without it the
# pass stopped at zero, and release 1.3 closed at +0.251 ns; the change of release 1.4 repaired its
# own paths to +0.7 ns on the same parasitics and signed off at +0.640 ns.
export SETUP_MARGIN := 0.7
# the test modes' ECO passes repair setup on their port paths to these margins, a little above
# release 1.4's slack in each mode (shift +2.766 ns, capture +1.261 ns)
export SHIFT_SETUP_MARGIN := 2.9
export CAPTURE_SETUP_MARGIN := 1.4

# spare cells, placed before global routing: one cluster a tile of SPARE_PITCH um where a quarter
# of the tile is free rows, and one more a 100 um tile that holds at least the given number of
# cells of the named units
export SPARE_PITCH := 200
export SPARE_OPEN_SHARE := 0.25
export SPARE_CELLS := sg13g2_dfrbpq_1 sg13g2_mux2_1 sg13g2_buf_4 sg13g2_a21oi_1 sg13g2_o21ai_1 sg13g2_nand2_1 sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_nor2_1 sg13g2_inv_2 sg13g2_inv_2
export SPARE_TIE_HIGH := sg13g2_buf_4 sg13g2_nor2_1
export SPARE_DENSE := {10 u_core.u_health_monitor} {55 u_core.u_replay_engine u_core.u_request_tracker u_core.u_a_egress u_core.u_b_egress}

# global routing
# 0.65 and 0.5 left 188 overflowing tracks on one placement and 0.55 and 0.4 half as many, and
# the router closed in seconds at either
export ROUTE_ADJUST_METAL2 := 0.55
export ROUTE_ADJUST_METAL3 := 0.4
export ROUTE_ADJUST_UPPER := 0.15

# detailed routing and fill
export FILL_CELLS := sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1

# metal fill and the GDS
PYTHON_EXE ?= python3
# metal fill of the kit's sizes round the core, with Metal1 and Metal2 packed to the least fill
# spacing of 0.6 um, and denser fill in the core (flow/fill.tcl says why); Metal2 takes fill up to
# 5 x 3 um everywhere and comes to 0.45 um of the core's metal (the kit's least is 0.42), since
# the 65 um band round the 1,670 um core left Metal2 at 32.2% of the die against 35% (run-15)
export FILL_RULES := flow/fill.json
export FILL_RULES_CORE := flow/fill_core.json
# metal fill inside the seal ring, whose corners reach 55 um into the die; Activ and GatPoly fill
# keep clear of the ring's own shapes and may come nearer
export FILL_INSET := 60.0
export ACTIV_FILL_INSET := 40.0
export GDS_FILES := $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(PLATFORM_DIR)/gds/sg13g2_io.gds \
  $(PLATFORM_DIR)/gds/bondpad_70x70.gds $(foreach size,$(SRAM_SIZES),$(call sram_view,gds,$(size),.gds))
export GDS_MAP := $(PLATFORM_DIR)/sg13g2.map
# cells of the SRAMs' bit arrays that hold no shapes of their own
export GDS_ALLOW_EMPTY := RM_IHPSG13_1P_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)
