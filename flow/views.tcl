# hand-off views of the final database, one session for each step, mode or corner

set step $::env(VIEW_STEP)
set out $::env(VIEW_DIR)
set top prospero_chip
file mkdir $out

# one corner a session, so that no view takes another corner's arcs
set corner $::env(VIEW_CORNER)
set corner_key [string toupper $corner]
read_liberty $::env(LIB_STDCELL_$corner_key)
read_liberty $::env(LIB_IO_$corner_key)
foreach lib $::env(LIB_SRAM_$corner_key) {
  read_liberty $lib
}
read_db $::env(VIEW_DB)
set block [ord::get_db_block]

# Verilog keeps nets and instances in one namespace, so a net named like an instance takes a
# suffix. Every session does it, so that netlist, SPEF and SDC name the same nets.
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename [$net getName]_net
  }
}

proc is_flop {inst} {
  return [expr {[$inst findITerm SCD] ne "NULL"}]
}

proc master_of {inst} {
  return [[$inst getMaster] getName]
}

# the chip port on the bond pad side of an I/O cell
proc pad_port {pad} {
  set bterms [[[$pad findITerm pad] getNet] getBTerms]
  if {[llength $bterms] != 1} {
    error "[$pad getName] reaches [llength $bterms] ports"
  }
  return [[lindex $bterms 0] getName]
}

# the flop or pad that feeds a net, through the buffers and inverter pairs that repair adds
proc scan_source {net} {
  set inverted 0
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      error "no driver on [$net getName]"
    }
    set inst [$driver getInst]
    if {[is_flop $inst] || [string match sg13g2_IOPadIn [master_of $inst]]} {
      if {$inverted} {
        error "[$net getName] carries [$inst getName] inverted"
      }
      return $inst
    }
    if {[regexp {^sg13g2_inv_} [master_of $inst]]} {
      set inverted [expr {!$inverted}]
    } elseif {![regexp {^sg13g2_(buf|dlygate)} [master_of $inst]]} {
      error "[$net getName] is driven by [$inst getName] ([master_of $inst]) on a scan path"
    }
    set net [[$inst findITerm A] getNet]
  }
}

# the output pad that a scan-out buffer reaches through the test-mode multiplexer
proc scan_out_pad {buffer} {
  set nets [list [[$buffer findITerm X] getNet]]
  set pads {}
  for {set depth 0} {$depth < 8 && [llength $nets] > 0} {incr depth} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || $inst eq $buffer} {
          continue
        }
        set type [[$inst getMaster] getType]
        if {$type eq "PAD_OUTPUT"} {
          lappend pads $inst
        } elseif {$type eq "CORE" && ![is_flop $inst] && ![regexp {lgcp|dll|dlh} [master_of $inst]]} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend next [$output getNet]
            }
          }
        }
      }
    }
    set nets [lsort -unique $next]
  }
  set pads [lsort -unique $pads]
  if {[llength $pads] != 1} {
    error "[$buffer getName] reaches [llength $pads] output pads"
  }
  return [lindex $pads 0]
}

# the group selector at the root of a flop's clock, through tree buffers, inverters and gates
set clock_root [dict create]
proc clock_group {inst} {
  global clock_root
  set net [[$inst findITerm CLK] getNet]
  set path {}
  while {![dict exists $clock_root $net]} {
    lappend path $net
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      error "no clock driver for [$inst getName]"
    }
    set cell [$driver getInst]
    if {[regexp {^u_core\.u_clock_groups\.u_mux([0-3])\.u_mux$} [$cell getName] -> group]} {
      dict set clock_root $net $group
      break
    }
    if {[$cell getName] eq "u_core.u_spi_clock_mux.u_mux"} {
      dict set clock_root $net spi
      break
    }
    if {[$cell findITerm GCLK] ne "NULL"} {
      set net [[$cell findITerm CLK] getNet]
    } elseif {[regexp {^sg13g2_(buf|inv)_} [master_of $cell]]} {
      set net [[$cell findITerm A] getNet]
    } else {
      error "the clock of [$inst getName] passes [$cell getName] ([master_of $cell])"
    }
  }
  set root [dict get $clock_root $net]
  foreach visited $path {
    dict set clock_root $visited $root
  }
  return $root
}

