source $::env(FLOW_DIR)/scripts/common.tcl
load_stage $::env(PREVIOUS_STAGE)

# timing-driven, feedthroughs excepted
# Nets from an input port straight to output ports are kept out of the
# buffering that timing-driven placement does, because the repair stage
# buffers them at their pins.
set feedthrough_nets {}
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if { [$bterm getIoType] eq "INPUT" && $net ne "NULL" && [llength [$net getITerms]] == 0
       && [llength [$net getBTerms]] > 1 } {
    $net setDoNotTouch 1
    lappend feedthrough_nets $net
  }
}
global_placement -density $place_density -pad_left 1 -pad_right 1 -timing_driven
foreach net $feedthrough_nets {
  $net setDoNotTouch 0
}

# partial blockages steer global placement alone
set block [ord::get_db_block]
foreach blockage [$block getBlockages] {
  if { [$blockage getMaxDensity] > 0.0 && [$blockage getMaxDensity] < 100.0 } {
    odb::dbBlockage_destroy $blockage
  }
}

# the buffers that timing-driven placement keeps have no supply connections yet
global_connect

estimate_parasitics -placement
report_worst_slack -max -digits 3

check_macros
check_supplies
check_grid floorplan
check_unconstrained
save_stage global_place
report_stage_time
