# Sizes and margins of the skathi_bcr floorplan
set outline_estimate { 4077 2548 }
set aspect 1.6
set channel 20.16
set strip_utilization 0.5
set partition_halo 1.0
# The shared port-buffer placement keeps this clearance round a macro. The
# top has no SRAMs, and its macros are the partitions.
set sram_halo $partition_halo

# die to core, as in the partition
set margin_x 4.8
set margin_y 3.78

set signal_layers Metal2-TopMetal2

# supply straps
set top_strap_width 5.0
set top_strap_pitch 75.6
# A VDD strap lies over the channel between the partition rows, so that the
# channel's TopMetal1 stubs reach TopMetal2. Its centre is 15.74 um above the
# channel's lower edge, wherever the partitions' height puts the channel. A
# pattern offset of 20 um on run T3's floorplan overlapped the stubs by
# 0.64 um, took two vias, and a clock branch buffer there dropped VDD by 1.47%.
# The offset of 17 um that followed was fixed to the core, and with partitions
# one row taller it left the channel's VSS stubs unconnected and pdngen
# stopped (PDN-0179, run R15).
set channel_strap_height 15.74
set strap_width 2.2
set strap_pitch 75.6
set strap_offset 13.6

# placement
set place_density 0.6

# clock tree, and the partitions' clock branches
set cts_cluster_size 8
set cts_cluster_diameter 60
set cts_buffer_distance 100
set level_clock_branches clock_branches.tcl
set branch_spacing 300

# repair margins from the tree on
# The partitions' timing views take their input slew as ideal, so the top
# reads a path through a partition's feedthrough too early. On the lane-phase
# cascade into the skew unit flat timing read 0.21 ns less than the views (run
# R9), so the top repairs setup to 0.3 ns.
set setup_margin 0.3
set hold_margin 0.05

# routing
set clock_layers Metal3-Metal5
set route_adjustments { Metal2 0.2 Metal3 0.1 Metal4 0.05 Metal5 0.0 TopMetal1 0.0 TopMetal2 0.0 }
set level_route_preparation route_preparation.tcl

# Longest net before global route. A partition's output pins have no load
# limit in its abstract, so no repair buffers their nets, and nw's
# up_lane_phase[18] drove 1,115 um and 21 loads at a 2.19 ns slew.
set max_wire_length 800

# Channel feeds run on Metal4 and Metal5 at a quarter of the estimate's
# resistance. At 600 um a sg13g2_buf_16 still gives about 0.2 ns of slew.
set feed_spacing 600
