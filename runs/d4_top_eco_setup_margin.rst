D4: the top's ECO repairs setup up to its margin
================================================

Run T17 (runs/r17_t17_make_signoff.rst) routed the top with +0.032 ns of setup in
the functional mode at the slow corner, and flat timing of R17 and T17 missed by
-0.062 ns on the same path. The top repairs setup to a 0.3 ns margin before routing,
because the partitions' timing views read the lane-phase cascade through a partition
too early (plan, "Physical flow"). After routing the margin was gone, and the ECO stage did not
repair it, since it repaired setup only below zero.

Cause
-----

The flow's final reading of T17 (sign-off's mode and corner, extracted wires)::

   0.090    0.460    3.084    4.578 v u_quad_sw/up_lane_phase[18] (bcr_quad)
   0.207    0.279    0.604    5.182 v u_quad_nw/up_lane_phase[62] (bcr_quad)
   ...
   0.081    1.473    1.280    8.069 v u_skew/_05897_/Y (sg13g2_nand4_1)
   0.011    0.383    0.475    8.544 ^ u_skew/_05898_/Y (sg13g2_nor2_1)
   0.248    0.788    0.768    9.312 ^ u_skew/place5546/X (sg13g2_buf_2)
   ...
                              0.032   slack (MET)

The route took 4,720 s against T15's 1,432 s and left the sg13g2_buf_2 in the skew
unit with 0.248 pF. T17's ECO stage ran for one antenna net, read +0.030 ns, and
repaired hold only::

    eco: setup 0.030 ns in sign-off's modes, hold 0.049 ns with the flow's constraints

Flat timing is the reference for this cascade. On T17's final netlist with the flow's
extraction scaled to the slow corner (``TOP_PARASITICS`` set, R17's sign-off
parasitics for the partitions, func mode at the slow corner only) it read::

    MISS setup: func slow: worst slack -0.062 ns, total -0.108 ns
    path setup through a port: func slow: -0.062 ns from u_quad_sw/u_lane1/u_loop/rec_phase[7]$_DFFE_PN0N_/Q to u_skew/skew[86]$_DFF_PN0_/D

Fix
---

flow/scripts/eco.tcl repairs setup, and keeps the database unchanged only, when
sign-off's reading is at or above the level's setup margin (0.3 ns at the top, 0.05 ns
in the partition) rather than zero. The partition's R17 reading of +0.141 ns is above
its margin, so the change leaves the partition's ECO as it was.

Trial
-----

A separate clone with T17's stamps and its detailed-route database ran only the top's
ECO, final and final report stages with the change, on 2 threads, beside run T17's
sign-off. The ECO's setup repair resized 7 cells and swapped one pin, among them the
buf_2 to an sg13g2_buf_4::

    [INFO RSZ-0051] Resized 7 instances: 7 up, 0 up match, 0 down, 0 VT
    eco: 1 cells added, 0 removed, 6 resized, 40 moved
    eco: 0 router violations after the ECO, 0 before
    eco: 0 nets break an antenna rule after the ECO, 1 before

==========================================  ==========  ==========
Reading                                     T17         D4
==========================================  ==========  ==========
top, func setup slow (flow's final report)  +0.032 ns   +0.282 ns
top, func setup fast                        +2.132 ns   +2.135 ns
top, shift setup slow                       +0.357 ns   +0.362 ns
top, hold fast                              +0.097 ns   +0.097 ns
flat, func setup slow                       -0.062 ns   +0.188 ns
flat, func setup fast                       not run     +2.022 ns
flat, hold fast                             not run     +0.071 ns
flat, shift setup slow                      not run     +2.393 ns
flat, recovery slow, removal fast           not run     +5.348 ns, +0.736 ns
==========================================  ==========  ==========

The flow's final reading has matched sign-off's within 0.5 ps in every recorded run,
and the flat figures use the flow's extraction of the top, so D4's figures are
estimates until ``make signoff`` runs with the change. Flat timing of D4 ran all four
sessions (``flat timing skathi_bcr: 4 sessions, 0 misses``), with the reset path into
the partitions' synchronizers on 8 of 8 flops. Sign-off was not run on D4. The changed
script also reruns the partition's ECO and abstract, so ``make signoff`` rebuilds the
top from synthesis. The partition and the top's route should repeat R17's and T17's,
because their inputs are the same, but that has not been run.
