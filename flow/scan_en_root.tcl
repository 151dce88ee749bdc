# The scan_en pad drives the top buffers of its tree, which stand at the centres of their sinks,
# over some 4,500 um of wire, and sign-off read a slew of 1.23 ns at the pad's p2c pin at the slow
# corner against the limit of 1.2 ns. One sg13g2_buf_16 just inside the core, straight in from the
# pad, takes that wire. It goes in on the routed database, so that placement and the trees stay.
set pad [$block findInst u_pad_scan_en]
set driver [$pad findITerm p2c]
set pad_net [$driver getNet]
lassign [core_box] core_x0 core_y0 core_x1 core_y1
set box [$pad getBBox]
set inset 10.0
set x [expr {min(max([ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]], $core_x0 + $inset), $core_x1 - $inset)}]
set y [expr {min(max([ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]], $core_y0 + $inset), $core_y1 - $inset)}]

set root [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_16] scan_en_root_buffer]
set root_net [odb::dbNet_create $block scan_en_root_net]
foreach iterm [$pad_net getITerms] {
  if {$iterm eq $driver} {
    continue
  }
  set inst [$iterm getInst]
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $iterm disconnect
  $iterm connect $root_net
  $inst setDoNotTouch $kept
}
[$root findITerm A] connect $pad_net
[$root findITerm X] connect $root_net
$root setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
$root setPlacementStatus PLACED
puts [format "eco %s: scan_en root buffer at %.0f, %.0f um" $::env(STAGE_NAME) $x $y]
