source flow/setup.tcl
read_constraints

set block [ord::get_db_block]

proc driven_net {inst_name pin} {
  set inst [[ord::get_db_block] findInst $inst_name]
  if {$inst eq "NULL"} {
    error "no instance $inst_name"
  }
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "$inst_name/$pin drives no net"
  }
  return $net
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

# an SRAM belongs where its clock pin lies, which on the wide ones is far from the middle
proc pin_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

proc is_flop {inst} {
  return [expr {[$inst findITerm SCD] ne "NULL"}]
}

# Flops behind an inverter on a clock take the falling edge. Each goes to the front of its chain,
# where it passes its bit to the rising flops half a period later and never races them.
set falling {}
proc inverted_flops {inverter} {
  global falling
  set flops {}
  foreach sink [[[$inverter findITerm Y] getNet] getITerms] {
    if {![$sink isInputSignal]} {
      continue
    }
    if {![is_flop [$sink getInst]]} {
      error "[$inverter getName] inverts a clock to [[$sink getInst] getName], which is no scan flop"
    }
    lappend flops [$sink getInst]
    dict set falling [$sink getInst] 1
  }
  return $flops
}

# group clocks and the SPI clock, by the cells that drive them
for {set group 0} {$group < 4} {incr group} {
  set group_net($group) [driven_net u_core.u_clock_groups.u_mux$group.u_mux X]
}
set spi_net [driven_net u_core.u_spi_clock_mux.u_mux X]

# The sinks of group clock 0 are gathered into units: a flop, an SRAM, or a clock gate with the
# flops behind it, which must share its group. A unit weighs as many flops as it holds.
set units {}
foreach iterm [$group_net(0) getITerms] {
  if {[$iterm isOutputSignal]} {
    continue
  }
  set inst [$iterm getInst]
  set master [$inst getMaster]
  if {[is_flop $inst]} {
    lappend units [list $iterm [list $inst] {*}[centre $inst]]
  } elseif {[$master getType] eq "BLOCK"} {
    lappend units [list $iterm {} {*}[pin_centre $iterm]]
  } elseif {[$inst findITerm GCLK] ne "NULL"} {
    set flops {}
    set sum_x 0.0
    set sum_y 0.0
    set gated [[$inst findITerm GCLK] getNet]
    if {$gated ne "NULL"} {
      foreach sink [$gated getITerms] {
        set flop [$sink getInst]
        if {[$sink isInputSignal] && [is_flop $flop]} {
          lappend flops $flop
          lassign [centre $flop] x y
          set sum_x [expr {$sum_x + $x}]
          set sum_y [expr {$sum_y + $y}]
        } elseif {[$sink isInputSignal]} {
          error "[$inst getName] gates a clock to [$flop getName], which is no scan flop"
        }
      }
    }
    if {[llength $flops] > 0} {
      lappend units [list $iterm $flops [expr {$sum_x / [llength $flops]}] [expr {$sum_y / [llength $flops]}]]
    } else {
      lappend units [list $iterm {} {*}[centre $inst]]
    }
  } elseif {[string match sg13g2_inv_* [$master getName]]} {
    set flops [inverted_flops $inst]
    lappend units [list $iterm $flops {*}[centre [lindex $flops 0]]]
  } else {
    error "group clock 0 reaches [$inst getName] ([$master getName]), which is neither flop, gate, inverter nor SRAM"
  }
}

# flops of the SPI domain take the undelayed scan clock in test, as group 0 does
set spi_flops {}
foreach iterm [$spi_net getITerms] {
  set inst [$iterm getInst]
  if {[$iterm isInputSignal] && [is_flop $inst]} {
    lappend spi_flops $inst
  } elseif {[$iterm isInputSignal] && [string match sg13g2_inv_* [[$inst getMaster] getName]]} {
    lappend spi_flops {*}[inverted_flops $inst]
  } elseif {[$iterm isInputSignal]} {
    error "SPI clock reaches [$inst getName], which is no scan flop"
  }
}

# every scan flop belongs to a unit or to the SPI domain
set counted [llength $spi_flops]
foreach unit $units {
  incr counted [llength [lindex $unit 1]]
}
set total 0
foreach inst [$block getInsts] {
  if {[is_flop $inst]} {
    incr total
  }
}
if {$counted != $total} {
  error "$total scan flops, but only $counted on group clock 0 or the SPI clock"
}

