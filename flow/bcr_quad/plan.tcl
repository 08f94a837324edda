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

# density below the south-west corners of the north SRAMs during global
# placement, over the extent of the router violations of run R4
set corner_density 50.0
set corner_west 140.0
set corner_east 60.0
set corner_depth 120.0
set corner_gap_depth 90.0

# clock tree
set cts_cluster_size 8
set cts_cluster_diameter 60
set cts_buffer_distance 200

# repair margins from the tree on
set setup_margin 0.05
set hold_margin 0.05

# routing: the clock stays off Metal2, which carries most pin access
# Most router violations of run R4 were Metal2 shorts and spacing beside
# dense cells, while global route had filled Metal4 to 9% only. 30% of
# Metal2 is kept for pin access, so that the vertical wires rise to Metal4.
set clock_layers Metal3-Metal5
set route_adjustments { Metal2 0.3 Metal3 0.1 Metal4 0.05 Metal5 0.0 TopMetal1 0.0 }
set level_route_preparation route_preparation.tcl

# Detailed routing stalled after six iterations in runs R1, R3 and R4 (1,476,
# 644 and 635 violations in the SRAM corners), at about 20 minutes an
# iteration. With the corners thinned out it gets twelve, and what is left
# then is read from the database.
set route_iterations 12
