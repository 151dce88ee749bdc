# cells of the core clock tree by gate and group, and hold buffers by path class

proc give_up {message} {
  puts "FAIL clock structure: $message"
  exit 1
}

set database $::env(CHECK_DB)
if {![file exists $database]} {
  give_up "no database $database"
}
read_db $database
if {[info exists ::env(CHECK_CASE)] && $::env(CHECK_CASE) ne ""} {
  source $::env(CHECK_CASE)
}
set block [ord::get_db_block]

proc short {master} {
  return [string map {sg13g2_ {}} [$master getName]]
}

proc area {inst} {
  set master [$inst getMaster]
  return [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}

proc is_register {master} {
  return [regexp {^sg13g2_(s?df|dl[hl])} [$master getName]]
}

proc outputs {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  return $nets
}

# pad to selectors
set pad [$block findInst u_pad_clk]
if {$pad eq "NULL" || [$pad findITerm p2c] eq "NULL" || [[$pad findITerm p2c] getNet] eq "NULL"} {
  give_up "no clk pad u_pad_clk with a connected p2c pin"
}
set selectors {}
for {set group 0} {$group < 4} {incr group} {
  set selector [$block findInst u_core.u_clock_groups.u_mux$group.u_mux]
  if {$selector eq "NULL"} {
    give_up "no group clock selector u_core.u_clock_groups.u_mux$group.u_mux"
  }
  dict set selectors [$selector getName] $group
}
set pad_depth [dict create]
set frontier [list [[$pad findITerm p2c] getNet]]
set level 0
while {[llength $frontier] > 0 && [dict size $pad_depth] < 4 && $level < 50} {
  incr level
  set next {}
  foreach net $frontier {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[dict exists $selectors [$inst getName]]} {
        if {![dict exists $pad_depth [$inst getName]]} {
          dict set pad_depth [$inst getName] $level
        }
        continue
      }
      if {[is_register [$inst getMaster]] || [[$inst getMaster] getType] ne "CORE"} {
        continue
      }
      lappend next {*}[outputs $inst]
    }
  }
  set frontier $next
}
if {[dict size $pad_depth] != 4} {
  give_up "the clk pad reaches [dict size $pad_depth] of the four group selectors"
}

# selectors to clock pins
# Each sink gets its group, the cells after the selector and the clock gate on its way, if any.
set sinks {}
set gate_of [dict create]
set sram_pins 0
set register_pins 0
dict for {name group} $selectors {
  set selector [$block findInst $name]
  set stack [list [list [[$selector findITerm X] getNet] {} {}]]
  while {[llength $stack] > 0} {
    lassign [lindex $stack end] net path gate
    set stack [lrange $stack 0 end-1]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set pin [[$iterm getMTerm] getName]
      if {[$master getType] eq "BLOCK"} {
        lappend sinks [list $group sram [$inst getName]/$pin $path $gate]
        incr sram_pins
      } elseif {[string match sg13g2_slgcp* [$master getName]]} {
        if {$pin ne "CLK"} {
          give_up "the tree of group $group reaches [$inst getName] at $pin"
        }
        if {$gate ne ""} {
          give_up "[$inst getName] lies behind the gate $gate"
        }
        dict set gate_of [$inst getName] $group
        lappend stack [list [[$inst findITerm GCLK] getNet] [concat $path [list $inst]] [$inst getName]]
      } elseif {[is_register $master]} {
        if {$pin ni {CLK GATE GATE_N}} {
          give_up "the tree of group $group reaches [$inst getName] at $pin"
        }
        lappend sinks [list $group register [$inst getName]/$pin $path $gate]
        incr register_pins
      } elseif {[$master getType] eq "CORE_ANTENNACELL"} {
        continue
      } elseif {[$master getType] eq "CORE"} {
        foreach out [outputs $inst] {
          lappend stack [list $out [concat $path [list $inst]] $gate]
        }
      } else {
        give_up "the tree of group $group reaches a [$master getName] at [$inst getName]/$pin"
      }
    }
  }
}
if {$register_pins == 0} {
  give_up "no register clock pin behind the group selectors"
}
set srams 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    incr srams
  }
}
if {$sram_pins != $srams} {
  give_up "the tree reaches $sram_pins SRAM clock pins, and the core holds $srams SRAMs"
}
puts "clock structure: $register_pins register and $sram_pins SRAM clock pins, [dict size $gate_of] clock gates, in [file tail $database]"

