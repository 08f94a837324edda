# Sizes and margins of the bcr_quad floorplan
set utilization 0.53
set aspect 2.0

# Repair, the clock tree and hold buffers add about 12.5% to the cell area
# after scan replacement (run G4: 52.7% at the floorplan, 59.3% at global
# route), so the outline is sized for the routed area.
set area_growth 1.125
set outline_estimate { 2004 1002 }
set sram_gap 160.0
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

# placement: the routed utilization and a small margin, so that the
# buffers added later find free sites beside their loads
set place_density 0.58

# clock tree
set cts_cluster_size 8
set cts_cluster_diameter 60
set cts_buffer_distance 200

# repair margins from the tree on
set setup_margin 0.05
set hold_margin 0.05

# routing: the clock stays off Metal2, which carries most pin access
set clock_layers Metal3-Metal5
set route_adjustments { Metal2 0.2 Metal3 0.1 Metal4 0.05 Metal5 0.0 TopMetal1 0.0 }
set level_route_preparation route_preparation.tcl

# Detailed routing stalled after six iterations in runs R1 and R3 (1,476 and
# 644 violations), at about 20 minutes an iteration, so it stops there and
# what is left is read from the database.
set route_iterations 6
