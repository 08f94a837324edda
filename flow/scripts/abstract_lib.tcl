# Timing view of the partition at one corner, in a session of its own,
# because with several corners loaded the fast view gets slow delays
source $::env(FLOW_DIR)/scripts/common.tcl

set corner $::env(ABSTRACT_CORNER)

set source $::env(PREVIOUS_STAGE)
set tree_built [expr { $source in { cts global_route detail_route final } }]
read_db $level_dir/$source.odb
read_liberty $kit_dir/lib/sg13g2_stdcell_$stdcell_lib($corner).lib
read_liberty $kit_dir/lib/${sram}_$sram_lib($corner).lib

# The model would count the SDC's input driver into every arc, the clock's
# too, and the top brings its own drivers, so the SDC is read without it.
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell { args } {}
set ::clock_tree_built $tree_built
read_constraints $::env(SDC_PATH)
rename set_driving_cell {}
rename sdc_set_driving_cell set_driving_cell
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
  set scaled $level_dir/abstract/final_$corner.spef
  exec python3 $::env(FLOW_DIR)/scripts/scale_spef.py $level_dir/final.spef $scaled $spef_factor($corner)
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
# mean register insertion behind the clock pin, which the top's tree
# balances against its own registers
set file [open $level_dir/abstract/${level}_$corner.insertion w]
puts $file [format "%.4f" [mean_clock_arrival core_clk]]
close $file

write_timing_model -library_name ${level}_$corner -cell_name $level $level_dir/abstract/${level}_$corner.lib
puts "abstract: $level_dir/abstract/${level}_$corner.lib"
