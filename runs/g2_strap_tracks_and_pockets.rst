G2: lane-phase pins beside the supply straps, and the end pockets
=================================================================

With the 160 um gap (run G1) the south gap routed, and global route of
``bcr_quad`` ended with 123 overflows after 60 iterations::

    Metal2          267188   141284     52.88%        0 /  1 /  7
    Metal4          291553    54087     18.55%        0 /  2 / 22
    Metal5          405928   164824     40.60%        2 /  1 / 90
    TopMetal1       103092     7722      7.49%        0 /  1 /  4

Two places held nearly all of it. Over the west end of the ``lo_odd`` SRAM
(x 1050 to 1150 um, y 850 to 950 um) the lane-phase nets ran east to west on
Metal5, where the SRAM's supply straps leave two tracks in a 7.2 um cell::

    Horizontal 0 2 2 1051.2 936.0 net:up_lane_phase_47_out net:up_lane_phase[9]

The lane-phase pins were placed every other TopMetal1 track, and some of them
fell on the tracks beside the partition's TopMetal1 supply straps (2.2 um wide,
one every 37.8 um). Their wires could not go straight down and jogged over the
SRAM. The pin script now skips every track within the strap's half width plus
the TopMetal1 width and spacing of a strap centre. Before that, the buffers that
``buffer_ports`` puts at those pins had been legalized into the gap beside the
strip, which gave the same jog; they are now moved to the strip's inner edge in
line with the pin, as the feedthrough buffers are (132 moved).

The rest was beside the ends of the strips, in the 94 um pockets west and east of
the SRAMs (for example x 0 to 150 um, y 750 to 900 um), whose cells reach the lane
bands only past the SRAM corners. A partial blockage of 30% in the four pockets
was tried first. Global placement then still put cells there, detailed placement
moved cells up to 462 um (average 11.4 um, HPWL +15%), and setup after the tree
fell from -0.863 ns to -7.980 ns, on a ``u_lane1/u_stats`` path whose gates drove
0.1 pF wires at 1 ns slew. The pockets are now hard blockages.
