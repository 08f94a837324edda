R17 and T17: make signoff with the SRAM clock trim
==================================================

R17 and T17 rebuild both levels with the clock tree stage's SRAM clock trim (trial
C4, runs/c4_sram_clock_trim.rst), which was to close the partition's SRAM clock
advance of runs R15 and R16. ``make signoff`` ran at commit 2cf8b82 in a fresh clone
with an empty build folder, from 06:25 to 11:41 UTC on 2026-12-24, with a separate
trial beside it on 2 threads from 09:40 on (run D4)::

    signoff: 22 passed, 1 failed in 315 min

    SIGNOFF PASS bcr_quad: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS skathi_bcr: 31 passed; not applicable: frozen, faults, record
    flat timing skathi_bcr: 4 sessions, 1 misses

The partition's flow took 79 min, the top's 93 min (detailed routing 4,720 s against
T15's 1,432 s), the partition's sign-off 57 min and the top's 121 min.

The partition
-------------

The synthesized netlist and the placement, repair and scan databases are
byte-identical to R15's, and the clock tree stage kept the same trim
as trial C4::

    SRAM clock trim kept: sg13g2_dlygate4sd1_1, estimated advance 0.911 ns at slow

The detailed-route database has C4's md5, and the final DEF and netlist equal C4's
apart from their headers, so R17 is C4's partition. The clock-tree check passed: SRAM clock advance 0.957 to 0.961 ns at the slow corner (planned 0.8 to 1.2 ns) and 0.386 to 0.389 ns at the fast corner, register skew 0.242 ns slow and 0.143 ns fast.

The top
-------

The top was built anew on R17's abstract. Its detailed route took 4,720 s, and the ECO stage then ran for one antenna net. It read
+0.030 ns of setup in sign-off's func mode at the slow corner, repaired hold only,
and kept +0.032 ns in the final report. Sign-off read +0.032 ns.

Results
-------

================================  ==================  ==================
Figure (sign-off, extracted)      R17 (bcr_quad)      T17 (skathi_bcr)
================================  ==================  ==================
func setup, slow                  +0.141 ns           +0.032 ns
func setup, fast                  +0.666 ns           +2.132 ns
shift setup, slow                 +1.320 ns           +0.357 ns
hold, fast                        +0.065 ns           +0.097 ns
TNS, every mode and corner        0                   0
IR drop, VDD and VSS              0.09%, 0.16%        0.12%, 0.41%
DRC markers, LVS                  0, clean            0, clean
router violations, antenna nets   0, 0                0, 0
placed cells                      54,059              18,730
cell area                         747,228 um2         310,711 um2
power at the workload             35.6 mW             153.5 mW
mutants, control mutants          93.3%, 80%          100%, 100%
================================  ==================  ==================

Flat timing: func setup -0.062 ns at the slow corner (TNS -0.108 ns), +2.021 ns at
the fast corner, hold +0.071 ns, shift setup +2.388 ns, recovery +5.344 ns and removal
+0.735 ns on 8 of 8 partition synchronizer flops. runs/signoff.csv takes the recorded
figures.

What failed
-----------

Flat timing missed setup in func at the slow corner::

    MISS setup: func slow: worst slack -0.062 ns, total -0.108 ns
    path setup through a port: func slow: -0.062 ns from u_quad_sw/u_lane1/u_loop/rec_phase[7]$_DFFE_PN0N_/Q to u_skew/skew[86]$_DFF_PN0_/D
    flat timing skathi_bcr: 4 sessions, 1 misses

The top's own sign-off reads +0.032 ns on the same cascade, where the top aims at
0.3 ns because the partitions' views read it early. The ECO stage repaired setup only
below zero. Commit 671d64b repairs it up to the level's margin, and trial D4
(runs/d4_top_eco_setup_margin.rst) on T17's routed top gives +0.282 ns and flat
+0.188 ns. The miss stands in signoff/pending, and the design is not signed off.

Not checked
-----------

- The partition's survivors of the mutant draw (as in R15, listed in its record) got no new test in this
  run.
- The top's route time went from 1,432 s to 4,720 s. We did not look at why.

.. image:: ../doc/images/r17_bcr_quad_routed.png

.. image:: ../doc/images/t17_skathi_bcr_routed.png
