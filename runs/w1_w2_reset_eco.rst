W1 and W2: the reset ECO on release 1.0's routed top
====================================================

Release 1.1 drives the partitions' ``rst_n`` pins from the top's synchronized reset
(plan, "Reset release"). The change is the patch in eco/, applied by ``make
eco-source`` to a copy of rtl/ and tb/, and the ``reset_eco`` stage
(flow/scripts/reset_eco.tcl) on the top's final database. Both runs used a development
build that rebuilt release 1.0 from synthesis at 14 threads for the partition and 8
for the top. Its partition sign-off gave the R11 figures to the last digit (setup
+0.11722 ns, hold +0.093129 ns), so the start database is release 1.0's.

In the routed top, ``rst_n`` reaches the partitions through a buffer tree that it shares
with ``u_core_reset``. The stage walks back from each partition's pin over buffers
whose input feeds nothing else and moves the first shared one (the branch root) to the
synchronized reset. No cell is added, removed, resized or moved::

    reset eco: u_quad_nw branch of 1 buffers, root place6572 (sg13g2_buf_2) at (1029.1, 2052.5) on net6573
    reset eco: u_quad_ne branch of 3 buffers, root max_length9185 (sg13g2_buf_8) at (2100.0, 2079.0) on net9186
    reset eco: u_quad_sw branch of 5 buffers, root feed_quad_sw_rst_n_0 (sg13g2_buf_16) at (2089.0, 2275.6) on net9186
    reset eco: u_quad_se branch of 5 buffers, root feed_quad_se_rst_n_0 (sg13g2_buf_16) at (2089.0, 2271.8) on net9186

The touched nets lose their wires, global routing runs incrementally and detailed
routing finishes the change. The router started from 116 violations around the new
wires and ended with none, in under 5 minutes. No antenna was left, so the stage ran
no antenna round.

W1: all four roots on ``core_rst_n``
------------------------------------

The first trial (commit 4e75988) hung all four roots on ``core_rst_n``, which already
drives six loads. Sign-off failed in its electrical check, in both modes at every
corner::

    FAIL  electrical   13 of 19 items passed, 262 s
            fail fanout/func/slow_1p08V_125C: 1 pins over; worst u_core_reset/_7_/Y 10 (at most 8)

The 22 other checks that finished before we stopped the run passed, ``frozen``,
``equiv``, ``crossings``, ``slack`` and ``bench`` among them. DRC, LVS, ``rtl``,
``sdc``, IR drop, coverage and the mutants had not finished. The kit's fanout limit of 8 binds
any net, and a metal-only change cannot add a buffer.

W2: each root on the nearest net with room
------------------------------------------

Commit 76e9897 gives each root the nearest net of the synchronized reset that has
room under the limit: ``core_rst_n`` itself or the output of a buffer of drive 4 or
more that ``core_rst_n`` feeds. The NW and NE roots went to ``core_rst_n`` (7 and then 8
loads), and the two channel feeds to the south partitions to ``net6024``, the output of
the sg13g2_buf_8 ``place6024`` (6 and then 7 loads)::

    reset eco: place6572 now on core_rst_n (u_core_reset/_7_), 743.5 um from its driver, 7 loads
    reset eco: max_length9185 now on core_rst_n (u_core_reset/_7_), 369.0 um from its driver, 8 loads
    reset eco: feed_quad_sw_rst_n_0 now on net6024 (place6024), 352.3 um from its driver, 6 loads
    reset eco: feed_quad_se_rst_n_0 now on net6024 (place6024), 348.5 um from its driver, 7 loads

The flow's ECO stage found nothing to repair and kept the database as routed::

    eco: setup 0.230 ns in sign-off's modes, hold 0.072 ns with the flow's constraints
    eco: no setup, hold, capacitance, slew, router or antenna violation, database saved unchanged

The new path, from the launch to each partition's pin:

