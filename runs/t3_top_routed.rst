T3: the top with the skew unit's pipeline stage, routed clean
=============================================================

The top was rebuilt from synthesis with the skew unit's new register stage and the
resized partition of run R2. Its stages read the partition's views from the partition's
global-route database (``ABSTRACT_SOURCE=global_route``), because the partition was
still being routed. The TopMetal1 keep-out below the south partitions and the 20%
margins of the repair after global route were in place.

Scan stitched 2,469 flip-flops into chains 16 to 18 of 799 and chain 19 of 72, with 12
lockup latches. Global route had no overflow and ended at -0.298 ns (TNS -0.590 ns,
hold +0.085 ns) in the flow's reading, the worst paths being ``scan_en`` to the south
partitions, which sign-off holds constant in ``func``. Detailed routing on four threads
took 66 minutes::

    iteration 0: 9,579   1: 3,171   2: 2,837   3: 13   4: 0 violations
    antenna rounds: 57 nets (392 diodes), 13, 2, then 0; each reroute ended at 0

The ECO stage found nothing to repair on the extracted wires (setup +0.003 ns, hold
+0.068 ns in the flow's reading), so the routed database went to the final stage
unchanged.

``signoff run signoff/skathi_bcr.toml --only timing`` on this database, the partitions
still timed by their global-route views:

==============  ==============  ===========  ==========
Mode            Corner          Setup ns     Hold ns
==============  ==============  ===========  ==========
func            slow            +0.222       +0.258
func            typical         +1.618       +0.122
func            fast            +2.349       +0.041
shift           slow            +2.865       +0.258
shift           typical         +4.810       +0.122
shift           fast            +5.969       +0.041
==============  ==============  ===========  ==========

::

    setup/func/slow_1p08V_125C pass 0.22219 ns (at least 0), u_quad_nw/up_lane_phase[2]
        to u_skew/skew[87]$_DFF_PN0_/D
    fail capacitance/func/slow_1p08V_125C: 7 pins over; worst place5615/X 329.2 fF
        (at most 300), place5618/X 317.8 fF (at most 300)

The worst setup path still starts at a partition's lane phase, but now ends at the
registered difference, and the 383 endpoints that failed in run T2 all pass. The
capacitance misses fell from 14 pins to 7 with the repair margins. The ECO stage now
also resizes or splits drivers that the extracted wires overload, and keeps the result
only if no capacitance or slew violation is added.

Own checks on the final database: ``make check-floorplan`` 19 checks, no miss (outline
4077 x 2552 um, 1.60:1, channels 20.16 um, 1,812 pins on their edges and layers);
``make check-clock-tree`` 12 checks, no miss (core_clk skew 0.285 ns slow over 2,408
registers, mean insertion 3.245 ns, and 0.223 ns fast; ring_clk 0.125 ns and 0.097 ns).

After the partition's final stage (run R4) the partition's views were written again
from its routed database, and ``signoff run signoff/skathi_bcr.toml`` ran on the same
top database with them and with the partition's GDS. Its own lines, shortened::

    PASS  lock, design, size, grid, placement, parasitics, bench, corners, macros,
          coverage, clocks, exceptions, constrained, sdc
    OPEN  slack        setup/func/slow_1p08V_125C: -0.33356 ns, scan_in[15] to
                       u_quad_se/up_scan_in[3]; 2 of 6422 endpoints miss, by 0.3985 ns in all
    OPEN  electrical   6 pins over at slow; worst place5615/X 325.9 fF (at most 300)
    OPEN  crossings    2 crossings with no [[crossing]] entry (the reset flags between
                       the domains), and rst_n reaching the partitions' rst_n pins
    OPEN  ir           drop/VDD: 1.4667 % (at most 1), 17.6 mV at clk_branch_sw_8 (1165.68, 1036.23)
    OPEN  lvs          10 of 11 items passed; error inside/bcr_quad: nothing shows that
                       this macro is clean

Routing, antenna, structure, equiv, rtl, gatesim and power failed only on pending rows
that the top no longer needs. With the routed partition's views the only setup misses
are the two functional-mode paths from ``scan_in`` down the channel to a south
partition's scan input, which the top's stages never saw with the earlier view. The
crossings entries now name the reset-flag scheme and hand the partitions' own reset
synchronizers to the partition's check. ``signoff run signoff/skathi_bcr.toml --only
crossings`` then passed with nothing open. The capacitance misses are what the ECO
stage left: it now counts a driver as overloaded with sign-off's 1.12 capacitance
factor, and its repair put in 7 buffers on 14 nets, but the two worst drivers are
still 326 and 317 fF at the slow corner.

The IR miss is in the channel between the partition rows. Over the span of the
lane-phase pins the top leaves TopMetal1 out of that channel, so the clock branch's
sg13g2_buf_16 there draws its current along Metal1 rails from the nearest strap. The
branch buffers should stand outside that span, or the channel needs a supply on another
layer there.
