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

# Metal4 kept clear under the north pin band
# The lane-phase pins sit on TopMetal1 over the north-east SRAM, about 5 um
# apart. Where their nets crowd each other, the detailed router dove under the
# SRAM's Metal5 straps onto Metal4 and shorted to the SRAM's supply stripes,
# and no later pass cleared it (run R8). The clean route of run R7 had two
# Metal4 wires there, so the band is blocked on Metal4.
set pin_band {}
set north_sram_bottom 1e9
foreach inst [instances_of $sram] {
  set box [$inst getBBox]
  if { [$box yMax] > [[$block getDieArea] yMax] / 2 } {
    set north_sram_bottom [expr { min($north_sram_bottom, [$box yMin]) }]
    set north_sram_top [$box yMax]
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if { [[$box getTechLayer] getName] eq "TopMetal1" && [$box yMin] > $north_sram_bottom } {
        lappend pin_band [$box xMin] [$box xMax]
      }
    }
  }
}
if { [llength $pin_band] == 0 } {
  fail "no TopMetal1 pins over the north SRAMs"
}
set edge [expr { 10 * [$block getDbUnitsPerMicron] }]
set band_left [expr { [tcl::mathfunc::min {*}$pin_band] - $edge }]
set band_right [expr { [tcl::mathfunc::max {*}$pin_band] + $edge }]
odb::dbObstruction_create $block [[ord::get_db_tech] findLayer Metal4] \
  $band_left [expr { $north_sram_bottom + $edge }] $band_right $north_sram_top
puts [format "Metal4 blocked under the north pin band: x %.2f to %.2f um" [um $band_left] [um $band_right]]
