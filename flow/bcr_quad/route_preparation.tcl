# Input diodes
# The top sees the partition through an abstract without antenna figures, so
# the wire that it brings to an input is unchecked there. A diode at each
# input's first load, inside the partition, covers whatever the top routes.
set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set diodes 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if { [$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL" } {
    continue
  }
  if { [$bterm getName] eq "clk" } {
    continue
  }
  set loads [$net getITerms]
  if { [llength $loads] == 0 } {
    continue
  }
  set load [lindex $loads 0]
  set diode [odb::dbInst_create $block $diode_master input_diode_$diodes]
  [$diode findITerm A] connect $net
  set location [[$load getInst] getLocation]
  $diode setLocation {*}$location
  $diode setPlacementStatus PLACED
  incr diodes
}
global_connect
legalize
puts "input diodes: $diodes"
