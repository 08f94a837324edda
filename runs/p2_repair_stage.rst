P2: repair stage and a 2:1 outline
==================================

The partition outline now follows the area after scan replacement at 53% and 2:1.
The SRAM strips take 1,668.96 um of the width, and the 124.32 um left at each end
holds the timestamp and recovered-timing port registers and the feedthrough
repeaters beside their roughly 1,000 pins. The block follows from the 2 x 2 array,
20.16 um channels and a north strip of 461.2 um at 1.6:1.

=============  ========================  =========  ========  ============
Level          Outline um                WNS ns     TNS ns    Utilization
=============  ========================  =========  ========  ============
``bcr_quad``   1928.16 x 963.90 (2.00)   -0.279     -2.719    56.3% placed
``skathi_bcr`` 3926.40 x 2457.00 (1.60)  -0.198     -4.297    12.7% placed
=============  ========================  =========  ========  ============

Worst partition paths: ``u_lane1/mask[0]`` into the statistics' swing sums
(-0.279), and ``relock_delta`` into ``tap_sum`` (-0.240). Worst top paths: all from
``u_regs/reference_lane[2]`` into the skew accumulators (-0.198). Repair ended at
-0.020 ns before legalization; legalization cost 0.2 to 0.26 ns.
