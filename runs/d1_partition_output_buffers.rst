D1: stronger partition output buffers, given up at the ECO
=========================================================

Flat timing of run R9/T9 missed setup by 0.055 ns on the lane-phase cascade into the
skew unit, where the top's sign-off read +0.157 ns through the partitions' timing
views. We timed the worst path both ways on R9/T9's sign-off netlists and parasitics
(slow corner) and compared it arc by arc::

    flat                                                     views
    u_quad_se/output15285/X (sg13g2_buf_1)  0.112 pF  0.579  u_quad_se/up_lane_phase[2]  4.333
      arrival 4.310, at u_quad_ne's feed_in 4.331
    u_quad_ne/up_lane_phase_46_feed_in/X    0.424 ns          u_quad_ne/up_lane_phase[46]  0.624 ns
    u_quad_ne/up_lane_phase_46_feed_out/X   0.360 ns            for the whole feedthrough
    u_skew/_05755_/B                        5.204             u_skew/_05755_/B             4.999

The south partition's side agrees to 2 ps. The north partition's feedthrough takes
0.873 ns flat and 0.666 ns in its view. ``write_timing_model`` gives a combinational
arc one table over the output load and takes the input slew as ideal, while flat
timing sees 0.58 ns at the feedthrough's input, because a ``sg13g2_buf_1`` drives the
south partition's 0.074 pF of TopMetal1 wire over its north SRAM strip and the
neighbour's 0.038 pF. Across all four partitions the slews at partition inputs run to
1.61 ns (``u_quad_nw/up_reg_in_data[1]``, driven by the top), and 57 pins are above
0.5 ns.

Trial
-----

In a work tree at commit c3ab0ba we gave every partition output a ``sg13g2_buf_4``
(``buffer_ports -outputs -buffer_cell``) and a 40 fF load in the SDC, and rebuilt the
partition. On the placed R9 database the swap alone brought every output port under
0.2 ns but one. ``repair_design`` does not act on ``set_max_transition`` at output
ports (290 violations found, none mended), so the buffer had to be chosen directly.

The partition met timing, but its ECO could not finish the route::

    reading func  slow setup   0.087 ns  tns    0.000 ns  hold   0.360 ns
    eco: 470 router violations left by the route
    eco: router pass 1 with Metal4 blocked over the SRAMs: 36 violations, 26 before
    eco: 36 router violations after the ECO, 470 before

    violation type: Short
        srcs: net:up_lane_phase[35] net:up_lane_phase[34]
        bbox = (1471.4200, 877.1800) - (1473.0600, 887.0200) on Layer TopMetal1

All 36 markers are TopMetal1 shorts and spacing errors among ``up_lane_phase`` wires
over the north SRAM strip, the band where runs R8 and R9 had their Metal4 trouble.
The 88 ``up_lane_phase`` pins lie 4.56 um apart on TopMetal1, alternating an own lane
and a feedthrough. Their buffers sit in one row at the strip's inner edge, in line with
the pins. Two ``sg13g2_buf_4`` cells (3.84 um each) at that pitch leave 0.72 um between
them, where a ``sg13g2_buf_1`` beside a ``sg13g2_buf_4`` left 2.64 um, so the via
stacks up to TopMetal1 no longer line up under their tracks.

Decision
--------

We put the partition back as it was (the R9 database is clean) and made the top
repair setup to 0.3 ns instead of 0.05 ns, above the 0.21 ns by which the views read
the cascade early. The stronger buffers would need the own lanes' buffers set one row
below the feedthrough buffers, and another partition build, which did not fit here.
Flat timing remains the check of paths through a partition.

What was not run: the trial's partition was not taken to the top, sign-off or flat
timing.
