source $::env(FLOW_DIR)/scripts/common.tcl
load_stage $::env(PREVIOUS_STAGE) { slow fast }

set block [ord::get_db_block]
set clock_net [[$block findBTerm clk] getNet]

# The SRAM clock pins stay off the tree. They are fed from the clock port by
# buffers of their own once the tree is built, which puts them ahead of the
# registers by the advance that the read path and the input hold need.
set sram_clock_pins {}
foreach inst [instances_of $sram] {
  set pin [$inst findITerm A_CLK]
  if { [$pin getNet] ne $clock_net } {
    fail "[$inst getName]/A_CLK is not on the clock port's net"
  }
  $pin disconnect
  lappend sram_clock_pins $pin
}

# a level's own branches for other macro clock pins
if { [info exists level_clock_branches] } {
  source $flow_dir/$level/$level_clock_branches
  detach_branch_pins
}

# tree
# The kit's fanout limit of 8 holds on clock nets too, hence the leaf clusters.
set_dont_use [get_lib_cells { */sg13g2_lgcp_1 */sg13g2_sighold */sg13g2_slgcp_1 */sg13g2_dfrbp_2 }]
clock_tree_synthesis -root_buf sg13g2_buf_16 -buf_list { sg13g2_buf_4 sg13g2_buf_8 } \
  -sink_clustering_enable -sink_clustering_size $cts_cluster_size \
  -sink_clustering_max_diameter $cts_cluster_diameter -distance_between_buffers $cts_buffer_distance \
  -repair_clock_nets -dont_use_dummy_load

# SRAM clock branch
# One sg13g2_buf_16 in the middle of the partition drives the four SRAM clock
# pins. Its arrival is the port wire, two buffers and a branch of about half
# the partition's height, against the register tree's full insertion delay.
# The sg13g2_buf_8 ahead of it holds the advance near 1.0 ns. With the
# buf_16 alone the routed advance came to 1.15 to 1.20 ns (run C3).
if { [llength $sram_clock_pins] > 0 } {
  set sram_clock_net [odb::dbNet_create $block sram_clk]
  set sram_delay_net [odb::dbNet_create $block sram_clk_delayed]
  set sram_delay [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] sram_clk_delay]
  set sram_buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_16] sram_clk_buffer]
  [$sram_delay findITerm A] connect $clock_net
  [$sram_delay findITerm X] connect $sram_delay_net
  [$sram_buffer findITerm A] connect $sram_delay_net
  [$sram_buffer findITerm X] connect $sram_clock_net
  set x_sum 0
  set y_sum 0
  foreach pin $sram_clock_pins {
    $pin connect $sram_clock_net
    set box [$pin getBBox]
    set x_sum [expr { $x_sum + [$box xMin] }]
    set y_sum [expr { $y_sum + [$box yMin] }]
  }
  set count [llength $sram_clock_pins]
  $sram_buffer setLocation [expr { $x_sum / $count }] [expr { $y_sum / $count }]
  $sram_buffer setPlacementStatus PLACED
  $sram_delay setLocation [expr { $x_sum / $count }] [expr { $y_sum / $count }]
  $sram_delay setPlacementStatus PLACED
}
if { [info exists level_clock_branches] } {
  build_branches
}
global_connect
legalize

# port budgets from the built tree
set ::clock_tree_built 1
read_constraints $::env(SDC_PATH)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_min_period
report_clock_skew -digits 3

# SRAM clock advance against the registers' mean arrival
foreach corner { slow fast } {
  set registers [mean_clock_arrival core_clk $corner]
  foreach pin $sram_clock_pins {
    set vertex [lindex [[get_pins [[$pin getInst] getName]/A_CLK] vertices] 0]
    set arrival [sta::time_sta_ui [dict get [::clock_arrival::at_vertex $vertex rise] core_clk $corner]]
    puts [format "SRAM clock %s %s: arrival %.3f ns, registers' mean %.3f ns, advance %.3f ns" \
      $corner [[$pin getInst] getName] $arrival $registers [expr { $registers - $arrival }]]
  }
}

report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3

# setup, then hold at both corners
repair_setup $setup_margin
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 20
legalize

# Legalizing moves the cells that repair left in crowded spots, so we size
# once more, which moves nothing, and legalize the few changed widths.
estimate_parasitics -placement
report_worst_slack -max -digits 3
repair_timing -setup -repair_tns 100 -setup_margin $setup_margin -sequence "sizeup,swap"
legalize
check_placement -verbose
global_connect

estimate_parasitics -placement
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

check_supplies
save_stage cts
report_stage_time