# cells behind each gate
# A pattern lists the cells from the gate's output to a register pin, with the functional ECO
# pass's leaf buffers marked, and a gate whose paths differ shows each of them.
set leaf_prefix clock_leaf_pad
set gate_paths [dict create]
set gate_loads [dict create]
set behind [dict create]
foreach sink $sinks {
  lassign $sink group kind pin path gate
  if {$gate eq ""} {
    continue
  }
  set cells {}
  foreach inst [lrange $path [expr {[lsearch -exact $path [$block findInst $gate]] + 1}] end] {
    set label [short [$inst getMaster]]
    if {[string match $leaf_prefix* [$inst getName]]} {
      set label "$label (ECO)"
    }
    lappend cells $label
    dict set behind [$inst getName] $inst
  }
  set pattern [expr {[llength $cells] ? [join $cells " > "] : "none"}]
  dict lappend gate_paths $gate $pattern
  dict incr gate_loads $gate
}
set by_pattern [dict create]
set by_loads [dict create]
dict for {gate patterns} $gate_paths {
  dict incr by_pattern [join [lsort -unique $patterns] " | "]
  dict incr by_loads [dict get $gate_loads $gate]
}
puts "gates by the cells behind them"
foreach {pattern count} [lsort -stride 2 -index 1 -integer -decreasing $by_pattern] {
  puts [format "  %5d  %s" $count $pattern]
}
puts "gates by clock pins behind them"
foreach loads [lsort -integer [dict keys $by_loads]] {
  puts [format "  %5d gates drive %d" [dict get $by_loads $loads] $loads]
}
set area_by_cell [dict create]
set count_by_cell [dict create]
set behind_area 0.0
dict for {name inst} $behind {
  set label [short [$inst getMaster]]
  if {[string match $leaf_prefix* $name]} {
    set label "$label (ECO)"
  }
  dict incr count_by_cell $label
  if {![dict exists $area_by_cell $label]} {
    dict set area_by_cell $label 0.0
  }
  dict set area_by_cell $label [expr {[dict get $area_by_cell $label] + [area $inst]}]
  set behind_area [expr {$behind_area + [area $inst]}]
}
set gate_area 0.0
dict for {gate group} $gate_of {
  set gate_area [expr {$gate_area + [area [$block findInst $gate]]}]
}
puts "cells behind gates"
foreach label [lsort [dict keys $count_by_cell]] {
  puts [format "  %-16s %6d %10.1f um2" $label [dict get $count_by_cell $label] [dict get $area_by_cell $label]]
}
puts [format "  %-16s %6d %10.1f um2" "all" [dict size $behind] $behind_area]
puts [format "  %-16s %6d %10.1f um2" "the gates" [dict size $gate_of] $gate_area]

# depth by group
# Depth counts the cells between the selector's output and the pin, gate included; from the pad
# pin it also counts the trunk and the selector.
puts "depth in cells, from the selector and from the pad pin: min, max, mean"
foreach kind {register sram} {
  foreach group {0 1 2 3} {
    foreach branch {gated free} {
      set depths {}
      foreach sink $sinks {
        lassign $sink sink_group sink_kind pin path gate
        if {$sink_group == $group && $sink_kind eq $kind && (($gate ne "") == ($branch eq "gated"))} {
          lappend depths [llength $path]
        }
      }
      if {[llength $depths] == 0} {
        puts [format "  %-8s group %d %-5s %5d" $kind $group $branch 0]
        continue
      }
      set low [tcl::mathfunc::min {*}$depths]
      set high [tcl::mathfunc::max {*}$depths]
      set mean [expr {[tcl::mathop::+ {*}$depths] / double([llength $depths])}]
      set offset [dict get $pad_depth u_core.u_clock_groups.u_mux$group.u_mux]
      puts [format "  %-8s group %d %-5s %5d   %2d %2d %5.2f   %2d %2d %5.2f" $kind $group $branch [llength $depths] \
        $low $high $mean [expr {$low + $offset}] [expr {$high + $offset}] [expr {$mean + $offset}]]
    }
  }
}

# clocking of every register and SRAM
set clocking [dict create]
foreach sink $sinks {
  lassign $sink group kind pin path gate
  set inst [lindex [split $pin /] 0]
  dict set clocking $inst [expr {$gate eq "" ? "free" : "gated $gate"}]
}

# stage of each hold buffer
# The repair names every hold buffer hold<N> in every stage and pass, so a buffer belongs to the
# first stage whose DEF holds its name.
set stages [expr {[info exists ::env(CLOCK_STAGES)] ? $::env(CLOCK_STAGES) : ""}]
if {[llength $stages] == 0} {
  give_up "no stage DEFs given (CLOCK_STAGES)"
}
set stage_of [dict create]
foreach def $stages {
  if {![file readable $def]} {
    give_up "cannot read $def"
  }
  set stage [file rootname [file tail $def]]
  if {[catch {exec grep -c -E {^END COMPONENTS} $def}]} {
    give_up "$def has no COMPONENTS section"
  }
  if {[catch {exec grep -o -E {^ *- hold[0-9]+ } $def} found]} {
    set found ""
  }
  foreach {dash name} $found {
    if {![dict exists $stage_of $name]} {
      dict set stage_of $name $stage
    }
  }
}

# launch and capture of each hold buffer
# Both ends are found through the logic, up to registers, SRAMs and pads. A buffer whose paths
# fall into more than one class is counted as mixed.
set cone_limit 20000
proc launches {net} {
  global clocking cone_limit
  set found {}
  set seen [dict create]
  set pending [list $net]
  while {[llength $pending] > 0} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    if {[dict size $seen] > $cone_limit} {
      return unresolved
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[dict exists $clocking [$inst getName]]} {
        lappend found [dict get $clocking [$inst getName]]
      } elseif {[is_register $master] || [$master getType] eq "BLOCK"} {
        lappend found "other clock"
      } elseif {[string match CORE_* [$master getType]]} {
        continue
      } elseif {[$master getType] ne "CORE"} {
        lappend found port
      } else {
        foreach input [$inst getITerms] {
          if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
            lappend pending [$input getNet]
          }
        }
      }
    }
  }
  return [lsort -unique $found]
}

