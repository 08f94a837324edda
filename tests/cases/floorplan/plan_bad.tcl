# A plan that routes signals above the partition's top layer
set utilization 0.53
set aspect 2.0
set sram_halo 10.0
set signal_layers Metal2-TopMetal2
