# every unit and wrapper kept as a module, all else as for make synth
set_keep_hierarchy {rpm_core port_rx port_tx slot_timer route_lookup request_tracker replay_store
  replay_engine health_monitor dup_filter egress_queue host_merge host_ingress plane_ingress
  spi_slave csr sram_256x16 sram_256x32 sram_256x48 sram_256x64 clock_groups clock_mux
  reset_synchronizer clock_gate synchronizer}
source tools/synth.tcl

report_cell_usage > $out/cell_usage.rpt

# cells by the kept levels of their names, where a wrapper inside a unit counts with that unit and
# again in the last column
set counts [dict create]
foreach cell [get_cells *] {
  set levels [split [get_property $cell full_name] /]
  switch [llength $levels] {
    1 { set unit $top }
    2 { set unit [lindex $levels 0] }
    default { set unit [lindex $levels 0]/[lindex $levels 1] }
  }
  dict incr counts "$unit cells"
  if {[string match sg13g2_df* [get_property $cell ref_name]]} {
    dict incr counts "$unit registers"
  }
  if {[llength $levels] > 3} {
    dict incr counts "$unit wrapped"
  }
}

set report [open $out/units.txt w]
puts $report [format "%-24s %7s %9s %8s" instance cells registers wrapped]
foreach unit [lsort -unique [lmap key [dict keys $counts] {lindex $key 0}]] {
  set row {}
  foreach column {cells registers wrapped} {
    lappend row [expr {[dict exists $counts "$unit $column"] ? [dict get $counts "$unit $column"] : 0}]
  }
  puts $report [format "%-24s %7d %9d %8d" $unit {*}$row]
}
close $report