# Quadrants split at weighted medians rather than at the core's centre lines, so that the four
# groups hold equal numbers of flops and the sixteen chains come out within a few flops.
proc weight {unit} {
  return [llength [lindex $unit 1]]
}
proc split_units {units index target} {
  set sorted [lsort -real -index $index $units]
  set low {}
  set high {}
  set sum 0
  set border {}
  foreach unit $sorted {
    if {[llength $high] == 0 && $sum + [weight $unit] / 2.0 < $target} {
      lappend low $unit
      incr sum [weight $unit]
      set border [lindex $unit $index]
    } else {
      lappend high $unit
    }
  }
  return [list $low $high $border]
}
set spi_count [llength $spi_flops]
set share [expr {$total / 4.0}]
lassign [split_units $units 2 [expr {2 * $share - $spi_count}]] west east x_split
lassign [split_units $west 3 [expr {$share - $spi_count}]] south_west north_west y_split_west
lassign [split_units $east 3 $share] south_east north_east y_split_east
set quadrant(0) $south_west
set quadrant(1) $north_west
set quadrant(2) $north_east
set quadrant(3) $south_east
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
puts [format "quadrants split at x %.1f um, west at y %.1f um, east at y %.1f um" \
  [expr {$x_split / $dbu}] [expr {$y_split_west / $dbu}] [expr {$y_split_east / $dbu}]]

# A gated bank moves as a whole, so a median can miss by half a bank. Single flops then pass
# from the fullest group to the emptiest one, those nearest the emptiest group's middle first,
# until the groups are within one percent.
proc group_size {group} {
  global quadrant spi_count
  set size [expr {$group == 0 ? $spi_count : 0}]
  foreach unit $quadrant($group) {
    incr size [weight $unit]
  }
  return $size
}
while {1} {
  set sizes {}
  for {set group 0} {$group < 4} {incr group} {
    lappend sizes [list $group [group_size $group]]
  }
  set sizes [lsort -integer -index 1 $sizes]
  lassign [lindex $sizes 0] emptiest smallest
  lassign [lindex $sizes end] fullest largest
  if {$largest - $smallest <= max(1, int(0.01 * $share))} {
    break
  }
  set sum_x 0.0
  set sum_y 0.0
  foreach unit $quadrant($emptiest) {
    set sum_x [expr {$sum_x + [lindex $unit 2]}]
    set sum_y [expr {$sum_y + [lindex $unit 3]}]
  }
  set middle_x [expr {$sum_x / max(1, [llength $quadrant($emptiest)])}]
  set middle_y [expr {$sum_y / max(1, [llength $quadrant($emptiest)])}]
  set nearest -1
  set best 1e18
  set index 0
  foreach unit $quadrant($fullest) {
    if {[weight $unit] == 1} {
      set distance [expr {abs([lindex $unit 2] - $middle_x) + abs([lindex $unit 3] - $middle_y)}]
      if {$distance < $best} {
        set best $distance
        set nearest $index
      }
    }
    incr index
  }
  if {$nearest < 0} {
    break
  }
  lappend quadrant($emptiest) [lindex $quadrant($fullest) $nearest]
  set quadrant($fullest) [lreplace $quadrant($fullest) $nearest $nearest]
}
puts "group sizes: [group_size 0] [group_size 1] [group_size 2] [group_size 3]"

# kept cells take their new connections and are kept again at the end
set held {}
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
    lappend held $inst
  }
}

# clock pins of groups 1 to 3 move to their own group clock
for {set group 1} {$group < 4} {incr group} {
  foreach unit $quadrant($group) {
    set iterm [lindex $unit 0]
    $iterm disconnect
    $iterm connect $group_net($group)
  }
}

