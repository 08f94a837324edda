# Plan values that the floorplan check reads, as a partition's plan gives them
set utilization 0.53
set aspect 2.0
set sram_halo 10.0
set signal_layers Metal2-TopMetal1
