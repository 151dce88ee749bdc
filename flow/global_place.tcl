source flow/setup.tcl
read_constraints

source flow/place_checks.tcl

# Cells swell where global routes fill past 70% of the tracks, because the replay engine's
# compare and shift logic otherwise bunches under the plane B egress SRAM.
global_placement -timing_driven -routability_driven -routability_target_rc_metric 0.7 -density $::env(PLACE_DENSITY)

estimate_parasitics -placement
report_stage_timing 3_1_global

save_stage 3_1_global
