R12, T12 and W12: release 1.1 run
===================================

``make signoff SIGNOFF_FLAGS=--release`` ran from a fresh clone of commit 8d4296a,
placed beside the folder that holds the locked limits, with an empty build folder and
the kit copied anew by the flow. The recipe built release 1.0 from synthesis (R12
partition, T12 top), applied the reset ECO to T12's routed top (W12), wrote the views
and pin orders of both tops, ran ``signoff`` on all three configurations under the
release bars and then every own script. It started at 07:39 UTC on 2026-12-23 and
ended at 11:59 UTC::

    signoff: 33 passed, 0 failed in 259 min

    SIGNOFF PASS bcr_quad: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS skathi_bcr: 32 passed; not applicable: frozen, faults
    SIGNOFF PASS skathi_bcr_eco: 33 passed; not applicable: faults

The partition's flow took 127 min, most of it in detailed routing (5069 s), because a
second partition flow ran on the same machine for the first two hours. The top's
flow took 70 min and the two tops' sign-off runs 25 and 26 min side by side.

Results
-------

Every figure repeats the development builds to the last digit: R12 equals R11, T12
equals T11, and W12 equals W2. The record check compared each configuration with
runs/signoff.csv::

    PASS  record       19 of 19 items passed, 0 s     (each of the three)
    PASS  frozen       7 of 7 items passed, 344 s      (skathi_bcr_eco)
    PASS  goals        9 of 9 items passed, 0 s        (skathi_bcr_eco)

    ok   reset: func slow: recovery worst slack 4.662 ns on 8 partition synchronizer flops
    ok   reset: func fast: removal worst slack 0.604 ns on 8 partition synchronizer flops
    flat timing skathi_bcr: 4 sessions, 0 misses
    withdrawn macro: 9 netlists searched, 0 misses

=================================  ===========  ===========  ===========
Figure (sign-off, extracted)       R12          T12          W12
=================================  ===========  ===========  ===========
func setup, slow                   +0.117 ns    +0.226 ns    +0.230 ns
func setup, fast                   +0.656 ns    +2.240 ns    +2.240 ns
shift setup, slow                  +3.713 ns    +3.858 ns    +3.516 ns
hold, fast                         +0.093 ns    +0.094 ns    +0.093 ns
TNS, every mode and corner         0            0            0
IR drop, worst rail                0.18%        0.68%        0.68%
DRC markers, LVS, antennas         0, clean, 0  0, clean, 0  0, clean, 0
power at the workload              33.8 mW      146.1 mW     146.1 mW
cells added, removed, resized,     n/a          n/a          0, 0, 0, 0
moved
nets rerouted (goal at most 48)    n/a          n/a          48
=================================  ===========  ===========  ===========

Not checked here: the figures of W12 rest on the same partition views as release 1.0,
and what doc/integration.rst lists under "What was not checked" stays open.
