source flow/setup.tcl
set ::clock_tree_built 1
read_constraints

source flow/spares.tcl

# no later repair moves a spare
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match spare_* [$inst getName]]} {
    $inst setPlacementStatus LOCKED
  }
}
check_placement
global_connect

estimate_parasitics -placement
report_stage_timing 4_4_spares
save_stage 4_4_spares
