source flow/setup.tcl

set_voltage_domain -name CORE -power VDD -ground VSS

# core: Metal1 rails, TopMetal1 and TopMetal2 straps, a ring of both, straps out to the supply pads
define_pdn_grid -name core -voltage_domains CORE
add_pdn_ring -grid core -layers {TopMetal1 TopMetal2} -widths $::env(GRID_RING_WIDTH) \
  -spacings $::env(GRID_RING_SPACING) -core_offsets $::env(GRID_RING_OFFSET) -starts_with GROUND \
  -connect_to_pads -connect_to_pad_layers {TopMetal1 TopMetal2}
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width $::env(GRID_TOP_WIDTH) -pitch $::env(GRID_TOP_PITCH) \
  -offset [expr {$::env(GRID_TOP_PITCH) / 4.0}] -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width $::env(GRID_TOP_WIDTH) -pitch $::env(GRID_TOP_PITCH) \
  -offset [expr {$::env(GRID_TOP_PITCH) / 4.0}] -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# SRAMs: Metal5 straps across their upright Metal4 supply pins, joined to TopMetal1 above
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_1P_.*} -voltage_domains CORE -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width $::env(GRID_MACRO_WIDTH) -pitch $::env(GRID_MACRO_PITCH) \
  -offset [expr {$::env(GRID_MACRO_PITCH) / 4.0}]
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# North and south supply pads get straps of their own, since the ring's pad connection reaches
# only the east and west sides. The pad's VDD rail lies under its VSS rail on TopMetal1, so VDD
# leaves on TopMetal2 and stops on the outer ring wire, which is VDD on every side, and VSS
# leaves on TopMetal1 over that wire to the inner one. Each strap reaches into the pad as far as
# that net's rail.
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
lassign [core_box] core_x0 core_y0 core_x1 core_y1
set ring_outer [expr {$::env(GRID_RING_OFFSET) + 2 * $::env(GRID_RING_WIDTH) + $::env(GRID_RING_SPACING)}]
set strap_width $::env(GRID_PAD_STRAP_WIDTH)

# The core's straps reach the ring through the band where the pad straps run, so a pad strap
# moves sideways, 2 um at a time, until it keeps 5 um from every wire of the other net on its
# layer along its length, and either covers a wire of its own net or keeps 5 um from it too,
# since a narrower gap breaks the layer's spacing and a partial overlap widens the metal past
# the width that needs slits.
proc clear_of_other_net {net layer xc span pad_x0 pad_x1} {
  global block strap_width
  lassign $span low high
  set boxes {}
  foreach candidate [list $net [$block findNet [expr {[$net getName] eq "VDD" ? "VSS" : "VDD"}]]] {
    set same [expr {$candidate eq $net}]
    foreach swire [$candidate getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [$box getTechLayer] ne $layer} {
          continue
        }
        set by0 [ord::dbu_to_microns [$box yMin]]
        set by1 [ord::dbu_to_microns [$box yMax]]
        set bx0 [ord::dbu_to_microns [$box xMin]]
        set bx1 [ord::dbu_to_microns [$box xMax]]
        # a wire of the strap's own net across its path, such as the ring, joins it
        if {$same && $bx1 - $bx0 > $by1 - $by0} {
          continue
        }
        if {$by1 > $low && $by0 < $high} {
          lappend boxes [list $bx0 $bx1 $same]
        }
      }
    }
  }
  # half a pitch of the core's straps each way always reaches a gap between two of the other net's
  set shifts {0}
  for {set step 2} {$step <= $::env(GRID_TOP_PITCH) / 2.0} {incr step 2} {
    lappend shifts $step [expr {-$step}]
  }
  foreach shift $shifts {
    set x [expr {$xc + $shift}]
    set sx0 [expr {$x - $strap_width / 2.0}]
    set sx1 [expr {$x + $strap_width / 2.0}]
    # the piece in the pad keeps at least half the strap's width under it
    if {min($sx1, $pad_x1) - max($sx0, $pad_x0) < $strap_width / 2.0} {
      continue
    }
    set clear 1
    foreach box $boxes {
      lassign $box bx0 bx1 same
      set near [expr {$sx0 < $bx1 + 5.0 && $sx1 > $bx0 - 5.0}]
      set covers [expr {$sx0 <= $bx0 && $sx1 >= $bx1}]
      if {$near && !($same && $covers)} {
        set clear 0
        break
      }
    }
    if {$clear} {
      return $x
    }
  }
  error "no place for the [$net getName] pad strap near x $xc clear of the other net"
}

foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  switch $master {
    sg13g2_IOPadVdd {
      set net [$block findNet VDD]
      set layer [$tech findLayer TopMetal2]
      set depth 38.0
      set reach [expr {$ring_outer - $::env(GRID_RING_WIDTH) / 2.0}]
    }
    sg13g2_IOPadVss {
      set net [$block findNet VSS]
      set layer [$tech findLayer TopMetal1]
      set depth 19.0
      set reach [expr {$::env(GRID_RING_OFFSET) + $::env(GRID_RING_WIDTH) / 2.0}]
    }
    default {
      continue
    }
  }
  set box [$inst getBBox]
  set x0 [ord::dbu_to_microns [$box xMin]]
  set y0 [ord::dbu_to_microns [$box yMin]]
  set x1 [ord::dbu_to_microns [$box xMax]]
  set y1 [ord::dbu_to_microns [$box yMax]]
  # A strap stays inside the inner ring wire's outer edge, clear of the other net's wire beside a
  # corner. Where that moves it off the pad, a piece inside the pad takes it from the pad's rail
  # out of the pad row, so that no part of it lies over the I/O filler next to the pad.
  set inner [expr {$::env(GRID_RING_OFFSET) + $::env(GRID_RING_WIDTH)}]
  set xc [expr {min(max(($x0 + $x1) / 2.0, $core_x0 - $inner + $strap_width / 2.0), $core_x1 + $inner - $strap_width / 2.0)}]
  if {$y1 < $core_y0} {
    set span [list [expr {$y1 + 5.0}] [expr {$core_y0 - $reach}]]
  } else {
    set span [list [expr {$core_y1 + $reach}] [expr {$y0 - 5.0}]]
  }
  set xc [clear_of_other_net $net $layer $xc $span $x0 $x1]
  set jog $strap_width
  set gap 5.0
  # the piece in the pad is the part of the strap's width over the pad, so that it stays as clear of
  # the other net as the strap (run-20 had it shifted into the pad, 1.46 um from a VDD strap's end)
  set px0 [expr {max($xc - $strap_width / 2.0, $x0)}]
  set px1 [expr {min($xc + $strap_width / 2.0, $x1)}]
  # the piece in the pad stops at the strap's end, which lies inside the jog when the core is
  # close to the pad row, or it would cross the other net's ring wire
  if {$y1 < $core_y0} {
    set pieces [list [list $px0 [expr {$y1 - $depth}] $px1 [expr {min($y1 + $jog, $core_y0 - $reach)}]] \
      [list [expr {$xc - $strap_width / 2.0}] [expr {$y1 + $gap}] [expr {$xc + $strap_width / 2.0}] [expr {$core_y0 - $reach}]]]
  } elseif {$y0 > $core_y1} {
    set pieces [list [list $px0 [expr {max($y0 - $jog, $core_y1 + $reach)}] $px1 [expr {$y0 + $depth}]] \
      [list [expr {$xc - $strap_width / 2.0}] [expr {$core_y1 + $reach}] [expr {$xc + $strap_width / 2.0}] [expr {$y0 - $gap}]]]
  } else {
    continue
  }
  set wire [odb::dbSWire_create $net ROUTED]
  foreach piece $pieces {
    lassign $piece sx0 sy0 sx1 sy1
    odb::dbSBox_create $wire $layer [ord::microns_to_dbu $sx0] [ord::microns_to_dbu $sy0] \
      [ord::microns_to_dbu $sx1] [ord::microns_to_dbu $sy1] STRIPE
  }
  set ends [list [lindex $pieces 0 1] [lindex $pieces 0 3] [lindex $pieces 1 1] [lindex $pieces 1 3]]
  puts [format "pad strap %s: %s %.1f um long at x %.1f um" [$inst getName] [$layer getName] \
    [expr {[tcl::mathfunc::max {*}$ends] - [tcl::mathfunc::min {*}$ends]}] $xc]
}

