P3: legalization, the loop-sum tree and the skew select
=======================================================

After every clock gate was made to open during reset, the same flow placed
``bcr_quad`` at -1.818 ns (TNS -12.114 ns). Repair had reached -0.27 ns before
legalization, and legalization lost 1.6 ns on one path::

    u_lane2/u_preamble/relock_delta[1] -> u_lane2/u_loop/tap_sum[5]   -1.818
    ... 18 x sg13g2_buf_1 (rebuffer7603 .. rebuffer7622) ...
    u_lane2/u_loop/_3245_/Y (sg13g2_xnor2_1)  cap 0.107 pF  slew 1.382  delay 1.106

The RTL summed the eight masked tap errors as a chain of eight adders, so the path
was long before any wire, and repair had padded it with chains of ``rebuffer`` cells
that legalization then stretched. We tried four repair orders from the same global
placement before changing the RTL:

=======  ==================================================  ============  =========
Variant  Repair                                              After legal   Final
=======  ==================================================  ============  =========
A        as P2, then sizing only after legalization          -1.862        -0.557
B        no buffering in repair_timing, sizing after         -1.040        -0.922
C        as P2, rebuffer cells removed, repair_design again  -0.994        -0.952
D        legalize first, then repair, then legalize          not finished  stopped
=======  ==================================================  ============  =========

None of them cured it, so the cause was taken to the RTL: the loop sum is now a
balanced tree (pairs, then pairs of pairs). The lane testbench passed 65 of 65
runs with it. The flow is unchanged from P2.

The top had moved to -0.659 ns (TNS -25.487 ns), all paths from
``u_regs/reference_lane`` through a sixteen-way mux into the skew accumulators.
``bcr_skew`` now decodes the reference lane into a one-hot register, and the select
is an AND-OR.

=============  =========  =========  =======================================================
Level          WNS ns     TNS ns     Worst path
=============  =========  =========  =======================================================
``bcr_quad``   -0.260     -2.688     ``u_lane1/u_preamble/relock_delta[1]`` -> ``tap_sum[4]``
``skathi_bcr`` -0.083     -0.274     ``u_skew/reference_select[15]`` -> ``skew_min[154]``
=============  =========  =========  =======================================================

Both levels are within the aim of -0.43 ns (5% of the period) after placement. The
partition is 50,457 cells and 694,224 um2 at 56.2% placed, the top 16,542 cells and
273,084 um2 at 12.6% of the core outside the partitions. Not checked: hold (no clock
tree), routing, and any corner but the slow one.
