# Plan values that the floorplan check reads, as the block's plan gives them
set aspect 1.6
set channel 20.16
set signal_layers Metal2-TopMetal2
