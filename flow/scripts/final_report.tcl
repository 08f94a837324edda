source $::env(FLOW_DIR)/scripts/common.tcl
load_stage final { slow fast } 1
set block [ord::get_db_block]

foreach corner { slow fast } {
  read_spef -corner $corner $level_dir/final.spef
}
report_parasitic_annotation

# The flow's reading leaves the scan controls free, as sign-off's shift mode
# does not: the figures here are the flow's, sign-off's are the record.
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
foreach line [list \
  [format "%s routed: %d standard cells, %.0f um2" $level \
    [expr { [llength [$block getInsts]] - [count_masters sg13g2_fill*] - [count_masters RM_*] - [count_masters bcr_quad] }] [cell_area]] \
  [format "setup: worst %.3f ns, total %.3f ns (slow and fast corners, extracted)" \
    [expr { $setup_wns * 1e9 }] [expr { $setup_tns * 1e9 }]] \
  [format "hold: worst %.3f ns" [expr { $hold_wns * 1e9 }]]] {
  puts $line
  puts $summary $line
}
close $summary

save_image -width 1200 $level_dir/routed.png
exec convert $level_dir/routed.png -resize 600x -colors 64 PNG8:$level_dir/routed_small.png
report_stage_time
