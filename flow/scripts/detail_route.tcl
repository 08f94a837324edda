source $::env(FLOW_DIR)/scripts/common.tcl
load_stage $::env(PREVIOUS_STAGE) { slow fast } 1

# Fill goes in before detailed routing, which then routes around it. Decap
# cells stay out: their Metal1 breaks spacing to routed wires.
filler_placement { sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1 }
check_placement -verbose
global_connect

# The plan may cap the router's iterations, so that a route that stalls still
# gives a database whose violations can be read and listed.
if { ![info exists route_iterations] } {
  set route_iterations 64
}
detailed_route -output_drc $level_dir/route_drc.rpt -output_maze $level_dir/maze.log \
  -droute_end_iter $route_iterations -drc_report_iter_step 5 -verbose 1

# antennas left after routing
# The diodes need free sites, so the fill comes out for the repair and goes
# back before the router mends the touched nets.
# After a capped route the reroute of each round gets two iterations, enough
# to connect the diodes, and there is one round, so that the violations that
# the route left do not take the same time again.
set antenna_rounds 0
set antenna_round_limit 3
set antenna_iterations $route_iterations
if { $route_iterations < 64 } {
  set antenna_round_limit 1
  set antenna_iterations 2
}
while { [check_antennas] && $antenna_rounds < $antenna_round_limit } {
  remove_fillers
  repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 10
  filler_placement { sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1 }
  global_connect
  detailed_route -output_drc $level_dir/route_drc.rpt -droute_end_iter $antenna_iterations -verbose 1
  incr antenna_rounds
}
check_antennas -report_file $level_dir/antennas.rpt
global_connect

save_stage detail_route
report_stage_time
