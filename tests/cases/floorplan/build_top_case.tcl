# Builds a small skathi_bcr-like database for the floorplan check's self-test
#
#   CASE=good|bad OUT=folder openroad -exit -no_init tests/cases/floorplan/build_top_case.tcl
#
# The partitions are empty blocks of the real outline. The bad case raises the
# north row, which widens the two north-south channels to 50.16 um, and gives
# the partition an obstruction on TopMetal2.

set case $::env(CASE)
set out $::env(OUT)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set quad_w 1928.16
set quad_h 963.90
set channel 20.16
set margin_x 4.8
set margin_y 3.78

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef

# partition abstract: a clock pin on the north edge, obstructions up to its top layer
set layers { Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 }
if { $case eq "bad" } {
  lappend layers TopMetal2
}
file mkdir $out
set lef [open $out/bcr_quad_$case.lef w]
puts $lef "VERSION 5.8 ;"
puts $lef "MACRO bcr_quad"
puts $lef "  CLASS BLOCK ;"
puts $lef "  ORIGIN 0 0 ;"
puts $lef "  SIZE $quad_w BY $quad_h ;"
puts $lef "  PIN clk"
puts $lef "    DIRECTION INPUT ;"
puts $lef "    USE CLOCK ;"
puts $lef "    PORT"
puts $lef "      LAYER Metal2 ;"
puts $lef "        RECT 964.00 963.00 964.20 963.90 ;"
puts $lef "    END"
puts $lef "  END clk"
puts $lef "  OBS"
foreach layer $layers {
  puts $lef "    LAYER $layer ;"
  puts $lef "      RECT 2.00 2.00 [expr { $quad_w - 2.0 }] [expr { $quad_h - 2.0 }] ;"
}
puts $lef "  END"
puts $lef "END bcr_quad"
puts $lef "END LIBRARY"
close $lef
read_lef $out/bcr_quad_$case.lef

# netlist
set ports {
  west {ts_edge_mask[0] ts_fine_time[0]}
  east {rec_phase[0] rec_lock[0]}
  north {clk rst_n ring_clk ring_rst_n seq_valid log_valid scan_en test_mode}
}
set netlist [open $out/skathi_bcr_$case.v w]
puts $netlist "module skathi_bcr (clk, rst_n, ring_clk, ring_rst_n, seq_valid, log_valid, scan_en, test_mode,"
puts $netlist "  ts_edge_mask, ts_fine_time, rec_phase, rec_lock);"
puts $netlist "  input clk, rst_n, ring_clk, ring_rst_n, seq_valid, scan_en, test_mode;"
puts $netlist "  output log_valid;"
puts $netlist "  input \[0:0\] ts_edge_mask;"
puts $netlist "  input \[0:0\] ts_fine_time;"
puts $netlist "  output \[0:0\] rec_phase;"
puts $netlist "  output \[0:0\] rec_lock;"
foreach name { u_quad_nw u_quad_ne u_quad_sw u_quad_se } {
  puts $netlist "  bcr_quad $name (.clk(clk));"
}
puts $netlist "endmodule"
close $netlist
read_verilog $out/skathi_bcr_$case.v
link_design skathi_bcr

# outline, 1.6:1, with the partitions in a 2 x 2 array in the south
set die_w [expr { 2 * $quad_w + 3 * $channel + 2 * $margin_x }]
set die_h 2457.00
initialize_floorplan -die_area [list 0 0 $die_w $die_h] \
  -core_area [list $margin_x $margin_y [expr { $die_w - $margin_x }] [expr { $die_h - $margin_y }]] -site CoreSite
source $platform/make_tracks.tcl

set west_x [expr { $margin_x + $channel }]
set east_x [expr { $west_x + $quad_w + $channel }]
set south_y [expr { $margin_y + $channel }]
set north_y [expr { $south_y + $quad_h + $channel }]
if { $case eq "bad" } {
  set north_y [expr { $north_y + 30.0 }]
}
foreach { name x y } [list u_quad_nw $west_x $north_y u_quad_ne $east_x $north_y \
    u_quad_sw $west_x $south_y u_quad_se $east_x $south_y] {
  place_macro -macro_name $name -location [list $x $y] -orientation R0 -exact
}
cut_rows -halo_width_x 1.0 -halo_width_y 1.0

# pins, spread along their edges
dict for { edge names } $ports {
  set step [expr { 1.0 / ([llength $names] + 1) }]
  set fraction $step
  foreach name $names {
    set layer [expr { $edge in {west east} ? "Metal3" : "Metal2" }]
    switch $edge {
      west { set location [list 0 [expr { $die_h * $fraction }]] }
      east { set location [list $die_w [expr { $die_h * $fraction }]] }
      north { set location [list [expr { $die_w * $fraction }] $die_h] }
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    set fraction [expr { $fraction + $step }]
  }
}

write_db $out/skathi_bcr_$case.odb