# vias where the pad straps cross the ring
pdngen -reset
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name pad_straps -existing
add_pdn_connect -grid pad_straps -layers {TopMetal1 TopMetal2}
pdngen

# The grid puts a via wherever one of the kit's pads or bond pads has a supply pin on both of the
# via's layers at the same place: on each bond pad, and on the supply pads' rails. The kit's cells
# draw their own cuts there, on a grid of their own, and a second array over them merges with
# theirs into cuts wider than the one allowed TopVia2 width and closer than its space. Such a
# via joins nothing that the cell does not join itself, so it goes; a via that joins the design's
# wire to a pin drawn on one of its layers only stays.
proc pin_shapes_by_layer {inst} {
  set shapes {}
  set transform [$inst getTransform]
  foreach mterm [[$inst getMaster] getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach geometry [$mpin getGeometry] {
        set layer [$geometry getTechLayer]
        if {$layer eq "NULL"} {
          continue
        }
        set rect [odb::Rect [$geometry xMin] [$geometry yMin] [$geometry xMax] [$geometry yMax]]
        $transform apply $rect
        dict lappend shapes "[$mterm getName] [$layer getName]" \
          [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
      }
    }
  }
  return $shapes
}

proc covered_by {shapes key x0 y0 x1 y1} {
  if {![dict exists $shapes $key]} {
    return 0
  }
  foreach rect [dict get $shapes $key] {
    lassign $rect rx0 ry0 rx1 ry1
    if {$rx0 <= $x0 && $ry0 <= $y0 && $rx1 >= $x1 && $ry1 >= $y1} {
      return 1
    }
  }
  return 0
}

set kit_cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] in {PAD PAD_INPUT PAD_OUTPUT PAD_INOUT PAD_POWER PAD_SPACER PAD_AREAIO COVER COVER_BUMP}} {
    lappend kit_cells $inst
  }
}
# pads and bond pads all stand outside the core
set core_dbu [lmap v [core_box] {ord::microns_to_dbu $v}]
set dropped 0
foreach net [list [$block findNet VDD] [$block findNet VSS]] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        continue
      }
      if {[$box xMin] >= [lindex $core_dbu 0] && [$box yMin] >= [lindex $core_dbu 1] &&
          [$box xMax] <= [lindex $core_dbu 2] && [$box yMax] <= [lindex $core_dbu 3]} {
        continue
      }
      set via [$box getTechVia]
      if {$via eq "NULL"} {
        set via [$box getBlockVia]
      }
      set bottom [[$via getBottomLayer] getName]
      set top [[$via getTopLayer] getName]
      set x0 [$box xMin]
      set y0 [$box yMin]
      set x1 [$box xMax]
      set y1 [$box yMax]
      foreach inst $kit_cells {
        set bbox [$inst getBBox]
        if {$x0 < [$bbox xMin] || $y0 < [$bbox yMin] || $x1 > [$bbox xMax] || $y1 > [$bbox yMax]} {
          continue
        }
        set shapes [pin_shapes_by_layer $inst]
        set joined 0
        foreach mterm [[$inst getMaster] getMTerms] {
          set term [$mterm getName]
          if {[covered_by $shapes "$term $bottom" $x0 $y0 $x1 $y1] && [covered_by $shapes "$term $top" $x0 $y0 $x1 $y1]} {
            set joined 1
            break
          }
        }
        if {$joined} {
          puts [format "grid: %s via %s-%s at (%.2f, %.2f) um lies on %s's own pin on both layers; removed" \
            [$net getName] $bottom $top [expr {($x0 + $x1) / 2000.0}] [expr {($y0 + $y1) / 2000.0}] [$inst getName]]
          odb::dbSBox_destroy $box
          incr dropped
        }
        break
      }
    }
  }
}
puts "grid: $dropped vias over the kit's own joined pins removed"

save_stage 2_4_grid
