source flow/setup.tcl
set ::clock_tree_built 1
read_constraints

set block [ord::get_db_block]
set db [ord::get_db]

# where each cell stands and what it is, to find the nets that the change touches
array set before {}
foreach inst [$block getInsts] {
  set before([$inst getName]) [list [$inst getLocation] [[$inst getMaster] getName]]
}

# functional patch
# Each gate of the patch is created with its output net, and each changed register input is
# moved to its new logic. The gates that fed it before are left in place, unloaded, so that no
# cell of the frozen layout moves or goes.
set new_cells {}
set moved_pins {}

proc eco_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    error "eco: net $name is not in the database"
  }
  return $net
}

proc eco_gate {name master_name output net_name inputs} {
  global block db new_cells
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "eco: no cell $master_name"
  }
  set inst [odb::dbInst_create $block $master $name]
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $net_name]
  }
  [$inst findITerm $output] connect $net
  foreach {pin source} $inputs {
    set source_net [$block findNet $source]
    if {$source_net eq "NULL"} {
      set source_net [odb::dbNet_create $block $source]
    }
    [$inst findITerm $pin] connect $source_net
  }
  lappend new_cells $inst
}

proc eco_connect {inst_name pin source} {
  global block moved_pins
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "eco: no instance $inst_name"
  }
  set iterm [$inst findITerm $pin]
  set old_net [$iterm getNet]
  $iterm disconnect
  $iterm connect [eco_net $source]
  lappend moved_pins [list $inst_name $pin [$old_net getName] $source]
}

global_route -start_incremental
source $::env(ECO_PATCH)
puts "eco: [llength $new_cells] cells created, [llength $moved_pins] register inputs moved"

# without a patch the database goes on unchanged, so that the frozen check starts from zero
if {[llength $new_cells] == 0 && [llength $moved_pins] == 0} {
  global_route -end_incremental
  save_stage $::env(STAGE_NAME)
  exit 0
}

# every created net must have a driver, so an unmatched name in the patch stops here
foreach inst $new_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set drivers 0
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        incr drivers
      }
    }
    if {$drivers != 1} {
      error "eco: net [$net getName] of [$inst getName] has $drivers drivers"
    }
  }
}

# cells left without loads by the patch, which stay where they are
set unloaded {}
foreach entry $moved_pins {
  set net [eco_net [lindex $entry 2]]
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {$loads == 0} {
    foreach iterm [$net getITerms] {
      lappend unloaded [[$iterm getInst] getName]
    }
  }
}
puts "eco: [llength $unloaded] cells of the old logic drive no load"

# The cone behind a moved register input is unloaded as far as its gates fed nothing else. Those
# gates stay where they are, so they are only counted.
set dead [dict create]
set work $unloaded
while {[llength $work] > 0} {
  set name [lindex $work 0]
  set work [lrange $work 1 end]
  if {[dict exists $dead $name]} {
    continue
  }
  set inst [$block findInst $name]
  if {[[$inst getMaster] isSequential] || [[$inst getMaster] getType] ne "CORE"} {
    continue
  }
  set live 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      if {[$load isInputSignal] && ![dict exists $dead [[$load getInst] getName]]} {
        set live 1
      }
    }
    if {[[$iterm getNet] getBTerms] ne ""} {
      set live 1
    }
  }
  if {$live} {
    continue
  }
  dict set dead $name 1
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
      foreach driver [[$iterm getNet] getITerms] {
        if {[$driver isOutputSignal]} {
          lappend work [[$driver getInst] getName]
        }
      }
    }
  }
}
puts "eco: [dict size $dead] cells of the old logic are left unloaded"
set listing [open $flow_dir/$::env(STAGE_NAME).unloaded w]
puts $listing [join [lsort [dict keys $dead]] "\n"]
close $listing

source flow/eco_keepout.tcl

# The patch's gates start at the mean place of the cells that they connect to, found over a few
# rounds since gates of the patch feed one another, and the placer then takes them to free sites
# with every other cell locked.
remove_fillers
array set place_x {}
array set place_y {}
foreach inst $new_cells {
  set place_x([$inst getName]) {}
}
for {set round 0} {$round < 4} {incr round} {
  foreach inst $new_cells {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        set name [$neighbour getName]
        if {$neighbour eq $inst} {
          continue
        }
        if {[info exists place_x($name)]} {
          if {$place_x($name) ne ""} {
            lappend xs $place_x($name)
            lappend ys $place_y($name)
          }
        } elseif {[$other isOutputSignal] || [llength [$net getITerms]] < 30} {
          lassign [$neighbour getLocation] x y
          lappend xs $x
          lappend ys $y
        }
      }
    }
    if {[llength $xs] > 0} {
      set place_x([$inst getName]) [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
      set place_y([$inst getName]) [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
    }
  }
}
set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
foreach inst $new_cells {
  set name [$inst getName]
  if {$place_x($name) eq ""} {
    error "eco: no place found for $name"
  }
  $inst setLocation {*}[keep_clear $place_x($name) $place_y($name)]
  $inst setPlacementStatus PLACED
}
detailed_placement

# Timing of the patch on the placement estimate. The repair may size and buffer the patch and its
# own nets, never a cell or another net of the frozen layout: left free, it buffered release 1.3's
# reset net from the pad and cost capture setup 0.25 ns (run-22).
foreach inst $held {
  $inst setDoNotTouch 1
}
set patch_nets [dict create]
foreach inst $new_cells {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      dict set patch_nets [[$iterm getNet] getName] 1
    }
  }
}
set held_nets {}
foreach net [$block getNets] {
  if {![dict exists $patch_nets [$net getName]] && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend held_nets $net
  }
}
estimate_parasitics -placement
repair_design -slew_margin $::env(ECO_LIMIT_MARGIN) -cap_margin $::env(ECO_LIMIT_MARGIN)
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -max_passes 20
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
  $inst setDoNotTouch 0
}
foreach net $held_nets {
  $net setDoNotTouch 0
}
check_placement

check_placement

# nets of new, moved or resized cells, and of the moved register inputs, lose their wires, so the
# router draws them again
set touched [dict create]
foreach entry $moved_pins {
  dict set touched [lindex $entry 2] 1
  dict set touched [lindex $entry 3] 1
}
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
puts "eco: [dict size $touched] nets to route again"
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
