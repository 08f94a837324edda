D3: calibrated timing views, and an antenna that the route left
===================================================================

Run R10/T10 failed only its view checks. The partition's Liberty differed from its
netlist with SPEF at 448 of 1376 ports and the top's at 1257 of 1806, for three
reasons that run D2 had found in ``write_timing_model``. Each output has one arc, from
its longest path. The check arcs leave out the 5% derate of the paths behind them.
The partition's ``rst_n`` arc is written in the flow's mode, with the reset bypass.

A Liberty timing group holds one delay for both min and max analysis, and OpenSTA
keeps only one of two equal groups. We tried a second ``rising_edge`` group on
``up_rd_rvalid`` 1.0 ns earlier: the earliest arrival stayed at 2.67 ns. Read as a
separate library with ``read_liberty -min``, the same arc gave 1.59 ns. So each corner
now has a pair of libraries, LEVEL_CORNER.lib for the longest paths and
LEVEL_CORNER_min.lib for the shortest.

Fix
---

Commits 71f1a5c and 517dd19. The abstract stage of a routed partition and ``make
views`` for the top write the model as before. Then ``calibrate_views``
(flow/scripts/calibrate.tcl) times every port with the view check's own sessions, on
the model and on the netlist with the sign-off SPEF, in the functional mode.
calibrate_view.py then moves the arc behind each port's worst figure by the
difference. That arc is a check arc, a clock-edge arc, or the combinational arc to or
from the port at the far end of the path. The view check now reads both libraries of
a pair, and names the far end of each path. Its self-test gained a shortest-path
library with an arc 50 ps early, which it must fail.

This run took run R10's partition database as it stood in a clone at 71f1a5c. The
abstract stage ran again, then ``make signoff`` with the record, which rebuilt the
top from synthesis on the calibrated partition views.

Results
-------

::

    calibrate_view: 2056 arcs moved, 0 without an arc, 0 figures timed on one side only
    calibrate_view: largest move -2.024 ns, setup rst_n (both)
    calibrate: slow       1376        0      0.000  dn_rd_rdata[8] setup
    calibrate_view: largest move -1.962 ns, edge log_data[8] (min)
    calibrate: slow       1806        0      0.000  seq_slot[5] setup

=========================================  ===================  ===================
Reading                                    T10                  D3
=========================================  ===================  ===================
view check ``bcr_quad``, ports over 20 ps  448 of 1376 (slow)   0 at every corner
view check skathi_bcr, ports over 20 ps    1257 of 1806 (slow)  0 at every corner
top through the views, setup, slow         +0.489 ns            +0.223 ns
top, hold, fast                            +0.084 ns            +0.094 ns
flat, setup, func slow                     +0.218 ns            +0.048 ns
flat, setup, func fast                     +2.074 ns            +2.117 ns
flat, setup, shift slow                    +2.347 ns            +1.915 ns
flat, hold, slow / fast                    +0.294 / +0.084 ns   +0.294 / +0.093 ns
top cell area                              309,274 um2          309,085 um2
=========================================  ===================  ===================

The top's views now carry the derate, so its repair saw 0.27 ns less slack than
before and stopped at +0.223 ns, short of its 0.3 ns margin. Flat timing still reads
0.175 ns less. Its worst path runs from ``rec_phase[2]`` of ``u_quad_se`` lane 0 to
``u_skew/skew[31]``. The partition's output views still take the slew at an input as
ideal and the load as lumped, and that difference remains. Flat timing passed with
no miss.

``bcr_quad`` gave SIGNOFF PASS (29 passed). skathi_bcr failed one check::

    FAIL  antenna      0 of 1 items passed, 93 s
            fail nets: 1 nets break an antenna rule: lane_phase[159] on Metal5 at u_skew/_05831_/A (ratio 204.44, at most 200.00)

The route stage's single antenna round after its capped route had left that net. The
ECO stage then saw no setup, hold, load or router violation and kept the database
as it was. Commit da8f7a8 counts antenna violations among the ECO's reasons to run and
rejects an ECO that leaves more of them. Run on D3's routed top, the ECO gave::

    eco: 1 nets break an antenna rule after the route
    eco: 0 nets break an antenna rule after the ECO, 1 before
    eco: 0 router violations after the ECO, 0 before

Every other step of ``make signoff`` passed: views, both view checks, pin orders (equal
to the committed files), the withdrawn-macro search, floorplan and clock-tree checks,
flat timing, reset and scan simulations, and the self-tests (18 passed, 1 failed in 90
minutes). The record written by this run is committed in da8f7a8, and the top's
sign-off was not run again after the ECO fix here.
