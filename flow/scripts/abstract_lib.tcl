# Timing view of the placed partition at one corner, in a session of its own,
# because with several corners loaded the fast view gets slow delays
source $::env(FLOW_DIR)/scripts/common.tcl

array set stdcell_corner { slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C }
array set sram_corner { slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C }
set corner $::env(ABSTRACT_CORNER)

read_db $level_dir/detail_place.odb
read_liberty $kit_dir/lib/sg13g2_stdcell_$stdcell_corner($corner).lib
read_liberty $kit_dir/lib/${sram}_$sram_corner($corner).lib

# The model would count the SDC's input driver into every arc, the clock's
# too, and the top brings its own drivers, so the SDC is read without it.
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell { args } {}
read_constraints $::env(SDC_PATH)
rename set_driving_cell {}
rename sdc_set_driving_cell set_driving_cell
source $kit_dir/setRC.tcl
set_routing_layers -signal $signal_layers

# The partition has no clock tree yet, so its registers are clocked ideally,
# as the top's are, and the unbuffered clock net gets no wire.
set_wire_rc -clock -resistance 0 -capacitance 0
estimate_parasitics -placement
write_timing_model -library_name ${level}_$corner -cell_name $level $level_dir/abstract/${level}_$corner.lib
puts "abstract: $level_dir/abstract/${level}_$corner.lib"
