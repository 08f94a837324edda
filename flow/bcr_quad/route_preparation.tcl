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

# Lane-phase drivers under their pins
# Over the north SRAM each lane-phase net has one TopMetal1 track, and the
# track between two pins is too close to either for a wire. Where placement
# left a driver under another net's pin, the router jogged on TopMetal1 into
# that track, and 210 such violations outlasted the ECO stage (run R13). So
# every driver is put under its own pin, feed buffers in the first row below
# the SRAM's halo and the lanes' output buffers in the row below that, and is
# held there while the cells around it are legalized.
set row_top [expr { $north_sram_bottom - round($sram_halo * [$block getDbUnitsPerMicron]) }]
set row_origins {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if { [$box yMax] <= $row_top } {
    lappend row_origins [$box yMin]
  }
}
set row_origins [lsort -integer -decreasing -unique $row_origins]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set site_origin [lindex [[lindex [$block getRows] 0] getOrigin] 0]
proc row_at { y } {
  foreach row [[ord::get_db_block] getRows] {
    if { [[$row getBBox] yMin] == $y } {
      return $row
    }
  }
  fail "no row at y $y"
}
set drivers 0
foreach bterm [$block getBTerms] {
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  if { [[$box getTechLayer] getName] ne "TopMetal1" || [$box yMin] < $north_sram_bottom } {
    continue
  }
  set driver [[$bterm getNet] getFirstOutput]
  if { $driver eq "NULL" } {
    fail "[$bterm getName] has no driver"
  }
  set inst [$driver getInst]
  set row [row_at [lindex $row_origins [expr { [string match *feed* [$inst getName]] ? 0 : 1 }]]]
  $inst setOrient [$row getOrient]
  $inst setLocation $site_origin [[$row getBBox] yMin]
  set pin_offset [expr { ([[$driver getBBox] xMin] + [[$driver getBBox] xMax]) / 2 - $site_origin }]
  set x [expr { ([$box xMin] + [$box xMax]) / 2 - $pin_offset }]
  set x [expr { $site_origin + round(double($x - $site_origin) / $site_width) * $site_width }]
  $inst setLocation $x [[$row getBBox] yMin]
  $inst setPlacementStatus FIRM
  incr drivers
}
if { $drivers != 88 } {
  fail "expected 88 lane-phase drivers under the north pins, found $drivers"
}
puts "lane-phase drivers under their pins: $drivers"

global_connect
legalize
