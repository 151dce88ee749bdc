# corners and libraries

define_corners slow fast
read_liberty -corner slow $::env(LIB_STDCELL_SLOW)
read_liberty -corner slow $::env(LIB_IO_SLOW)
foreach lib $::env(LIB_SRAM_SLOW) {
  read_liberty -corner slow $lib
}
read_liberty -corner fast $::env(LIB_STDCELL_FAST)
read_liberty -corner fast $::env(LIB_IO_FAST)
foreach lib $::env(LIB_SRAM_FAST) {
  read_liberty -corner fast $lib
}

# technology and cell views, unless the stage starts from a saved database
if {![info exists ::env(STAGE_INPUT)]} {
  read_lef $::env(LEF_TECH)
  read_lef $::env(LEF_STDCELL)
  read_lef $::env(LEF_IO)
  read_lef $::env(LEF_BONDPAD)
  foreach lef $::env(LEF_SRAM) {
    read_lef $lef
  }
} else {
  read_db $::env(FLOW_DIR)/$::env(STAGE_INPUT).odb
}

set flow_dir $::env(FLOW_DIR)
# each flop and its scan twin, which the scan swap puts in its place after the floorplan
array set scan_twin {
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}

set block_dont_use {sg13g2_IOPad* sg13g2_Corner sg13g2_Filler* sg13g2_sighold sg13g2_dfrbp_2 sg13g2_lgcp_1 sg13g2_slgcp_1}

# a constraint that names nothing fails the stage
proc read_constraints {} {
  sta::with_output_to_variable messages {
    read_sdc $::env(FLOW_SDC)
  }
  puts -nonewline $messages
  set unmatched [regexp -all -line {not found|does nothing|matches nothing} $messages]
  if {$unmatched > 0} {
    error "$unmatched constraints in $::env(FLOW_SDC) match nothing"
  }
  source $::env(RC_SETUP)
  set_dont_use $::block_dont_use
}

proc report_stage_timing {name} {
  set report $::flow_dir/$name.timing.rpt
  report_checks -path_delay max -corner slow -group_path_count 20 -sort_by_slack -fields {slew cap fanout} -digits 3 > $report
  report_checks -path_delay min -corner fast -group_path_count 5 -sort_by_slack -digits 3 >> $report
  set setup_wns [sta::worst_slack_cmd max]
  set setup_tns [sta::total_negative_slack_cmd max]
  set hold_wns [sta::worst_slack_cmd min]
  puts [format "timing %s: setup WNS %.3f ns, TNS %.2f ns, hold WNS %.3f ns" $name \
    [sta::time_sta_ui $setup_wns] [sta::time_sta_ui $setup_tns] [sta::time_sta_ui $hold_wns]]

  # the worst paths, one to an endpoint
  set listing [open $::flow_dir/$name.paths w]
  set shown 0
  foreach path [find_timing_paths -path_delay max -sort_by_slack -group_path_count 500 -endpoint_path_count 1] {
    set line [format "%8.3f  %s  ->  %s" [get_property $path slack] [get_full_name [get_property $path startpoint]] \
      [get_full_name [get_property $path endpoint]]]
    puts $listing $line
    if {$shown < 10} {
      puts "  $line"
      incr shown
    }
  }
  close $listing
}

proc save_stage {name} {
  write_db $::flow_dir/$name.odb
  write_def $::flow_dir/$name.def
}

proc core_box {} {
  set core [[ord::get_db_block] getCoreArea]
  return [list [ord::dbu_to_microns [$core xMin]] [ord::dbu_to_microns [$core yMin]] \
            [ord::dbu_to_microns [$core xMax]] [ord::dbu_to_microns [$core yMax]]]
}
