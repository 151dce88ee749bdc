set insertion_limit 3.5
set skew_limit 0.6
source checks/corner_session.tcl

# verdict over both corners
if {![info exists ::env(CHECK_CORNER)]} {
  set failed 0
  set summary {}
  dict for {corner figures} [corner_figures [info script] "clock tree" 4] {
    lassign $figures insertion skew
    if {$insertion > $insertion_limit || $skew > $skew_limit} {
      set failed 1
    }
    lappend summary [format "%s insertion %.3f ns, skew %.3f ns" $corner $insertion $skew]
  }
  set verdict [expr {$failed ? "FAIL" : "PASS"}]
  puts "$verdict clock tree: [join $summary {; }] (limits $insertion_limit ns and $skew_limit ns)"
  exit $failed
}

set corner [open_corner "clock tree" constraints/func.sdc]

# Insertion counts from the pad pin of the clk pad cell, where the board's edge is defined. The
# input cell and the tree lie behind it, and the board driver's delay into the pad does not count.
set pad_pin [get_pins u_pad_clk/pad]
set pad_late [get_property $pad_pin arrival_max_rise]
set pad_early [get_property $pad_pin arrival_min_rise]
if {![string is double -strict $pad_late] || ![string is double -strict $pad_early]} {
  give_up "no clock arrival at u_pad_clk/pad"
}

# every register and SRAM clock pin that the core clock reaches
set clock [get_clocks clk]
set pins {}
set sram_pins 0
foreach pin [all_registers -clock_pins] {
  if {[lsearch -exact [get_property $pin clocks] $clock] < 0} {
    continue
  }
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {![string is double -strict $late] || ![string is double -strict $early] || abs($late) > 1e6} {
    give_up "no clock arrival at [get_full_name $pin]"
  }
  if {[string match *.u_macro/A_CLK [get_full_name $pin]]} {
    incr sram_pins
  }
  lappend pins [list [get_full_name $pin] $early $late]
}
if {[llength $pins] == 0} {
  give_up "no clock pin on clk"
}
if {$sram_pins != 11} {
  give_up "clk reaches $sram_pins SRAM clock pins, not 11"
}

# Every pin shares the pad and the trunk up to the group selectors, so the early and late
# derates on that part are one path and its difference is taken off the skew.
set shared_net [get_nets -of_objects [get_pins u_core.u_clock_groups.u_mux0.u_mux/A0]]
for {set group 1} {$group < 4} {incr group} {
  if {[get_full_name [get_nets -of_objects [get_pins u_core.u_clock_groups.u_mux$group.u_mux/A0]]] ne [get_full_name $shared_net]} {
    give_up "the group selectors take clk from different nets"
  }
}
set shared [get_pins -of_objects $shared_net -filter "direction == output"]
set common [expr {[get_property $shared arrival_max_rise] - [get_property $shared arrival_min_rise]}]

set by_late [lsort -real -decreasing -index 2 $pins]
set by_early [lsort -real -increasing -index 1 $pins]
set latest [lindex $by_late 0 2]
set earliest [lindex $by_early 0 1]
set insertion [expr {$latest - $pad_late}]
set skew [expr {$latest - $earliest - $common}]
puts [format "clock tree %s: %d clock pins (%d SRAM), insertion %.3f to %.3f ns from the pad pin, skew %.3f ns less %.3f ns shared up to %s" \
  $corner [llength $pins] $sram_pins [expr {$earliest - $pad_early}] $insertion $skew $common [get_full_name $shared]]
puts [format "clock tree %s: the board driver reaches the pad pin at %.3f ns, which is left out" $corner $pad_late]
foreach entry [lrange $by_late 0 4] {
  puts [format "  latest   %.3f ns  %s" [expr {[lindex $entry 2] - $pad_late}] [lindex $entry 0]]
}
foreach entry [lrange $by_early 0 4] {
  puts [format "  earliest %.3f ns  %s" [expr {[lindex $entry 1] - $pad_early}] [lindex $entry 0]]
}

# Sign-off records the clock arrival as the mean of the early and late arrival over every clock
# pin, counted from the port with the board driver. The same figure is given here, so that the two
# can be compared on one definition.
set sum 0.0
foreach entry $pins {
  set sum [expr {$sum + ([lindex $entry 1] + [lindex $entry 2]) / 2.0}]
}
set mean_arrival [expr {$sum / [llength $pins]}]
puts [format "clock tree %s: mean arrival %.3f ns from the clk port over every clock pin" $corner $mean_arrival]

puts [format "FIGURE %s %.4f %.4f %d %.4f" $corner $insertion $skew [llength $pins] $mean_arrival]
