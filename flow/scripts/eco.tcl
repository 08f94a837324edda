source $::env(FLOW_DIR)/scripts/common.tcl
load_stage $::env(PREVIOUS_STAGE) { slow fast } 1
set_dont_use [get_lib_cells { */sg13g2_lgcp_1 */sg13g2_sighold */sg13g2_slgcp_1 */sg13g2_dfrbp_2 }]
global_connect

set fillers { sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1 }
set block [ord::get_db_block]

proc extract_and_report { } {
  global kit_dir level
  extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
  file delete $level.totCap
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
  report_tns -digits 3
  report_tns -min -digits 3
}

proc placed_cells { } {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { ![string match sg13g2_fill_* [[$inst getMaster] getName]] } {
      dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    }
  }
  return $cells
}

# parasitics of the routed design
define_process_corner -ext_model_index 0 X
extract_and_report
set setup_slack [worst_slack -max]
set hold_slack [worst_slack -min]

if { $setup_slack >= 0 && $hold_slack >= 0 } {
  puts "eco: no setup or hold violation, database saved unchanged"
  file copy -force $level_dir/$::env(PREVIOUS_STAGE).odb $level_dir/eco.odb
  report_stage_time
  exit
}

# repair
set before [placed_cells]
global_route -start_incremental
remove_fillers
if { $setup_slack < 0 } {
  repair_timing -setup -setup_margin 0 -sequence "sizeup,swap" -skip_gate_cloning \
    -max_passes 20 -repair_tns 100
}
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 2 -max_passes 20
legalize

set after [placed_cells]
set resized 0
set moved 0
set added 0
dict for { name cell } $after {
  if { ![dict exists $before $name] } {
    incr added
  } elseif { [lindex [dict get $before $name] 0] ne [lindex $cell 0] } {
    incr resized
  } elseif { [lindex [dict get $before $name] 1] ne [lindex $cell 1] } {
    incr moved
  }
}
set removed [expr { [dict size $before] + $added - [dict size $after] }]
puts "eco: $added cells added, $removed removed, $resized resized, $moved moved"

filler_placement $fillers
check_placement -verbose
global_connect

# reroute
global_route -end_incremental -congestion_report_file $level_dir/congestion_eco.rpt
detailed_route -output_drc $level_dir/eco_drc.rpt -droute_end_iter 64 -verbose 1
check_antennas -report_file $level_dir/eco_antennas.rpt
global_connect

# routed database first: extraction drops the router's patches
save_stage eco
extract_and_report
report_stage_time
