R11 and T11: release run
========================

``make signoff SIGNOFF_FLAGS=--release`` ran from a fresh clone of commit 8f18acb,
placed beside the folder that holds the locked limits, with an empty build folder and
the kit copied anew by ``make kit``. It carried the calibrated Liberty pairs of run
D3, the ECO's antenna rounds of commit da8f7a8 and the record written by D3. It
started at 14:00 UTC on 2026-12-22 and ended at 15:27 UTC::

    signoff: 19 passed, 0 failed in 87 min

An earlier start of the same run, from commit da8f7a8 at 09:36 UTC, was cut off when
the build machine was replaced, and its build folder was lost with it. It left no
result, and R11/T11 started again from nothing.

The recipe built the partition from synthesis to its abstract (40 min), ran the
partition's sign-off beside the top's flow (25 min), wrote the views of both levels
(2 min) and the pin orders, ran the top's sign-off (10 min) and then every own script.

Results
-------

Both levels gave SIGNOFF PASS under the release bars, with the lock and the record
compared::

    SIGNOFF PASS bcr_quad: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS skathi_bcr: 32 passed; not applicable: frozen, faults

    PASS  antenna      1 of 1 items passed, 57 s
    PASS  record       19 of 19 items passed, 0 s

The top's route left the same antenna as in D3, and the ECO mended it this time::

    eco: 1 nets break an antenna rule after the route
    eco: 0 nets break an antenna rule after the ECO, 1 before
    eco: 0 router violations after the ECO, 0 before

Both view checks passed at every corner, and flat timing passed with no miss::

    check views bcr_quad: 3 corners, 0 misses
    check views skathi_bcr: 3 corners, 0 misses
    withdrawn macro: 6 netlists searched, 0 misses
    flat timing skathi_bcr: 4 sessions, 0 misses

==============================  ===========  ===========  ===========  ===========
Figure (sign-off, extracted)    R10          R11          T10          T11
==============================  ===========  ===========  ===========  ===========
func setup, slow                +0.117 ns    +0.117 ns    +0.489 ns    +0.226 ns
func setup, fast                +0.656 ns    +0.656 ns    +2.205 ns    +2.240 ns
shift setup, slow               +3.713 ns    +3.713 ns    +3.544 ns    +3.858 ns
hold, fast                      +0.093 ns    +0.093 ns    +0.084 ns    +0.094 ns
IR drop VDD / VSS               0.08/0.18%   0.08/0.18%   0.68/0.06%   0.68/0.06%
antenna nets                    0            0            0            0
DRC markers, LVS                0, clean     0, clean     0, clean     0, clean
cell area                       741,409 um2  741,409 um2  309,274 um2  309,090 um2
placed cells                    53,900       53,900       18,499       18,513
power at the workload           33.8 mW      33.8 mW      146.0 mW     146.1 mW
view check, ports over 20 ps    448 of 1376  0 of 1376    1257 of      0 of 1806
                                                          1806
flat setup, func slow           n/a          n/a          +0.218 ns    +0.051 ns
flat setup, shift slow          n/a          n/a          +2.347 ns    +1.915 ns
flat hold, fast                 n/a          n/a          +0.084 ns    +0.093 ns
==============================  ===========  ===========  ===========  ===========

The partition came out the same as in R10 to the last figure. The top differs from
T10 because its flow now times the partitions through the calibrated views, which
carry the derate, so its repair stopped at +0.226 ns instead of the 0.3 ns margin
that it aims at. The flow's own reading in sign-off's modes gave the same figures as
sign-off to the picosecond (``reading func slow setup 0.226 ns``). Flat timing reads
0.175 ns less than the top, on the path from ``u_quad_se`` lane 0 ``rec_phase[2]`` to
the skew unit that run D3 described.

Own scripts on the release build: the floorplan check passes at both levels (53.7%,
2.00:1 and 1.60:1, channels 20.16 um). The clock-tree check passes, with partition
skew 0.294 ns slow and 0.102 ns fast against the own 0.30 ns, SRAM advance 1.081 to
1.085 ns, and top skew 0.221 ns slow and 0.109 ns fast. The reset simulation passes,
4 of 4 and 20 of 20 scan chains shift, and the pin orders rebuilt from the DEF equal
the committed ones.

What was not run
----------------

DRC ran the kit's 590 rules without its extra rules, which the command leaves out of
a release of over 10,000 cells, and did not check density. The command's notes list
the rest (for example, LVS and DRC treat each ``bcr_quad`` in the top as a black box
that passed its own run). The typical corner was not timed flat.
