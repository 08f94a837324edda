C2: legalizing after the tree without padding
=============================================

With timing-driven global placement the partition met setup before the tree
(+0.043 ns after repair), and still fell to -4.301 ns at the end of the tree
stage. The tree stage's log showed why::

    after the tree and legalization               -4.145 ns
    after setup repair                            -0.258 ns
    chained rebuffers removed, repaired again     -0.862 ns
    180 hold buffers, then legalization           -4.301 ns  (max displacement 319.6 um)

Timing-driven placement packs each lane loop to the density limit, and every
legalization after it kept one site of padding on each side of every cell. The
tree's buffers and the hold buffers found no room, so the legalizer pushed loop
cells hundreds of microns away (``u_lane2/u_loop/tap_sum`` was the worst
endpoint each time).

Two variants of the tree stage were run from the same placed database:

=========================================  ============  ==========  ===========  ===========
Variant                                    After tree    Final WNS   Final hold   Max moved
=========================================  ============  ==========  ===========  ===========
buf_4 and buf_8 in the tree, one sizing    -2.727 ns     -2.486 ns   +0.035 ns    not kept
round after the last legalization
as above, legalization without padding     -0.276 ns     +0.044 ns   +0.048 ns    30.6 to
                                                                                  118.9 um
=========================================  ============  ==========  ===========  ===========

Figures are the flow's reading at the slow and fast corners with estimated wires.
The flow now keeps the padding only in the detailed placement stage, where it
gives the router room; later legalizations place new cells in the free sites
between the placed ones (``legalize`` in flow/scripts/common.tcl). The tree uses
sg13g2_buf_4 and buf_8 with a buf_16 root, and the tree stage ends with a
sizing-only setup repair.
