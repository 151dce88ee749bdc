# core clock
create_clock -name clk -period 7.5 [get_ports clk]
set_clock_uncertainty -setup 0.23 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# spi clock
create_clock -name spi_sclk -period 100.0 [get_ports spi_sclk]
set_clock_uncertainty -setup 0.23 [get_clocks spi_sclk]
set_clock_uncertainty -hold 0.05 [get_clocks spi_sclk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# test control
# test_mode low selects clk at the four group multiplexers and spi_sclk at the spi one,
# enables the memories and puts the reset synchronizer in the reset path
set_case_analysis 0 [get_ports test_mode]
# the board holds scan_en low outside test mode, so every scan flop loads D and every clock gate
# follows its enable
set_case_analysis 0 [get_ports scan_en]
# the board ties scan_clk low outside test mode, and test_mode deselects it at every multiplexer
set_case_analysis 0 [get_ports scan_clk]

# scan data pins
# the flow turns every flop into a scan flop before placement, so on the synthesized netlist
# there is nothing to cut here
set scan_flops [get_cells -quiet -hierarchical -filter "ref_name =~ sg13g2_sdf*"]
if {[llength $scan_flops]} {
    # scan_en is held 0 by case analysis, so every scan flop loads D by the cell's function
    # (next state SCE ? SCD : D, and the stitched netlist proved equal to the RTL with scan_en at 0).
    # The library checks SCD whatever SCE holds, so that check is disabled rather than its paths
    # cut: a false path would also take the bound off the chain links between clk and spi_sclk.
    set_disable_timing -from CLK -to SCD $scan_flops
}

# board
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 10.0 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# packet ports
# delays count from the board clock at the clk pin, so the tree's insertion delay is part of every budget
set host_rx [get_ports {h_rxd* h_rxf}]
set plane_rx [get_ports {a_rxd* a_rxf b_rxd* b_rxf}]
set port_tx [get_ports {h_txd* h_txf a_txd* a_txf b_txd* b_txf}]

set_input_delay -clock clk -max 12.0 $host_rx
set_input_delay -clock clk -min 2.0 $host_rx
set_input_delay -clock clk -max 15.0 $plane_rx
set_input_delay -clock clk -min 2.0 $plane_rx
set_output_delay -clock clk -max 18.0 $port_tx
set_output_delay -clock clk -min -2.0 $port_tx

# the sender launches a byte at a phase 0 edge and the pin registers in port_rx load only at the
# phase 3 edge (assertion sample_at_phase_three), so setup is checked three cycles after launch
set_multicycle_path -setup 3 -from [concat $host_rx $plane_rx]
# hold goes back two cycles, from the default that follows setup onto the launch edge, so the 2 ns
# input hold is checked as specified (the data in fact stay one cycle longer, past the next slot edge)
set_multicycle_path -hold 2 -from [concat $host_rx $plane_rx]

# the output registers in port_tx load only at a phase 0 edge and hold for the slot (assertion
# output_at_phase_zero), and the board samples them at the next phase 0 edge, four cycles later
set_multicycle_path -setup 4 -to $port_tx
# hold moved back three cycles onto the launch edge, where the board samples the previous byte
set_multicycle_path -hold 3 -to $port_tx

# slot strobe
set_input_delay -clock clk -max 0.5 [get_ports sync]
set_input_delay -clock clk -min -0.5 [get_ports sync]

# spi pins
# in mode 0 the master changes mosi after a falling edge and samples miso at a rising edge
set_input_delay -clock spi_sclk -clock_fall -max 40.0 [get_ports spi_mosi]
set_input_delay -clock spi_sclk -clock_fall -min 0.0 [get_ports spi_mosi]
set_output_delay -clock spi_sclk -max 40.0 [get_ports spi_miso]
set_output_delay -clock spi_sclk -min 0.0 [get_ports spi_miso]

# asynchronous inputs
# rst_n is asserted at any time and released through u_reset_sync, or directly at the spi side's held
# request, so its paths are bounded but not timed against a clock
set_max_delay 7.5 -ignore_clock_latency -from [get_ports rst_n]
# removal is not checked, because u_reset_sync resolves the core release and a spi request caught by
# the release reaches the core during the post-reset sweep, which discards it
set_false_path -hold -from [get_ports rst_n]

# spi_cs_n clears the frame logic between frames, and the bound keeps its recovery inside the 10 ns
# from its latest change (40 ns after a falling edge) to the next rising edge
set_max_delay 7.5 -ignore_clock_latency -from [get_ports spi_cs_n]
# removal is not checked, because cs_n changes only while spi_sclk is low, at least 10 ns before a rising edge
set_false_path -hold -from [get_ports spi_cs_n]

# clock domain crossings
# the spi request and the core acknowledge are toggles through two-flop synchronizers, and address,
# data and read word change with their toggle and hold until the other side has seen it, so one core
# period bounds every path between the clocks in place of a timed relation
set_max_delay 7.5 -ignore_clock_latency -from [get_clocks spi_sclk] -to [get_clocks clk]
set_max_delay 7.5 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks spi_sclk]
# the first synchronizer stage absorbs any hold violation, and held data are stable when read
set_false_path -hold -from [get_clocks spi_sclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks spi_sclk]
