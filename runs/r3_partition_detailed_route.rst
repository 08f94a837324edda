R3: detailed route of the resized partition
===========================================

Detailed routing of ``bcr_quad`` started from the global-route database of run R2 with
ten threads and fill placed beforehand. It went further than run R1 but stalled in the
same two places, and it was stopped during iteration 6:

==========  ==========  ===============  ==============
Iteration   Violations  Elapsed          R1 violations
==========  ==========  ===============  ==============
0           32,941      15 min           35,073
1           15,635      15 min           19,954
2           14,361      12 min           19,017
3           1,098       14 min           2,945
4           703         19 min           1,700
5           644         29 min           1,476
==========  ==========  ===============  ==============

In iterations 4 and 5 the router's CPU time equalled its elapsed time (25 min 46 s
against 18 min 55 s, and 31 min 03 s against 28 min 37 s), so one worker was routing
one dense region while the others waited. The report after iteration 5::

    Short Metal2 255, Short Metal5 102, Short Metal3 94, Metal Spacing Metal2 83,
    Short Metal4 73, Metal Spacing Metal4 19, ...

    x 50 to 150 um, y 700 to 800 um       393 violations
    x 1050 to 1100 um, y 750 to 850 um    209 violations
    elsewhere                              42 violations

Both spots sit at a south-west corner of a north SRAM, where the macro blocks
Metal1 to Metal4 above the cells and the Metal5 straps over the macro are 12 um
apart, so every net must leave sideways or downwards:

- x 50 to 150, y 700 to 800 (the west end of lane 0's band, below the west pocket):
  661 cells at 72% of the row area against 53% for the partition, with 91 antenna
  diodes, 50 hold delay cells and 378 cells of lane 1's statistics that timing-driven
  placement pulled next to lane 1's timestamp pins;
- x 1050 to 1100, y 750 to 850 (the corner of ``log_lo_odd`` at the north gap): 122
  cells of the log, 66 of them the sg13g2_a21oi_1 of the bank mux, beside the SRAM's
  data pins and the cascade wires coming down the gap.

The detailed-route stage now takes a cap on its iterations from the plan, and the
partition stops after six (run R4). The next change to the placement should give these
two corners room: a lower density limit near the SRAM corners, and the input diodes
beside their port buffers instead of among the first-stage registers.
