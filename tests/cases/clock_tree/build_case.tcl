# Builds a small bcr_quad-like database with a hand-made clock tree for the
# clock tree check's self-test
#
#   CASE=good|bad OUT=folder openroad -exit -no_init tests/cases/clock_tree/build_case.tcl
#
# The registers hang on four leaf buffers behind a delay cell and a trunk
# buffer. In the good case the SRAMs take the clock ahead of the delay cell,
# about 1.1 ns early at the slow corner. The bad case puts the SRAMs on a leaf,
# as a tree built without the advance would, and hangs one register behind an
# extra delay cell. Wires estimated from the placement stand in for the
# extraction. The good case also gets a SPEF that lacks one leaf's net and
# the wire to one register of another leaf.

set case $::env(CASE)
set out $::env(OUT)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram RM_IHPSG13_1P_512x64_c2_bm_bist
set flop sg13g2_dfrbpq_1
set delay sg13g2_dlygate4sd3_1
set delay_count 1
set leaves 4
set flops_per_leaf 16

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/$sram.lef

# netlist with the tree
file mkdir $out
set netlist [open $out/bcr_quad_$case.v w]
puts $netlist "module bcr_quad (clk, data);"
puts $netlist "  input clk, data;"
puts $netlist "  sg13g2_buf_16 clock_root (.A(clk), .X(clock_root_net));"
set previous clock_root_net
for {set index 0} {$index < $delay_count} {incr index} {
  puts $netlist "  $delay clock_delay_$index (.A($previous), .X(clock_delay_net_$index));"
  set previous clock_delay_net_$index
}
puts $netlist "  sg13g2_buf_16 clock_trunk (.A($previous), .X(clock_trunk_net));"
for {set leaf 0} {$leaf < $leaves} {incr leaf} {
  puts $netlist "  sg13g2_buf_8 clock_leaf_$leaf (.A(clock_trunk_net), .X(clock_leaf_net_$leaf));"
  for {set index 0} {$index < $flops_per_leaf} {incr index} {
    set clock clock_leaf_net_$leaf
    if { $case eq "bad" && $leaf == 0 && $index == 0 } {
      puts $netlist "  $delay clock_late (.A(clock_leaf_net_0), .X(clock_late_net));"
      set clock clock_late_net
    }
    puts $netlist "  $flop flop_${leaf}_$index (.CLK($clock), .D(data));"
  }
}
set sram_clock [expr { $case eq "bad" ? "clock_leaf_net_0" : "clock_root_net" }]
foreach name {lo_even lo_odd hi_even hi_odd} {
  puts $netlist "  $sram log_$name (.A_CLK($sram_clock));"
}
puts $netlist "endmodule"
close $netlist
read_verilog $out/bcr_quad_$case.v
link_design bcr_quad

# the SRAM strips of the partition, the registers in the band between them
set die_w 1720.0
set die_h 860.0
set margin 4.8
initialize_floorplan -die_area [list 0 0 $die_w $die_h] \
  -core_area [list $margin $margin [expr { $die_w - $margin }] [expr { $die_h - $margin }]] -site CoreSite

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set master [[ord::get_db] findMaster $sram]
set sram_w [expr { double([$master getWidth]) / $dbu }]
set sram_h [expr { double([$master getHeight]) / $dbu }]
set core [$block getCoreArea]
set core_x0 [expr { double([$core xMin]) / $dbu }]
set core_y0 [expr { double([$core yMin]) / $dbu }]
set x_east [expr { double([$core xMax]) / $dbu - $sram_w }]
set y_north [expr { double([$core yMax]) / $dbu - $sram_h }]
foreach { name x y orient } [list \
    log_lo_even $core_x0 $y_north R0 \
    log_lo_odd $x_east $y_north R0 \
    log_hi_even $core_x0 $core_y0 MX \
    log_hi_odd $x_east $core_y0 MX] {
  place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
}

proc put { name x y } {
  set inst [$::block findInst $name]
  $inst setLocation [expr { round($x * $::dbu) }] [expr { round($y * $::dbu) }]
  $inst setPlacementStatus PLACED
}

# the root and delay chain in the middle, each leaf with its registers in a
# quarter of the band
set middle_x [expr { $die_w / 2 }]
set middle_y [expr { $die_h / 2 }]
put clock_root $middle_x $middle_y
for {set index 0} {$index < $delay_count} {incr index} {
  put clock_delay_$index [expr { $middle_x + 20.0 * ($index + 1) }] $middle_y
}
put clock_trunk [expr { $middle_x + 20.0 * ($delay_count + 1) }] $middle_y
for {set leaf 0} {$leaf < $leaves} {incr leaf} {
  set leaf_x [expr { $die_w * (2 * $leaf + 1) / (2 * $leaves) }]
  put clock_leaf_$leaf $leaf_x [expr { $middle_y - 20.0 }]
  for {set index 0} {$index < $flops_per_leaf} {incr index} {
    put flop_${leaf}_$index [expr { $leaf_x - 80.0 + 10.0 * $index }] [expr { $middle_y - 60.0 }]
  }
}
if { $case eq "bad" } {
  put clock_late [expr { $die_w / (2 * $leaves) }] [expr { $middle_y - 40.0 }]
}

# both ports on the west edge, so that the clock port's net has a wire
source $platform/make_tracks.tcl
place_pin -pin_name clk -layer Metal3 -location [list 0.0 $middle_y] -pin_size {0.3 0.3} -force_to_die_boundary
place_pin -pin_name data -layer Metal3 -location [list 0.0 [expr { $middle_y - 60.0 }]] -pin_size {0.3 0.3} -force_to_die_boundary

# database first, as the flow writes it before its extraction
write_db $out/bcr_quad_$case.odb
read_liberty $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib
source $platform/setRC.tcl
estimate_parasitics -placement -spef_file $out/bcr_quad_$case.spef

if { $case eq "good" } {
  set source [open $out/bcr_quad_good.spef]
  set partial [open $out/bcr_quad_partial.spef w]
  set skip 0
  while { [gets $source line] >= 0 } {
    if { [string match "*D_NET clock_leaf_net_2 *" $line] } {
      set skip 1
    }
    if { !$skip && ![string match "*flop_3_0:CLK*" $line] } {
      puts $partial $line
    }
    if { $skip && $line eq "*END" } {
      set skip 0
    }
  }
  close $source
  close $partial
}
