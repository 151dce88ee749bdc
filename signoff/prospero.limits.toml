# Prospero-RPM chip: limits of the specification
kind = "block"
kit = "ihp-sg13g2"

# planned size is about 50,000 cells with the replay descriptors at 16, corrected from 32,000 at
# the first synthesis and by the later releases; the ceiling stays at 80,000
cells = 80000

[limits]
# 2% per rail at 1.25 times the heaviest load of the mode, which is 1.6% at the load itself
ir_drop_pct = 1.6

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[decks]
density = true

[timing]
# longest bound on a crossing or an asynchronous input: one core clock period
max_delay_ns = 7.5

# clocks

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 7.5
uncertainty_ns = [0.05, 0.23]

[[timing.clock]]
name = ["spi_sclk"]
modes = ["func"]
period_ns = 100.0
uncertainty_ns = [0.05, 0.23]

[[timing.clock]]
name = ["scan_clk"]
modes = ["shift", "capture"]
period_ns = 25.0
uncertainty_ns = [0.05, 0.23]

# generated and gated clocks keep their master's uncertainty
[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.05, 0.23]

# functional mode: packet ports move one byte every fourth core cycle, timed at the pins

[[timing.port]]
name = ["h_rxd", "h_rxf"]
modes = ["func"]
input_ns = [2.0, 12.0]

[[timing.port]]
name = ["a_rxd", "a_rxf", "b_rxd", "b_rxf"]
modes = ["func"]
input_ns = [2.0, 15.0]

# clock-to-out of 12 ns against a capture four core cycles after launch, and 2 ns of hold at the receiver
[[timing.port]]
name = ["h_txd", "h_txf", "a_txd", "a_txf", "b_txd", "b_txf"]
modes = ["func"]
output_ns = [-2.0, 18.0]
load_ff = 10000.0

# slot strobe from the board clock source, within half a nanosecond of the clock edge
[[timing.port]]
name = ["sync"]
modes = ["func"]
input_ns = [-0.5, 0.5]

[[timing.port]]
name = ["spi_cs_n", "spi_mosi"]
modes = ["func"]
input_ns = [0.0, 40.0]

[[timing.port]]
name = ["spi_miso"]
modes = ["func"]
output_ns = [0.0, 40.0]
load_ff = 10000.0

# test modes: the tester drives inputs 16 to 18 ns after the scan clock edge, once the last staggered group has clocked,
# and strobes outputs 2 ns before the next edge
[[timing.port]]
name = ["*"]
modes = ["shift", "capture"]
input_ns = [16.0, 18.0]
output_ns = [0.0, 2.0]
load_ff = 10000.0

# sustained workload: worst port direction, in core cycles per byte
[[goal]]
figure = "bench_port_cycles_per_byte"
max = 4.0

# host port to plane, first byte, with the plane idle
[[goal]]
figure = "bench_request_latency_cycles"
max = 28

# outline at RTL freeze: 2,440 um square, set by the 22 pads of the west, north and east sides,
# around a core sized for 52% starting utilization
[[goal]]
figure = "die_area_um2"
max = 5953600
