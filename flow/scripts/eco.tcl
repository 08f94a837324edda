source $::env(FLOW_DIR)/scripts/common.tcl
source $::env(FLOW_DIR)/scripts/readings.tcl
load_stage $::env(PREVIOUS_STAGE) { slow fast } 1
set_dont_use [get_lib_cells { */sg13g2_lgcp_1 */sg13g2_sighold */sg13g2_slgcp_1 */sg13g2_dfrbp_2 }]
global_connect

set fillers { sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1 }
set block [ord::get_db_block]
file delete -force $level_dir/eco_drc.rpt

rename_nets_apart_from_instances

# The extraction rules are nominal only, and sign-off times the slow corner
# with their capacitance times 1.12 and the fast one times 0.88. The ECO reads
# its extraction the same way, so slack and loads here are sign-off's. In run
# R5 the nominal reading gave -0.010 ns where sign-off found -0.302 ns. The
# SPEF is scaled as text, because adjust_rc scales from the first extraction
# of the session and gave nonsense after the reroute.
set rc_margin 0.0
proc load_margin { } {
  return [expr { min([sta::max_capacitance_check_slack] / [sta::max_capacitance_check_limit],
                     [sta::max_slew_check_slack] / [sta::max_slew_check_limit]) }]
}

# extraction, read back into both corners
proc annotate_parasitics { } {
  global kit_dir level level_dir
  extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
  file delete $level.totCap
  write_spef $level_dir/eco.spef
  foreach { corner factor } { slow 1.12 fast 0.88 } {
    exec python3 $::env(FLOW_DIR)/scripts/scale_spef.py $level_dir/eco.spef $level_dir/eco_$corner.spef $factor
    read_spef -corner $corner $level_dir/eco_$corner.spef
  }
  file delete $level_dir/eco.spef
  report_parasitic_annotation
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

# routing kept aside
# Extraction rewrites every wire in its own order, drops the patches and
# leaves jogs that the detailed router rejects as non-orthogonal (DRT-1010).
# Each net's routing is copied into its global wire first and put back after.
foreach net [$block getNets] {
  if { [$net getWire] ne "NULL" } {
    [odb::dbWire_create $net 1] append [$net getWire]
  }
}

# Setup is judged on sign-off's modes and corners. Hold is judged on the
# flow's own constraints, which are stricter: the scan paths at the
# functional period and the top's inputs 0.2 ns earlier.
define_process_corner -ext_model_index 0 X
annotate_parasitics
set readings [mode_readings $::env(PREVIOUS_STAGE) $level_dir/eco_slow.spef $level_dir/eco_fast.spef]
set setup_slack [worst_of $readings 0]
set hold_slack [worst_slack -min]
puts [format "eco: setup %.3f ns in sign-off's modes, hold %.3f ns with the flow's constraints" $setup_slack $hold_slack]
set setup_tns [total_negative_slack -max]
set hold_tns [total_negative_slack -min]
file delete $level_dir/eco_slow.spef $level_dir/eco_fast.spef
set electrical [load_margin]
puts [format "eco: worst driver load %.3f of its capacitance or slew limit left" $electrical]

# router violations that the route stage left
proc route_violations { report } {
  if { ![file exists $report] } {
    return 0
  }
  set file [open $report]
  set count [regexp -all -line {^violation type:} [read $file]]
  close $file
  return $count
}
set violations [route_violations $level_dir/route_drc.rpt]
puts "eco: $violations router violations left by the route"

# The route stage repairs antennas once after a capped route, and a net can
# still break the rule (lane_phase[159] at 204 against 200 in run D3).
set antennas [check_antennas]
puts "eco: $antennas nets break an antenna rule after the route"

# Setup is repaired up to the level's setup margin, not to zero. The top's
# margin covers the partitions' views, which read a cascade through a
# partition too early: in run T17 the route left +0.032 ns on the lane-phase
# cascade into the skew unit, and flat timing read -0.062 ns.
if { $setup_slack >= $setup_margin && $hold_slack >= 0 && $electrical >= $rc_margin && $violations == 0 && $antennas == 0 } {
  puts "eco: no setup, hold, capacitance, slew, router or antenna violation, database saved unchanged"
  file copy -force $level_dir/$::env(PREVIOUS_STAGE).odb $level_dir/eco.odb
  report_stage_time
  exit
}

# routing back, extraction data dropped
foreach net [$block getNets] {
  set copy [$net getGlobalWire]
  if { $copy ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
    [odb::dbWire_create $net] append $copy
    odb::dbWire_destroy $copy
    $net setWireOrdered 0
  }
  $net destroyCCSegs
  $net destroyCapNodes 0
  $net destroyRSegs
}

# repair
# The unchanged nets keep their extracted parasitics and the changed ones are
# estimated from global routes. Incremental global routing must be running
# before repair_timing, which otherwise crashes in the router's addDirtyNet
# on the first pin swap.
set before [placed_cells]
global_route -start_incremental
remove_fillers

# Drivers that the routed wires overload (seven top-level buffers up to
# 329 fF against the 300 fF limit in run T3) are sized or split first.
if { $electrical < $rc_margin } {
  repair_design -cap_margin 12 -slew_margin 12
}
# Sizing and pin swaps only: the buffering moves need global routes, which
# the routed nets no longer have (RSZ-0074).
if { $setup_slack < $setup_margin } {
  repair_timing -setup -setup_margin $setup_margin -sequence "sizeup,swap" -skip_gate_cloning \
    -repair_tns 100 -max_passes 20
}
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 1 -max_passes 20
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

# Reroute of the changed nets and of every violation that the route left,
# with the route's own cap
set eco_iterations 64
if { [info exists route_iterations] } {
  set eco_iterations $route_iterations
}
global_route -end_incremental -congestion_report_file $level_dir/congestion_eco.rpt
detailed_route -output_drc $level_dir/eco_drc.rpt -droute_end_iter $eco_iterations -verbose 1

# antennas, two rounds at most
set antenna_rounds 0
while { [check_antennas] > 0 && $antenna_rounds < 2 } {
  remove_fillers
  repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 10
  filler_placement $fillers
  global_connect
  detailed_route -output_drc $level_dir/eco_drc.rpt -droute_end_iter $eco_iterations -verbose 1
  incr antenna_rounds
}
# violations left over the SRAMs
# The SRAMs leave Metal4 tracks between their supply stripes. A net that the
# router cannot finish dives onto them under the Metal5 straps and shorts to
# the stripes (run R8), and further passes alone left it so. Metal4 is then
# blocked over the SRAMs, away from their pin edges, for up to three passes.
set left [route_violations $level_dir/eco_drc.rpt]
if { $left > 0 } {
  set metal4 [[ord::get_db_tech] findLayer Metal4]
  set margin [expr { 10 * [$block getDbUnitsPerMicron] }]
  set blockages {}
  foreach inst [instances_of $sram] {
    set box [$inst getBBox]
    lappend blockages [odb::dbObstruction_create $block $metal4 [$box xMin] [expr { [$box yMin] + $margin }] \
      [$box xMax] [expr { [$box yMax] - $margin }]]
  }
  set passes 0
  while { $left > 0 && $passes < 3 } {
    detailed_route -output_drc $level_dir/eco_drc.rpt -droute_end_iter $eco_iterations -verbose 1
    set now [route_violations $level_dir/eco_drc.rpt]
    incr passes
    puts "eco: router pass $passes with Metal4 blocked over the SRAMs: $now violations, $left before"
    if { $now >= $left } {
      set left $now
      break
    }
    set left $now
  }
  foreach blockage $blockages {
    odb::dbObstruction_destroy $blockage
  }
}
set antennas_after [check_antennas -report_file $level_dir/eco_antennas.rpt]
global_connect

# routed database first: extraction drops the router's patches
save_stage eco
annotate_parasitics
file delete $level_dir/eco_slow.spef $level_dir/eco_fast.spef

# An ECO that leaves more router violations and antenna nets together is not
# kept, nor one that leaves as many and loses slack or adds overloaded drivers.
# Fewer of them win over slack, which a later ECO can still repair. The slack
# here is read with the flow's constraints, so before this rule a picosecond of
# total negative slack lost there kept an antenna net that the ECO had mended
# (run T14, lane_phase[76] at 232 against 200).
set electrical_after [load_margin]
set violations_after [route_violations $level_dir/eco_drc.rpt]
puts [format "eco: worst driver load %.3f of its limit left after the ECO" $electrical_after]
puts "eco: $violations_after router violations after the ECO, $violations before"
puts "eco: $antennas_after nets break an antenna rule after the ECO, $antennas before"
set faults [expr { $violations + $antennas }]
set faults_after [expr { $violations_after + $antennas_after }]
set worse [expr { [total_negative_slack -max] < $setup_tns || [total_negative_slack -min] < $hold_tns
                  || ($electrical_after < $electrical && $electrical_after < $rc_margin) }]
if { $faults_after > $faults || ($faults_after == $faults && $worse) } {
  puts "eco: router violations and antennas, total negative slack or the worst driver load got worse, database saved unchanged"
  file copy -force $level_dir/$::env(PREVIOUS_STAGE).odb $level_dir/eco.odb
}
report_stage_time
