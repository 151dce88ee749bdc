source flow/setup.tcl

read_verilog $::env(SYNTH_NETLIST)
link_design prospero_chip
read_constraints

# cells that the RTL instantiates stay as they are: the clock structure, the clock gates
# and the scan-out buffers, whose inputs the stitching reconnects
set kept 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {[regexp {^u_core\.(u_clock_groups|u_spi_clock_mux)\.} $name] ||
      [regexp {^u_core\.u_scan_out[0-9]+$} $name] ||
      [string match *lgcp* [[$inst getMaster] getName]]} {
    $inst setDoNotTouch 1
    incr kept
  }
}
puts "$kept cells kept as the RTL instantiates them"

# Core sized for the target utilization of cells and macros, unless fixed in the settings. A flop
# counts at the width of its scan twin, which the scan swap puts in its place before placement.
set block [ord::get_db_block]
set db [ord::get_db]
set site [[lindex [[ord::get_db] getLibs] 0] findSite CoreSite]
set site_width [ord::dbu_to_microns [$site getWidth]]
set row_height [ord::dbu_to_microns [$site getHeight]]
set cell_area 0.0
set macro_area 0.0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[info exists ::scan_twin([$master getName])]} {
    set master [$db findMaster $::scan_twin([$master getName])]
    incr flops
  }
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  switch [$master getType] {
    CORE - CORE_TIEHIGH - CORE_TIELOW {
      set cell_area [expr {$cell_area + $area}]
    }
    BLOCK {
      set macro_area [expr {$macro_area + $area}]
    }
  }
}
set core_side $::env(CORE_SIDE)
if {$core_side eq ""} {
  set core_side [expr {sqrt(($cell_area + $macro_area) / ($::env(CORE_UTILIZATION) / 100.0))}]
}
set core_width [expr {round($core_side / $site_width) * $site_width}]
set core_height [expr {round($core_side / $row_height) * $row_height}]
puts [format "floorplan: cells %.0f um2 with %d flops as scan flops, macros %.0f um2, core %.2f x %.2f um, utilization %.1f%%" \
  $cell_area $flops $macro_area $core_width $core_height \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

set figures [open $::env(FLOW_DIR)/2_1_floorplan.area w]
puts $figures "cells $cell_area macros $macro_area core $core_width $core_height flops $flops"
close $figures

# centred core, origin on the site and track grid
set die $::env(DIE_SIDE)
set core_x [expr {round(($die - $core_width) / 2.0 / $site_width) * $site_width}]
set core_y [expr {round(($die - $core_height) / 2.0 / $row_height) * $row_height}]
initialize_floorplan -die_area [list 0 0 $die $die] \
  -core_area [list $core_x $core_y [expr {$core_x + $core_width}] [expr {$core_y + $core_height}]] \
  -site CoreSite

# tracks on the cells' grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
set_routing_layers -signal $::env(SIGNAL_MIN_LAYER)-$::env(SIGNAL_MAX_LAYER)

# supply connections of cells, macros and pads
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
global_connect

source flow/pads.tcl
global_connect

save_stage 2_1_floorplan
