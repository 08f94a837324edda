R4: the partition routed with a cap, its ECO, GDS and sign-off
==============================================================

The partition was routed again from the global-route database of run R2, on fourteen
threads and with the cap of six iterations that run R3 called for. The router counts
the cap as the last iteration's number, so it ran seven iterations (0 to 6) in 2 hours
10 minutes::

    iteration 0: 32,941   1: 15,635   2: 14,361   3: 1,098   4: 703   5: 644   6: 635

The counts repeat run R3's exactly, so the route is reproducible at a fixed placement
even with a different thread count. Antennas then showed on 176 nets, and the one
antenna round of a capped route put in 342 diodes and 5 jumpers. Its two-iteration
reroute went from 7,811 to 2,190 to 1,988 violations, because the new diodes landed in
the same two crowded corners, and 7 antenna nets were left.

The ECO stage read the routed database with extracted wires::

    worst slack max -0.637     tns max -1.631     worst slack min 0.045
    eco: worst driver load -0.135 of its capacitance or slew limit left
    eco: 50 cells added, 0 removed, 4 resized, 70 moved

Its reroute, again capped at two iterations, went 3,688, 2,040, 1,850, and its antenna
round added 30 diodes for 17 nets and ended at about 3,700 violations. On that
database the extracted reading was far worse, because the reroute had detoured the
wires in the crowded corners, and the stage's own guard put the routed database back::

    worst slack max -1.743     tns max -487.548     worst slack min 0.051
    eco: worst driver load -0.715 of its limit left after the ECO
    eco: total negative slack or the worst driver load got worse, database saved unchanged

The final stage therefore took the routed database as the router left it: 1,988
violations, 7 antenna nets, -0.637 ns of setup in the flow's extracted reading.
An ECO cannot help while the route leaves this many violations in the same corners
that it would have to touch.

``signoff run signoff/bcr_quad.toml`` on this database and its GDS, the first whole run
of the partition, gave (the tool's own lines, shortened)::

    PASS  lock, design, size, bench, coverage
    OPEN  routing      4 of 15 items passed: 588 shorts; Metal2 191 spacing, 544 shorts; Metal3 262 shorts, ...
    OPEN  antenna      7 nets break an antenna rule: u_lane2/net13961 on Metal3 (ratio 310.30, at most 200.00) ...
    OPEN  electrical   14 pins over at slow; worst input14718/X 379.9 fF (at most 300);
                       slew u_log/log_lo_odd/u_macro/A_DIN[1] 0.6578 ns (at most 0.5952)
    OPEN  slack        setup/func/slow_1p08V_125C: -1.1749 ns, u_lane1/mask[6]$_DFF_PN0_/Q to
                       u_lane1/u_stats/high_swing_s2[11]$_DFF_PN0_/D; 7 of 9201 endpoints miss, by 4.085 ns in all
                       output_setup/func/slow_1p08V_125C: -0.070608 ns, up_win_slot[4] to dn_win_slot[4]
    FAIL  mutants      76.667 % (at least 85), 23 of 30 caught (2 others proved equivalent)
    ir                 VDD worst 0.08%, VSS worst 0.15% of 1.2 V (limit 2.0%)
    OPEN  lvs          9 of 10 items passed: 178 shorts, e.g. own_rdata[13] with own_rdata[12]

Every other group that finished (structure, placement, grid, macros, crossings, equiv,
rtl, parasitics, corners, clocks, sdc, constrained, exceptions, gatesim, power, ir)
failed only on a pending row that it no longer needs, and those rows are gone from
signoff/pending. The setup misses sit in the west corner of run R3, where the router's
detours lengthen lane 1's statistics wires, and the shorts in both corners. The
partition's mutants draw had never run before: the CI runs the top's, which the
partition's four instances share. Its survivors are in the log, statistics and loop
units and need sharper bench runs.

Own scripts on the final netlists: ``make scan-sim SCAN_LEVEL=bcr_quad`` passed 4 of 4
chains (1,110 and 1,111 flip-flops) and ``SCAN_LEVEL=skathi_bcr`` 20 of 20.
``make flat-timing`` timed both levels flat from the sign-off runs' netlists and
parasitics::

    mode   corner  setup WNS    setup TNS   hold WNS     hold TNS
    func   slow       -1.175      -17.166     -0.040       -0.040
    func   fast        2.181        0.000     -0.101       -0.114
    shift  slow        0.936        0.000     -0.040       -0.040
    shift  fast        5.302        0.000     -0.101       -0.114

The setup figure is the partition's own path. The two hold misses appear only flat, and
their paths were not yet read.
