# No new cell is placed near the clock groups' delay lines and multiplexers, whose delays set the
# shift stagger and the shift mode's port paths: the wires of new cells beside them add coupling.
set keep_x0 {}
foreach inst [$block getInsts] {
  if {[string match u_core.u_clock_groups.* [$inst getName]]} {
    set box [$inst getBBox]
    if {$keep_x0 eq ""} {
      lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] keep_x0 keep_y0 keep_x1 keep_y1
    }
    set keep_x0 [expr {min($keep_x0, [$box xMin])}]
    set keep_y0 [expr {min($keep_y0, [$box yMin])}]
    set keep_x1 [expr {max($keep_x1, [$box xMax])}]
    set keep_y1 [expr {max($keep_y1, [$box yMax])}]
  }
}
set margin [ord::microns_to_dbu $::env(ECO_CLOCK_KEEPOUT)]
set keep_x0 [expr {$keep_x0 - $margin}]
set keep_y0 [expr {$keep_y0 - $margin}]
set keep_x1 [expr {$keep_x1 + $margin}]
set keep_y1 [expr {$keep_y1 + $margin}]
puts [format "eco: clock groups kept clear over x %.1f to %.1f um, y %.1f to %.1f um" [ord::dbu_to_microns $keep_x0] \
  [ord::dbu_to_microns $keep_x1] [ord::dbu_to_microns $keep_y0] [ord::dbu_to_microns $keep_y1]]

# a start place inside the clear area goes to its nearest edge, where the placer finds a site
proc keep_clear {x y} {
  global keep_x0 keep_y0 keep_x1 keep_y1
  if {$x <= $keep_x0 || $x >= $keep_x1 || $y <= $keep_y0 || $y >= $keep_y1} {
    return [list $x $y]
  }
  set distances [list [expr {$x - $keep_x0}] [expr {$keep_x1 - $x}] [expr {$y - $keep_y0}] [expr {$keep_y1 - $y}]]
  switch [lsearch $distances [tcl::mathfunc::min {*}$distances]] {
    0 { return [list $keep_x0 $y] }
    1 { return [list $keep_x1 $y] }
    2 { return [list $x $keep_y0] }
    default { return [list $x $keep_y1] }
  }
}
