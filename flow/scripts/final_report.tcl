source $::env(FLOW_DIR)/scripts/common.tcl
source $::env(FLOW_DIR)/scripts/readings.tcl
load_stage final { slow fast } 1
set block [ord::get_db_block]

# extraction scaled per corner, as sign-off reads it
foreach { corner factor } { slow 1.12 fast 0.88 } {
  exec python3 $flow_dir/scripts/scale_spef.py $level_dir/final.spef $level_dir/final_$corner.spef $factor
  read_spef -corner $corner $level_dir/final_$corner.spef
}
report_parasitic_annotation

# sign-off's modes, one session each
set readings [mode_readings final $level_dir/final_slow.spef $level_dir/final_fast.spef]
file delete $level_dir/final_slow.spef $level_dir/final_fast.spef

# The paths below are the flow's own constraints, with the scan controls free
# and both corners loaded, and the figures above are sign-off's modes.
set setup_wns [sta::worst_slack_cmd max]
set setup_tns [sta::total_negative_slack_cmd max]
set hold_wns [sta::worst_slack_cmd min]
report_checks -path_delay max -format full_clock_expanded -digits 3
report_checks -path_delay min -format full_clock_expanded -digits 3
report_clock_skew -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators

sta::redirect_file_begin $level_dir/final_paths.txt
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format summary -digits 3
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format summary -digits 3
sta::redirect_file_end

set summary [open $level_dir/final.txt w]
set lines [list [format "%s routed: %d standard cells, %.0f um2" $level \
  [expr { [llength [$block getInsts]] - [count_masters sg13g2_fill*] - [count_masters RM_*] - [count_masters bcr_quad] }] [cell_area]]]
dict for { key figures } $readings {
  lassign [split $key ,] mode corner
  lassign $figures setup tns hold
  lappend lines [format "%s %s: setup worst %.3f ns, total %.3f ns, hold worst %.3f ns (extracted, scaled)" \
    $mode $corner $setup $tns $hold]
}
lappend lines [format "flow constraints: setup worst %.3f ns, total %.3f ns, hold worst %.3f ns" \
  [expr { $setup_wns * 1e9 }] [expr { $setup_tns * 1e9 }] [expr { $hold_wns * 1e9 }]]
foreach line $lines {
  puts $line
  puts $summary $line
}
close $summary

save_image -width 1200 $level_dir/routed.png
exec convert $level_dir/routed.png -resize 600x -colors 64 PNG8:$level_dir/routed_small.png
report_stage_time
