source checks/corner_session.tcl

# verdict over both test modes and both corners
if {![info exists ::env(CHECK_CORNER)]} {
  set failed 0
  set summary {}
  foreach mode {shift capture} {
    set ::env(CHECK_MODE) $mode
    set count [expr {$mode eq "capture" ? 6 : 4}]
    dict for {corner figures} [corner_figures [info script] "scan enable" $count] {
      lassign $figures expected timed setup hold transition pulse
      if {$timed != $expected || $setup < 0 || $hold < 0} {
        set failed 1
      }
      if {$timed > 0} {
        lappend summary [format "%s %s %d of %d timed, setup %+.3f, hold %+.3f ns" $mode $corner $timed $expected $setup $hold]
      } else {
        lappend summary [format "%s %s 0 of %d timed" $mode $corner $expected]
      }
      if {$mode eq "capture"} {
        if {$transition < 0 || $pulse < 0} {
          set failed 1
        }
        lappend transitions [format "%s %+.3f ns" $corner $transition]
        lappend pulses [format "%s %.3f ns" $corner $pulse]
      }
    }
  }
  set verdict [expr {$failed ? "FAIL" : "PASS"}]
  puts "$verdict scan enable: [join $summary {; }]; last shift edge to capture edge, setup [join $transitions {, }],\
    least low phase of a group clock before it [join $pulses {, }] (at least 0)"
  exit $failed
}

set mode $::env(CHECK_MODE)
set corner [open_corner "scan enable" constraints/$mode.sdc]

# scan-enable endpoints: every scan flop's and clock gate's SCE, and both latches of each switch
set scan_flops [get_cells -quiet -hierarchical -filter "ref_name =~ sg13g2_sdf*"]
set clock_gates [get_cells -quiet -hierarchical -filter "ref_name == sg13g2_slgcp_1"]
set switch_latches [get_cells -quiet -hierarchical -filter "ref_name == sg13g2_lgcp_1"]
if {[llength $scan_flops] == 0} {
  give_up "no scan flops in $::env(CHECK_DB)"
}
if {[llength $switch_latches] != 6} {
  give_up "[llength $switch_latches] switch latches instead of 6"
}
set kinds [dict create \
  "scan flop SCE" [get_pins -of_objects $scan_flops -filter "name == SCE"] \
  "clock gate SCE" [get_pins -quiet -of_objects $clock_gates -filter "name == SCE"] \
  "switch latch GATE" [get_pins -of_objects $switch_latches -filter "name == GATE"]]

# An endpoint that the pad's buffer tree does not reach is tied off and counts as untimed. The
# tree is followed through buffers, inverters and delay cells, the switches' own inverter included.
set queue [list [get_nets -of_objects [get_pins u_pad_scan_en/p2c]]]
array set seen {}
while {[llength $queue]} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
    set reached([get_full_name $pin]) 1
    set cell [get_cells -of_objects $pin]
    if {![regexp {^sg13g2_(buf|inv|dlygate)[0-9a-z_]+$} [get_property $cell ref_name]]} {
      continue
    }
    set next [get_nets -quiet -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
    if {[llength $next] && ![info exists seen([get_full_name $next])]} {
      set seen([get_full_name $next]) 1
      lappend queue $next
    }
  }
}

set expected 0
set timed 0
set worst_setup 1e9
set worst_hold 1e9
dict for {kind pins} $kinds {
  set kind_setup 1e9
  set kind_hold 1e9
  set kind_untimed 0
  foreach pin $pins {
    incr expected
    set name [get_full_name $pin]
    set setup [get_property $pin slack_max]
    set hold [get_property $pin slack_min]
    if {![info exists reached($name)] || ![string is double -strict $setup] || ![string is double -strict $hold]
        || abs($setup) > 1e6 || abs($hold) > 1e6} {
      incr kind_untimed
      if {$kind_untimed <= 3} {
        puts "  untimed $name"
      }
      continue
    }
    incr timed
    if {$setup < $kind_setup} {
      set kind_setup $setup
      set setup_pin($kind) $name
    }
    if {$hold < $kind_hold} {
      set kind_hold $hold
      set hold_pin($kind) $name
    }
  }
  if {$kind_setup < 1e9} {
    puts [format "scan enable %s %s: %d pins, %d untimed, setup %+.3f ns at %s, hold %+.3f ns at %s" \
      $mode $corner [llength $pins] $kind_untimed $kind_setup $setup_pin($kind) $kind_hold $hold_pin($kind)]
  } else {
    puts [format "scan enable %s %s: %d pins, %d untimed" $mode $corner [llength $pins] $kind_untimed]
  }
  set worst_setup [expr {min($worst_setup, $kind_setup)}]
  set worst_hold [expr {min($worst_hold, $kind_hold)}]
}
if {$timed == 0} {
  set worst_setup 0
  set worst_hold 0
}
set figures [format "%d %d %.6f %.6f" $expected $timed $worst_setup $worst_hold]

