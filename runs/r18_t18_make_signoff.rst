R18 and T18: make signoff with the top's ECO repairing setup to its margin
===========================================================================

R18 and T18 rebuild both levels with the ECO stage of commit 671d64b, which repairs
setup up to the level's setup margin rather than to zero. In run R17/T17 the top's
sign-off read +0.032 ns on the lane-phase cascade into the skew unit while flat timing
missed it by 0.062 ns, and trial D4 (runs/d4_top_eco_setup_margin.rst) had shown the
changed stage on T17's routed top. ``make signoff`` ran at commit a91cadb in a fresh
clone with an empty build folder, from 10:21 to 15:21 UTC on 2026-12-25. Beside it ran
only the own clock-tree, floorplan and flat-timing scripts, on 1 and 2 threads, on its
finished databases and into folders of their own, to draft the documents. Their
figures equal those of the run's own steps, which this record quotes::

    signoff: 23 passed, 0 failed in 300 min

    SIGNOFF PASS bcr_quad: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS skathi_bcr: 31 passed; not applicable: frozen, faults, record
    flat timing skathi_bcr: 4 sessions, 0 misses

The partition's flow took 94 min, the top's 111 min (detailed routing 4,940 s, the
ECO stage 1,263 s), the partition's sign-off 54 min and the top's 78 min.

The partition
-------------

The synthesized netlist, the clock tree stage's trim and every sign-off figure
repeat R17's. The ECO stage read +0.141 ns, above the partition's 0.05 ns margin, and
changed nothing::

    SRAM clock trim kept: sg13g2_dlygate4sd1_1, estimated advance 0.911 ns at slow
    eco: setup 0.141 ns in sign-off's modes, hold 0.065 ns with the flow's constraints
    eco: 0 cells added, 0 removed, 0 resized, 0 moved

The layout picture is R17's to the pixel, so this record shows R17's.

The top
-------

The top's route read +0.030 ns in sign-off's func mode at the slow corner, as T17's
did, and the ECO stage now repaired setup up to the 0.3 ns margin. Its lines equal
trial D4's::

    eco: setup 0.030 ns in sign-off's modes, hold 0.049 ns with the flow's constraints
    [INFO RSZ-0051] Resized 7 instances: 7 up, 0 up match, 0 down, 0 VT
    eco: 1 cells added, 0 removed, 6 resized, 40 moved
    eco: 0 router violations after the ECO, 0 before
    eco: 0 nets break an antenna rule after the ECO, 1 before

The final report read +0.282 ns, and sign-off read +0.282 ns (+0.281934 ns in report.json).

Results
-------

================================  ============  ============  ============
Figure (sign-off, extracted)      R18           T18           T17
================================  ============  ============  ============
func setup, slow                  +0.141 ns     +0.282 ns     +0.032 ns
func setup, fast                  +0.666 ns     +2.135 ns     +2.132 ns
shift setup, slow                 +1.320 ns     +0.362 ns     +0.357 ns
hold, fast                        +0.065 ns     +0.097 ns     +0.097 ns
TNS, every mode and corner        0             0             0
IR drop, VDD and VSS              0.09%, 0.16%  0.12%, 0.41%  0.12%, 0.41%
DRC markers, LVS                  0, clean      0, clean      0, clean
router violations, antenna nets   0, 0          0, 0          0, 0
placed cells                      54,059        18,735        18,730
cell area                         747,228 um2   310,821 um2   310,711 um2
power at the workload             35.6 mW       153.5 mW      153.5 mW
mutants, control mutants          93.3%, 80%    100%, 100%    100%, 100%
================================  ============  ============  ============

Gate-level simulation passed all 11 bench runs, ``long_readout`` included, on the
synthesized and the final netlists of both levels, from seed1, seed2, seed3 and all
ones. runs/signoff.csv takes the recorded figures, of which only the top's changed.

Flat timing passed all four sessions, with the same worst path as T17's miss::

    path setup through a port: func slow: 0.188 ns from u_quad_sw/u_lane1/u_loop/rec_phase[7]$_DFFE_PN0N_/Q to u_skew/skew[86]$_DFF_PN0_/D
    ok   reset: func slow: recovery worst slack 5.348 ns on 8 partition synchronizer flops
    ok   reset: func fast: removal worst slack 0.736 ns on 8 partition synchronizer flops

==================  ==========  ==========
Flat reading        R17/T17     R18/T18
==================  ==========  ==========
func setup, slow    -0.062 ns   +0.188 ns
func setup, fast    +2.021 ns   +2.022 ns
shift setup, slow   +2.388 ns   +2.393 ns
hold, fast          +0.071 ns   +0.071 ns
recovery, slow      +5.344 ns   +5.348 ns
removal, fast       +0.735 ns   +0.736 ns
==================  ==========  ==========

Every other own script passed: both clock-tree checks (SRAM clock advance 0.957 to
0.961 ns at the slow corner, register skew 0.242 ns and 0.212 ns), both floorplan
checks, the view checks (0 ports over at any corner), the withdrawn-macro search of 6
netlists, the scan shift of 4 and 20 chains, the reset simulation, the reset study and
its self-test, the reset-crossing benches (2 of 2) and the flat reset self-test.

Not checked
-----------

- The release bars (``SIGNOFF_FLAGS=--release``) were not applied. They compare the
  figures with runs/signoff.csv, which this run's ``--record`` wrote.
- The partition's survivors of the mutant draw got no new test in this run.
- The top's route time (4,940 s against T15's 1,432 s) was not looked into.

.. image:: ../doc/images/r17_bcr_quad_routed.png

.. image:: ../doc/images/t18_skathi_bcr_routed.png
