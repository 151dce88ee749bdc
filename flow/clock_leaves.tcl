# Clock leaves on the routed wires. The tree builder balances each gate by its own estimate of the
# gate, its buffer and the leaf wire, which the routed wires move by up to about 0.2 ns either way.
# Against the latest free leaf, a late gate's clock pin moves one level up the tree, a gate gets up
# to two size-1 buffers before its own buffer towards the middle of the aim, and a free leaf more
# than CLOCK_SPREAD_AIM before the latest free one gets one buffer after its driver, where that
# leaves it before the latest free one.
set clock [get_clocks clk]
set block [ord::get_db_block]

# a gate's buffer that drives a long routed leaf wire is size 8
set long_leaves 0
foreach inst [$block getInsts] {
  if {![string match *u_gate_buffer [$inst getName]] || [[$inst getMaster] getName] eq "sg13g2_buf_8"} {
    continue
  }
  set wire [[[$inst findITerm X] getNet] getWire]
  if {$wire ne "NULL" && [ord::dbu_to_microns [$wire getLength]] > $::env(CLOCK_LEAF_LONG_WIRE)} {
    $inst swapMaster [[ord::get_db] findMaster sg13g2_buf_8]
    incr long_leaves
  }
}

# earliest and latest late arrival at the register and SRAM pins of each leaf net
set leaves [dict create]
foreach pin [all_registers -clock_pins] {
  if {[lsearch -exact [get_property $pin clocks] $clock] < 0} {
    continue
  }
  set arrival [get_property $pin arrival_max_rise]
  set net [get_full_name [get_nets -of_objects $pin]]
  if {[dict exists $leaves $net]} {
    lassign [dict get $leaves $net] earliest latest
    dict set leaves $net [list [expr {min($earliest, $arrival)}] [expr {max($latest, $arrival)}]]
  } else {
    dict set leaves $net [list $arrival $arrival]
  }
}

# A gated leaf is driven by the buffer behind a gate, with the pads of earlier rounds between
# them. The walk goes past more pads than a gate can get, so that a gated leaf is never taken for
# a free one.
proc leaf_gate {net} {
  set driver [get_cells -of_objects [get_pins -of_objects [get_nets $net] -filter "direction == output"]]
  set buffer $driver
  for {set depth 0} {$depth < 8} {incr depth} {
    set input [get_pins -of_objects $driver -filter "direction == input"]
    if {[llength $input] != 1} {
      return ""
    }
    set before [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $input] -filter "direction == output"]]
    if {[llength $before] != 1} {
      return ""
    }
    if {[get_property $before ref_name] eq "sg13g2_slgcp_1"} {
      return [list [get_full_name $before] [get_full_name $buffer] $depth]
    }
    set driver $before
  }
  return ""
}

set free_latest 0.0
set latest_net ""
set gated {}
dict for {net span} $leaves {
  set gate [leaf_gate $net]
  if {$gate eq ""} {
    if {[lindex $span 1] > $free_latest} {
      set free_latest [lindex $span 1]
      set latest_net $net
    }
  } else {
    lappend gated [list $net {*}$gate]
  }
}
set earliest_aim [expr {$free_latest - $::env(CLOCK_SPREAD_AIM)}]

