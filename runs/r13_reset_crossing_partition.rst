R13: partition with the SRAM pin registers unreset
===================================================

R13 was the first layout of the partition after the log's SRAM pin registers
(enables, write and address) lost their asynchronous reset (commit 1f53331). It ran
``make quad-gds quad-final_report quad-abstract NUM_CORES=14`` in a clone of that
commit from 07:47 UTC on 2026-12-23, beside the release run R12 on the same machine.
It was stopped in the ECO stage at 12:35 UTC because the route did not converge.

Synthesis, placement, clock tree and global route passed their flow checks. Detailed routing
took 7235 s and ended its 12 iterations with 120 violations, against 43 in R12, and
160 nets over an antenna rule, against 5::

    [INFO DRT-0199]   Number of violations = 121.
    [INFO ANT-0002] Found 160 net violations.
    eco: setup 0.046 ns in sign-off's modes, hold 0.057 ns with the flow's constraints
    eco: 719 router violations left by the route

The ECO stage's reroutes brought the count to 230 and then held it there for ten
iterations, and the next round stood at 345. Of the 230, 210 are TopMetal1 spacing
and shorts between ``up_lane_phase`` nets above the north SRAM strip (x 1200 to
1400 um, y 800 to 1000 um), where the cascade pins leave on TopMetal1. R12's route had
61 TopMetal1 violations there, which its ECO cleared.

We did not find why the new netlist loads that region more. The change touches only
the 22 SRAM pin registers and their input logic, so the likely cause is a placement
shift that moved the global route of the lane-phase bundle, not the change itself.
The next trial should start by comparing the global route's TopMetal1 usage over the
north strip with R12's. The partition is therefore not laid out with the change, and
neither is the top with the ring node's change.

=========================  ===========  ===========
Figure                     R12          R13
=========================  ===========  ===========
violations after route     43           120
antenna nets after route   5            160
violations after ECO       0            230, then 345 (stopped)
=========================  ===========  ===========
