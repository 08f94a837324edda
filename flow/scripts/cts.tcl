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
# The sg13g2_buf_8 ahead of it, and the trim cell below, hold the advance
# near 1.0 ns. With the buf_16 alone the routed advance came to 1.15 to
# 1.20 ns (run C3).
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

# SRAM clock trim
# With the branch's fixed cells the advance follows the register tree's
# insertion delay, which moves from build to build: 1.08 ns on extracted
# wires in run R9, 1.21 ns in R15, against the planned 0.8 to 1.2 ns. One
# cell ahead of the sg13g2_buf_8 trims it. Of the candidates, the flow keeps
# the one whose estimated advance at the slow corner comes closest to
# 0.94 ns, because extracted wires add 0.05 to 0.12 ns to the estimate (runs
# C3, R15 and C4). That puts the routed advance near the planned 1.0 ns.
proc sram_advance { pin corner } {
  set registers [mean_clock_arrival core_clk $corner]
  set vertex [lindex [[get_pins [[$pin getInst] getName]/A_CLK] vertices] 0]
  set arrival [sta::time_sta_ui [dict get [::clock_arrival::at_vertex $vertex rise] core_clk $corner]]
  return [expr { $registers - $arrival }]
}
proc sram_mean_advance { pins } {
  set sum 0.0
  foreach pin $pins {
    set sum [expr { $sum + [sram_advance $pin slow] }]
  }
  return [expr { $sum / [llength $pins] }]
}
# the trim cell between the clock port's net and the branch's buf_8
proc insert_trim { master clock_net trim_net sram_delay } {
  set trim [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] sram_clk_trim]
  [$sram_delay findITerm A] disconnect
  [$trim findITerm A] connect $clock_net
  [$trim findITerm X] connect $trim_net
  [$sram_delay findITerm A] connect $trim_net
  $trim setLocation {*}[$sram_delay getLocation]
  $trim setPlacementStatus PLACED
  return $trim
}
set sram_advance_target 0.94
if { [llength $sram_clock_pins] > 0 } {
  set best_master {}
  set best_advance [sram_mean_advance $sram_clock_pins]
  puts [format "SRAM clock trim none: estimated advance %.3f ns at slow" $best_advance]
  set trim_net [odb::dbNet_create $block sram_clk_trimmed]
  foreach master { sg13g2_buf_2 sg13g2_buf_4 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 } {
    set trim [insert_trim $master $clock_net $trim_net $sram_delay]
    estimate_parasitics -placement
    set advance [sram_mean_advance $sram_clock_pins]
    puts [format "SRAM clock trim %s: estimated advance %.3f ns at slow" $master $advance]
    if { abs($advance - $sram_advance_target) < abs($best_advance - $sram_advance_target) } {
      set best_master $master
      set best_advance $advance
    }
    [$sram_delay findITerm A] disconnect
    odb::dbInst_destroy $trim
    [$sram_delay findITerm A] connect $clock_net
  }
  if { $best_master eq {} } {
    odb::dbNet_destroy $trim_net
  } else {
    insert_trim $best_master $clock_net $trim_net $sram_delay
    global_connect
    legalize
  }
  estimate_parasitics -placement
  puts [format "SRAM clock trim kept: %s, estimated advance %.3f ns at slow" \
    [expr { $best_master eq {} ? "none" : $best_master }] [sram_mean_advance $sram_clock_pins]]
  foreach corner { slow fast } {
    foreach pin $sram_clock_pins {
      puts [format "SRAM clock %s %s: advance %.3f ns" $corner [[$pin getInst] getName] [sram_advance $pin $corner]]
    }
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
