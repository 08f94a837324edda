R10 and T10: release run
========================

``make signoff SIGNOFF_FLAGS=--release`` ran from a fresh clone of commit 5013895,
placed beside the folder that holds the locked limits, with an empty build folder.
It carried the top's setup margin of 0.3 ns (run D2), the partition's abstract with
antenna data and pin limits, the hand-off views, the pin orders, the view check and
the withdrawn-macro search. The partition's inputs were those of run R9, and its
database came out the same to the last figure.

The recipe built both levels (partition 48 min, top 17 min), the views (1 min) and
the pin orders, and ended ``14 passed, 5 failed in 73 min``. Both sign-off steps
stopped at once::

    SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

The recipe passed ``--record`` together with ``--release``, and the command takes a
release as a comparison with runs/signoff.csv, which it will not write in the same
run. Flat timing then failed for want of the top's sign-off outputs, and the view
check failed on both levels as in run D2. Commit 41077fb leaves ``--record`` out of
a release. We then ran the sign-off steps by hand in the same clone, on the same
build:

1. ``signoff run signoff/bcr_quad.toml --release -j 6``: SIGNOFF PASS, 30 passed,
   record compared with R9's figures.
2. ``signoff run signoff/skathi_bcr.toml --record --only ...`` with every check but
   the bench, coverage, mutants, gate simulation, DRC and LVS, to renew the top's
   record (13 figures written, commit 1aae7dc). Its goals check failed only because
   the bench figures were not measured in that run.
3. The clone moved to commit cd34368 (the record, the Makefile and documents; no
   input of a flow stage changed), and ``signoff run signoff/skathi_bcr.toml
   --release -j 14`` ran on the same build.
4. ``make flat-timing`` and ``make check-views`` for both levels on the same build.
5. A second pass of ``make signoff SIGNOFF_FLAGS=--release`` in the same clone at
   commit ea4b83f, with the recipe's fix. Every flow stage was up to date, so it
   wrote the views and pin orders again, ran both sign-off steps under the release
   bars and every own script, and ended ``17 passed, 2 failed in 35 min``. Only the
   two view checks failed.

Results
-------

Both levels gave SIGNOFF PASS under the release bars::

    SIGNOFF PASS bcr_quad: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS skathi_bcr: 32 passed; not applicable: frozen, faults

    PASS  rebuilt      3 of 3 items passed, 0 s
    PASS  antenna      1 of 1 items passed, 29 s
    flat timing skathi_bcr: 4 sessions, 0 misses

The top's antenna check now reads the partition's LEF with its antenna data. Run T9
noted "not checked, for want of ANTENNAGATEAREA in the LEF: the inputs of bcr_quad";
T10 has no such note and reports "0 nets break an antenna rule". The pin orders built
from T10's DEF equal the committed ones (``rebuilt``). DRC ran the kit's 590 rules
without its extra rules, which the command leaves out of a release of over 10,000
cells (R9 and T9 ran 862).

==============================  ===========  ===========  ===========  ===========
Figure (sign-off, extracted)    R9           R10          T9           T10
==============================  ===========  ===========  ===========  ===========
func setup, slow                +0.117 ns    +0.117 ns    +0.157 ns    +0.489 ns
func setup, fast                +0.656 ns    +0.656 ns    +2.176 ns    +2.205 ns
shift setup, slow               +3.713 ns    +3.713 ns    +4.102 ns    +3.544 ns
hold, fast                      +0.093 ns    +0.093 ns    +0.088 ns    +0.084 ns
IR drop VDD / VSS               0.08/0.18%   0.08/0.18%   0.68/0.06%   0.68/0.06%
DRC markers, LVS                0, clean     0, clean     0, clean     0, clean
cell area                       741,409 um2  741,409 um2  310,212 um2  309,274 um2
placed cells                    53,900       53,900       18,809       18,499
power at the workload           33.8 mW      33.8 mW      146.1 mW     146.0 mW
flat setup, func slow           -0.055 ns    +0.218 ns    -0.055 ns    +0.218 ns
flat hold, fast                 +0.088 ns    +0.084 ns    +0.088 ns    +0.084 ns
==============================  ===========  ===========  ===========  ===========

Own scripts on the release build: the floorplan check passes at both levels (53.7%,
2.00:1 and 1.60:1, channels 20.16 um). The clock-tree check passes: partition skew
0.294 ns slow and 0.102 ns fast against the own 0.30 ns, SRAM advance 1.081 to
1.085 ns; top skew 0.188 ns slow and 0.103 ns fast. The reset simulation passes, 4 of
4 and 20 of 20 scan chains shift, the withdrawn macro is in none of the 6 netlists,
and the views and their self-test pass.

What failed
-----------

- The view check fails on both levels at every corner, with the same figures as in
  run D2 (``bcr_quad`` 448 of 1376 ports over 20 ps at slow, worst ``rst_n`` setup
  -2.024 ns; ``skathi_bcr`` 1257 of 1806, worst ``log_data[19]`` min +1.906 ns). The
  cause is in run D2's record, and signoff/pending lists it.
- The first pass of ``make signoff`` failed its sign-off steps for the flag fault
  above, and flat timing with them. The second pass, on the same build, passed
  everything but the view checks. No pass built every stage from an empty folder
  and passed every step but the view checks in one go.
