source flow/setup.tcl
read_constraints

# the trees of scan_en and the core reset, then repair of slew, load and fanout, then legal sites
source flow/fanout_trees.tcl
estimate_parasitics -placement
repair_design
global_connect
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage_timing 3_3_detail

write_verilog $flow_dir/3_3_detail.v
file copy -force $flow_dir/3_2_stitch.chains $flow_dir/3_3_detail.chains
save_stage 3_3_detail
