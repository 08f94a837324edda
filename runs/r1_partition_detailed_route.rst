R1: first detailed route of the partition
=========================================

Detailed routing of ``bcr_quad`` started from the database of run G4 (no global-route
overflow) with eight threads and fill placed beforehand. It did not converge within the
session; it was stopped during iteration 6:

==========  ==========  ==========================
Iteration   Violations  Time
==========  ==========  ==========================
0           35,073      20 min
1           19,954      18 min
2           19,017      16 min
3           2,945       16 min
4           1,700       13 min
5           1,476       27 min
==========  ==========  ==========================

After iteration 0 nearly all violations were Metal2 shorts (14,033) and spacing (5,937).
The report after iteration 5 puts most of what is left in two spots::

    Metal2  x 1000 to 1040 um, y 720 to 760 um   (u_log capture_lo and bank-mux nets)
    Metal2  x 60 to 100 um, y 640 to 720 um      (west end of lane 0's band)

Both are places that placement packs: the log's capture registers and mux beside the
north gap, where the cascade wires also come down, and the west end, where the
timestamp and feedthrough pins meet their port buffers, feedthrough buffers, input
diodes and first-stage registers. Since run C2, every legalization after detailed
placement fills free sites without padding, which closed setup after the tree but
left these spots with no room for pin access on Metal2. The lane-phase buffers at the
strip edge also stand in one row at one height.

The next run should give those spots room rather than route harder: keep a site of
padding in the legalizations of the global-route stage, cap the local density of the log
and of the band ends (placement blockages at a set density, tried on the pockets in run
G2 and dropped there for another reason), spread the strip-edge buffers over two or
three rows, and put the input diodes beside the pins instead of at the first load.
The router's own runtime at this size is about 20 minutes an iteration on eight threads,
so a converging run needs about two hours.

The detailed-route stage in that run still had the antenna round that failed at the top
(run T1): with fill placed, a repair that adds diodes cannot legalize them. The stage
now takes the fill out for the repair.
