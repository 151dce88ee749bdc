# eight delay cells between the scan_en pad and its buffer tree, about 5 ns at the slow corner
set block [ord::get_db_block]
set master [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]
set pad_pin [[$block findInst u_pad_scan_en] findITerm p2c]
set tree [$pad_pin getNet]
set origin [[$block findInst u_pad_scan_en] getLocation]
$pad_pin disconnect
set previous [odb::dbNet_create $block scan_en_slow_0]
$pad_pin connect $previous
for {set stage 1} {$stage <= 8} {incr stage} {
  set cell [odb::dbInst_create $block $master scan_en_slow_$stage]
  $cell setLocation [lindex $origin 0] [lindex $origin 1]
  $cell setPlacementStatus PLACED
  [$cell findITerm A] connect $previous
  if {$stage < 8} {
    set previous [odb::dbNet_create $block scan_en_slow_$stage]
  } else {
    set previous $tree
  }
  [$cell findITerm X] connect $previous
}
