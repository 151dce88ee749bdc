source flow/setup.tcl
set ::clock_tree_built 1
read_constraints

# the repair serves a patch's paths, so without a patch the database goes on unchanged
set patch [open $::env(ECO_PATCH)]
set patch_gates [regexp -all -line {^\s*eco_gate } [read $patch]]
close $patch
if {$patch_gates == 0} {
  puts "eco repair: no patch gates, nothing repaired"
  save_stage $::env(STAGE_NAME)
  exit 0
}
source flow/eco_parasitics.tcl
report_stage_timing $::env(STAGE_NAME)_before

set block [ord::get_db_block]

# Weak drivers of long wires on the func paths below the aim: a cell of size 1 or 2 whose net
# carries more than ECO_LONG_LOAD. A strong buffer in a free site beside it takes over the wire,
# and the weak driver then drives the buffer's input alone. Sizing in place is not open, because
# the free sites next to these drivers are too few for a larger cell.
set weak [dict create]
foreach path [find_timing_paths -path_delay max -corner slow -slack_max $::env(ECO_SETUP_AIM) -sort_by_slack \
    -group_path_count 500 -endpoint_path_count 1] {
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] ne "output" || [get_property $pin is_port]} {
      continue
    }
    set inst [get_property $pin instance]
    if {![regexp {_[12]$} [get_property $inst ref_name]]} {
      continue
    }
    set net [get_nets -of_objects $pin]
    set load [get_property $net capacitance]
    if {$load > $::env(ECO_LONG_LOAD)} {
      dict set weak [get_full_name $inst] [list [get_property $pin name] $load]
    }
  }
}

array set before {}
array set start {}
foreach inst [$block getInsts] {
  set before([$inst getName]) [list [$inst getLocation] [[$inst getMaster] getName]]
  set start([$inst getName]) [list [$inst getLocation] [$inst getOrient]]
}
remove_fillers
global_route -start_incremental
source flow/eco_keepout.tcl
set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}

set strong [[ord::get_db] findMaster $::env(ECO_BUFFER)]
set count 0
dict for {name entry} $weak {
  lassign $entry pin load
  set driver [$block findInst $name]
  set long_net [[$driver findITerm $pin] getNet]
  set buffer [odb::dbInst_create $block $strong eco_setup_buffer_$count]
  set wire_net [odb::dbNet_create $block eco_setup_net_$count]
  foreach iterm [$long_net getITerms] {
    if {[$iterm getInst] ne $driver} {
      $iterm disconnect
      $iterm connect $wire_net
    }
  }
  foreach bterm [$long_net getBTerms] {
    error "eco repair: $name drives the port [$bterm getName]"
  }
  [$buffer findITerm A] connect $long_net
  [$buffer findITerm X] connect $wire_net
  $buffer setLocation {*}[keep_clear {*}[$driver getLocation]]
  $buffer setPlacementStatus PLACED
  puts [format "eco repair: %s (%s, %.1f fF) drives %s" $name [[$driver getMaster] getName] [expr {$load * 1000}] [$buffer getName]]
  incr count
}
puts "eco repair: $count buffers"
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement

set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists before($name)] && $before($name) eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
    continue
  }
  if {[[$inst getMaster] getName] in $::env(FILL_CELLS)} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] 1
    }
  }
}
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco repair: [dict size $touched] nets to route again"
global_route -end_incremental
detailed_route -output_drc $flow_dir/$::env(STAGE_NAME).drc.rpt \
  -bottom_routing_layer $::env(SIGNAL_MIN_LAYER) -top_routing_layer $::env(SIGNAL_MAX_LAYER) -verbose 1
filler_placement $::env(FILL_CELLS)
check_placement

# Sizing of the gates on the paths still below the aim, on the extraction of the routed buffers.
# A sized cell keeps its origin. One that the legaliser would have to move takes its old size
# back, so that no cell of the frozen layout moves.
source flow/eco_parasitics.tcl
report_stage_timing $::env(STAGE_NAME)_buffered
array set sizes {}
foreach inst [$block getInsts] {
  set sizes([$inst getName]) [list [$inst getLocation] [[$inst getMaster] getName] [$inst getOrient]]
}
remove_fillers
global_route -start_incremental
repair_timing -setup -setup_margin $::env(ECO_SETUP_AIM) -skip_buffering -skip_gate_cloning -max_passes 50
set resized {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists sizes($name)] && [lindex $sizes($name) 1] ne [[$inst getMaster] getName]} {
    lappend resized $inst
  }
}
set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $resized} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement

# A cell that moved, since the repair also moves neighbours, or a sized cell that overlaps a
# neighbour or leaves its row, takes its old size and place back, in rounds, since a cell put back
# can overlap a sized neighbour.
proc box_of {inst} {
  set box [$inst getBBox]
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set row_spans [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend row_spans [$box yMin] [list [$box xMin] [$box xMax]]
}
set restored 0
set changed 1
while {$changed} {
  set changed 0
  set by_row [dict create]
  foreach inst [$block getInsts] {
    if {[$inst isPlaced] && [[$inst getMaster] getType] eq "CORE"} {
      dict lappend by_row [lindex [box_of $inst] 1] $inst
    }
  }
  foreach inst [$block getInsts] {
    if {![info exists sizes([$inst getName])]} {
      continue
    }
    lassign $sizes([$inst getName]) location master orient
    if {[info exists start([$inst getName])]} {
      lassign $start([$inst getName]) location orient
    }
    if {[[$inst getMaster] getName] eq $master && [$inst getLocation] eq $location} {
      continue
    }
    lassign [box_of $inst] x0 y0 x1 y1
    set clash [expr {[$inst getLocation] ne $location}]
    set inside 0
    if {[dict exists $row_spans $y0]} {
      foreach span [dict get $row_spans $y0] {
        if {$x0 >= [lindex $span 0] && $x1 <= [lindex $span 1]} {
          set inside 1
        }
      }
    }
    if {!$inside} {
      set clash 1
    }
    foreach other [dict get $by_row $y0] {
      if {$other ne $inst} {
        lassign [box_of $other] ox0 oy0 ox1 oy1
        if {$ox0 < $x1 && $ox1 > $x0} {
          set clash 1
        }
      }
    }
    if {$clash} {
      set status [$inst getPlacementStatus]
      $inst setPlacementStatus PLACED
      $inst swapMaster [[ord::get_db] findMaster $master]
      $inst setOrient $orient
      $inst setLocation {*}$location
      $inst setPlacementStatus $status
      incr restored
      set changed 1
    }
  }
}
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists start($name)] && [list [$inst getLocation] [$inst getOrient]] ne $start($name)
      && [[$inst getMaster] getName] ni $::env(FILL_CELLS)} {
    error "eco repair: $name moved from $start($name) to [$inst getLocation] [$inst getOrient]"
  }
}
puts "eco repair: [llength $resized] cells sized in place, $restored of them given their old size back"

set touched [dict create]
foreach inst $resized {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] 1
    }
  }
}
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco repair: [dict size $touched] nets of sized cells to route again"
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
source flow/eco_parasitics.tcl
report_stage_timing $::env(STAGE_NAME)
