# Fanout trees of scan_en and of the core reset. Placement's repairs buffer these nets for fanout
# alone, since both are constant in the functional timing, and left chains up to 22 cells deep with
# inverter pairs. Each tree is built again from its sinks: groups of at most eight pins by place,
# one buffer at the centre of each, and so on up to the net's driver.
proc repair_cell {inst} {
  return [expr {[regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]
    && [regexp {^(rebuffer|max_cap|fanout|split|load_slew)[0-9]+$} [$inst getName]]}]
}

proc pin_place {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# groups of at most eight by recursive halving along the wider side, in whole eights
proc split_groups {items} {
  if {[llength $items] <= 8} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set items [lsort -integer -index $axis $items]
  set half [expr {8 * int(ceil(ceil([llength $items] / 8.0) / 2.0))}]
  return [concat [split_groups [lrange $items 0 $half-1]] [split_groups [lrange $items $half end]]]
}

proc connect_kept {iterm net} {
  set inst [$iterm getInst]
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
  $inst setDoNotTouch $kept
}

# levels of buffers over the sinks, up to the root net, numbered on from count; returns the depth
proc build_levels {label sinks root count_name} {
  upvar $count_name count
  set block [ord::get_db_block]
  set db [ord::get_db]
  set items {}
  foreach iterm $sinks {
    lappend items [list $iterm {*}[pin_place $iterm]]
  }

  set sizes {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
  set level 0
  while {[llength $items] > 8} {
    set master [$db findMaster [lindex $sizes [expr {min($level, 4)}]]]
    set next {}
    foreach group [split_groups $items] {
      set buffer [odb::dbInst_create $block $master ${label}_tree_buffer_$count]
      set net [odb::dbNet_create $block ${label}_tree_net_$count]
      incr count
      set sum_x 0
      set sum_y 0
      foreach item $group {
        lassign $item iterm x y
        connect_kept $iterm $net
        incr sum_x $x
        incr sum_y $y
      }
      [$buffer findITerm X] connect $net
      set x [expr {$sum_x / [llength $group]}]
      set y [expr {$sum_y / [llength $group]}]
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      lappend next [list [$buffer findITerm A] $x $y]
    }
    set items $next
    incr level
  }
  foreach item $items {
    connect_kept [lindex $item 0] $root
  }
  return $level
}

proc rebuild_tree {label root} {
  set block [ord::get_db_block]
  set db [ord::get_db]

  # sinks behind the repair cells, each with the number of inverters on its way
  set sinks {}
  set inverse_sinks {}
  set cells {}
  set stack [list [list $root 0]]
  while {[llength $stack]} {
    lassign [lindex $stack end] net inverted
    set stack [lrange $stack 0 end-1]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[repair_cell $inst]} {
        lappend cells $inst
        set next [expr {$inverted + [string match sg13g2_inv_* [[$inst getMaster] getName]]}]
        lappend stack [list [[$inst findITerm [expr {[string match sg13g2_inv_* [[$inst getMaster] getName]] ? "Y" : "X"}]] getNet] $next]
      } elseif {$inverted % 2} {
        lappend inverse_sinks $iterm
      } else {
        lappend sinks $iterm
      }
    }
  }

  # the old tree goes, and its sinks hang on the driver's net until the new one is built
  foreach inst $cells {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isOutputSignal] && $net ne "NULL"} {
        lappend old_nets $net
      }
    }
    odb::dbInst_destroy $inst
  }
  # Sinks that take the inverse, where the repair moved a logic inverter into the net, hang on one
  # inverter at the driver with a tree of their own.
  set count 0
  set level [build_levels $label $sinks $root count]
  if {[llength $inverse_sinks]} {
    set inverter [odb::dbInst_create $block [$db findMaster sg13g2_inv_4] ${label}_tree_inverter]
    set inverse [odb::dbNet_create $block ${label}_tree_inverse]
    [$inverter findITerm A] connect $root
    [$inverter findITerm Y] connect $inverse
    foreach iterm [$root getITerms] {
      if {[$iterm isOutputSignal]} {
        lassign [pin_place $iterm] x y
      }
    }
    $inverter setLocation $x $y
    $inverter setPlacementStatus PLACED
    incr count
    build_levels $label $inverse_sinks $inverse count
  }
  foreach net [lsort -unique $old_nets] {
    if {[llength [$net getITerms]] == 0} {
      odb::dbNet_destroy $net
    }
  }
  puts "fanout tree $label: [llength $sinks] sinks and [llength $inverse_sinks] inverse sinks, [llength $cells] repair cells replaced by $count cells, $level levels"
}

set block [ord::get_db_block]
rebuild_tree scan_en [[[$block findInst u_pad_scan_en] findITerm p2c] getNet]
rebuild_tree core_reset [[[$block findInst u_core.u_reset_sync.u_bypass] findITerm X] getNet]
