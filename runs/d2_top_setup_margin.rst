D2: the top repairs setup to 0.3 ns, and the first hand-off views
====================================================================

After run D1 the partition stayed as built in run R9, and the top repairs setup to a
margin of 0.3 ns instead of 0.05 ns (commit 04acff0). This run checks that change
before the clean-checkout run. In a work tree at commit 04acff0 we took R9's partition
database as it was (every stage up to date by its stamp), wrote its abstract again
with the new abstract scripts (antenna data in the LEF, pin limits in the Liberty, no
output load in the timing arcs), built the top from synthesis at 12 threads, then ran
``make views``, ``make pin-orders``, ``make check-views`` for both levels and ``make
find-withdrawn``. Flat timing read the flow's final netlists, with the nominal
extraction scaled by 1.12 and 0.88 as sign-off scales its own.

Results
-------

The top's repair after the clock tree resized 37 cells and added 12 buffers on the
paths below 0.3 ns, and its ECO found nothing left to mend::

    eco: setup 0.489 ns in sign-off's modes, hold 0.045 ns with the flow's constraints
    eco: no setup, hold, capacitance, slew or router violation, database saved unchanged

    path setup through a port: func slow: 0.218 ns from u_quad_sw/u_lane0/u_loop/rec_phase[0]$_DFFE_PN0N_/Q to u_skew/skew[86]$_DFF_PN0_/D
    flat timing skathi_bcr: 4 sessions, 0 misses

=============================  ===========  ===========
Reading (slow corner, func)    T9           D2
=============================  ===========  ===========
top through the views, setup   +0.157 ns    +0.489 ns
flat, setup                    -0.055 ns    +0.218 ns
flat, hold (fast)              +0.088 ns    +0.084 ns
flat, shift setup              +2.651 ns    +2.347 ns
top cells                      18,809       18,499
=============================  ===========  ===========

The views still read the worst cascade path 0.27 ns earlier than flat timing does, and
the margin covers that. The pin orders rebuilt from D2's DEF equal the committed ones
byte for byte. No netlist holds the withdrawn macro (6 searched).

The view check fails at every corner on both levels, as the check of R9's partition
view had already shown:

=============  ======  ================  ================================
Level          Corner  Ports over 20 ps  Worst
=============  ======  ================  ================================
``bcr_quad``   slow    448 of 1376       ``rst_n`` setup, -2.024 ns
``bcr_quad``   fast    423 of 1376       ``rst_n`` setup, -0.729 ns
skathi_bcr     slow    1257 of 1806      ``log_data[19]`` min, +1.906 ns
skathi_bcr     fast    1257 of 1806      ``log_data[19]`` min, +0.736 ns
=============  ======  ================  ================================

Three properties of ``write_timing_model`` cause them. Each output gets one arc, built
from its longest path, so the earliest arrival that the view gives is the longest
path's (``up_rd_rvalid`` +0.488 ns and ``log_data`` +1.906 ns late at slow). The input
check arcs leave out the 5% on-chip variation, which puts 0.07 to 0.26 ns of slack
into the view. The partition's view is written in the flow's mode, with the scan
controls free, because the top times both modes through it. Its ``rst_n`` arc then
takes the test-mode bypass of the reset synchronizers and the bound of ``set_max_delay
-ignore_clock_latency`` less the clock latency. The check itself was seen to fail on
a slowed arc, a missing pin and a missing SPEF, and to pass on a small design whose
view has none of these (``make check-views-selftest``). The views stay as they are,
and signoff/pending lists the miss. An integrator who needs hold on the block's
outputs times the netlist with its SPEF, which the hand-off folders carry.

What was not run: sign-off on D2's databases. The clean-checkout run that followed
builds the same inputs.
