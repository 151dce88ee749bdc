source flow/setup.tcl
set ::clock_tree_built 1
read_constraints

# Crowding Metal2 slows the detailed router most, so the global router leaves most of it to
# the pins and spreads the rest over the upper layers.
set_global_routing_layer_adjustment Metal2 $::env(ROUTE_ADJUST_METAL2)
set_global_routing_layer_adjustment Metal3 $::env(ROUTE_ADJUST_METAL3)
set_global_routing_layer_adjustment Metal4-Metal5 $::env(ROUTE_ADJUST_UPPER)
set_routing_layers -signal $::env(SIGNAL_MIN_LAYER)-$::env(SIGNAL_MAX_LAYER) \
  -clock $::env(SIGNAL_MIN_LAYER)-$::env(SIGNAL_MAX_LAYER)
global_route -congestion_iterations 50 -congestion_report_file $flow_dir/5_1_groute.congestion.rpt -verbose

estimate_parasitics -global_routing
report_stage_timing 5_1_groute_before_repair

# repair on routed estimates, then legal sites and the routes of what moved
global_route -start_incremental
repair_design
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin $::env(FUNC_HOLD_MARGIN)
detailed_placement
global_route -end_incremental -congestion_report_file $flow_dir/5_1_groute.congestion_after.rpt

# diodes where a wire collects more charge than a gate may take
repair_antennas -ratio_margin 30
check_placement
global_connect

estimate_parasitics -global_routing
report_stage_timing 5_1_groute
save_stage 5_1_groute
