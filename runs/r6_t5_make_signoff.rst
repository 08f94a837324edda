R6 and T5: make signoff from a clean checkout
==============================================

``make signoff`` ran once from a fresh clone of commit bc858d6 with an empty build
folder: both levels from synthesis to GDS and views, the sign-off command on each, and
the project's own scripts. The partition's flow ran at 14 threads, then its sign-off
(``-j 6``) beside the top's flow (8 threads), then the top's sign-off (``-j 14``). It
took 160 minutes::

    signoff quad-flow: pass in 53 min
    signoff top-flow: pass in 27 min
    signoff quad-signoff: FAIL in 35 min
    signoff top-signoff: FAIL in 63 min
    signoff flat-timing: FAIL in 3 min
    signoff: 10 passed, 3 failed in 160 min

This was the first build in which every stage estimates wires with sign-off's corner
factors (capacitance times 1.12 at the slow corner, 0.88 at the fast one) and the
partition's timing views read the extraction scaled the same way. The partition now
leaves global route with margin, and its ECO, which reads the scaled extraction, starts
from -0.058 ns instead of -0.302 ns (run R5)::

    bcr_quad global route:  worst slack max 0.012   worst slack min 0.053   overflow 0
    bcr_quad eco:           worst slack max -0.058 -> 0.077, min 0.048 -> 0.073
                            0 router violations after the ECO, 421 before

Both sign-off runs failed only because the pending list still held the rows for the
misses of runs R5 and T4, which this run no longer has. Every other group passed at
both levels, and the top's levels check stayed open because the partition's run had
failed::

    FAIL  slack        39 of 40 items passed
      fail pending/*: nothing fails under the pending row bcr_quad:slack: remove the row
    SIGNOFF FAIL bcr_quad (not signed off): 26 passed; failed: slack

    OPEN  levels       0 of 1 items passed
      fail bcr_quad: build/signoff/bcr_quad/report.json says FAIL
    SIGNOFF FAIL skathi_bcr (not signed off): 24 passed; failed: drc, lvs, slack,
      goals, record; open: levels

Flat timing found one hold miss at the fast corner, in both modes::

    MISS hold: func fast: worst slack -0.040 ns, total -0.040 ns
    scan_in[16] (reference u_quad_nw/.../stat_offset[0]/CLK at 1.201 ns)
      -> u_readout/buffer[81]/SCD (clock at 1.369 ns)

Budgets count from the register nearest the mean clock arrival. Flat, that register is
in a partition, at 1.201 ns. The top's own sign-off cannot see the partitions' registers
inside their timing views and counts from the top's registers (mean 1.330 ns), where
the same path holds by +0.022 ns. The top's flow repairs hold from the same point as
its sign-off, so it saw no miss. The fix (run T6) repairs the inputs into the top's
registers in the flow from 0.2 ns earlier.

=====================================  ==============  ==============
Figure (sign-off)                      bcr_quad R6     skathi_bcr T5
=====================================  ==============  ==============
setup, func, slow                      +0.077 ns       +0.218 ns
output budget setup, slow              +0.153 ns       +0.496 ns
hold, fast                             +0.087 ns       +0.022 ns
routing violations, antenna nets       0, 0            0, 0
DRC markers (862 rules)                0               0
LVS                                    clean           clean
IR drop VDD / VSS                      0.07 / 0.13%    0.69 / 0.07%
cell area                              740,920 um2     311,685 um2
sign-off time                          35 min (-j 6)   63 min (-j 14)
=====================================  ==============  ==============

Against run R5 the partition gained 0.383 ns of setup (-0.306 to +0.077 ns) for 0.4%
of cell area (737,837 to 740,920 um2). The top's lane-phase miss of run T4 (-0.104 ns)
is gone too: its worst path is now ``u_quad_nw/up_lane_phase[7]`` to
``u_skew/skew[20]`` at +0.218 ns.

.. image:: ../doc/images/bcr_quad_routed.png
   :alt: bcr_quad after detailed routing and the ECO, run R6

Own scripts: ``check-floorplan`` 20 checks on ``bcr_quad`` (53.6% utilization, 2.00:1)
and 19 on ``skathi_bcr`` (1.60:1, channels 20.16 um), no miss; ``check-clock-tree``
no miss at either level (register skew 0.253 ns slow and 0.161 ns fast in the partition,
0.268 ns and 0.212 ns at the top; SRAM clocks 1.080 to 1.084 ns ahead at slow);
``reset-sim`` pass; ``scan-sim`` 4 of 4 and 20 of 20 chains; the scan self-test fails
its broken chain as it must. The clock-tree check reads the final database with wires
estimated from the placement, not extracted.
