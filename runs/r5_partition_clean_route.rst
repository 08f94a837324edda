R5: the partition routed clean
==============================

Runs R3 and R4 left 644 and 635 router violations after six iterations, nearly all of
them below the south-west corners of the two north SRAMs. There the wires from the
west end and from the gap turn east along the strip, which blocks Metal1 to Metal4,
and global placement had packed the cells to 90 to 100% in 25 um bins::

    density map W region (x 0-175, y 625-825), percent of bin   (run R4, global route)
     750   74 118  93 104  84  92  82  69
     700   83  98 108  93  74  48  50  49

Global route had left Metal4 at 9% while most violations were Metal2 shorts and
spacing. Three changes went into this run:

- A 50% placement blockage below each of those corners (200 x 120 um at the west
  end, 200 x 210 um at the gap), which steers global placement and is taken out
  after it, because detailed placement treats a partial blockage as a full one (run
  G2). The corners came to 20 to 50% at detailed placement, and the port column at
  the west edge stays as it was.
- 30% of Metal2 kept for pin access in global route instead of 20%.
- Every stage estimates Metal5 at the extracted 2.04e-4 pF/um. The ECO stage had set
  this figure alone before, and with it had set Metal5's resistance to 0, because
  ``set_layer_rc`` zeroes an omitted value.

A trial of region adjustments in global route (``set_global_routing_region_adjustment``
on Metal2 and Metal3 at the corners) was dropped: it raised Metal2's resources from
301,652 to 2,194,610. Trials X2 and X3 (blockages alone, and blockages with the Metal2
change) reached global route from the same synthesis at 4 threads, and this run repeated
X3's figures exactly at 14 threads.

======================================  ===========  ============
Figure (flow's reading)                 R4           R5
======================================  ===========  ============
global route overflow                   0            0
Metal2 / Metal4 usage                   45.4 / 9.1%  48.4 / 10.6%
setup after global route (slow)         -0.230 ns    -0.214 ns
hold after global route (fast)          +0.053 ns    +0.052 ns
utilization at global route             53.2%        53.2%
router violations, iterations 0 to 6    32,941 ...   27,232 ...
                                        635          40
router violations at the cap            635 (6)      3 (12)
detailed route time, 14 threads         2 h 10 min   52 min
======================================  ===========  ============

The route went 27,232, 10,533, 10,261, 334, 106, 93, 54, 40, 40, 23, 9, 9, 3. Its antenna
round found 153 nets, put in 321 diodes, and the two-iteration reroute of a capped route
left 428 violations spread over the partition. The ECO stage now also mends what the
route left, with the route's own cap of twelve iterations, and keeps the cleaner route::

    eco: 428 router violations left by the route
    eco: 31 cells added, 0 removed, 0 resized, 58 moved
    iterations 1,587  556  522  9  0, antenna round 11 nets, then 501  36  10  0
    eco: 0 router violations after the ECO, 428 before

``signoff run signoff/bcr_quad.toml --record`` on this database (the first ECO) passed
every group but slack: routing (0 violations), antenna (0 nets), electrical, LVS
(133,890 instances, 0 shorts and opens), DRC (862 KLayout rules, 0 markers; density not
checked), IR drop 0.12% of VDD and 0.08% of VSS, mutants, coverage and the rest. The
remaining rows of signoff/pending for these groups had to go::

    OPEN  slack        37 of 39 items passed
      fail setup/func/slow_1p08V_125C: -0.30222 ns, u_lane2/mask[4]$_DFF_PN0_/Q to
           u_lane2/u_stats/high_swing_s2[11]$_DFF_PN0_/D; 2 of 9201 endpoints miss, by 0.574 ns in all
      fail output_setup/func/slow_1p08V_125C: -0.080995 ns, up_win_slot[5] to dn_win_slot[5];
           3 of 630 endpoints miss, by 0.1819 ns in all
    FAIL  drc          3 of 4 items passed, 4078 s   (the pending row only)

The flow's own reading of the same database was -0.010 ns. Sign-off times the slow
corner with the nominal extraction's capacitance times 1.12 and the fast one times 0.88,
and the flow's estimates and ECO used the nominal figure. The ECO stage therefore now
reads its extraction scaled the same way (the SPEF is scaled as text, because
``adjust_rc`` scales from the session's first extraction and read -1.227 ns after the
reroute). Its scaled reading of this database was -0.302 ns, sign-off's figure. Sizing
and pin swaps alone, the moves that a routed database allows (buffering needs global
routes, RSZ-0074), moved the two paths by a few picoseconds: the second ECO ended at
-0.306 ns and -0.061 ns in sign-off's reading. The repair before routing must see the
same scaling, so that the paths leave global route with margin; that changes every stage
and was not run here.

The third ECO, with the scaled reading and up to two antenna rounds, ended at 0 router
violations, 0 antenna nets, and -0.306 ns in its own reading, so its database is the
run's result. ``signoff run signoff/bcr_quad.toml --record`` on it::

    SIGNOFF FAIL bcr_quad (not signed off): 26 passed; failed: drc, goals, record;
      open: slack; not applicable: frozen, rebuilt, levels, faults
    fail setup/func/slow_1p08V_125C: -0.30579 ns, u_lane2/u_preamble/relock_delta[1]$_DFF_PN0_/Q
         to u_lane2/u_loop/tap_sum[12]$_DFF_PN0_/D; 2 of 9201 endpoints miss, by 0.4849 ns in all
    fail output_setup/func/slow_1p08V_125C: -0.060643 ns, up_win_slot[0] to dn_win_slot[0];
         1 of 630 endpoints miss

drc, goals and record failed only because their rows in signoff/pending named both
levels, and the partition now passes them (0 DRC markers from 862 rules, the three bench
goals met, 17 figures written to runs/signoff.csv). On the worst path an
``sg13g2_xnor2_1`` drives 70.7 fF at a 0.93 ns slew to a buffer in front of
``tap_sum[12]``. The repair after global route saw that wire at its nominal capacitance,
and the routed database allows no buffer. ``make scan-sim SCAN_LEVEL=bcr_quad`` passed 4
of 4 chains on this netlist.

=====================================  ==============  ==============
Sign-off figure                        R4              R5
=====================================  ==============  ==============
setup, func, slow                      -1.175 ns       -0.306 ns
output setup, func, slow               -0.071 ns       -0.061 ns
hold, func, fast                       met             +0.100 ns
router violations / antenna nets       588 shorts / 7  0 / 0
LVS                                    178 shorts      clean
DRC (KLayout deck)                     not finished    0
IR drop VDD / VSS                      0.08 / 0.15%    0.12 / 0.08%
register skew, slow                    not read        0.264 ns
cell area                              not read        737,837 um2
=====================================  ==============  ==============