# the net one level above a leaf driver's input with room for one more pin: that net itself, else
# the nearest output net of the other buffers on the net above it, which arrive at the same level
proc upper_net {driver_input gate} {
  set upper [get_nets -of_objects $driver_input]
  # The tree's own buffers only. The group clock multiplexers drive the roots of the trees, and a
  # gate pin on a multiplexer's output put 0.67 ns on every leaf of its group.
  set upper_driver [get_cells -of_objects [get_pins -of_objects $upper -filter "direction == output"]]
  if {[llength $upper_driver] != 1 || ![string match sg13g2_buf_* [get_property $upper_driver ref_name]]} {
    return ""
  }
  if {[llength [get_pins -of_objects $upper -filter "direction == input"]] < $::env(CLOCK_MAX_FANOUT)} {
    return [get_full_name $upper]
  }
  set upper_input [get_pins -of_objects $upper_driver -filter "direction == input"]
  if {[llength $upper_input] != 1} {
    return ""
  }
  lassign [[[ord::get_db_block] findInst $gate] getLocation] gate_x gate_y
  set best ""
  set nearest 1e12
  foreach pin [get_pins -of_objects [get_nets -of_objects $upper_input] -filter "direction == input"] {
    set cell [get_cells -of_objects $pin]
    if {![string match sg13g2_buf_* [get_property $cell ref_name]]} {
      continue
    }
    set net [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
    if {[llength [get_pins -of_objects $net -filter "direction == input"]] >= $::env(CLOCK_MAX_FANOUT)} {
      continue
    }
    lassign [[[ord::get_db_block] findInst [get_full_name $cell]] getLocation] x y
    set distance [expr {abs($x - $gate_x) + abs($y - $gate_y)}]
    if {$distance < $nearest} {
      set nearest $distance
      set best [get_full_name $net]
    }
  }
  return $best
}

set pad_delay $::env(CLOCK_GATE_PAD_DELAY)
set middle [expr {$free_latest - $::env(CLOCK_SPREAD_AIM) / 2.0}]
set counts [dict create raised 0 delayed 0]
foreach entry $gated {
  lassign $entry net gate buffer pads_before
  lassign [dict get $leaves $net] earliest latest
  if {$latest > $free_latest + $::env(CLOCK_LATE_TOLERANCE)} {
    # One level up: the gate's clock pin joins the input net of the buffer that drives it, or, where
    # that net has its eight loads, the nearest net of that level with room.
    set driver [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects [get_pins $gate/CLK]] -filter "direction == output"]]
    set driver_input [get_pins -of_objects $driver -filter "direction == input"]
    if {[llength $driver_input] == 1 && [string match sg13g2_buf_* [get_property $driver ref_name]]} {
      set step [expr {[get_property [get_pins -of_objects $driver -filter "direction == output"] arrival_max_rise] \
        - [get_property $driver_input arrival_max_rise]}]
      set target [upper_net $driver_input $gate]
      if {$target ne ""} {
        set gate_inst [$block findInst $gate]
        set iterm [$gate_inst findITerm CLK]
        set old_net [$iterm getNet]
        set kept [$gate_inst isDoNotTouch]
        $gate_inst setDoNotTouch 0
        $iterm disconnect
        $iterm connect [$block findNet $target]
        $gate_inst setDoNotTouch $kept
        lappend ::clock_moved_nets $old_net [$iterm getNet]
        dict incr counts raised
        set earliest [expr {$earliest - $step}]
        set latest [expr {$latest - $step}]
      }
    }
  }

  # pads before the gate's buffer, towards the middle of the aim, while the leaf stays within
  # the latest free one, and at most two over all rounds
  set pads [expr {int(round(($middle - ($earliest + $latest) / 2.0) / $pad_delay))}]
  for {set pad 0} {$pad < min($pads, 2 - $pads_before) && $latest + $pad_delay <= $free_latest} {incr pad} {
    insert_buffer -buffer_cell $::env(CLOCK_GATE_PAD) -load_pins [list $buffer/A] -buffer_name clock_gate_pad -net_name clock_gate_pad
    set latest [expr {$latest + $pad_delay}]
    dict incr counts delayed
  }
}

set padded 0
dict for {net span} $leaves {
  if {[lindex $span 0] < $earliest_aim && [lindex $span 1] + $::env(CLOCK_LEAF_PAD_DELAY) <= $free_latest
      && [leaf_gate $net] eq ""} {
    insert_buffer -buffer_cell $::env(CLOCK_LEAF_BUFFER) -net $net -buffer_name clock_leaf_pad -net_name clock_leaf_pad
    incr padded
  }
}
puts [format "eco %s round $::clock_round: %d gate buffers on long leaf wires sized up; latest free leaf %.3f ns (%s); gates %d one level up, %d pads before their buffers; %d early free leaves buffered" \
  $::env(STAGE_NAME) $long_leaves $free_latest $latest_net [dict get $counts raised] [dict get $counts delayed] $padded]