# Chains: four in each group, cut into bands across the side that holds the group's scan pins,
# each band stitched in a serpentine from the pin side. The scan-in comes from the receive pad's
# core-side net and the scan-out goes into the chain's buffer before the transmit pad multiplexer.
set scan_in_pins(0) {h_rxd0 h_rxd1 h_rxd2 h_rxd3}
set scan_in_pins(1) {h_rxd4 h_rxd5 h_rxd6 h_rxd7}
set scan_in_pins(2) {a_rxd4 a_rxd5 a_rxd6 a_rxd7}
set scan_in_pins(3) {b_rxd4 b_rxd5 b_rxd6 b_rxd7}
# per group: the axis along which bands are cut (1 x, 2 y), the order of the bands, which follows
# the pins along their side, and the direction of the first lane, away from the pins
set band_plan(0) {2 increasing increasing}
set band_plan(1) {2 increasing increasing}
set band_plan(2) {1 increasing decreasing}
set band_plan(3) {2 decreasing decreasing}
set lane_pitch [ord::microns_to_dbu 20.0]

# functional port registers: the registers at either end of a path that func.sdc times from a
# clocked input or to an output; the asynchronous inputs rst_n and spi_cs_n have no clock
set port_registers {}
foreach path [find_timing_paths -from [all_inputs] -path_delay max -group_path_count 100000 \
    -endpoint_path_count 1 -unique_paths_to_endpoint] {
  if {[get_property $path startpoint_clock] ne ""} {
    dict set port_registers [[sta::sta_to_db_inst [get_cells -of_objects [get_property $path endpoint]]] getName] 1
  }
}
foreach path [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 100000 \
    -endpoint_path_count 1 -unique_paths_to_endpoint] {
  dict set port_registers [[sta::sta_to_db_inst [get_cells -of_objects [get_property $path startpoint]]] getName] 1
}
if {[dict size $port_registers] == 0} {
  error "func.sdc times no path between a port and a register"
}
puts "functional port registers: [dict size $port_registers]"

