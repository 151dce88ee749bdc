include = "signoff/prospero.limits.toml"
name = "prospero-eco"
design = "$build/eco/design.json"
# the decks take over an hour on this die
patience = 3

# make builds into build/; a run of another build folder names it with -D build=FOLDER
[vars]
build = "build"

# the changed copy's netlist, so that equiv proves the layout against the changed RTL
[files]
synth = "$build/eco/synth/prospero_chip.v"
def = "$build/eco/flow/final/prospero_chip.def"
gds = "$build/eco/flow/final/prospero_chip.gds"

# The release's layout after its last repair, before metal fill, which make rebuilds before the
# change and from which the change starts. A patch and its repair add cells in free sites and on
# the base's spare cells, and move none of the release's. The release's final DEF is no start
# here: without a patch the change's final DEF equals it, and the check refuses a start that is
# the final layout itself.
[frozen]
start = "$build/flow/5_6_eco_setup.def"
keep = ["placement", "pins", "pin_order", "outline", "clock_tree"]

# With no patch in eco/ the change adds, moves, removes and sizes nothing. A change raises these
# goals by what its patch and repair account for.
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_added"
max = 0

# the main rules on the whole die; the extra rules would run on one core for hours
[decks]
extra_rules = false

# Power and functional IR drop over the workload's saturated window at the slow corner, as for the
# release. Each core rail is fed at its five supply pads, where the pad's strap enters the pad or,
# on the east and west sides, where the ring's pad connection meets the pad row next to it.
[power]
corner = "slow_1p08V_125C"
from_ns = 209250
to_ns = 329250
sources.VDD = [["TopMetal2", 2160.0, 1321.33], ["TopMetal2", 1178.0, 2158.0], ["TopMetal2", 572.0, 282.0], ["TopMetal2", 1896.0, 282.0], ["TopMetal2", 280.0, 1237.33]]
sources.VSS = [["TopMetal2", 2140.0, 1176.0], ["TopMetal1", 1264.0, 2139.0], ["TopMetal1", 704.0, 301.0], ["TopMetal1", 2028.0, 301.0], ["TopMetal2", 300.0, 1264.0]]

# the kit's views and the pad and bond pad cells, which the kit's own list leaves out
[platform]
lef = ["$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef", "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef", "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef", "$FLOW_HOME/platforms/ihp-sg13g2/lef/bondpad_70x70.lef"]

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

# corners, with the pad cells' own Liberty
[[corner]]
name = "slow_1p08V_125C"
role = "slow"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# board drivers
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"

# output pads into the board load
[[timing.macro_pin]]
name = ["u_pad_h_txd*/pad", "u_pad_h_txf/pad", "u_pad_a_txd*/pad", "u_pad_a_txf/pad", "u_pad_b_txd*/pad", "u_pad_b_txf/pad", "u_pad_spi_miso/pad"]
reason = "the board's 10 pF is above the output pad's max_capacitance (2.1 pF slow, 4.2 typical, 6.5 fast) and within its delay tables, which reach 15 pF"

# In shift the four clock groups are clocked zero to three stagger steps after the scan_clk pad,
# each at least 1 ns after the one before at both corners, so that no shift path needs hold
# padding between groups. Their mean arrival lies between the groups, and none of them is near it.
# The registers on the shift-mode port paths are the chain ends, from each chain's scan-in pin and
# to its scan-out pin, named here in the chain order of the final layout and written by make
# chain-ends. The stitching keeps functional port registers off the chain ends, except the
# falling-edge u_spi_slave.miso_out, which must lead its chain.
[[timing.offset]]
name = ["u_core.u_spi_slave.miso_out$_DFF_NN0_", "u_core.u_host_merge.u_reader.next_tid[5]$_DFFE_PN0P_",
        "u_core.u_host_tx.crc[8]$_DFFE_PN1P_", "u_core.u_request_tracker.error_write_data[1]$_DFFE_PN0P_",
        "u_core.u_host_merge.u_reader.g_current_word[0].value[0]$_DFF_P_", "u_core.u_host_merge.refusal[39]$_DFFE_PN0P_",
        "u_core.u_host_merge.refusal[80]$_DFFE_PN0P_", "u_core.u_replay_engine.replay_taken_q[1]$_DFF_PN0_"]
reason = "first and last flops of chains 0 to 3 in shift-clock group 0, which takes the scan clock undelayed, about 5.5 ns before the mean of all four groups at the slow corner; the tester drives the scan-in pins after group 3 has clocked and strobes the scan-out pins before group 0 clocks again. u_spi_slave.miso_out, the only flop on the falling edge, leads chain 0 because only there does it make a whole shift stage, and is a functional port register of spi_miso as well"

