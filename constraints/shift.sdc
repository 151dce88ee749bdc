# scan clock
# group k takes the pad's clock through k stagger steps (u_delay1..3) and its switch (u_switch1..3)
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
# rst_n clears every flop directly in test mode, so the tester holds it high while it shifts and
# pulses it only with scan_en low, where capture.sdc times it
set_case_analysis 1 [get_ports rst_n]
# scan_en is high at every edge of a shift cycle, as its own checks below show, so the latch of each
# switch's undelayed branch stays closed and the group gets its delayed copy alone. The timer cannot
# carry that through the latch, so the branch is held low at the gate's output.
set_case_analysis 0 [get_pins -of_objects [get_cells -hierarchical *u_capture_gate] -filter "direction == output"]

# tester
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 10.0 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# tester timing
# inputs change 16 to 18 ns after the pad edge, once group 3 has clocked, and outputs are strobed
# 2 ns before the next pad edge
set tester_inputs [get_ports {h_rxd* h_rxf a_rxd* a_rxf b_rxd* b_rxf sync rst_n spi_cs_n spi_mosi}]
set_input_delay -clock scan_clk -max 18.0 $tester_inputs
set_input_delay -clock scan_clk -min 16.0 $tester_inputs
set_output_delay -clock scan_clk -max 2.0 [all_outputs]
set_output_delay -clock scan_clk -min 0.0 [all_outputs]

# scan enable
# The groups clock apart in shift, so scan_en timed against scan_clk would put every scan flop on a
# port path far from the mode's mean clock arrival. Its change is bounded from the pin instead, and
# the timer adds each pin's own clock latency to the bound. The tester moves it 16 to 18 ns after a
# pad edge, so it must reach each pin by that pin's next edge, 25 - 18 = 7 ns later, and not before
# the pin's own edge of the same period, 16 ns earlier.
set_max_delay 7.0 -from [get_ports scan_en]
set_min_delay -16.0 -from [get_ports scan_en]

# The tester strobes only the sixteen scan-out pins in shift. The other outputs show their
# functional registers shifting through the chains and are not compared, so their paths are cut.
set unstrobed_outputs [get_ports {h_txf a_txd[0] a_txd[1] a_txd[2] a_txd[3] a_txf b_txd[0] b_txd[1] b_txd[2] b_txd[3] b_txf spi_miso}]
set_false_path -to $unstrobed_outputs

# the tester changes inputs after the falling edge at 10 ns has passed, so a falling-edge register
# (the spi miso flop, cleared by rst_n in test mode) first sees them at the next falling edge, and
# the hold check stays on the falling edge they follow
set_multicycle_path -setup 2 -from $tester_inputs -fall_to [get_clocks scan_clk]

# functional paths
# these cross the groups and would need hold padding against the stagger, though nothing on them is
# captured at a shift edge, where scan_en is high; the first capture edge after the last shift edge
# takes them in capture.sdc and in the scan-enable check

# the flow turns every flop into a scan flop before placement, and on a netlist from before that
# nothing is cut here
set scan_flops [get_cells -quiet -hierarchical -filter "ref_name =~ sg13g2_sdf*"]
if {[llength $scan_flops]} {
    # with SCE high a scan flop loads SCD, so its D input is never captured at a shift edge
    # (the cell's next state SCE ? SCD : D, the SCE checks of this mode, and the scan shift simulation)
    set_false_path -to [get_pins -of_objects $scan_flops -filter "name == D"]
}

# clock gates are written only where the RTL instantiates clock_gate, so there may be none
set clock_gates [get_cells -quiet -hierarchical -filter "ref_name == sg13g2_slgcp_1"]
if {[llength $clock_gates]} {
    # with SCE high a clock gate passes every shift edge whatever its enable holds
    # (the cell's latch input GATE | SCE, the SCE checks of this mode, and the scan shift simulation)
    set_false_path -to [get_pins -of_objects $clock_gates -filter "name == GATE"]
}

# memory inputs need no false path, because the wrappers hold A_MEN low while test_mode is high
# (rpm_core assertion memories_off_in_test_mode) and the macros check address, data and mask only
# when A_MEN is high