=========  =======================================  ==========================
Partition  Buffers after ``u_core_reset/_7_``       Routed wire (um)
=========  =======================================  ==========================
NW         buf_2                                    1,644.77 shared, 24.86
NE         buf_8, buf_8, buf_2                      1,644.77 shared, 508.29,
                                                    458.71, 32.90
SW         buf_8, five buf_16 along the channel     690.66, then 521.00,
                                                    522.79, 501.91, 736.21,
                                                    35.73
SE         buf_8, five buf_16 along the channel     690.66, then 518.30,
                                                    520.80, 516.38, 525.37,
                                                    249.32
=========  =======================================  ==========================

``core_rst_n`` carries 1,644.77 um to its eight loads and ``net6024`` 690.66 um to its
seven (``report_wire_length -detailed_route`` in the stage's log).

Flat timing of the new path (``make flat-timing-eco``, on W2's sign-off netlist and
SPEF)::

    path reset recovery: func slow: 4.662 ns from u_core_reset/u_sync/q$_DFF_PN0_ to u_quad_sw/u_reset_sync/u_sync/q$_DFF_PN0_/RESET_B through 10 cells (...)
    ok   reset: func slow: recovery worst slack 4.662 ns on 8 partition synchronizer flops
    path reset removal: func fast: 0.604 ns from u_core_reset/u_sync/q$_DFF_PN0_ to u_quad_nw/u_reset_sync/u_sync/first_stage$_DFF_PN0_/RESET_B through 5 cells (...)
    ok   reset: func fast: removal worst slack 0.604 ns on 8 partition synchronizer flops
    flat timing skathi_bcr: 4 sessions, 0 misses

The same script on release 1.0's netlists (``make flat-reset-selftest``) times no
synchronizer flop from the top's reset register and fails, as it must::

    MISS reset: func slow: recovery timed from u_core_reset/u_sync/q$_DFF_PN0_ to 0 of 8 partition synchronizer flops, not 8
    MISS reset: func fast: removal timed from u_core_reset/u_sync/q$_DFF_PN0_ to 0 of 8 partition synchronizer flops, not 8

The first full flat run on W2 also missed its endpoint count: 8 partition pins that
the partition times alone were not timed flat (``input_diode_122/A`` and
``u_reset_sync/_6_/A`` in each partition). Alone, the maximum delay from the ``rst_n``
port gives these two pins a slack, though an antenna diode has no check and the bypass
gate's output is constant in both modes. Flat, the path into them now starts at a
register, and the timer gives them none. Commit 1aee1c6 counts an endpoint only at a
port or at a pin that its cell checks, which removes such pins on both sides. The
self-test still catches its cut register (9 of 9 cases).

Sign-off of W2
--------------

``signoff run signoff/skathi_bcr_eco.toml --record`` on W2 (development build, not
under the release bars, so DRC ran the kit's extra rules as well)::

    PASS  frozen       7 of 7 items passed, 269 s
    PASS  equiv        6 of 6 items passed, 49 s
    PASS  electrical   19 of 19 items passed, 399 s
    PASS  drc          3 of 3 items passed, 5387 s
    PASS  goals        8 of 8 items passed, 0 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS skathi_bcr_eco: 32 passed; not applicable: faults, record

Every ``[frozen]`` item (ports, pins, pin order, outline, placement, base layers,
clock tree) reported 0 changes, with 0 cells added, removed, resized or moved. The
tool counted 48 nets rerouted. A short comparison of the two routed DEFs (not kept)
found 50 nets whose wiring differs: the four nets whose pins changed (``core_rst_n``,
``net6024``, ``net6573``, ``net9186``), 31 clock nets (30 of the top's tree in the strip
and the SE clock branch ``clk_branch_se_1_net`` in the channel) and 15 signal nets near
the new wires. The detailed router moved them while it cleared the 116 violations that
the new wires made. We did not find out which two of the 50 the tool does not count. Commit
a4da0f4 sets the ``nets_rerouted`` goal at this trial's 48, since the route repeats
exactly at a fixed thread count.

The same development build ran release 1.0's top sign-off (SIGNOFF PASS, T11's figures
to the last digit) beside it. Side by side, with sign-off's figures:

===============================  ==================  ==================
Figure                           1.0 (T11)           1.1 (W2)
===============================  ==================  ==================
func setup, slow                 +0.226 ns           +0.230 ns
func setup, fast                 +2.240 ns           +2.240 ns
shift setup, slow                +3.858 ns           +3.516 ns
shift setup, fast                +6.456 ns           +6.348 ns
hold, fast (both modes)          +0.094 ns           +0.093 ns
removal, func fast               +0.436 ns           +0.525 ns
TNS, every mode and corner       0                   0
flat setup, func slow            +0.051 ns           +0.057 ns
flat setup, shift slow           +1.915 ns           +1.211 ns
flat hold, fast                  +0.093 ns           +0.093 ns
flat reset recovery / removal    not timed           +4.662 / +0.604 ns
IR drop VDD / VSS                0.68 / 0.06%        0.68 / 0.06%
DRC markers, LVS                 0, clean            0, clean
antenna nets                     0                   0
router violations                0                   0
wire length                      1,441,916 um        1,442,267 um
wire on TopMetal2                10,422 um           11,153 um
power at the workload            146.08 mW           146.08 mW
view check, ports over 20 ps     0 of 1806           0 of 1806
pin orders rebuilt               equal               equal
withdrawn macro                  6 netlists, 0       9 netlists, 0
===============================  ==================  ==================

The reasons for the figures that moved:

- Shift setup at the slow corner is the path from the ``rst_n`` port to the skew
  unit's snapshot clock gate. In shift ``test_mode`` bypasses the synchronizer, so
  ``core_rst_n`` carries the port's value, and it now drives two more loads and 1,645 um
  of wire, which slows the path by 0.342 ns. The 8.0 ns maximum delay still leaves
  +3.516 ns. Flat timing in shift reads the same cause on the longer paths into the
  partitions (+1.211 ns, from ``rst_n`` to a lane register of ``u_quad_se``).
- Hold at the fast corner is ``u_quad_se/rec_edge_mask[31]`` to ``rec_edge_mask[127]``
  in both runs. It moved by 1.8 ps with the SE clock branch, which the router rerouted
  in the channel.
- Removal in the top improved because ``core_rst_n``'s heavier load delays the reset
  release at the top's registers as well.
- TopMetal2 gained 731 um of the rerouted reset wire.
- The withdrawn-macro search now also reads the ECO's synthesized, final and
  hand-off netlists.

.. image:: ../doc/images/skathi_bcr_eco_routed.png

The picture is the ECO top after its final stage, as W2's final report wrote it
(build/skathi_bcr_eco/routed_small.png). At this scale it cannot be told apart from
T11's.

Own scripts on the ECO top
--------------------------

All passed on W2's build: ``make eco-floorplan`` (19 checks, 0 misses), ``make
eco-clock-tree`` (18 checks, 0 misses), ``make eco-check-views`` (3 corners, 0 misses,
1806 ports), ``make eco-scan-sim`` (20 of 20 chains shift on the ECO's final netlist,
with the partitions' netlists linked), ``make find-withdrawn`` (9 netlists, 0 misses),
``make flat-timing-eco`` (4 sessions, 0 misses), ``make flat-reset-selftest``, ``make
reset-sim-eco``, ``make reset-study`` (2 of 2 patterns) and ``make
reset-study-selftest`` (30 of 32 patterns fail on release 1.0, as they must). The
partition's scan simulation was not run again, since the partition is unchanged.

What was not run
----------------

The release run from a fresh clone (``make signoff SIGNOFF_FLAGS=--release``) was not
run. W2 is a development build of commits 4e75988 to 76e9897, with the stages run one
by one rather than by ``make signoff``. The typical corner was not timed flat.
