# Sourced on the routed database once the fillers are out. One cluster goes into every tile of
# SPARE_PITCH over the core, and one more into every tile of half that pitch where the cells of
# a recently changed unit crowd (SPARE_DENSE).

set block [ord::get_db_block]
set db [ord::get_db]

# Metal fill over the free rows shuts in the new cells' pins (DRT-0073 on nearly every one), so
# the spares go in before fill, or after the fill has been taken out.
if {[llength [$block getFills]] > 0} {
  error "spares: the database holds [llength [$block getFills]] metal fill shapes; remove them first"
}

set pitch [ord::microns_to_dbu $::env(SPARE_PITCH)]
set cluster_masters $::env(SPARE_CELLS)
set tie_high_masters $::env(SPARE_TIE_HIGH)

# rows and core
set row_height 0
set row_ys {}
foreach row [$block getRows] {
  set site [$row getSite]
  set row_height [$site getHeight]
  set site_width [$site getWidth]
  set box [$row getBBox]
  set y [$box yMin]
  lappend rows_at($y) [list [$box xMin] [$box xMax] [$row getOrient]]
  lappend row_ys $y
}
set row_ys [lsort -integer -unique $row_ys]
set row_bottom [lindex $row_ys 0]
set row_top [expr {[lindex $row_ys end] + $row_height}]

set core [$block getCoreArea]
set core_x0 [$core xMin]
set core_y0 [$core yMin]
set tiles [expr {int(([$core xMax] - $core_x0) / $pitch)}]
set margin_x [expr {(([$core xMax] - $core_x0) - $tiles * $pitch) / 2}]
set margin_y [expr {(([$core yMax] - $core_y0) - $tiles * $pitch) / 2}]
set grid_x0 [expr {$core_x0 + $margin_x}]
set grid_y0 [expr {$core_y0 + $margin_y}]

# occupied spans of each row: every placed cell, macros with their halos, and every placement
# blockage, soft ones too, because the channels between the SRAMs are kept for their wiring
proc occupy {x0 y0 x1 y1} {
  foreach y $::row_ys {
    if {$y + $::row_height > $y0 && $y < $y1} {
      lappend ::occupied($y) [list $x0 $x1]
      lappend ::blocked($y) [list $x0 $x1]
    }
  }
}

foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  set x0 [$box xMin]
  set y0 [$box yMin]
  set x1 [$box xMax]
  set y1 [$box yMax]
  if {$y1 <= $row_bottom || $y0 >= $row_top} {
    continue
  }
  set halo [$inst getHalo]
  if {$halo ne "NULL"} {
    set x0 [expr {$x0 - [$halo xMin]}]
    set y0 [expr {$y0 - [$halo yMin]}]
    set x1 [expr {$x1 + [$halo xMax]}]
    set y1 [expr {$y1 + [$halo yMax]}]
  }
  if {$y1 - $y0 == $row_height && [info exists rows_at($y0)]} {
    lappend occupied($y0) [list $x0 $x1]
  } else {
    occupy $x0 $y0 $x1 $y1
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  occupy [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
foreach y $row_ys {
  foreach name {occupied blocked} {
    if {![info exists ${name}($y)]} {
      set ${name}($y) {}
    }
    set ${name}($y) [lsort -integer -index 0 [set ${name}($y)]]
  }
}

# the share of a window that rows cover outside macros, halos and blockages
proc open_share {window} {
  lassign $window wx0 wy0 wx1 wy1
  set open 0
  foreach row_y $::row_ys {
    if {$row_y < $wy0 || $row_y + $::row_height > $wy1} {
      continue
    }
    foreach segment $::rows_at($row_y) {
      set start [expr {max([lindex $segment 0], $wx0)}]
      set high [expr {min([lindex $segment 1], $wx1)}]
      foreach span $::blocked($row_y) {
        lassign $span ox0 ox1
        if {$ox1 <= $start} {
          continue
        }
        if {$ox0 >= $high} {
          break
        }
        incr open [expr {max(0, $ox0 - $start)}]
        set start [expr {max($start, $ox1)}]
      }
      incr open [expr {max(0, $high - $start)}]
    }
  }
  return [expr {double($open) * $::row_height / (($wx1 - $wx0) * ($wy1 - $wy0))}]
}

# The free site nearest to (x, y) inside the window that takes a cell of the given width, as
# {x y orient}, or an empty list. Rows are searched outwards from y, and the search stops once a
# row lies farther than the best site found.
proc nearest_site {x y width window} {
  lassign $window wx0 wy0 wx1 wy1
  set best {}
  set best_distance inf
  set rows {}
  foreach row_y $::row_ys {
    if {$row_y >= $wy0 && $row_y + $::row_height <= $wy1} {
      lappend rows [list [expr {abs($row_y + $::row_height / 2 - $y)}] $row_y]
    }
  }
  foreach entry [lsort -integer -index 0 $rows] {
    lassign $entry row_distance row_y
    if {$row_distance >= $best_distance} {
      break
    }
    foreach segment $::rows_at($row_y) {
      lassign $segment sx0 sx1 orient
      set low [expr {max($sx0, $wx0)}]
      set high [expr {min($sx1, $wx1)}]
      set gaps {}
      set start $low
      foreach span $::occupied($row_y) {
        lassign $span ox0 ox1
        if {$ox1 <= $start} {
          continue
        }
        if {$ox0 >= $high} {
          break
        }
        lappend gaps [list $start $ox0]
        set start [expr {max($start, $ox1)}]
      }
      lappend gaps [list $start $high]
      foreach gap $gaps {
        lassign $gap gx0 gx1
        # sites count from the row's origin
        set first [expr {$sx0 + (($gx0 - $sx0 + $::site_width - 1) / $::site_width) * $::site_width}]
        set last [expr {$sx0 + (($gx1 - $width - $sx0) / $::site_width) * $::site_width}]
        if {$last < $first} {
          continue
        }
        set want [expr {$x - $width / 2}]
        set site [expr {$sx0 + round(double($want - $sx0) / $::site_width) * $::site_width}]
        set site [expr {min(max($site, $first), $last)}]
        set distance [expr {abs($site + $width / 2 - $x) + $row_distance}]
        if {$distance < $best_distance} {
          set best_distance $distance
          set best [list $site $row_y $orient]
        }
      }
    }
  }
  return $best
}

# tiles of the dense grid where a changed unit's cells reach the group's threshold
set dense_pitch [expr {$pitch / 2}]
set dense_tiles {}
foreach group $::env(SPARE_DENSE) {
  set threshold [lindex $group 0]
  array unset unit_cells
  foreach inst [$block getInsts] {
    set name [$inst getName]
    foreach prefix [lrange $group 1 end] {
      if {[string first "$prefix." $name] == 0} {
        lassign [$inst getLocation] x y
        set column [expr {int(floor(double($x - $grid_x0) / $dense_pitch))}]
        set line [expr {int(floor(double($y - $grid_y0) / $dense_pitch))}]
        incr unit_cells($column,$line)
        break
      }
    }
  }
  foreach tile [lsort [array names unit_cells]] {
    if {$unit_cells($tile) >= $threshold && $tile ni $dense_tiles} {
      lappend dense_tiles $tile
    }
  }
}

# windows: every tile of the grid, then the dense tiles
set windows {}
for {set line 0} {$line < $tiles} {incr line} {
  for {set column 0} {$column < $tiles} {incr column} {
    set x0 [expr {$grid_x0 + $column * $pitch}]
    set y0 [expr {$grid_y0 + $line * $pitch}]
    lappend windows [list grid $x0 $y0 [expr {$x0 + $pitch}] [expr {$y0 + $pitch}]]
  }
}
foreach tile [lsort -dictionary $dense_tiles] {
  lassign [split $tile ,] column line
  if {$column < 0 || $line < 0 || $column >= 2 * $tiles || $line >= 2 * $tiles} {
    continue
  }
  set x0 [expr {$grid_x0 + $column * $dense_pitch}]
  set y0 [expr {$grid_y0 + $line * $dense_pitch}]
  lappend windows [list dense $x0 $y0 [expr {$x0 + $dense_pitch}] [expr {$y0 + $dense_pitch}]]
}

# One cluster in each window whose open rows cover SPARE_OPEN_SHARE of it, each cell in the free
# site nearest the window's centre. A window mostly under macros would put its cluster into the
# crossings of the macro channels, where the router is crowded already.
set tie_low [$db findMaster sg13g2_tielo]
set tie_high [$db findMaster sg13g2_tiehi]
set spare_list [open $::flow_dir/spares.txt w]
set cluster 0
set skipped 0
set created 0
foreach window $windows {
  lassign $window kind wx0 wy0 wx1 wy1
  set cx [expr {($wx0 + $wx1) / 2}]
  set cy [expr {($wy0 + $wy1) / 2}]
  set name [format "spare_%03d" $cluster]
  if {[open_share [lrange $window 1 end]] < $::env(SPARE_OPEN_SHARE)} {
    incr skipped
    continue
  }

  set sites {}
  set taken {}
  foreach master_name [concat $cluster_masters sg13g2_tielo sg13g2_tiehi] {
    set master [$db findMaster $master_name]
    set width [$master getWidth]
    set site [nearest_site $cx $cy $width [list $wx0 $wy0 $wx1 $wy1]]
    if {$site eq ""} {
      break
    }
    lassign $site x y orient
    lappend sites [list $master $x $y $orient]
    lappend occupied($y) [list $x [expr {$x + $width}]]
    set occupied($y) [lsort -integer -index 0 $occupied($y)]
    lappend taken [list $y [list $x [expr {$x + $width}]]]
  }

  # a window without room for the whole cluster gives its sites back
  if {[llength $sites] < [llength $cluster_masters] + 2} {
    foreach entry $taken {
      lassign $entry y span
      set index [lsearch -exact $occupied($y) $span]
      set occupied($y) [lreplace $occupied($y) $index $index]
    }
    incr skipped
    continue
  }

  set low_net [odb::dbNet_create $block ${name}_low]
  set high_net [odb::dbNet_create $block ${name}_high]
  set used {}
  foreach site $sites {
    lassign $site master x y orient
    set kind_name [regsub {_[0-9]+$} [regsub {^sg13g2_} [$master getName] {}] {}]
    if {$kind_name in {tielo tiehi}} {
      set inst_name ${name}_$kind_name
    } else {
      set index [llength [lsearch -all $used $kind_name]]
      lappend used $kind_name
      set inst_name ${name}_${kind_name}_$index
    }
    set inst [odb::dbInst_create $block $master $inst_name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] in {POWER GROUND}} {
        continue
      }
      if {[$mterm getIoType] eq "OUTPUT"} {
        if {$kind_name eq "tielo"} {
          $iterm connect $low_net
        } elseif {$kind_name eq "tiehi"} {
          $iterm connect $high_net
        }
        continue
      }
      # each input sits at the level at which its cell leaks least
      if {[$master getName] in $tie_high_masters} {
        $iterm connect $high_net
      } else {
        $iterm connect $low_net
      }
    }
    $inst setDoNotTouch 1
    incr created
  }
  $low_net setDoNotTouch 1
  $high_net setDoNotTouch 1
  puts $spare_list [format "%s %s %.2f %.2f" $name $kind [ord::dbu_to_microns $cx] [ord::dbu_to_microns $cy]]
  incr cluster
}
close $spare_list
puts "spares: $cluster clusters, $created cells, $skipped windows left out, [llength $dense_tiles] dense tiles"

# A legal placement of the new cells alone: every other cell is locked while the placer runs and
# gets its own status back afterwards.
set held {}
foreach inst [$block getInsts] {
  if {[string first spare_ [$inst getName]] != 0 && [$inst isPlaced] && ![$inst isFixed]} {
    lappend held [list $inst [$inst getPlacementStatus]]
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach entry $held {
  lassign $entry inst status
  $inst setPlacementStatus $status
}
global_connect
