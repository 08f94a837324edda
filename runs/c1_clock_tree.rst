C1: partition clock tree and the SRAM clock advance
===================================================

The first ``bcr_quad`` tree (``clock_tree_synthesis``, clusters of 8, buffers every
100 um, SRAM clock pins hung on two sg13g2_buf_16 from the port) stopped at once::

    [ERROR CTS-0118] No phyiscal master cell found for dummy cell sg13g2_inv_8.

It runs with ``-dont_use_dummy_load``. That tree was 13 to 14 buffers deep, with a
register mean of 2.03 ns at the slow corner, and the two-buffer SRAM branch came
1.10 to 1.17 ns early. Setup after repair was -1.531 ns, on the lane loop again::

    u_lane2/u_preamble/relock_delta[1] -> u_lane2/u_loop/tap_sum[6]    -1.531
    ... 21 x sg13g2_buf_1 (rebuffer7729 .. rebuffer7746) ...
    u_lane2/u_loop/_3018_/X (sg13g2_xor2_1)  cap 0.092 pF  slew 1.196  delay 1.005

The loop's cells were spread over 600 um (x 102 to 715 um for ``u_lane2/u_loop``),
and repair had strung chains of ``rebuffer`` cells into the path. Two changes
followed. Buffers every 200 um gave a tree of 8 to 9 levels (mean 1.62 ns), which also
lowers the insertion delay that the top must match. Each setup repair now removes
chained rebuffers and repairs again without buffering (``repair_setup`` in
flow/scripts/common.tcl): on the first tree that took -1.531 ns to -1.142 ns and TNS
from -9.8 ns to -2.3 ns.

With the shallower tree the two-buffer SRAM branch arrived only 0.67 to 0.75 ns
early. One sg13g2_buf_16 in the middle of the partition, between the port and the
four clock pins, gives the advance of the plan:

==========  ==================  ================  =================
Corner      SRAM clock pins     Register mean     Advance
==========  ==================  ================  =================
slow        0.591 to 0.594 ns   1.633 ns          1.039 to 1.043 ns
fast        0.354 to 0.357 ns   0.817 ns          0.460 to 0.463 ns
==========  ==================  ================  =================

Figures of the tree as built in the flow reading (scan controls free, estimated
wires, slow and fast corners together), after repair: setup -1.673 ns, TNS -19.839
ns, hold +0.052 ns. Setup is not closed. The loop paths are spread by the
wirelength-only global placement, which is the next work.
