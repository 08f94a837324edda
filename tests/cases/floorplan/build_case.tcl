# Builds a small bcr_quad-like database for the floorplan check's self-test
#
#   CASE=good|bad OUT=folder openroad -exit -no_init tests/cases/floorplan/build_case.tcl
#
# The bad case turns one hi SRAM to R0, moves a timestamp pin to the north
# edge and puts a recovered-timing pin on TopMetal2.

set case $::env(CASE)
set out $::env(OUT)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram RM_IHPSG13_1P_512x64_c2_bm_bist
set flop sg13g2_sdfrbp_2
set flop_count 6200

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/$sram.lef

# netlist
set ports {
  west {ts_edge_mask[0] ts_edge_mask[1] thru_in[0]}
  east {rec_phase[0] thru_out[0]}
  north {clk rst_n scan_en test_mode up_win_ann}
  south {dn_win_ann}
}
file mkdir $out
set netlist [open $out/bcr_quad_$case.v w]
puts $netlist "module bcr_quad (clk, rst_n, scan_en, test_mode, ts_edge_mask, thru_in, up_win_ann, rec_phase, thru_out, dn_win_ann);"
puts $netlist "  input clk, rst_n, scan_en, test_mode, up_win_ann;"
puts $netlist "  input \[1:0\] ts_edge_mask;"
puts $netlist "  input \[0:0\] thru_in;"
puts $netlist "  output \[0:0\] rec_phase;"
puts $netlist "  output \[0:0\] thru_out;"
puts $netlist "  output dn_win_ann;"
foreach name {lo_even lo_odd hi_even hi_odd} {
  puts $netlist "  $sram log_$name ();"
}
for {set index 0} {$index < $flop_count} {incr index} {
  puts $netlist "  $flop flop_$index ();"
}
puts $netlist "endmodule"
close $netlist
read_verilog $out/bcr_quad_$case.v
link_design bcr_quad

# outline, 2:1, and the SRAM strips
set die_w 1720.0
set die_h 860.0
set margin 4.8
initialize_floorplan -die_area [list 0 0 $die_w $die_h] \
  -core_area [list $margin $margin [expr { $die_w - $margin }] [expr { $die_h - $margin }]] -site CoreSite
source $platform/make_tracks.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set master [[ord::get_db] findMaster $sram]
set sram_w [expr { double([$master getWidth]) / $dbu }]
set sram_h [expr { double([$master getHeight]) / $dbu }]
set core [$block getCoreArea]
set core_x0 [expr { double([$core xMin]) / $dbu }]
set core_y0 [expr { double([$core yMin]) / $dbu }]
set core_x1 [expr { double([$core xMax]) / $dbu }]
set core_y1 [expr { double([$core yMax]) / $dbu }]
set x_east [expr { $core_x1 - $sram_w }]
set y_north [expr { $core_y1 - $sram_h }]
set hi_odd_orient [expr { $case eq "bad" ? "R0" : "MX" }]
foreach { name x y orient } [list \
    log_lo_even $core_x0 $y_north R0 \
    log_lo_odd $x_east $y_north R0 \
    log_hi_even $core_x0 $core_y0 MX \
    log_hi_odd $x_east $core_y0 $hi_odd_orient] {
  place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
}
cut_rows -halo_width_x 10.0 -halo_width_y 10.0

# flops in the band between the strips, row by row
set band_y0 [expr { $core_y0 + $sram_h + 12.0 }]
set band_y1 [expr { $core_y1 - $sram_h - 12.0 }]
set x [expr { $margin + 2.0 }]
set y $band_y0
for {set index 0} {$index < $flop_count} {incr index} {
  if { $x + 19.2 > $die_w - $margin - 2.0 } {
    set x [expr { $margin + 2.0 }]
    set y [expr { $y + 3.78 }]
  }
  set inst [$block findInst flop_$index]
  $inst setLocation [expr { round($x * $dbu) }] [expr { round($y * $dbu) }]
  $inst setPlacementStatus PLACED
  set x [expr { $x + 19.2 }]
}
if { $y > $band_y1 } {
  error "the flops overflow the band"
}

# pins, spread along their edges
dict for { edge names } $ports {
  set step [expr { 1.0 / ([llength $names] + 1) }]
  set fraction $step
  foreach name $names {
    set layer [expr { $edge in {west east} ? "Metal3" : "Metal2" }]
    if { $case eq "bad" && $name eq {ts_edge_mask[1]} } {
      set edge_here north
      set layer Metal2
    } else {
      set edge_here $edge
    }
    if { $case eq "bad" && $name eq {rec_phase[0]} } {
      set layer TopMetal2
    }
    switch $edge_here {
      west { set location [list 0 [expr { $die_h * $fraction }]] }
      east { set location [list $die_w [expr { $die_h * $fraction }]] }
      north { set location [list [expr { $die_w * $fraction }] $die_h] }
      south { set location [list [expr { $die_w * $fraction }] 0] }
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    set fraction [expr { $fraction + $step }]
  }
}

write_db $out/bcr_quad_$case.odb
