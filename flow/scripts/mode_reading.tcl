# Sign-off's reading of one mode at one corner
source $::env(FLOW_DIR)/scripts/common.tcl
source $::env(FLOW_DIR)/scripts/readings.tcl
set mode $::env(READING_MODE)
set corner $::env(READING_CORNER)
set out $::env(READING_OUT)

# The parasitics go in ahead of the SDC, because the budgets count from the
# register nearest the mean clock arrival, which the SDC finds when it is read.
# The SDC takes the mode from SIGNOFF_MODE, as it does under sign-off.
read_db $level_dir/$::env(READING_STAGE).odb
read_views $corner
rename_nets_apart_from_instances
read_spef $::env(READING_SPEF)
set ::SIGNOFF_MODE $mode
set ::clock_tree_built 1
read_constraints $::env(SDC_PATH)
set_propagated_clock [all_clocks]

# every driver of a routed net must carry extracted parasitics
# A partition pin that abuts a block port drives a net without wires, which
# extraction has nothing to give.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if { [regexp -all {Found \d+} $annotation] != 2 } {
  fail "cannot read report_parasitic_annotation: $annotation"
}
set unannotated 0
set unrouted 0
foreach line [lrange [split $annotation "\n"] 1 end] {
  set name [string trim $line]
  if { $name eq "" || [string match Found* $name] } {
    continue
  }
  set pin [get_pins -quiet $name]
  if { $pin eq "" } {
    set pin [get_ports -quiet $name]
  }
  if { $pin eq "" } {
    fail "unannotated driver $name not found"
  }
  set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
  if { [$net getWire] eq "NULL" } {
    incr unrouted
  } else {
    puts "no parasitics: $name"
    incr unannotated
  }
}
puts "drivers without parasitics: $unannotated on routed nets, $unrouted on nets without wires"

report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -format end -digits 3 > $out.rpt
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -format end -digits 3 >> $out.rpt
report_checks -path_delay max -format full_clock_expanded -fields { slew cap } -digits 3 >> $out.rpt
report_checks -path_delay min -format full_clock_expanded -fields { slew cap } -digits 3 >> $out.rpt

set file [open $out.txt w]
puts $file [format "%s %s setup %.3f tns %.3f hold %.3f unannotated %d" $mode $corner \
  [expr { [sta::worst_slack_cmd max] * 1e9 }] [expr { [sta::total_negative_slack_cmd max] * 1e9 }] \
  [expr { [sta::worst_slack_cmd min] * 1e9 }] $unannotated]
close $file