if {$step eq "netlist"} {
  # netlist without fill, corner and bond pad cells, which have no function
  write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8 sg13g2_decap_4 sg13g2_decap_8
    sg13g2_Filler200 sg13g2_Filler400 sg13g2_Filler1000 sg13g2_Filler2000 sg13g2_Filler4000 sg13g2_Filler10000
    sg13g2_Corner bondpad_70x70} $out/$top.v

  write_abstract_lef $out/$top.lef

  # Chain order, traced in the final database from each scan-out buffer back to its scan-in pad.
  # It must agree flop for flop with the order that stitching wrote.
  set stitched [open $::env(VIEW_CHAINS)]
  set chains {}
  while {[gets $stitched line] >= 0} {
    if {[regexp {^chain (\d+) group (\d+) length (\d+) scan_in \S+ scan_out \S+$} $line -> chain group length]} {
      lappend chains $chain
      set listed_group($chain) $group
      set listed_length($chain) $length
      set listed($chain) {}
    } elseif {[regexp {^  (\S+)$} $line -> name] && [llength $chains] > 0} {
      lappend listed($chain) $name
    } else {
      error "line of $::env(VIEW_CHAINS) not understood: $line"
    }
  }
  close $stitched
  if {[llength $chains] != $::env(SCAN_CHAINS)} {
    error "$::env(VIEW_CHAINS) lists [llength $chains] chains"
  }

  set order [open $out/$top.chains.new w]
  set total 0
  foreach chain [lsort -integer $chains] {
    set buffer [$block findInst u_core.u_scan_out$chain]
    if {$buffer eq "NULL"} {
      error "no scan-out buffer u_core.u_scan_out$chain"
    }
    set flops {}
    set source [scan_source [[$buffer findITerm A] getNet]]
    while {[is_flop $source]} {
      if {[llength $flops] > 2 * $listed_length($chain)} {
        error "chain $chain loops back on [$source getName]"
      }
      set flops [linsert $flops 0 $source]
      set source [scan_source [[$source findITerm SCD] getNet]]
    }
    set names {}
    foreach flop $flops {
      lappend names [$flop getName]
    }
    if {[llength $names] != $listed_length($chain) || [llength $names] != [llength $listed($chain)]} {
      error "chain $chain holds [llength $names] flops, where stitching listed [llength $listed($chain)] for a length of $listed_length($chain)"
    }
    if {$names ne $listed($chain)} {
      foreach name $names stitched_name $listed($chain) {
        if {$name ne $stitched_name} {
          error "chain $chain holds $name where stitching put $stitched_name"
        }
      }
    }

    # each chain stays inside its group, with the spi flops in group 0
    set group [expr {$chain / 4}]
    if {$group != $listed_group($chain)} {
      error "chain $chain is listed in group $listed_group($chain)"
    }
    foreach flop $flops {
      set root [clock_group $flop]
      if {$root ne $group && !($root eq "spi" && $group == 0)} {
        error "[$flop getName] of chain $chain is clocked from group $root"
      }
    }

    set scan_in [pad_port $source]
    set scan_out [pad_port [scan_out_pad $buffer]]
    puts $order "chain $chain group $group length [llength $flops] scan_in $scan_in scan_out $scan_out"
    foreach name $names {
      puts $order "  [string map {\\ {}} $name]"
    }
    puts "chain $chain: $scan_in to $scan_out, [llength $flops] flops in group $group"
    incr total [llength $flops]
  }
  close $order

  set scan_flops 0
  foreach inst [$block getInsts] {
    if {[is_flop $inst]} {
      incr scan_flops
    }
  }
  if {$total != $scan_flops} {
    error "the chains hold $total of $scan_flops scan flops"
  }
  file rename -force $out/$top.chains.new $out/$top.chains
  puts "chain order: $total flops in [llength $chains] chains"
}

if {$step eq "sdc"} {
  # constraints of one mode as the timer reads them on the routed chip, with propagated clocks
  set mode $::env(VIEW_MODE)
  set ::clock_tree_built 1
  read_sdc constraints/$mode.sdc
  write_sdc $out/${top}_$mode.sdc
}

if {$step eq "corner"} {
  # The timing model is written from the functional constraints without their driving cell,
  # because the model would otherwise count the board's driver into every arc.
  set sdc [open constraints/func.sdc]
  set lines [split [read $sdc] "\n"]
  close $sdc
  set model_sdc $out/func_model_$corner.sdc
  set copy [open $model_sdc w]
  puts $copy [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell}] "\n"]
  close $copy
  set ::clock_tree_built 1
  read_sdc $model_sdc
  file delete $model_sdc

  # The kit's extraction rules hold one process model, so every corner's SPEF carries the same
  # parasitics and the corners differ in their cell libraries alone.
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(VIEW_RCX_RULES)

  # The extraction takes the pin shapes of the unrouted nets between the bond pads and their pad
  # cells as wire, about 1.6 pF on each, which lies on the board's side of the pad pin and which
  # the pad cells' Liberty already counts. Those nets are left out of the SPEF.
  set nets {}
  set pad_nets 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[llength [$net getBTerms]] > 0} {
      incr pad_nets
    } else {
      lappend nets [$net getName]
    }
  }
  if {$pad_nets != 64} {
    error "$pad_nets nets reach a chip port, where the pad ring has 64 signal pads"
  }
  write_spef -nets $nets $out/${top}_$corner.spef
  read_spef $out/${top}_$corner.spef

  write_timing_model -library_name ${top}_$corner $out/${top}_$corner.lib.raw

  # The model gives every supply the core's voltage. The I/O supply's is taken from the name of
  # this corner's pad library (sg13g2_io_slow_1p08V_3p0V_125C.lib).
  if {![regexp {_\d+p\d+V_(\d+)p(\d+)V_} [file tail $::env(LIB_IO_$corner_key)] -> volts fraction]} {
    error "no I/O voltage in the name of $::env(LIB_IO_$corner_key)"
  }
  set model [open $out/${top}_$corner.lib.raw]
  set text [read $model]
  close $model
  file delete $out/${top}_$corner.lib.raw
  if {![regsub {voltage_map\("IOVDD", [0-9.]+\)} $text "voltage_map(\"IOVDD\", $volts.$fraction)" text]} {
    error "no IOVDD voltage in the timing model"
  }
  set model [open $out/${top}_$corner.lib w]
  puts -nonewline $model $text
  close $model
}
