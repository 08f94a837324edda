# Timing view of a level at one corner, in a session of its own,
# because with several corners loaded the fast view gets slow delays
source $::env(FLOW_DIR)/scripts/common.tcl
source $::env(FLOW_DIR)/scripts/readings.tcl

set corner $::env(ABSTRACT_CORNER)
set out_dir [expr { [info exists ::env(ABSTRACT_DIR)] ? $::env(ABSTRACT_DIR) : "$level_dir/abstract" }]

set source $::env(PREVIOUS_STAGE)
set tree_built [expr { $source in { cts global_route detail_route final } }]
read_db $level_dir/$source.odb
set libraries [list $kit_dir/lib/sg13g2_stdcell_$stdcell_lib($corner).lib $kit_dir/lib/${sram}_$sram_lib($corner).lib]
if { $level eq "skathi_bcr" } {
  lappend libraries $build_dir/bcr_quad/abstract/bcr_quad_$corner.lib
}
foreach library $libraries {
  read_liberty $library
}

# The model would count the SDC's input drivers and output loads into every
# arc, the clock's driver too, and the level above brings its own, so the SDC
# is read without them. On run R9's partition the 10 fF load alone put
# 0.047 ns on an output's clock-to-output.
# The partition's view is read in the flow's mode, with the scan controls
# free, because the top times both of its modes through it. The top's
# hand-off view takes the functional mode (ABSTRACT_MODE).
if { [info exists ::env(ABSTRACT_MODE)] } {
  set ::SIGNOFF_MODE $::env(ABSTRACT_MODE)
}
rename set_driving_cell sdc_set_driving_cell
rename set_load sdc_set_load
proc set_driving_cell { args } {}
proc set_load { args } {}
set ::clock_tree_built $tree_built
read_constraints $::env(SDC_PATH)
rename set_driving_cell {}
rename set_load {}
rename sdc_set_driving_cell set_driving_cell
rename sdc_set_load set_load
wire_models $corner
set_routing_layers -signal $signal_layers

# A partition with a tree is timed with it, and with its extracted wires once
# routed, or the global route's or placement's estimate before. A placed one
# has no tree, so its registers are clocked ideally, as the top's are, and the
# unbuffered clock net gets no wire.
if { $source eq "final" } {
  # The extraction is nominal, and sign-off scales its capacitance by corner
  # (times 1.12 slow, 0.88 fast), so the view is written from the same figures.
  array set spef_factor { slow 1.12 typ 1.0 fast 0.88 }
  set_propagated_clock [all_clocks]
  set scaled $out_dir/final_$corner.spef
  exec python3 $::env(FLOW_DIR)/scripts/scale_spef.py $level_dir/final.spef $scaled $spef_factor($corner)
  rename_nets_apart_from_instances
  read_spef $scaled
  file delete $scaled
} elseif { $source eq "global_route" } {
  set_propagated_clock [all_clocks]
  estimate_parasitics -global_routing
} elseif { $tree_built } {
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
} else {
  set_wire_rc -clock -resistance 0 -capacitance 0
  estimate_parasitics -placement
}

# mean register insertion behind the partition's clock pin, which the top's
# tree balances against its own registers
if { $level eq "bcr_quad" } {
  set file [open $out_dir/${level}_$corner.insertion w]
  puts $file [format "%.4f" [mean_clock_arrival core_clk]]
  close $file
}

write_timing_model -library_name ${level}_$corner -cell_name $level $out_dir/${level}_$corner.lib

# Pin limits
# write_timing_model gives the pins none. The top's repair and the
# integrator's need the load that the driving cell takes at an output and the
# slew that the cells behind an input take.
exec openroad -python -exit $flow_dir/scripts/pin_views.py limits $level_dir/$source.odb \
  $out_dir/${level}_$corner.lib {*}$libraries >@ stdout 2>@ stderr
puts "abstract: $out_dir/${level}_$corner.lib"
