G3: hard end pockets, and the west end of the lane bands
========================================================

With the end pockets blocked and the lane-phase pins off the strap tracks (run G2),
placement before the tree met timing (worst setup +0.001 ns after repair), but
global route of ``bcr_quad`` still ended with 159 overflows, now mostly on Metal5::

    Metal3          309312   209073     67.59%        2 /  0 / 13
    Metal4          291553    65320     22.40%        0 /  1 /  2
    Metal5          405928   171440     42.23%        2 /  0 / 142
    TopMetal1       103092     9106      8.83%        1 /  0 /  2

The lane-phase corner over ``lo_odd`` had shrunk to about 30. The rest ran along
the west end of the lane bands (x 50 to 130 um, y 200 to 800 um), one or two
tracks over in many 7.2 um cells::

    Horizontal 25 27 2 86.4 482.4 net:thru_in[118] net:thru_in[138] ... net:ts_fine_time[93] ...

Every slot of the west edge brings two nets east, a timestamp bit on Metal3 and a
``thru_in`` bit on Metal5, beside the port buffers, the feedthrough buffers, the
input diodes and the first-stage registers, and the hard pockets pushed the cells
that had sat beside the strips into the same end. The horizontal layers' capacity
there was cut by the global-route adjustments (0.2 on Metal3, 0.1 on Metal5).
They are lowered to 0.1 on Metal3 and 0 on Metal5.

Setup after the tree was -2.438 ns (TNS -58.943 ns), on a statistics path whose
cells legalization had spread. Global placement becomes timing-driven in the next
run; on an earlier copy of the scripts that took the loop paths after the tree from
-0.94 to +0.06 ns to +0.27 to +0.80 ns.
