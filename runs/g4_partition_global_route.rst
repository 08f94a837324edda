G4: partition global route with no overflow
===========================================

After the changes of runs G3 and C2 (timing-driven global placement, no padding after
detailed placement, adjustments of 0.2 on Metal2, 0.1 on Metal3, 0.05 on Metal4 and 0
above), global route of ``bcr_quad`` converged in 15 iterations::

    Layer         Resource   Demand   Usage (%)   Max H / Max V / Total Overflow
    Metal2          267188   131699     49.29%        0 /  0 /  0
    Metal3          356903   203742     57.09%        0 /  0 /  0
    Metal4          315190    35726     11.33%        0 /  0 /  0
    Metal5          465596   133789     28.73%        0 /  0 /  0
    TopMetal1       103092     2986      2.90%        0 /  0 /  0

The stage then repaired with global-route parasitics (17 buffers, 30 hold buffers) and
antennas (177 violations, then 234 jumpers on 170 nets and 11 diodes, 0 left). Figures in
the flow's reading, slow and fast corners:

==========================  ==========  ==========  ==========
After                       WNS ns      TNS ns      Hold ns
==========================  ==========  ==========  ==========
tree, repaired (C2)         +0.044      0.000       +0.048
global route, repaired      -0.509      -2.187      +0.051
==========================  ==========  ==========  ==========

Setup reads worse at global route than after the tree with the same cells; the final
figure comes from extracted wires, which no run has reached yet. Own checks on this
database (``make check-clock-tree``, ``make check-floorplan``):

- register skew 0.303 ns at the slow corner over 4,450 registers (1.466 to 1.770 ns),
  against the project's 0.300 ns, and 0.179 ns at the fast corner; mean insertion
  1.698 ns and 0.798 ns;
- SRAM clock advance 1.121 to 1.124 ns at the slow corner, 0.448 to 0.451 ns at fast;
- utilization 59.3% of the core less the SRAMs (cells, buffers, diodes and fill-free
  sites as placed), against the check's 48 to 58%; 52.7% at the floorplan.
