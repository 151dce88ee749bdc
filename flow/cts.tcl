source flow/setup.tcl
read_constraints

set block [ord::get_db_block]
set db [ord::get_db]
lassign [core_box] core_x0 core_y0 core_x1 core_y1
set centre_x [expr {($core_x0 + $core_x1) / 2.0}]
set centre_y [expr {($core_y0 + $core_y1) / 2.0}]

# distribution point
# The group selectors, the stagger steps, the switches and the SPI clock selector stand together
# at the core's centre, so every trunk ends there and each group tree reaches only its quadrant.
set column 0
foreach inst [$block getInsts] {
  if {![regexp {^u_core\.(u_clock_groups|u_spi_clock_mux)\.} [$inst getName]]} {
    continue
  }
  set x [expr {$centre_x - 20.0 + 4.0 * ($column % 10)}]
  set y [expr {$centre_y - 8.0 + 3.78 * ($column / 10)}]
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus PLACED
  incr column
}

# trunks
# Each clock pad drives a trunk of two sg13g2_buf_16 to the distribution point: one where the
# trunk enters the rows, clear of the macros, and one halfway to the centre. Each stage of the
# trunk is a wire of about 700 um at double width and spacing on Metal4 and Metal5, which costs
# less than one more buffer would. Trunk nets are kept, so the tree builder starts below them.
create_ndr -name trunk -width {Metal4:Metal5 *2} -spacing {Metal4:Metal5 *2}
set trunk_buffer [$db findMaster sg13g2_buf_16]
set margin 15.0

proc macro_boxes {} {
  set boxes {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} {
      set box [$inst getBBox]
      lappend boxes [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
        [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
    }
  }
  return $boxes
}

# first free point in the rows straight in from a south pad, above any macro in its way
proc trunk_entry {pad} {
  global core_x0 core_y0 core_x1 margin
  set box [[[ord::get_db_block] findInst u_pad_$pad] getBBox]
  set pad_x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set x [expr {min(max($pad_x, $core_x0 + $margin), $core_x1 - $margin)}]
  set y [expr {$core_y0 + $margin}]
  set halo $::env(MACRO_HALO)
  set moved 1
  while {$moved} {
    set moved 0
    foreach macro [macro_boxes] {
      lassign $macro x0 y0 x1 y1
      if {$x > $x0 - $halo - $margin && $x < $x1 + $halo + $margin && $y > $y0 - $halo - $margin && $y < $y1 + $halo + $margin} {
        set y [expr {$y1 + $halo + $margin}]
        set moved 1
      }
    }
  }
  return [list $x $y]
}

proc build_trunk {pad offset} {
  global block trunk_buffer centre_x centre_y
  lassign [trunk_entry $pad] entry_x entry_y
  set entry_x [expr {$entry_x + $offset}]
  set waypoints [list [list $entry_x $entry_y] \
    [list [expr {($entry_x + $centre_x) / 2.0 + $offset}] [expr {($entry_y + $centre_y) / 2.0}]]]
  set pad_pin [[$block findInst u_pad_$pad] findITerm p2c]
  set sink_net [$pad_pin getNet]
  $pad_pin disconnect
  set driver [odb::dbNet_create $block ${pad}_trunk_0]
  $pad_pin connect $driver
  set step 0
  foreach point $waypoints {
    incr step
    set buffer [odb::dbInst_create $block $trunk_buffer ${pad}_trunk_buffer_$step]
    $buffer setLocation [ord::microns_to_dbu [lindex $point 0]] [ord::microns_to_dbu [lindex $point 1]]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $driver
    assign_ndr -ndr trunk -net [$driver getName]
    $driver setDoNotTouch 1
    if {$step < [llength $waypoints]} {
      set driver [odb::dbNet_create $block ${pad}_trunk_$step]
    } else {
      set driver $sink_net
    }
    [$buffer findITerm X] connect $driver
    $buffer setDoNotTouch 1
  }
  assign_ndr -ndr trunk -net [$driver getName]
  $driver setDoNotTouch 1
  puts [format "trunk %s: enters the rows at %.0f, %.0f um" $pad $entry_x $entry_y]
}
build_trunk clk 0.0
build_trunk scan_clk 12.0
build_trunk spi_sclk 0.0
detailed_placement

# group trees
# Built from the clock sources, so that the gated branches, gate and buffer included, are balanced
# against the free ones. Leaves keep to the kit's fanout limit of eight, and the builder makes no
# copies of the gates. A size-4 buffer drives each cluster of at most eight clock pins: left to
# itself the builder took size 8 for 298 to 473 of about 830 leaves from one netlist to the next,
# which moved the clock network's power by 1.5 mW (clock-09).
source flow/gate_buffers.tcl
clock_tree_synthesis -root_buf sg13g2_buf_16 -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
  -sink_clustering_size 8 -sink_clustering_buffer sg13g2_buf_4 -max_skew $::env(CTS_MAX_SKEW) -apply_ndr half -no_gate_clones
report_clock_skew -corner slow
report_clock_skew -corner fast

# Port delays count from the board's clock edge at the clk pad, not from the registers, so the
# tree's insertion delay counts against every port budget once the clocks propagate. The
# constraints are read again with the tree built, before any repair.
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

repair_design
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin $::env(FUNC_HOLD_MARGIN)
detailed_placement
check_placement
global_connect

estimate_parasitics -placement
report_stage_timing 4_1_cts
save_stage 4_1_cts
