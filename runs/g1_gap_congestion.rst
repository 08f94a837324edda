G1: global route of the partition, congestion in the SRAM gaps
===============================================================

The first global route of ``bcr_quad`` (layer adjustments 0.65 on Metal2, 0.5 on
Metal3 and 0.15 above) did not converge in 50 iterations. A probe with five
iterations showed where::

    Layer         Resource   Demand   Usage (%)   Max H / Max V / Total Overflow
    Metal2          110989    72373     65.21%        0 /  2 / 46
    Metal4          272665    88925     32.61%        0 /  5 / 172
    Metal5          380915   212504     55.79%        3 /  0 / 169
    TopMetal1        67848    13960     20.58%        8 /  3 / 1244

The TopMetal1 overflow was the pass-through lane phases: ``dn_lane_phase`` bit i sat
below ``up_lane_phase`` bit i, two tracks away from its pass-through twin
``up_lane_phase`` bit i + 44, so every one of the 44 bits jogged over the SRAM strip,
where Metal5 is taken by the SRAM's supply straps. The pass-through bits now share
one track, and the top makes the jog in the channel. The partition's bare
feedthroughs (``thru_*``, ``dn_win_*``, the scan and lane-phase pass-throughs, 340
nets) also get a buffer at each end (flow/scripts/feedthrough.tcl), placed at the
inner edge of an SRAM strip where the pin is over one, so that the wire stays
straight. Without those buffers no extracted wire crosses the partition in flat
timing.

With adjustments of 0.2 on Metal2 and Metal3 and 0.1 above, the route after those
fixes still ended with 187 overflows, after 66 iterations::

    Metal2          266709   142909     53.58%        0 /  2 / 29
    Metal4          291076    52370     17.99%        0 /  2 / 21
    Metal5          406952   178202     43.79%        3 /  1 / 114
    TopMetal1       103092    10604     10.29%        1 /  2 / 23

Nearly all of it was in the south gap between the two hi SRAMs (x 880 to 1010 um,
y 70 to 200 um), where about 150 cascade pins come in (``dn_rd_rdata``,
``dn_reg_*``, ``dn_win_*``, ``dn_scan_*``) beside the capture registers of the
south neighbour's read data. The gap is widened from 100 um to 160 um. The core
width does not change: the SRAM strips move out towards the ends, which keep about
94 um each for the west and east pins' registers.
