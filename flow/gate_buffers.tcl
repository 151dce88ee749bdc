# One buffer behind each gate of at most eight clock pins, sized by the span of its registers and
# placed at their median, so the gate's own output drives only that buffer. The gate is a leaf of
# the tree and the buffer's net is left to this script, so the tree builder stops at the gate's
# clock pin and counts the gate, its buffer and the leaf wire as that pin's insertion delay.
# The gate moves to the buffer, because placement puts it by the logic of its enable, up to
# 400 um away, and the gate's weak output then drives that wire in the clock path.
set leaf_gates {}
set leaf_nets {}
set sizes [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} {
    continue
  }
  set net [[$inst findITerm GCLK] getNet]
  set loads {}
  foreach term [$net getITerms] {
    if {[$term getInst] ne $inst} {
      lappend loads $term
    }
  }
  if {[llength $loads] > 8} {
    continue
  }

  set xs {}
  set ys {}
  foreach term $loads {
    set box [[$term getInst] getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set span [ord::dbu_to_microns [expr {[lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]}]]
  if {$span < $::env(GATE_SPAN_SMALL)} {
    set cell sg13g2_buf_2
  } elseif {$span < $::env(GATE_SPAN_LARGE)} {
    set cell sg13g2_buf_4
  } else {
    set cell sg13g2_buf_8
  }
  dict incr sizes $cell

  set name [string map {. _ \\ {} [ _ ] _} [$inst getName]]
  set buffer [odb::dbInst_create $block [$db findMaster $cell] ${name}_buffer]
  set leaf [odb::dbNet_create $block ${name}_leaf]
  $leaf setSigType CLOCK
  foreach term $loads {
    $term disconnect
    $term connect $leaf
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $leaf
  $buffer setLocation [lindex $xs [expr {[llength $xs] / 2}]] [lindex $ys [expr {[llength $ys] / 2}]]
  $buffer setPlacementStatus PLACED
  $inst setLocation [lindex $xs [expr {[llength $xs] / 2}]] [lindex $ys [expr {[llength $ys] / 2}]]
  lappend leaf_gates [get_cells [$inst getName]]
  lappend leaf_nets [$leaf getName]
}
puts "gate buffers: [llength $leaf_nets] gates, $sizes"
set_cts_config -leaf_gates $leaf_gates -skip_nets $leaf_nets
detailed_placement
