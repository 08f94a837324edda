# Sizes and margins of the bcr_quad floorplan
set utilization 0.53
set aspect 2.0
set outline_estimate { 1930 965 }
set sram_gap 100.0
set sram_halo 10.0
set lanes 4

# die to core, on the Metal2 track pitch and the row height
set margin_x 4.8
set margin_y 3.78

set signal_layers Metal2-TopMetal1

# supply straps, also the partition's supply pins
set strap_width 2.2
set strap_pitch 75.6
set strap_offset 13.6
set sram_strap_width 2.0
set sram_strap_pitch 12.0

# placement
set place_density 0.62
