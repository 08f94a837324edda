T6: the top repairs its inputs' hold for the flat reading
==========================================================

Flat timing after run T5 found ``scan_in[16]`` 0.040 ns short of hold into
``u_readout/buffer[81]`` (its scan input) at the fast corner. Budgets count from the
register whose clock arrives nearest the mean. Flat, that register lies in a partition
(1.201 ns at the fast corner). The top's sign-off and flow cannot see the partitions'
registers behind their timing views, so they count from the top's own registers (mean
1.330 ns), where the same path held by +0.022 ns and nothing was repaired.

The flow's reading of the top's constraints now sets the minimum input delay of the
sequencer inputs, ``log_ready`` and ``scan_in[0:18]`` to -0.2 ns, the 0.17 ns
difference with some margin. Sign-off's modes keep the specification's budgets of 0 ns.
Only the top was built again (commit 9a146ba), from synthesis, at 8 threads, on the
partition of run R6. The tree's hold repair put in 25 buffers instead of 17, and the rest
of the flow moved little::

    latency gap after balancing: -0.080 ns slow, +0.012 ns fast
    global route: worst slack max -0.270 (T5 -0.248), min 0.058 (T5 0.060), overflow 0
    eco:          worst slack max -0.142 -> -0.105, min 0.054

The ECO reads setup from its own scaled extraction and the flow's reference point.
Sign-off read the same database 0.35 ns better here, and 0.22 ns better in run T5
(-0.002 ns in the ECO, +0.218 ns in sign-off); the cause was not looked into.

The partition's sign-off ran again on the database of run R6 once its pending row was
gone (``signoff run signoff/bcr_quad.toml --record -j 6``, 35 min)::

    SIGNOFF PASS bcr_quad: 27 passed; not applicable: lock, frozen, rebuilt, levels,
    goals, faults, record

=====================================  ==============  ==============
Figure                                 T5              T6
=====================================  ==============  ==============
sign-off setup, func, slow             +0.218 ns       +0.243 ns
sign-off hold, fast                    +0.022 ns       +0.079 ns
worst hold endpoint                    scan_in[16]     reg_wdata[10]
flat setup, func, slow                 +0.077 ns       +0.077 ns
flat hold, fast                        -0.040 ns       +0.079 ns
=====================================  ==============  ==============

``make flat-timing`` on both sign-off runs::

    mode   corner  setup WNS    setup TNS   hold WNS     hold TNS
    func   slow        0.077        0.000      0.262        0.000
    func   fast        1.996        0.000      0.079        0.000
    shift  slow        2.913        0.000      0.262        0.000
    shift  fast        5.924        0.000      0.079        0.000
    flat timing skathi_bcr: 4 sessions, 0 misses

The flat setup figure equals the partition's own worst path in sign-off
(``u_lane2/mask[4]`` to ``u_lane2/u_stats/high_swing_s2[11]``), and the flat hold figure
the top's own worst hold in sign-off (``u_regs/u_node/reg_wdata[10]`` to
``u_regs/readout_count[10]``, +0.079 ns). The script's list of the worst paths of each
session came out empty in this run and in run R6, so the paths behind the two figures
were not printed; only the paths through partition ports were.

The top's whole run (``signoff run signoff/skathi_bcr.toml --record -j 8``, 84 min, most
of it the deck's DRC at 5,008 s) passed every group::

    PASS  slack        39 of 39 items passed
    PASS  lvs          10 of 10 items passed   (172,498 instances, 21,964 nets, 1,812 ports)
    PASS  drc          3 of 3 items passed     (862 KLayout rules, 0 markers)
    PASS  levels       1 of 1 items passed     (build/signoff/bcr_quad/report.json says PASS)
    SIGNOFF PASS skathi_bcr: 29 passed; not applicable: lock, frozen, rebuilt, faults, record

Its IR drop was 0.69% of VDD at an input buffer on the west edge and 0.07% of VSS. The
worst setup path is ``u_quad_nw/up_lane_phase[7]`` to ``u_skew/skew[9]`` (+0.243 ns),
and the output budgets hold by +0.565 ns. Own scripts on this database:
``check-floorplan`` 19 checks and ``check-clock-tree`` 12 checks with no miss (register
skew 0.268 ns slow, 0.212 ns fast), ``scan-sim`` 20 of 20 chains.

These runs were made stage by stage on the build of run R6, in a clean clone of commit
94b2983 (the top's sign-off after a pull to 2d0e72a, which changed only the pending
list and documents), and not by one ``make signoff``. The clone had no locked limits beside it, so
its lock check reads N/A; ``signoff lock`` passes in the project's own checkout.
