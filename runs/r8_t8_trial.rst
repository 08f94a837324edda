R8 and T8: trial of the rebuilt partition and top
=================================================

The new reset gains (commit 4eff49b) change the RTL, so every stage ran again. Before
the clean-checkout run we built both levels in a work tree at the pinned thread counts
(14 for the partition, 8 for the top), with the flow's new reading (run F1) and the
SRAM clock's extra buffer (run C3). Two faults came out, one at each level.

Partition: two nets that no pass could finish
---------------------------------------------

The partition's detailed route stops after twelve iterations, and its ECO has always
cleared what was left (421 violations to none in run R7). This time it did not::

    eco: 638 router violations left by the route
    eco: 21 router violations after the ECO, 638 before

    violation type: Short
        srcs: net:VDD net:up_lane_phase_57_out
        bbox = (1233.9800, 978.8750) - (1234.1800, 994.2850) on Layer Metal4
    violation type: Short
        srcs: net:VSS net:up_lane_phase[9]
        bbox = (1194.6200, 912.9350) - (1194.8200, 916.1650) on Layer Metal4

Every marker lay over the north-east SRAM, under the band of 88 ``up_lane_phase`` pins
that sit on TopMetal1 about 5 um apart. The routed wire of ``up_lane_phase[9]``
shows the move: it runs down TopMetal1, steps across on Metal5, and goes down to
Metal4 for 3 um to pass under one of the SRAM's Metal5 straps (2 um wide, every
12 um). Metal4 there holds the SRAM's supply stripes, so the short is against
``VDD`` or ``VSS``.

We tried three things on that database, each a separate session:

==============================================  ==================
Attempt                                         Violations left
==============================================  ==================
ECO as built                                    21
one more pass of twelve iterations              6
a third pass                                    6
Metal4 blocked over all four SRAMs, one pass    1
the ECO again, with that blockage as fallback   12
==============================================  ==================

More passes stall on the same two nets. A second build (an incremental route around
the global route's repair, see below) ended its ECO with 26 markers on two other lane
phase nets, ``up_lane_phase[26]`` and ``up_lane_phase_69_out``, in the same band and of
the same kind.

Run R7's clean route had Metal4 in that band on one net only (two wires of
``up_lane_phase[4]``). Blocking all four SRAMs would take away Metal4 that run R7
used on about 1,400 nets, so the fix is local: the partition's route preparation now
puts a Metal4 obstruction under the pin band, from 10 um west of the first TopMetal1
pin to 10 um east of the last, and from 10 um above the SRAM's pin edge to its top.
Global route came out the same with it (no overflow, the same resources), because
it did not count those tracks anyway. The ECO also keeps the fallback above (three
passes at most with Metal4 blocked over the SRAMs) for any violations left.

The gains change moved the partition's timing a little before the ECO::

    reading func  slow setup  -0.006 ns  tns   -0.006 ns  hold   0.291 ns
    reading func  fast setup   0.622 ns  tns    0.000 ns  hold   0.094 ns

Top: the router crashed in the global route stage
-------------------------------------------------

The top's global route stage removes chained rebuffers after its first setup repair.
With two of them this time, the router crashed::

    rebuffer chains: 2 buffers removed
    Signal 11 received
     2# grt::GlobalRouter::removeNet(odb::dbNet*)
     3# odb::dbNet::destroy(odb::dbNet*)

We first ran the stage's setup and hold repairs inside ``global_route
-start_incremental`` and ``-end_incremental``, at both levels, on the guess that the
router did not know the nets that the repair had made. The top crashed the same way.
The top's route preparation now replaces the stage's setup repair with a single
``repair_timing`` pass, without the removal of rebuffer chains, and the stage then
ended at -0.091 ns in the flow's reading (35 s, no overflow, on the trial's partition
views). The incremental wrapping stayed in the shared stage, because the partition's
routes of this trial and of run R9 were built with it, and its comment overstates
what it does. Run R7 had removed no chain at the top, which is why it never met this.

Not checked here
----------------

Neither fix was seen through to a routed database in this trial: the clean-checkout
run R9 and T9 is the first build with both.
