# Parasitics of a routed database as sign-off reads them: the kit's extraction, with capacitance
# 1.12 times at the slow corner and 0.88 times at the fast one, and no parasitics on the nets from
# the pads to their bond pads, which have no routed wire. Unscaled and with those nets, the
# extraction read spi_miso 3.3 ns worse than sign-off (run timing-01).
proc copy_spef {source target scale dropped} {
  set in [open $source]
  set out [open $target w]
  set names {}
  set keep 1
  while {[gets $in line] >= 0} {
    if {[string match {\*C_UNIT *} $line]} {
      set line "*C_UNIT $scale PF"
    } elseif {[regexp {^\*(\d+) (\S+)$} $line -> index name]} {
      dict set names *$index [string map {\\ {}} $name]
    } elseif {[string match {\*D_NET *} $line]} {
      set net [lindex $line 1]
      if {[dict exists $names $net]} {
        set net [dict get $names $net]
      }
      set keep [expr {![dict exists $dropped $net]}]
    }
    if {$keep} {
      puts $out $line
    } elseif {[string match {\*END*} $line]} {
      set keep 1
    }
  }
  close $in
  close $out
}

set unrouted {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] eq "NULL" && [$net getSigType] ni {POWER GROUND}} {
    dict set unrouted [string map {\\ {}} [$net getName]] 1
  }
}
set spef $flow_dir/$::env(STAGE_NAME)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(ECO_RCX_RULES)
write_spef $spef.nominal.spef
copy_spef $spef.nominal.spef $spef.slow.spef 1.12 $unrouted
copy_spef $spef.nominal.spef $spef.fast.spef 0.88 $unrouted
read_spef -corner slow $spef.slow.spef
read_spef -corner fast $spef.fast.spef