proc captures {net} {
  global clocking cone_limit
  set found {}
  set seen [dict create]
  set pending [list $net]
  while {[llength $pending] > 0} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    if {[dict size $seen] > $cone_limit} {
      return unresolved
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set pin [[$iterm getMTerm] getName]
      if {[is_register $master] || [$master getType] eq "BLOCK"} {
        set clock [expr {[dict exists $clocking [$inst getName]] ? [dict get $clocking [$inst getName]] : "other clock"}]
        lappend found [list $clock [expr {$pin eq "SCD" ? "scan" : "data"}]]
      } elseif {[string match CORE_* [$master getType]]} {
        continue
      } elseif {[$master getType] ne "CORE"} {
        lappend found [list port data]
      } else {
        lappend pending {*}[outputs $inst]
      }
    }
  }
  return [lsort -unique $found]
}

proc path_class {launch capture} {
  if {$launch eq "port" || $capture eq "port"} {
    return "to or from a port"
  }
  if {$launch eq "other clock" || $capture eq "other clock"} {
    return "other clocks"
  }
  set from [lindex $launch 0]
  set to [lindex $capture 0]
  if {$from eq "free"} {
    return [expr {$to eq "free" ? "free to free" : "free to gated"}]
  }
  if {$to eq "free"} {
    return "gated to free"
  }
  return [expr {[lindex $launch 1] eq [lindex $capture 1] ? "gated to gated, one bank" : "gated to gated, across banks"}]
}

set classes [dict create]
set mixed [dict create]
set hold_count 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^hold[0-9]+$} $name]} {
    continue
  }
  incr hold_count
  if {![dict exists $stage_of $name]} {
    give_up "$name is in no stage DEF"
  }
  set input [$inst findITerm A]
  set output [lindex [outputs $inst] 0]
  if {$input eq "NULL" || [$input getNet] eq "NULL" || $output eq ""} {
    give_up "$name has no connected input and output"
  }
  set from [launches [$input getNet]]
  set to [captures $output]
  if {$from eq "unresolved" || $to eq "unresolved"} {
    set class "cone over $cone_limit nets"
  } elseif {[llength $to] == 0} {
    give_up "$name reaches no register, SRAM or pad"
  } elseif {[llength $from] == 0} {
    set class "from constants only"
  } elseif {[lsort -unique [lmap end $to {lindex $end 1}]] eq "scan"} {
    set class "chain into SI"
  } else {
    set found {}
    foreach launch $from {
      foreach capture $to {
        if {[lindex $capture 1] eq "data"} {
          lappend found [path_class $launch [lindex $capture 0]]
        }
      }
    }
    set found [lsort -unique $found]
    set class [expr {[llength $found] == 1 ? [lindex $found 0] : "mixed"}]
    if {$class eq "mixed"} {
      dict incr mixed [join $found " + "]
    }
  }
  dict incr classes [list $class count]
  if {![dict exists $classes [list $class area]]} {
    dict set classes [list $class area] 0.0
  }
  dict set classes [list $class area] [expr {[dict get $classes [list $class area]] + [area $inst]}]
  dict incr classes [list $class stage [dict get $stage_of $name]]
}
if {$hold_count == 0} {
  give_up "no hold buffers in $database"
}

set stage_names [lmap def $stages {file rootname [file tail $def]}]
set used {}
foreach stage $stage_names {
  foreach key [dict keys $classes] {
    if {[lindex $key 1] eq "stage" && [lindex $key 2] eq $stage} {
      lappend used $stage
      break
    }
  }
}
puts "hold buffers by path class: count, area, and count by the stage that added them ([join $used {, }])"
set total_area 0.0
set order {"free to gated" "gated to free" "gated to gated, one bank" "gated to gated, across banks" "free to free" \
  "chain into SI" "to or from a port" "other clocks" "mixed" "from constants only" "cone over $cone_limit nets"}
foreach class [subst $order] {
  if {![dict exists $classes [list $class count]]} {
    continue
  }
  set area [dict get $classes [list $class area]]
  set total_area [expr {$total_area + $area}]
  set by_stage [lmap stage $used {expr {[dict exists $classes [list $class stage $stage]] ? [dict get $classes [list $class stage $stage]] : 0}}]
  puts [format "  %-30s %5d %9.1f um2   %s" $class [dict get $classes [list $class count]] $area [join $by_stage " "]]
}
puts [format "  %-30s %5d %9.1f um2" all $hold_count $total_area]
if {[dict size $mixed] > 0} {
  puts "mixed hold buffers by the classes of their paths"
  foreach {combination count} [lsort -stride 2 -index 1 -integer -decreasing $mixed] {
    puts [format "  %5d  %s" $count $combination]
  }
}
