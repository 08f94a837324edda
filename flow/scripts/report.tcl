source $::env(FLOW_DIR)/scripts/common.tcl
load_stage detail_place

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_area [expr { [um [$core dx]] * [um [$core dy]] }]
set macro_area 0.0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    set box [$inst getBBox]
    set macro_area [expr { $macro_area + [um [$box getDX]] * [um [$box getDY]] }]
  }
}
set placed_area [cell_area]
set cells [expr { [llength [$block getInsts]] - [count_masters RM_*] - [count_masters bcr_quad] }]
set utilization [expr { 100 * $placed_area / ($core_area - $macro_area) }]
report_design_area

# slow corner, wires estimated from the placement
estimate_parasitics -placement
set wns [sta::worst_slack_cmd max]
set tns [sta::total_negative_slack_cmd max]
report_checks -path_delay max -format full_clock_expanded -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators

# the ten worst endpoints, one path each
sta::redirect_file_begin $level_dir/worst_paths.txt
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format summary -digits 3
sta::redirect_file_end
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -fields { fanout cap slew } -digits 3

# the functional mode holds the scan controls low, as sign-off does
set_case_analysis 0 [get_ports { scan_en test_mode }]
set func_wns [sta::worst_slack_cmd max]
set func_tns [sta::total_negative_slack_cmd max]
report_checks -path_delay max -digits 3

set summary [open $level_dir/placed.txt w]
foreach line [list \
  [format "%s placed: %d standard cells, %.0f um2" $level $cells $placed_area] \
  [format "die %.2f x %.2f um, core %.2f x %.2f um" [um [[$block getDieArea] dx]] \
    [um [[$block getDieArea] dy]] [um [$core dx]] [um [$core dy]]] \
  [format "utilization %.1f%% of the core less the macros" $utilization] \
  [format "worst setup slack %.3f ns, total negative slack %.3f ns (slow corner, estimated wires)" \
    [expr { $wns * 1e9 }] [expr { $tns * 1e9 }]] \
  [format "functional mode: worst setup slack %.3f ns, total negative slack %.3f ns" \
    [expr { $func_wns * 1e9 }] [expr { $func_tns * 1e9 }]]] {
  puts $line
  puts $summary $line
}
close $summary

check_unconstrained

save_image -width 1200 $level_dir/placed.png
exec convert $level_dir/placed.png -resize 600x -colors 64 PNG8:$level_dir/placed_small.png
puts "image $level_dir/placed.png, $level_dir/placed_small.png"
report_stage_time
