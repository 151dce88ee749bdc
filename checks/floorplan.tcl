# the placed chip against its floorplan and scan targets; any failure ends with exit 1

set flow_dir $::env(FLOW_DIR)
set stage [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "3_2_stitch"}]
read_db $flow_dir/$stage.odb
if {[info exists ::env(CHECK_PLACEMENT)]} {
  read_def -incremental $::env(CHECK_PLACEMENT)
}
set block [ord::get_db_block]
set ::units_per_micron [$block getDbUnitsPerMicron]
set failures 0

proc verdict {name problems} {
  global failures
  if {[llength $problems] == 0} {
    puts "PASS $name"
    return
  }
  incr failures
  foreach problem [lrange $problems 0 9] {
    puts "FAIL $name: $problem"
  }
  if {[llength $problems] > 10} {
    puts "FAIL $name: [expr {[llength $problems] - 10}] more"
  }
}

proc um {value} {
  return [expr {double($value) / $::units_per_micron}]
}

proc box_um {box} {
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

set core [$block getCoreArea]
lassign [box_um $core] core_x0 core_y0 core_x1 core_y1
set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    lappend macros $inst
  }
}

# utilization at the floorplan, from the synthesized netlist, and after placement
proc utilization {block} {
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE CORE_TIEHIGH CORE_TIELOW BLOCK}} {
      set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
  }
  return $area
}
set area_file [expr {[info exists ::env(CHECK_AREA)] ? $::env(CHECK_AREA) : "$flow_dir/2_1_floorplan.area"}]
set figures [open $area_file]
lassign [gets $figures] - start_cells - start_macros - start_width start_height - start_flops
close $figures
set start_util [expr {100.0 * ($start_cells + $start_macros) / ($start_width * $start_height)}]
set placed_util [expr {100.0 * [utilization $block] / $core_area}]
puts [format "utilization %.1f%% at the floorplan, %.1f%% placed" $start_util $placed_util]
set problems {}
if {abs($start_util - $::env(CORE_UTILIZATION)) > 1.0} {
  lappend problems [format "%.1f%% at the floorplan against %s%%" $start_util $::env(CORE_UTILIZATION)]
}

# the starting figure must count every flop at its scan twin's area
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
if {$start_flops eq "" || $start_flops != $scan_flops} {
  lappend problems "the floorplan counted [expr {$start_flops eq {} ? 0 : $start_flops}] flops as scan flops, the placed design has $scan_flops"
}
verdict utilization $problems

# no rows within a macro's halo, and soft blockages over the channels between facing macros
set halo $::env(MACRO_HALO)
set channel $::env(MACRO_CHANNEL)
set problems {}
foreach inst $macros {
  lassign [box_um [$inst getBBox]] x0 y0 x1 y1
  foreach row [$block getRows] {
    lassign [box_um [$row getBBox]] rx0 ry0 rx1 ry1
    if {$rx0 < $x1 + $halo - 0.01 && $rx1 > $x0 - $halo + 0.01 && $ry0 < $y1 + $halo - 0.01 && $ry1 > $y0 - $halo + 0.01} {
      lappend problems "row [$row getName] inside the halo of [$inst getName]"
    }
  }
}
verdict halos $problems

set soft {}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    lappend soft [box_um [$blockage getBBox]]
  }
}
set problems {}
set channels 0
foreach first $macros {
  foreach second $macros {
    if {[string compare [$first getName] [$second getName]] >= 0} {
      continue
    }
    lassign [box_um [$first getBBox]] ax0 ay0 ax1 ay1
    lassign [box_um [$second getBBox]] bx0 by0 bx1 by1
    set gap_x [expr {max($bx0 - $ax1, $ax0 - $bx1)}]
    set gap_y [expr {max($by0 - $ay1, $ay0 - $by1)}]
    if {$gap_x < 2 * $channel && $gap_y < 0} {
      set box [list [expr {min($ax1, $bx1)}] [expr {max($ay0, $by0)}] [expr {max($ax0, $bx0)}] [expr {min($ay1, $by1)}]]
      set gap $gap_x
    } elseif {$gap_y < 2 * $channel && $gap_x < 0} {
      set box [list [expr {max($ax0, $bx0)}] [expr {min($ay1, $by1)}] [expr {min($ax1, $bx1)}] [expr {max($ay0, $by0)}]]
      set gap $gap_y
    } else {
      continue
    }
    incr channels
    if {$gap < $channel - 0.01} {
      lappend problems [format "%.1f um between %s and %s" $gap [$first getName] [$second getName]]
    }
    # pins that face each other share a wider channel
    set lower [expr {$ay0 < $by0 ? $first : $second}]
    set upper [expr {$ay0 < $by0 ? $second : $first}]
    if {$gap_x < 0 && [$lower getOrient] eq "MX" && [$upper getOrient] eq "R0" && $gap < $::env(MACRO_PIN_CHANNEL) - 0.01} {
      lappend problems [format "%.1f um of pin channel between %s and %s" $gap [$lower getName] [$upper getName]]
    }
    lassign $box cx0 cy0 cx1 cy1
    set covered 0.0
    foreach blockage $soft {
      lassign $blockage sx0 sy0 sx1 sy1
      set width [expr {min($cx1, $sx1) - max($cx0, $sx0)}]
      set height [expr {min($cy1, $sy1) - max($cy0, $sy0)}]
      if {$width > 0 && $height > 0} {
        set covered [expr {$covered + $width * $height}]
      }
    }
    if {$covered < 0.9 * ($cx1 - $cx0) * ($cy1 - $cy0)} {
      lappend problems "no soft blockage over the channel between [$first getName] and [$second getName]"
    }
  }
}
puts "$channels channels between macros"
verdict channels $problems

