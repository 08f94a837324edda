P1: first placement, no timing repair
=====================================

The first run of both levels on the complete RTL went through floorplan, pins,
power grid, global and detailed placement with ``repair_design`` only. The partition
outline came from the area at 53% with the SRAM strips setting the width.

=============  ========================  ==========  ===========
Level          Outline um                WNS ns      TNS ns
=============  ========================  ==========  ===========
``bcr_quad``   1678.56 x 1088.64 (1.54)  -7.496      -2,627.8
``skathi_bcr`` 3427.20 x 2646.00 (1.30)  -9.152      not kept
=============  ========================  ==========  ===========

The worst partition path ran from the log's done-entry select through chains of
fanout buffers into the new-record register, about 15.5 ns: the adder read the
finishing burst's record straight out of the four-entry table, 128 bits wide.
The top's worst path ended at ``u_quad_nw/up_reg_in_valid``, against a partition
model whose clock pin carried 12 to 18 ns of unbuffered clock net.

What followed:

- RTL: the log picks the finishing burst's record one cycle ahead, at ``E+4``, into a
  held register, so the adder sees one register and the new-record forward.
- Flow: a repair stage (``repair_design``, ``repair_timing -setup``) between global
  and detailed placement; the partition abstract written from an SDC without
  ``set_driving_cell`` and with a zero-wire clock.
- Floorplan: the outline kept at 2:1 from the measured area, with the spare width
  at the west and east ends (run P2).
