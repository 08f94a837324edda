# Feedthrough buffers
# An input port that drives an output port and nothing else gets a buffer at
# each end, as buffer_ports gives every other port. Where a pin lies over an
# SRAM strip its buffer goes to the strip's inner edge, in line with the pin,
# so that the wire runs straight on the pin's layer.
set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster sg13g2_buf_4]
set macro_boxes {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend macro_boxes [$inst getBBox]
  }
}
set core [$block getCoreArea]
set core_mid_y [expr { ([$core yMin] + [$core yMax]) / 2 }]
set clearance [expr { round(($sram_halo + 2.0) * [$block getDbUnitsPerMicron]) }]

proc buffer_site { bterm } {
  global macro_boxes core_mid_y clearance core
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr { max([$core xMin], min([$core xMax] - 5000, [$box xMin])) }]
  set y [expr { max([$core yMin], min([$core yMax] - 3780, [$box yMin])) }]
  foreach macro $macro_boxes {
    if { $x >= [$macro xMin] && $x <= [$macro xMax] && $y >= [$macro yMin] - $clearance && $y <= [$macro yMax] + $clearance } {
      set y [expr { $y > $core_mid_y ? [$macro yMin] - $clearance : [$macro yMax] + $clearance }]
    }
  }
  return [list $x $y]
}

set feedthroughs 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if { [$bterm getIoType] ne "INPUT" || $net eq "NULL" || [llength [$net getITerms]] > 0 } {
    continue
  }
  set outputs {}
  foreach other [$net getBTerms] {
    if { [$other getIoType] eq "OUTPUT" } {
      lappend outputs $other
    }
  }
  if { [llength $outputs] != 1 || [llength [$net getBTerms]] != 2 } {
    continue
  }
  set output [lindex $outputs 0]
  set name [string map { [ _ ] {} } [$output getName]]

  $output disconnect
  set middle [odb::dbNet_create $block ${name}_feed]
  set out_net [odb::dbNet_create $block ${name}_out]
  set first [odb::dbInst_create $block $buffer_master ${name}_feed_in]
  set second [odb::dbInst_create $block $buffer_master ${name}_feed_out]
  [$first findITerm A] connect $net
  [$first findITerm X] connect $middle
  [$second findITerm A] connect $middle
  [$second findITerm X] connect $out_net
  $output connect $out_net
  $first setLocation {*}[buffer_site $bterm]
  $first setPlacementStatus PLACED
  $second setLocation {*}[buffer_site $output]
  $second setPlacementStatus PLACED
  incr feedthroughs
}
global_connect
puts "feedthroughs buffered: $feedthroughs"

# Port buffers over an SRAM strip
# buffer_ports puts each port's buffer at its pin, and legalization would
# push one that lies over an SRAM strip into the gap beside it, with a jog
# over the strip. It goes to the strip's inner edge in line with the pin too.
set moved 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if { $net eq "NULL" || [llength [$net getITerms]] != 1 } {
    continue
  }
  set inst [[lindex [$net getITerms] 0] getInst]
  if { ![string match sg13g2_buf_* [[$inst getMaster] getName]] } {
    continue
  }
  set box [[lindex [$bterm getBPins] 0] getBBox]
  lassign [buffer_site $bterm] x y
  if { $y != max([$core yMin], min([$core yMax] - 3780, [$box yMin])) } {
    $inst setLocation $x $y
    incr moved
  }
}
puts "port buffers moved off the SRAM strips: $moved"