# Pins face the logic. An SRAM's pins lie along its bottom edge, so R0 faces them south and
# MX north. Macros on the south edge are mirrored and those on the north edge are not, and no
# pin edge faces the core edge or the back of another macro within two channels.
set problems {}
foreach inst $macros {
  set orient [$inst getOrient]
  lassign [box_um [$inst getBBox]] x0 y0 x1 y1
  if {$orient ni {R0 MX}} {
    lappend problems "[$inst getName] is $orient"
    continue
  }
  if {$y0 - $core_y0 < $halo && $orient ne "MX"} {
    lappend problems "[$inst getName] on the south edge is $orient, not MX"
  }
  if {$core_y1 - $y1 < $halo && $orient ne "R0"} {
    lappend problems "[$inst getName] on the north edge is $orient, not R0"
  }
  set facing_south [expr {$orient eq "R0"}]
  if {$facing_south && $y0 - $core_y0 < 2 * $channel} {
    lappend problems "[$inst getName] faces its pins into the south core edge"
  }
  if {!$facing_south && $core_y1 - $y1 < 2 * $channel} {
    lappend problems "[$inst getName] faces its pins into the north core edge"
  }
  foreach other $macros {
    if {$other eq $inst} {
      continue
    }
    lassign [box_um [$other getBBox]] ox0 oy0 ox1 oy1
    if {min($x1, $ox1) - max($x0, $ox0) <= 0} {
      continue
    }
    set other_south [expr {[$other getOrient] eq "R0"}]
    if {$facing_south && $oy1 <= $y0 && $y0 - $oy1 < 2 * $channel && $other_south} {
      lappend problems "[$inst getName] faces its pins into the back of [$other getName]"
    }
    if {!$facing_south && $oy0 >= $y1 && $oy0 - $y1 < 2 * $channel && !$other_south} {
      lappend problems "[$inst getName] faces its pins into the back of [$other getName]"
    }
  }
}
verdict orientation $problems

# pads on their sides, and clk beside the south-west corner
set die [$block getDieArea]
lassign [box_um $die] die_x0 die_y0 die_x1 die_y1
set problems {}
set south_pads {}
foreach inst [$block getInsts] {
  if {![regexp {^u_pad_(.*)$} [$inst getName] -> pin]} {
    continue
  }
  lassign [box_um [$inst getBBox]] x0 y0 x1 y1
  set distances [list [expr {$x0 - $die_x0}] W [expr {$die_y1 - $y1}] N [expr {$die_x1 - $x1}] E [expr {$y0 - $die_y0}] S]
  set side [lindex [lsort -real -stride 2 -index 0 $distances] 1]
  switch -regexp $pin {
    {^h_} {set expected W}
    {^a_} {set expected N}
    {^b_} {set expected E}
    {^(io)?v(dd|ss)_w$} {set expected W}
    {^(io)?v(dd|ss)_n$} {set expected N}
    {^(io)?v(dd|ss)_e$} {set expected E}
    default {set expected S}
  }
  if {$side ne $expected} {
    lappend problems "$pin on the $side side, not $expected"
  }
  if {$side eq "S"} {
    lappend south_pads [list $pin $x0]
  }
}
if {[lindex [lsort -real -index 1 $south_pads] 0 0] ne "clk"} {
  lappend problems "clk is not the pad beside the south-west corner"
}
verdict pin_sides $problems