# The chain ends are the registers on the shift-mode port paths, and the sign-off configuration
# lists each of them as clocked apart for the stagger, which takes it out of the port skew check
# in every mode. No chain therefore starts or ends on a functional port register, nor on a
# synchronizer's first stage. A chain also ends on a flop with a reset, because with rst_n low in
# test mode every scan-out pin must read 0, and a flop whose RESET_B is tied high would show its
# data there.
proc is_first_stage {inst} {
  return [regexp {(^|\.)u_(reset_)?sync[a-z0-9_]*\.stage1} [$inst getName]]
}
proc is_port_register {inst} {
  return [dict exists $::port_registers [$inst getName]]
}
proc may_start_chain {inst} {
  return [expr {![is_first_stage $inst] && ![is_port_register $inst]}]
}
proc may_end_chain {inst} {
  if {![may_start_chain $inst]} {
    return 0
  }
  set reset [$inst findITerm RESET_B]
  if {$reset eq "NULL" || [$reset getNet] eq "NULL"} {
    return 0
  }
  # back through the buffers and inverters that repair put on the reset net, to the cell that makes it
  set net [$reset getNet]
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return 1
    }
    set master [[[$driver getInst] getMaster] getName]
    if {![regexp {^sg13g2_(buf|inv)_} $master]} {
      return [expr {![regexp {^sg13g2_tie(hi|lo)} $master]}]
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

proc is_gated {inst} {
  set driver [[[$inst findITerm CLK] getNet] getFirstOutput]
  return [expr {$driver ne "NULL" && [[[$driver getInst] getMaster] getName] eq "sg13g2_slgcp_1"}]
}

set chain_file [open $flow_dir/3_2_stitch.chains w]
set lengths {}
for {set group 0} {$group < 4} {incr group} {
  set members {}
  # the flops of one gate share its leaf, so they take the gate's centre and follow each other
  foreach unit $quadrant($group) {
    set gated [expr {[[[lindex $unit 0] getInst] findITerm GCLK] ne "NULL"}]
    foreach flop [lindex $unit 1] {
      if {$gated} {
        lappend members [list $flop [lindex $unit 2] [lindex $unit 3]]
      } else {
        lappend members [list $flop {*}[centre $flop]]
      }
    }
  }
  if {$group == 0} {
    foreach flop $spi_flops {
      lappend members [list $flop {*}[centre $flop]]
    }
  }
  lassign $band_plan($group) axis order start
  set across [expr {3 - $axis}]
  set members [lsort -real -$order -index $axis $members]
  set count [llength $members]
  for {set band 0} {$band < 4} {incr band} {
    set chain [expr {4 * $group + $band}]
    set first [expr {$count * $band / 4}]
    set last [expr {$count * ($band + 1) / 4 - 1}]
    set band_members [lrange $members $first $last]

    # serpentine in lanes along the band, starting from the pin side
    set base [lindex [lsort -real -index $axis $band_members] 0 $axis]
    set ordered {}
    array unset lanes
    foreach member $band_members {
      set lane [expr {int(([lindex $member $axis] - $base) / $lane_pitch)}]
      lappend lanes($lane) $member
    }
    foreach lane [lsort -integer [array names lanes]] {
      set direction $start
      if {$lane % 2} {
        set direction [expr {$start eq "increasing" ? "decreasing" : "increasing"}]
      }
      foreach member [lsort -real -$direction -index $across $lanes($lane)] {
        lappend ordered [lindex $member 0]
      }
    }
    set rising {}
    set front {}
    foreach flop $ordered {
      if {[dict exists $falling $flop]} {
        lappend front $flop
      } else {
        lappend rising $flop
      }
    }
    set ordered [concat $front $rising]

    # first flop, from the falling-edge front where there is one, since that must lead
    set candidates [expr {[llength $front] ? [llength $front] : [llength $ordered] - 1}]
    set index 0
    while {$index < $candidates - 1 && ![may_start_chain [lindex $ordered $index]]} {
      incr index
    }
    set ordered [concat [list [lindex $ordered $index]] [lreplace $ordered $index $index]]
    set head [lindex $ordered 0]
    if {![may_start_chain $head]} {
      if {![dict exists $falling $head] || [is_first_stage $head]} {
        error "chain $chain starts on a synchronizer's first stage or a functional port register"
      }
      puts "chain $chain starts on [$head getName], a functional port register on the falling edge, which must lead"
    }

    # Last flop: of the last 32 in the band, the one on a free clock with the fewest loads on its
    # output. The path from the chain end through its scan-out buffer to the pin sets shift setup,
    # a register behind a clock gate takes its clock about 0.4 ns later at the slow corner, and a
    # chain end with six loads took 0.8 ns from clock to output.
    set index -1
    set fewest 1000000
    for {set candidate [expr {[llength $ordered] - 1}]} {$candidate > 1 && $candidate >= [llength $ordered] - 32} {incr candidate -1} {
      set flop [lindex $ordered $candidate]
      if {![may_end_chain $flop] || [is_gated $flop]} {
        continue
      }
      set loads [llength [[[$flop findITerm Q] getNet] getITerms]]
      if {$loads < $fewest} {
        set fewest $loads
        set index $candidate
      }
    }
    if {$index < 0} {
      set index [expr {[llength $ordered] - 1}]
      while {$index > 1 && ![may_end_chain [lindex $ordered $index]]} {
        incr index -1
      }
    }
    set ordered [concat [lreplace $ordered $index $index] [list [lindex $ordered $index]]]
    if {![may_end_chain [lindex $ordered end]]} {
      error "chain $chain ends on a synchronizer's first stage, a functional port register or a flop without a reset"
    }

    # stitch
    set pin [lindex $scan_in_pins($group) $band]
    set previous [driven_net u_pad_$pin p2c]
    foreach flop $ordered {
      set scan_data [$flop findITerm SCD]
      $scan_data disconnect
      $scan_data connect $previous
      set previous [[$flop findITerm Q] getNet]
    }
    set scan_out [[$block findInst u_core.u_scan_out$chain] findITerm A]
    $scan_out disconnect
    $scan_out connect $previous

    lappend lengths [llength $ordered]
    puts $chain_file "chain $chain group $group length [llength $ordered] scan_in $pin scan_out u_core.u_scan_out$chain"
    foreach flop $ordered {
      puts $chain_file "  [$flop getName]"
    }
  }
}
close $chain_file

set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
set spread [expr {100.0 * ($longest - $shortest) / $shortest}]
puts [format "scan chains: %d flops in 16 chains of %d to %d, spread %.2f%%" $total $shortest $longest $spread]
if {$spread > $::env(SCAN_BALANCE_PCT)} {
  error "scan chains differ by [format %.2f $spread]%"
}

foreach inst $held {
  $inst setDoNotTouch 1
}

write_verilog $flow_dir/3_2_stitch.v
save_stage 3_2_stitch
