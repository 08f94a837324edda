T2: the top's detailed route and its sign-off timing
====================================================

The top (run T1) routed in detailed routing in 45 minutes on six threads. The first pass
ended with one router violation; the antenna rounds then found 32, 3 and 1 violations,
added 141, 11 and 1 diodes, and each reroute ended at 3 or 4 violations after its 64
iterations. The final stage reported::

    [INFO DRT-0199]   Number of violations = 4.
    [INFO ANT-0002] Found 1 net violations.

The GDS merge stopped, because the partition has no GDS yet (run R1).

``signoff run signoff/skathi_bcr.toml --only timing`` on this database, with the
partition's timing views from its global-route database (so the partition's own paths
and its delays are estimates), gave:

==============  ==============  ===========  ==========
Mode            Corner          Setup ns     Hold ns
==============  ==============  ===========  ==========
func            slow            -0.979       +0.310
func            typical         +1.281       +0.166
func            fast            +1.865       +0.062
shift           slow            +2.749       +0.310
shift           typical         +4.675       +0.166
shift           fast            +5.824       +0.062
==============  ==============  ===========  ==========

::

    fail setup/func/slow_1p08V_125C: -0.97939 ns (at least 0), u_quad_ne/up_lane_phase[7]
         to u_skew/skew_min[161]$_DFFE_PN0P_/D; 383 of 6042 endpoints miss, by 177.1 ns in all
    fail capacitance/func/slow_1p08V_125C: 14 pins over; worst place8029/X 383.6 fF (at most 300)

Clocks, sdc, constrained, exceptions, parasitics and corners had nothing failing (clock
latency 3.20 ns, clock skew 0.414 ns as the tool counts it, port skew 0.296 ns, clock slew
52.7 ps). The worst paths run from the partitions' lane phases into the skew unit's minimum and
maximum registers, as the worst top path at placement did (run P3). They were not analysed
further in this pass, and the partition's side of them rests on its global-route view.
The capacitance misses are on buffers that timing-driven global placement added at
the top (``place*``). Neither miss was repaired in this pass.

``signoff run signoff/skathi_bcr.toml --only layout`` then had nothing failing in
placement, grid and macros (cell area 301,100 um2, 1.41 m of signal wire), and three
misses::

    fail nets: 1 nets break an antenna rule: lane_phase[43] on Metal3 at u_skew/_07937_/A
         (ratio 362.38, at most 200.00)
    fail rules/Metal_Spacing/TopMetal1: 1 ... VSS and net177 at 3270.860 20.065 um
    error run: macro bcr_quad: there is no file build/bcr_quad/final.gds   (power and ir)

The tool's checker found one of the router's four violations. Power and static IR drop
need the partition's GDS, so no IR figure exists for either level yet.