# routing layers of the flow's settings and of the grid
set problems {}
if {$::env(SIGNAL_MAX_LAYER) ne "Metal5"} {
  lappend problems "signals reach $::env(SIGNAL_MAX_LAYER)"
}
if {$::env(SIGNAL_MIN_LAYER) ni {Metal1 Metal2}} {
  lappend problems "signals start on $::env(SIGNAL_MIN_LAYER)"
}
if {$::env(GRID_LAYERS) ne "TopMetal1 TopMetal2"} {
  lappend problems "grid on $::env(GRID_LAYERS)"
}
foreach name {VDD VSS} {
  set layers {}
  foreach wire [[$block findNet $name] getSWires] {
    foreach shape [$wire getWires] {
      if {![$shape isVia]} {
        dict incr layers [[$shape getTechLayer] getName]
      }
    }
  }
  foreach layer [dict keys $layers] {
    if {$layer ni {Metal1 Metal5 TopMetal1 TopMetal2}} {
      lappend problems "$name has straps on $layer"
    }
  }
  foreach layer {Metal1 Metal5 TopMetal1 TopMetal2} {
    if {![dict exists $layers $layer]} {
      lappend problems "$name has nothing on $layer"
    }
  }
}
set top_signal [[[ord::get_db] getTech] findLayer $::env(SIGNAL_MAX_LAYER)]
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    foreach layer [$wire getLayers] {
      if {[$layer getRoutingLevel] > [$top_signal getRoutingLevel]} {
        lappend problems "[$net getName] routed on [$layer getName]"
      }
    }
  }
}
verdict routing_layers $problems

# chains: sixteen, four a group, balanced, stitched as written, each flop on its group clock
set problems {}
set chain_file [open $flow_dir/3_2_stitch.chains]
set chain -1
while {[gets $chain_file line] >= 0} {
  if {[regexp {^chain (\d+) group (\d+) length (\d+) scan_in (\S+) scan_out (\S+)$} $line -> chain group length pin buffer]} {
    set chain_group($chain) $group
    set chain_in($chain) $pin
    set chain_out($chain) $buffer
    set chain_flops($chain) {}
  } elseif {[regexp {^  (\S+)$} $line -> flop] && $chain >= 0} {
    lappend chain_flops($chain) $flop
  } else {
    lappend problems "unread line in the chain file: $line"
  }
}
close $chain_file
set group_net(0) {}
for {set group 0} {$group < 4} {incr group} {
  set group_net($group) [[[$block findInst u_core.u_clock_groups.u_mux$group.u_mux] findITerm X] getNet]
}
set spi_net [[[$block findInst u_core.u_spi_clock_mux.u_mux] findITerm X] getNet]
# the clock net behind a flop's clock gate or inverter, and whether the flop takes the falling edge
proc clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  set driver [[$net getFirstOutput] getInst]
  if {[$driver findITerm GCLK] ne "NULL"} {
    return [list [[$driver findITerm CLK] getNet] 0]
  }
  if {[string match sg13g2_inv_* [[$driver getMaster] getName]]} {
    return [list [[$driver findITerm A] getNet] 1]
  }
  return [list $net 0]
}
set lengths {}
set seen 0
for {set chain 0} {$chain < 16} {incr chain} {
  if {![info exists chain_flops($chain)]} {
    lappend problems "chain $chain missing"
    continue
  }
  set group $chain_group($chain)
  if {$group != $chain / 4} {
    lappend problems "chain $chain in group $group"
  }
  set flops $chain_flops($chain)
  lappend lengths [llength $flops]
  incr seen [llength $flops]
  set previous [[[$block findInst u_pad_$chain_in($chain)] findITerm p2c] getNet]
  set sum_x 0.0
  set sum_y 0.0
  set rising_seen 0
  foreach name $flops {
    set flop [$block findInst $name]
    if {$flop eq "NULL" || [$flop findITerm SCD] eq "NULL"} {
      lappend problems "chain $chain holds $name, which is no scan flop"
      continue
    }
    if {[[$flop findITerm SCD] getNet] ne $previous} {
      lappend problems "chain $chain is broken before $name"
    }
    lassign [clock_root $flop] root inverted
    if {$root ne $group_net($group) && !($group == 0 && $root eq $spi_net)} {
      lappend problems "$name in chain $chain is not on group clock $group"
    }
    if {$inverted && $rising_seen} {
      lappend problems "$name in chain $chain takes the falling edge behind a rising flop"
    }
    if {!$inverted} {
      set rising_seen 1
    }
    set previous [[$flop findITerm Q] getNet]
    lassign [box_um [$flop getBBox]] x0 y0
    set sum_x [expr {$sum_x + $x0}]
    set sum_y [expr {$sum_y + $y0}]
  }
  if {[[[$block findInst $chain_out($chain)] findITerm A] getNet] ne $previous} {
    lappend problems "chain $chain does not end in $chain_out($chain)"
  }
  if {[regexp {(^|\.)u_(reset_)?sync[a-z0-9_]*\.stage1} [lindex $flops end]]} {
    lappend problems "chain $chain ends on the synchronizer stage [lindex $flops end]"
  }
  lappend centre_x($group) [expr {$sum_x / max(1, [llength $flops])}]
  lappend centre_y($group) [expr {$sum_y / max(1, [llength $flops])}]
}
set scan_flops 0
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] ne "NULL"} {
    incr scan_flops
  }
}
if {$seen != $scan_flops} {
  lappend problems "$seen flops in chains of $scan_flops scan flops"
}
if {[llength $lengths] == 16} {
  set longest [tcl::mathfunc::max {*}$lengths]
  set shortest [tcl::mathfunc::min {*}$lengths]
  set spread [expr {100.0 * ($longest - $shortest) / $shortest}]
  puts [format "chains of %d to %d flops, spread %.2f%%" $shortest $longest $spread]
  if {$spread > $::env(SCAN_BALANCE_PCT)} {
    lappend problems [format "lengths differ by %.2f%%" $spread]
  }
  # groups lie SW, NW, NE and SE of each other
  for {set group 0} {$group < 4} {incr group} {
    set gx($group) [expr {[tcl::mathop::+ {*}$centre_x($group)] / 4.0}]
    set gy($group) [expr {[tcl::mathop::+ {*}$centre_y($group)] / 4.0}]
  }
  if {!($gx(0) < $gx(3) && $gx(1) < $gx(2) && $gy(0) < $gy(1) && $gy(3) < $gy(2))} {
    lappend problems "groups are not in the quadrants SW, NW, NE, SE"
  }
}
verdict chains $problems

