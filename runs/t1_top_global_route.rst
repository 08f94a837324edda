T1: the top through global route
================================

The top was built on the partition's views from its global-route database (run G4,
``ABSTRACT_SOURCE=global_route``): the abstract LEF blocks the partition's area on
Metal1 to TopMetal1, and the Liberty carries its tree (``clk`` 0.139 pF,
``max_clock_tree_path`` 1.53 to 1.55 ns at the slow corner). The routed partition's
views will have the same LEF pins and obstructions and slightly different delays, so
the top's figures here are estimates.

The first tries stopped in three places. The repair stage read ``sram_halo``, which only
the partition's plan set. The clock tree builder put the four partition clock pins on one
H-tree from the middle of the die and drove the north partitions' pins across the
channel between the rows, and with a placed partition's view (11.4 pF on ``clk``, 3.69 ns
of insertion) it inserted 1,424 delay buffers. And reset, scan enable and test mode had no
legal way down to the south partitions. Now the partitions' clock pins are kept off the
top's tree and each gets a buf_16 branch along the channels, all four laid 2,476 um
long so that they match with estimated and routed wires; the top's tree is delayed to
meet the partitions' insertion delay; and the six south-partition controls run down
the middle channel on buffer chains (flow/skathi_bcr/).

==========================  ==========  ==========  ==========
After                       WNS ns      TNS ns      Hold ns
==========================  ==========  ==========  ==========
tree, repaired              +0.035      0.000       +0.092
global route, repaired      -0.150      -1.377      +0.081
==========================  ==========  ==========  ==========

Global route ended with no overflow after two iterations. The clock-tree check on that
database:

===========  ==================  =====================  ===========================
Corner       Top register skew   Top register mean      Partition clk pins
===========  ==================  =====================  ===========================
slow         0.184 ns            3.220 ns               1.464 to 1.517 ns
fast         0.124 ns            1.465 ns               0.760 to 0.804 ns
===========  ==================  =====================  ===========================

The partition's own registers sit about 1.6 ns (slow) and 0.8 ns (fast) behind its
``clk`` pin, so the top's registers and the partitions' meet within about 0.1 to 0.2 ns
at both corners; the partition's tree scales 1.85 times from fast to slow and a buffer
chain about 2.25 times, so they cannot match exactly at both. The ``ring_clk`` chain
has 73 registers with 0.022 ns of skew. Half of the top's 3.2 ns of insertion delay only
serves to meet the partitions, which adds on-chip-variation pessimism to every port
path of the top.

Detailed routing of the top first stopped in its antenna round (DPL-0036 on the new
``ANTENNA_*`` diodes), because the fill placed before routing had taken every site. The
antenna round now takes the fill out, repairs and puts it back.
