C3: the clock-tree check on extracted wires, and the SRAM clock advance
========================================================================

The clock-tree check measures register skew, insertion delay and the SRAM clock
advance, which sign-off does not. It read the final database with wires estimated from
the placement. It now reads the extraction written with that database
(``build/LEVEL/final.spef``), scaled by 1.12 at the slow corner and 0.88 at the fast
one as sign-off scales it, and it misses when a clock net on a measured path has no
parasitics or only some. Its self-test gained a case with two clock nets cut out of the
SPEF and one with no SPEF, and both fail as they must (``make
check-clock-tree-selftest``: 5 passed).

On the databases of runs R7 and T7 the extracted wires moved the figures::

    ok   skew: core_clk slow: 0.285 ns over 4450 registers, limit 0.300 ns
    ok   advance: u_log/log_lo_even/u_macro/A_CLK slow: 1.196 ns ahead of the
         register mean, planned 0.8 to 1.2 ns

The advance had come out at 1.08 ns with estimated wires, and 1.15 to 1.20 ns with
extracted ones, 4 ps inside the band that the plan sets around 1.0 ns. The register
tree's routed wires are longer than the estimate, while the SRAM branch is one
sg13g2_buf_16 and a short spine. The tree stage now puts an sg13g2_buf_8 ahead of that
buffer, which adds about 0.1 ns to the SRAM branch. The tree stage's estimate then
read 0.99 ns (1.095 ns before), and the routed partition of run R9 reads 1.08 ns. The
read path loses the same 0.1 ns of its 1.17 ns of slack, and the SRAM inputs' hold at
the slow corner, 0.64 ns in run R7, is repaired where it binds.

========================================  =================  =================  ==========
Figure (bcr_quad unless named)            R7, estimated      R7, extracted      R9,
                                                                                extracted
========================================  =================  =================  ==========
register skew slow / fast                 0.253 / 0.161 ns   0.285 / 0.118 ns   0.294 /
                                                                                0.102 ns
SRAM clock advance, slow                  1.080 to 1.084 ns  1.147 to 1.196 ns  1.081 to
                                                                                1.085 ns
SRAM clock advance, fast (reported)       0.428 to 0.432 ns  0.453 to 0.491 ns  0.439 to
                                                                                0.443 ns
register insertion slow / fast            1.684 / 0.795 ns   1.686 / 0.693 ns   1.686 /
                                                                                0.692 ns
skathi_bcr core_clk skew slow / fast      0.268 / 0.212 ns   0.219 / 0.107 ns   see R9/T9
clock nets checked for parasitics         none               836 and 638        834
========================================  =================  =================  ==========

The partition's skew at the slow corner is 6 ps inside the project's own 0.30 ns limit
in run R9. Nothing was changed for it.