# The sign-off configuration lists every chain end under [[timing.offset]], and nothing else.
# The list follows the chain order, so it goes stale whenever the chains are stitched again.
set problems {}
set offsets_file [expr {[info exists ::env(CHECK_OFFSETS)] ? $::env(CHECK_OFFSETS) : "signoff/prospero.toml"}]
set handle [open $offsets_file]
set table ""
set collecting 0
set listed {}
foreach line [split [read $handle] "\n"] {
  if {[regexp {^\[\[?([a-z_.]+)\]} $line -> table]} {
    set collecting 0
    continue
  }
  if {$table ne "timing.offset"} {
    continue
  }
  if {[regexp {^name\s*=} $line]} {
    set collecting 1
  } elseif {[regexp {^[a-z_]+\s*=} $line]} {
    set collecting 0
  }
  if {$collecting} {
    foreach {quoted name} [regexp -all -inline {"([^"]*)"} $line] {
      dict set listed $name 1
    }
  }
}
close $handle
set ends {}
for {set chain 0} {$chain < 16} {incr chain} {
  if {[info exists chain_flops($chain)] && [llength $chain_flops($chain)]} {
    dict set ends [string map {\\ {}} [lindex $chain_flops($chain) 0]] "chain $chain starts"
    dict set ends [string map {\\ {}} [lindex $chain_flops($chain) end]] "chain $chain ends"
  }
}
foreach name [dict keys $listed] {
  if {![dict exists $ends $name]} {
    lappend problems "$offsets_file lists $name under \[\[timing.offset\]\], which ends no chain"
  }
}
dict for {name end} $ends {
  if {![dict exists $listed $name]} {
    lappend problems "$end on $name, which $offsets_file does not list under \[\[timing.offset\]\]"
  }
}
verdict chain_ends $problems

# each SRAM on the group clock of the flop nearest its clock pin
set problems {}
set group_of {}
for {set group 0} {$group < 4} {incr group} {
  dict set group_of $group_net($group) $group
}
foreach macro $macros {
  set clock [[$macro findITerm A_CLK] getNet]
  if {![dict exists $group_of $clock]} {
    lappend problems "[$macro getName] is on no group clock"
    continue
  }
  set pin [[$macro findITerm A_CLK] getBBox]
  set mx [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set my [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set nearest {}
  set best 1e18
  foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] eq "NULL"} {
      continue
    }
    lassign [clock_root $inst] root
    if {![dict exists $group_of $root]} {
      continue
    }
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - $mx) + abs($y - $my)}]
    if {$distance < $best} {
      set best $distance
      set nearest [dict get $group_of $root]
    }
  }
  if {$nearest ne [dict get $group_of $clock]} {
    lappend problems "[$macro getName] is on group clock [dict get $group_of $clock], its nearest flop on $nearest"
  }
}
verdict sram_clocks $problems

if {$failures > 0} {
  puts "$failures checks failed"
  exit 1
}
puts "all checks passed"
