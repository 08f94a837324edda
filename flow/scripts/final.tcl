source $::env(FLOW_DIR)/scripts/common.tcl
source $::env(FLOW_DIR)/scripts/readings.tcl
load_stage $::env(PREVIOUS_STAGE) { slow fast } 1
global_connect

# Internal nets named like a port bit
# write_verilog prints such a net's name bare, where it reads as the port's own
# bit and shorts it to the port's buffer, so it gets a suffix.
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  set bterm [$block findBTerm [$net getName]]
  if { $bterm ne "NULL" && [$bterm getNet] ne $net } {
    $net rename "[$net getName]_internal"
    incr renamed
  }
}
puts "nets renamed apart from their ports: $renamed"

# Nets named like an instance, which Verilog does not allow in one scope
rename_nets_apart_from_instances

# routed database first: extraction drops the router's patches
save_stage final
write_def $level_dir/final.def
write_verilog -remove_cells { sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8 } $level_dir/final.v
write_sdc -no_timestamp $level_dir/final.sdc

# parasitics by the kit's extraction rules
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $level_dir/final.spef
file delete $level.totCap

check_antennas -report_file $level_dir/final_antennas.rpt
report_stage_time
