source flow/setup.tcl
set ::clock_tree_built 1
read_constraints

# parasitics of the routed wires: sign-off's own extraction where a run has left it, else the
# kit's extraction
set spef_dir [expr {[info exists ::env(ECO_SPEF_DIR)] ? $::env(ECO_SPEF_DIR) : ""}]
if {$spef_dir ne ""} {
  read_spef -corner slow $spef_dir/slow_1p08V_125C.spef
  read_spef -corner fast $spef_dir/fast_1p32V_m40C.spef
} else {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(ECO_RCX_RULES)
  write_spef $flow_dir/$::env(STAGE_NAME).spef
  read_spef $flow_dir/$::env(STAGE_NAME).spef
}
report_stage_timing $::env(STAGE_NAME)_before

# where each cell stands and what it is, to find the nets that the repair touches
set block [ord::get_db_block]
array set before {}
foreach inst [$block getInsts] {
  set before([$inst getName]) [list [$inst getLocation] [[$inst getMaster] getName]]
}

# The functional pass repairs limits, setup and hold; a pass of a test mode repairs its hold,
# and the shift pass also sizes the drivers of the output pads. Slew and load keep a margin, since
# sign-off's extraction reads a few SRAM inputs slower than the router's.
remove_fillers
global_route -start_incremental
if {$::env(ECO_REPAIR) eq "all"} {
  repair_design -slew_margin $::env(ECO_LIMIT_MARGIN) -cap_margin $::env(ECO_LIMIT_MARGIN)
  repair_timing -setup -repair_tns 100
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
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
check_placement

# nets of new, moved or resized cells lose their wires, so the router draws them again
set touched 0
foreach inst [$block getInsts] {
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

filler_placement $::env(FILL_CELLS)
check_placement
global_connect

save_stage $::env(STAGE_NAME)
estimate_parasitics -placement
report_stage_timing $::env(STAGE_NAME)