[[timing.offset]]
name = ["u_core.u_request_tracker.queued_a[192]$_DFFE_PN0P_", "u_core.u_replay_engine.candidate_posted$_DFF_PN0_",
        "u_core.u_request_tracker.queued_b[100]$_DFFE_PN0P_", "u_core.u_replay_engine.building[432]$_DFF_PN0_",
        "u_core.u_request_tracker.in_queue_a[168]$_DFFE_PN0P_", "u_core.u_replay_engine.ready[317]$_DFF_PN0_",
        "u_core.u_request_tracker.in_queue_a[176]$_DFFE_PN0P_", "u_core.u_request_tracker.u_alloc_search.any_q[15]$_DFFE_PN0P_"]
reason = "first and last flops of chains 4 to 7 in shift-clock group 1, which is clocked one stagger step (about 3.6 ns slow, 1.5 ns fast) after group 0; the tester drives the scan-in pins after group 3 has clocked and strobes the scan-out pins before group 0 clocks again"

[[timing.offset]]
name = ["u_core.u_replay_engine.ready[205]$_DFF_PN0_", "u_core.u_request_tracker.event_health_op[17]$_DFFE_PN0P_",
        "u_core.u_replay_engine.ready[200]$_DFF_PN0_", "u_core.u_replay_engine.ready[22]$_DFF_PN0_",
        "u_core.u_replay_engine.ready[195]$_DFF_PN0_", "u_core.u_replay_engine.ready[388]$_DFF_PN0_",
        "u_core.u_replay_engine.ready[651]$_DFF_PN0_", "u_core.u_b_egress.head[28]$_DFFE_PN0P_"]
reason = "first and last flops of chains 8 to 11 in shift-clock group 2, which is clocked two stagger steps after group 0; the tester drives the scan-in pins after group 3 has clocked and strobes the scan-out pins before group 0 clocks again"

[[timing.offset]]
name = ["u_core.u_csr.counter[10]$_DFF_PN0_", "u_core.u_health_monitor.y_kind[2]$_DFFE_PN0P_",
        "u_core.quiet_count[6]$_DFFE_PN0P_", "u_core.u_reset_sync.stage2$_DFF_PN0_",
        "u_core.u_request_tracker.ready_map[88]$_DFFE_PN0P_", "u_core.u_b_rx.crc[6]$_DFFE_PN1P_",
        "u_core.u_host_merge.u_ready_search.first_q[49]$_DFFE_PN0P_", "u_core.u_host_merge.u_ready_search.masked_first_q[52]$_DFF_PN0_"]
reason = "first and last flops of chains 12 to 15 in shift-clock group 3, which is clocked three stagger steps after group 0; the tester drives the scan-in pins after group 3 has clocked and strobes the scan-out pins before group 0 clocks again"

# scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["h_txd", "a_txd[4]", "a_txd[5]", "a_txd[6]", "a_txd[7]", "b_txd[4]", "b_txd[5]", "b_txd[6]", "b_txd[7]"]
stage = "layout"
reason = "The flow swaps every flop for its scan twin after the floorplan and stitches 16 chains after global placement. The chain ends drive these pins through u_scan_out0..15 while test_mode is high. It also moves the registers and SRAMs of quadrants 1 to 3 from group_clk[0], which the RTL gives them all, to their own group clocks, and the four group clocks are clk itself while test_mode is low."

# crossings and asynchronous inputs, functional mode
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core.u_reset_sync.stage1", "u_core.u_reset_sync.stage2"]
modes = ["func"]
reason = "core reset, asserted at any time and released through the two-flop reset synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_core.u_spi_slave.request_toggle", "u_core.u_spi_slave.held_write", "u_core.u_spi_slave.held_address", "u_core.u_spi_slave.held_data", "u_core.u_spi_slave.u_sync_request.*", "u_core.u_spi_slave.u_sync_acknowledge.*"]
modes = ["func"]
reason = "The SPI clock may be stopped, so the held request and both handshake synchronizers take the pin directly. A request caught by the release reaches the core during the post-reset sweep, which discards a write and answers a read with 0xDEAD. Both synchronizer inputs are low while the core is in reset."

[[crossing]]
scheme = "other"
from = ["spi_cs_n"]
modes = ["func"]
reason = "The pin clears the SPI frame logic. It changes only while spi_sclk is low, at least 10 ns before the next rising edge, and its paths are bounded to 7.5 ns."

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_spi_slave.request_toggle", "u_core.u_spi_slave.acknowledge"]
reason = "toggle handshake of each SPI access, through u_sync_request into the core and u_sync_acknowledge back"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_spi_slave.held_write", "u_core.u_spi_slave.held_address", "u_core.u_spi_slave.held_data", "u_core.u_spi_slave.read_data_held"]
reason = "Loaded with their toggle and held until the other side has acknowledged it, and taken only on the synchronized toggle."

# coverage: code that no input reaches
[[coverage.exclude]]
module = "replay_store"
text = ["reader = (order >= 3'd6)"]
reason = "The reader order is the two-bit slot count plus a turn of at most 2, so it never reaches 6."

[[coverage.exclude]]
module = "port_tx"
text = ["state <= source_last ? CRC_HIGH : DATA;"]
reason = "Every packet has at least six bytes before its CRC, so the byte that starts a packet is never its last one."
