source flow/setup.tcl
set ::clock_tree_built 1
read_constraints

# parasitics of the routed wires: sign-off's own extraction where a run has left it, else the
# kit's extraction scaled as sign-off scales it
set spef_dir [expr {[info exists ::env(ECO_SPEF_DIR)] ? $::env(ECO_SPEF_DIR) : ""}]
if {$spef_dir ne ""} {
  read_spef -corner slow $spef_dir/slow_1p08V_125C.spef
  read_spef -corner fast $spef_dir/fast_1p32V_m40C.spef
} else {
  source flow/eco_parasitics.tcl
}
report_stage_timing $::env(STAGE_NAME)_before

# where each cell stands and what it is, to find the nets that the repair touches
set block [ord::get_db_block]
proc take_places {} {
  global before
  array unset before
  foreach inst [[ord::get_db_block] getInsts] {
    set before([$inst getName]) [list [$inst getLocation] [[$inst getMaster] getName]]
  }
  set ::clock_moved_nets {}
}

# nets of new, moved or resized cells, and of clock pins moved to another net, lose their wires,
# so the router draws them again
proc route_again {} {
  global before flow_dir
  set touched 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[info exists before($name)] && $before($name) eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
        continue
      }
      odb::dbWire_destroy [$net getWire]
      incr touched
    }
  }
  foreach net [lsort -unique $::clock_moved_nets] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr touched
    }
  }
  puts "eco $::env(STAGE_NAME): $touched nets to route again"
  global_route -end_incremental

  detailed_route -output_drc $flow_dir/$::env(STAGE_NAME).drc.rpt \
    -bottom_routing_layer $::env(SIGNAL_MIN_LAYER) -top_routing_layer $::env(SIGNAL_MAX_LAYER) -verbose 1
  set round 0
  while {[check_antennas] > 0 && $round < 3} {
    repair_antennas -ratio_margin 30
    detailed_route -output_drc $flow_dir/$::env(STAGE_NAME).drc.rpt \
      -bottom_routing_layer $::env(SIGNAL_MIN_LAYER) -top_routing_layer $::env(SIGNAL_MAX_LAYER) -verbose 1
    incr round
  }
}
take_places

# The functional pass repairs limits, setup and hold; a pass of a test mode repairs its hold,
# and the shift pass also sizes the drivers of the output pads. Slew and load keep a margin, since
# sign-off's extraction reads a few SRAM inputs slower than the router's.
remove_fillers
global_route -start_incremental
if {$::env(ECO_REPAIR) eq "all"} {
  source flow/scan_en_root.tcl
  set ::clock_round 1
  source flow/clock_leaves.tcl
  repair_design -slew_margin $::env(ECO_LIMIT_MARGIN) -cap_margin $::env(ECO_LIMIT_MARGIN)
  repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100
}
if {$::env(ECO_REPAIR) eq "hold"} {
  source flow/spi_clock.tcl
}
if {$::env(ECO_REPAIR) eq "shift"} {
  # the last inverter or buffer before each output pad drives the wire to the pad row at size 4
  set sized 0
  foreach pad [$block getInsts] {
    if {[[$pad getMaster] getName] ne "sg13g2_IOPadOut16mA"} {
      continue
    }
    foreach iterm [[[$pad findITerm c2p] getNet] getITerms] {
      set driver [$iterm getInst]
      if {[$iterm isOutputSignal] && [regexp {^sg13g2_(inv|buf)_[12]$} [[$driver getMaster] getName] -> kind]} {
        $driver swapMaster [[ord::get_db] findMaster sg13g2_${kind}_4]
        incr sized
      }
    }
  }
  puts "eco $::env(STAGE_NAME): $sized output pad drivers sized up"
}
# The test modes' port paths: the chain ends through their scan-out buffers to the pins in shift,
# and the scan-in pins to the chains' first flops in capture. Their group trees are as deep as the
# gated branches in func, so these paths are repaired to a margin of their own.
if {$::env(ECO_REPAIR) in {shift hold}} {
  repair_timing -setup -setup_margin $::env(ECO_TEST_SETUP_MARGIN) -repair_tns 100
}
if {$::env(ECO_REPAIR) eq "setup"} {
  repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100 -skip_buffer_removal
}
repair_timing -hold -hold_margin [expr {$::env(ECO_REPAIR) in {all setup} ? $::env(FUNC_HOLD_MARGIN) : $::env(HOLD_MARGIN)}]
detailed_placement
check_placement

route_again

# Further rounds of the clock leaves on the wires of the one before, which it could only estimate,
# each with the hold repair again, since a leaf that moves changes the hold of its registers.
if {$::env(ECO_REPAIR) eq "all"} {
  for {set ::clock_round 2} {$::clock_round <= $::env(CLOCK_ROUNDS)} {incr ::clock_round} {
    source flow/eco_parasitics.tcl
    take_places
    global_route -start_incremental
    source flow/clock_leaves.tcl
    repair_timing -hold -hold_margin $::env(FUNC_HOLD_MARGIN)
    detailed_placement
    check_placement
    route_again
  }
}

filler_placement $::env(FILL_CELLS)
check_placement
global_connect

save_stage $::env(STAGE_NAME)
estimate_parasitics -placement
report_stage_timing $::env(STAGE_NAME)
