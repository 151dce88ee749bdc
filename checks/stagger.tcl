set separation_limit 1.0
source checks/corner_session.tcl

# verdict over both corners
if {![info exists ::env(CHECK_CORNER)]} {
  set failed 0
  set summary {}
  dict for {corner figures} [corner_figures [info script] stagger 3] {
    foreach separation $figures {
      if {$separation < $separation_limit} {
        set failed 1
      }
    }
    lappend summary [format "%s %.3f, %.3f, %.3f ns" $corner {*}$figures]
  }
  set verdict [expr {$failed ? "FAIL" : "PASS"}]
  puts "$verdict stagger: separations [join $summary {; }] (limit $separation_limit ns)"
  exit $failed
}

set corner [open_corner stagger constraints/shift.sdc]

# group members: register and SRAM clock pins behind each selector, through buffers and gates
foreach pin [all_registers -clock_pins] {
  set register_clock([get_full_name $pin]) 1
}
proc group_sinks {group} {
  global register_clock falling
  set sinks {}
  set queue [list [list [get_nets -of_objects [get_pins u_core.u_clock_groups.u_mux$group.u_mux/X]] 0]]
  # the SPI flops shift in chain 0 on the undelayed scan clock, so they count with group 0
  if {$group == 0} {
    lappend queue [list [get_nets -of_objects [get_pins u_core.u_spi_clock_mux.u_mux/X]] 0]
  }
  set falling($group) 0
  array set seen {}
  while {[llength $queue]} {
    lassign [lindex $queue 0] net inverted
    set queue [lrange $queue 1 end]
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set cell [get_cells -of_objects $pin]
      set gate [get_pins -quiet -of_objects $cell -filter "name == GCLK"]
      if {[info exists register_clock([get_full_name $pin])] && [llength $gate] == 0} {
        # flops behind an inverter take the falling edge, half a period away from every window
        if {$inverted} {
          incr falling($group)
        } else {
          lappend sinks $pin
        }
        continue
      }
      set flip [string match sg13g2_inv_* [get_property $cell ref_name]]
      foreach output [get_pins -quiet -of_objects $cell -filter "direction == output"] {
        set next [get_nets -quiet -of_objects $output]
        if {[llength $next] && ![info exists seen([get_full_name $next])]} {
          set seen([get_full_name $next]) 1
          lappend queue [list $next [expr {$inverted ^ $flip}]]
        }
      }
    }
  }
  return $sinks
}

# windows, derates included
for {set group 0} {$group < 4} {incr group} {
  set sinks [group_sinks $group]
  if {[llength $sinks] == 0} {
    give_up "group $group has no clock pins"
  }
  set earliest 1e9
  set latest -1e9
  foreach pin $sinks {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $late] || ![string is double -strict $early] || abs($late) > 1e6} {
      give_up "no scan clock arrival at [get_full_name $pin]"
    }
    if {$early < $earliest} {
      set earliest $early
      set first($group) [get_full_name $pin]
    }
    if {$late > $latest} {
      set latest $late
      set last($group) [get_full_name $pin]
    }
  }
  set window($group) [list $earliest $latest]
  puts [format "stagger %s group %d: %d clock pins, %.3f to %.3f ns (%d on the falling edge left out)" \
    $corner $group [llength $sinks] $earliest $latest $falling($group)]
  puts "  earliest $first($group)"
  puts "  latest   $last($group)"
}

# Groups k and k+1 share the pad, the trunk and the first k stagger steps. The late and early
# derates on that shared part are one path, so its difference is given back to the separation.
set separations {}
for {set group 0} {$group < 3} {incr group} {
  set step [expr {$group + 1}]
  set entry [lindex [get_cells -quiet -hierarchical "u_core.u_clock_groups.u_delay$step.g_stage*0*.u_delay"] 0]
  if {$entry eq ""} {
    give_up "no stagger step u_delay$step"
  }
  set shared [get_pins -of_objects [get_nets -of_objects [get_pins -of_objects $entry -filter "name == A"]] -filter "direction == output"]
  set common [expr {[get_property $shared arrival_max_rise] - [get_property $shared arrival_min_rise]}]
  set next [expr {$group + 1}]
  set separation [expr {[lindex $window($next) 0] - [lindex $window($group) 1] + $common}]
  lappend separations $separation
  puts [format "stagger %s groups %d to %d: separation %.3f ns, with %.3f ns shared up to %s" \
    $corner $group $next $separation $common [get_full_name $shared]]
}
puts [format "FIGURE %s %.4f %.4f %.4f" $corner {*}$separations]
