# scan clock
# every group takes the pad's clock undelayed through its switch (u_switch1..3)
# The tester's scan clock is high for 10 ns of its 25 ns period. The stagger steps fall about 1.25 ns
# slower than they rise over three steps, and at half duty group 3's last shift pulse would end within
# a few tenths of a nanosecond of the capture pulse at its switch.
create_clock -name scan_clk -period 25.0 -waveform {0.0 10.0} [get_ports scan_clk]
set_clock_uncertainty -setup 0.23 [get_clocks scan_clk]
set_clock_uncertainty -hold 0.05 [get_clocks scan_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# test control
# test_mode high selects the scan clock at the four group multiplexers and at the spi one,
# holds every memory disabled and takes the reset synchronizers out of the reset path
set_case_analysis 1 [get_ports test_mode]
# scan_en is low at the capture edge, as its own checks below show, so the latch of each switch's
# delayed branch stays closed and the group gets the undelayed copy alone. The timer cannot carry
# that through the latch, so the branch is held low at the gate's output.
set_case_analysis 0 [get_pins -of_objects [get_cells -hierarchical *u_shift_gate] -filter "direction == output"]

# tester
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 10.0 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# tester timing
# the same strobes as in shift, so one tester program serves both
# scan_en is driven like the other inputs, so its fall is set up before the capture edge and its
# rise holds past it at every SCE pin and at the switch latches
set tester_inputs [get_ports {h_rxd* h_rxf a_rxd* a_rxf b_rxd* b_rxf sync rst_n spi_cs_n spi_mosi scan_en}]
set_input_delay -clock scan_clk -max 18.0 $tester_inputs
set_input_delay -clock scan_clk -min 16.0 $tester_inputs
set_output_delay -clock scan_clk -max 2.0 [all_outputs]
set_output_delay -clock scan_clk -min 0.0 [all_outputs]

# the tester changes inputs after the falling edge at 10 ns has passed, so a falling-edge register
# (the spi miso flop, cleared by rst_n in test mode) first sees them at the next falling edge, and
# the hold check stays on the falling edge they follow
set_multicycle_path -setup 2 -from $tester_inputs -fall_to [get_clocks scan_clk]