# least low phase of a group clock between the last shift pulse and the capture pulse
proc least_low_phase {pins} {
  set period [expr {[[lindex [get_clocks scan_clk] 0] period] * 1e9}]
  set least 1e9
  foreach pin $pins {
    set fall [get_property $pin arrival_max_fall]
    set rise [get_property $pin arrival_min_rise]
    if {![string is double -strict $fall] || ![string is double -strict $rise] || abs($fall) > 1e6 || abs($rise) > 1e6} {
      continue
    }
    set low [expr {$period + $rise - $fall}]
    if {$low < $least} {
      set least $low
      set at [get_full_name $pin]
    }
  }
  if {$least == 1e9} {
    give_up "no clock arrivals at the register clock pins"
  }
  return [list $least $at]
}

# last shift edge into the capture edge
# A second clock passes each switch's delayed branch alone, as the last shift edge reaches the
# groups, and scan_clk passes the undelayed one, so paths from the first to the second are the
# paths into the capture edge. Hold pairs edges of one period, in which every group takes the same
# kind of edge, so it is left to the two modes.
if {$mode eq "capture"} {
  set shift_branch [get_pins -of_objects [get_cells -hierarchical *u_shift_gate] -filter "direction == output"]
  set capture_branch [get_pins -of_objects [get_cells -hierarchical *u_capture_gate] -filter "direction == output"]
  unset_case_analysis $shift_branch
  # the second clock takes the tester's period and high phase from scan_clk
  set tester [lindex [get_clocks scan_clk] 0]
  set edges [lmap time [$tester waveform] {expr {$time * 1e9}}]
  create_clock -name scan_clk_shift -period [expr {[$tester period] * 1e9}] -waveform $edges -add [get_ports scan_clk]
  set_clock_uncertainty -setup 0.23 [get_clocks scan_clk_shift]
  set_clock_uncertainty -hold 0.05 [get_clocks scan_clk_shift]
  set_propagated_clock [get_clocks scan_clk_shift]
  set_sense -stop_propagation -clocks [get_clocks scan_clk_shift] $capture_branch
  set_sense -stop_propagation -clocks [get_clocks scan_clk] $shift_branch
  set_false_path -from [get_clocks scan_clk]
  set_false_path -to [get_clocks scan_clk_shift]
  set_false_path -hold -from [get_clocks scan_clk_shift]

  # the tester's strobe after the last shift edge belongs to the shift cycle
  set_false_path -to [all_outputs]

  set ends [find_timing_paths -path_delay max -from [get_clocks scan_clk_shift] -group_path_count 1 -sort_by_slack]
  if {[llength $ends] == 0} {
    give_up "no path from the last shift edge into the capture edge"
  }
  set end [lindex $ends 0]
  set transition [get_property $end slack]
  set delayed [get_property [get_pins u_core.u_clock_groups.u_switch3.u_merge/A] arrival_max_rise]
  set undelayed [get_property [get_pins u_core.u_clock_groups.u_switch3.u_merge/B] arrival_max_rise]
  puts [format "scan enable capture %s: last shift edge to capture edge, setup %+.3f ns from %s to %s, group 3 %.3f ns behind the pad's copy" \
    $corner $transition [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]] \
    [expr {$delayed - $undelayed}]]

  # The delayed copy must fall before the undelayed one rises, or the merge joins the last shift
  # pulse to the capture pulse and the group loses its capture edge. The late fall and the early
  # rise carry the derates with no credit for the path that they share.
  set clock_pins [concat [all_registers -clock_pins] [get_pins -quiet -of_objects $clock_gates -filter "name == CLK"]]
  set pulse [least_low_phase $clock_pins]
  set_timing_derate -early 1.0 -cell_delay
  set_timing_derate -late 1.0 -cell_delay
  set_timing_derate -early 1.0 -net_delay
  set_timing_derate -late 1.0 -net_delay
  set nominal [least_low_phase $clock_pins]
  puts [format "scan enable capture %s: least low phase before the capture edge %.3f ns at %s, %.3f ns without derates at %s" \
    $corner {*}$pulse {*}$nominal]
  append figures [format " %.6f %.6f" $transition [lindex $pulse 0]]
}

puts "FIGURE $corner $figures"
