T4: the top on the clean partition, with its supply, scan and clock fixes
========================================================================

The top was built again from synthesis against the partition's views of run R5. Run
T3 had left three misses at the top, and flat timing one more:

- IR drop 1.47% of VDD at a clock branch buffer in the channel between the partition
  rows. The channel's VDD TopMetal1 stubs overlapped the nearest VDD TopMetal2 strap
  by 0.64 um and took 2 TopVia2, so the channel's VDD rails were fed from straps about
  1 mm away. The TopMetal2 straps now start at 17 um instead of 20 um, and a VDD strap
  lies over the stubs (41 TopVia2 in the channel). Channel repeaters that would stand
  under the TopMetal1 keep-out over the lane-phase pins move along the channel to the
  nearest VDD strap.
- Setup -0.334 ns from ``scan_in[15]`` to a south partition. A south chain passes the
  north partition's feedthrough first, and the 4.5 ns budget left the top about 0.2 ns;
  ``scan_in[0:15]`` now enter straight above the north partitions' ``up_scan_in`` pins.
- 6 drivers over 300 fF. Nets over 800 um are buffered before global route (310
  buffers on 286 nets), because a partition's output pins carry no load limit in its
  abstract and no repair touched their nets.
- Flat hold -0.101 ns on ``seq_first`` at the fast corner. The tree balanced on the
  partition's latest register (the timing view's ``max_clock_tree_path``), so the
  partitions' registers came out early and the flat mean arrival with them. The
  partition's abstract stage now writes its mean register insertion (1.393 ns slow,
  0.625 ns fast), and the top balances on that::

      latency gap after balancing: -0.126 ns slow, +0.042 ns fast

Global route ended with no overflow at +0.068 ns and hold +0.098 ns in the flow's
nominal reading. Detailed routing reached 0 violations in four iterations
(10,518, 3,114, 2,924, 154, 0); its antenna rounds put in 222 and 26 diodes and each
reroute ended at 0 (53 min at 10 threads). The ECO stage read -0.813 ns with the
extraction scaled as sign-off scales it, added 1 cell, resized 4 and ended at -0.104 ns.

``signoff run signoff/skathi_bcr.toml --record`` on this database, the groups that had
finished when this record was written::

    PASS  lock design size structure crossings antenna placement grid equiv bench
          parasitics macros corners coverage gatesim clocks exceptions constrained
          sdc power routing rtl mutants
    FAIL  electrical   19 of 20 items passed (the pending row only)
    FAIL  ir           2 of 3 items passed (the pending row only); VDD 0.62%, 7.44 mV; VSS 0.06%
    OPEN  slack        38 of 39 items passed
      fail setup/func/slow_1p08V_125C: -0.10409 ns, u_quad_nw/up_lane_phase[2] to
           u_skew/skew[86]$_DFF_PN0_/D; 3 of 6422 endpoints miss, by 0.2001 ns in all
    OPEN  lvs          10 of 11 items passed: nothing shows that bcr_quad is clean,
          because bcr_quad has no passing whole run

On the failing path the partition pin ``up_lane_phase[2]`` drives 234.8 fF and 12 loads
at a 1.20 ns slew, 3.04 ns from the clock pin, and the ``sg13g2_a22oi_1`` behind it
drives 155 fF. Nine of the net's twelve loads are antenna diodes from the top's antenna
repair. The long-net repair did not reach it (its pins span 729 um), and the pin's
timing view gives no load limit, so nothing repaired it. The view should
carry the load limit of the partition's port buffer, or each partition output should get
a buffer at the top.

=====================================  ==============  ==============
Figure                                 T3              T4
=====================================  ==============  ==============
setup, func, slow (sign-off)           -0.334 ns       -0.104 ns
hold (sign-off)                        met             met
drivers over 300 fF                    6               0
IR drop VDD (top, limit 1.0%)          1.47%           0.62%
router violations                      0               0
core_clk skew, slow / fast             0.285 / 0.223   0.277 / 0.215 ns
flat setup, func, slow                 -1.175 ns       -0.306 ns
flat hold, fast                        -0.101 ns       +0.096 ns
=====================================  ==============  ==============

Own scripts on this run: ``make check-floorplan`` 19 checks, no miss (4077 x 2552 um,
1.60:1, channels 20.16 um); ``make check-clock-tree LEVEL=skathi_bcr`` no miss;
``make scan-sim SCAN_LEVEL=skathi_bcr`` 20 of 20 chains; ``make flat-timing`` on both
sign-off runs::

    mode   corner  setup WNS    setup TNS   hold WNS     hold TNS
    func   slow       -0.306       -2.337      0.312        0.000
    func   fast        2.101        0.000      0.096        0.000
    shift  slow        1.773        0.000      0.312        0.000
    shift  fast        5.535        0.000      0.096        0.000

The flat setup miss is the partition's own path of run R5 in its four copies, and the
lane-phase paths into ``u_skew`` (-0.165 ns flat). The deck's DRC, levels, goals and
record of this whole run had not finished when this record was written.
