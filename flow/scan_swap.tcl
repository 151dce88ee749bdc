source flow/setup.tcl

# Every flop becomes its scan twin with the test enable on scan_en. The swap must come before
# the grid is built, since scan replacement fails on this kit once the grid is there.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_en [[[$block findInst u_pad_scan_en] findITerm p2c] getNet]
if {$scan_en eq "NULL"} {
  error "scan_en pad drives no net"
}
set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![info exists ::scan_twin($name)]} {
    continue
  }
  # the twin has more pins, so a new instance takes over the name and the nets
  set inst_name [$inst getName]
  $inst rename ${inst_name}.plain
  set scan [odb::dbInst_create $block [$db findMaster $::scan_twin($name)] $inst_name]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      $iterm disconnect
      [$scan findITerm [[$iterm getMTerm] getName]] connect $net
    }
  }
  odb::dbInst_destroy $inst
  set inst $scan
  [$inst findITerm SCE] connect $scan_en

  # until the chains are stitched each flop holds its own value in shift
  set q [$inst findITerm Q]
  if {[$q getNet] eq "NULL"} {
    $q connect [odb::dbNet_create $block $inst_name.q]
  }
  [$inst findITerm SCD] connect [$q getNet]
  incr swapped
}
set plain 0
foreach inst [$block getInsts] {
  if {[string match sg13g2_df* [[$inst getMaster] getName]]} {
    incr plain
  }
}
puts "scan swap: $swapped flops, $plain left plain"
if {$plain > 0} {
  error "$plain flops have no scan twin"
}

save_stage 2_3_scan
