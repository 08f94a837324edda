C4: a trim cell for the SRAM clock advance
==========================================

Runs R15 and R16 missed the partition's SRAM clock advance: 1.210 to 1.215 ns ahead of
the register mean at the slow corner on extracted wires, against the planned 0.8 to
1.2 ns (plan, "SRAM clock advance"). C4 finds the cause on R15's databases, tries
trim cells on R15's clock tree, and lays out the partition once with the trim that
the flow now chooses.

Cause
-----

The SRAM branch has fixed cells (one sg13g2_buf_8 and one sg13g2_buf_16), so its
arrival hardly moves, while the register tree is rebuilt in every run. R15's clock
tree stage reads, with estimated wires::

    SRAM clock slow u_log/log_lo_even/u_macro: arrival 0.735 ns, registers' mean 1.882 ns, advance 1.146 ns

The register tree has 9 to 10 buffers on each path in R15. Routed advances at the slow
corner over the runs, all with the same branch:

=====  ====================  ==================================
Run    Routed advance, slow  Branch
=====  ====================  ==================================
C3     1.147 to 1.196 ns     sg13g2_buf_16 alone
R9     1.08 ns               sg13g2_buf_8, sg13g2_buf_16
R11    1.081 to 1.085 ns     sg13g2_buf_8, sg13g2_buf_16
R14    1.091 to 1.098 ns     sg13g2_buf_8, sg13g2_buf_16
R15    1.210 to 1.215 ns     sg13g2_buf_8, sg13g2_buf_16
=====  ====================  ==================================

R15's tree was built for an outline one row taller than R14's, and its advance came
out about 0.12 ns larger. R14's databases are gone, so we could not split that between
the register tree and the branch. With a fixed branch, nothing holds the advance
inside the band when the tree changes.

Trim cells on R15's tree
------------------------

An OpenROAD session (not committed) loaded R15's clock tree database at both corners
with estimated wires and put one cell ahead of the sg13g2_buf_8, or changed the
sg13g2_buf_8 itself. Advance of ``log_lo_even``, read path slack from ``A_DOUT`` at the
slow corner, and the worst hold slack into the SRAM inputs at the fast corner, before
the stage's hold repair:

===================================  ============  ============  ===========  ============
Branch                               Advance slow  Advance fast  Read path    Input hold,
                                                                 slow         fast
===================================  ============  ============  ===========  ============
as built                             1.146 ns      0.451 ns      +1.126 ns    +0.123 ns
buf_8 changed to sg13g2_buf_4        1.087 ns      0.425 ns      +1.064 ns    +0.096 ns
buf_8 changed to sg13g2_buf_1        1.049 ns      0.415 ns      +1.025 ns    +0.085 ns
sg13g2_buf_2 ahead                   1.032 ns      0.403 ns      +1.007 ns    +0.073 ns
sg13g2_buf_4 ahead                   1.005 ns      0.389 ns      +0.978 ns    +0.058 ns
sg13g2_dlygate4sd1_1 ahead           0.915 ns      0.360 ns      +0.884 ns    +0.028 ns
===================================  ============  ============  ===========  ============

The read path keeps more than 0.8 ns, and the stage's hold repair fixes the SRAM
inputs at the fast corner if the smaller advance needs it.

The change
----------

The clock tree stage now tries no cell, sg13g2_buf_2, sg13g2_buf_4,
sg13g2_dlygate4sd1_1 and sg13g2_dlygate4sd2_1 ahead of the sg13g2_buf_8 once the tree
is built, and keeps the one whose estimated advance at the slow corner (mean of the
four macros) comes closest to 0.94 ns. The extracted wires of C3 and R15 had added
0.07 to 0.12 ns to the estimate.

Trial layout
------------

A separate clone took R15's stages up to detailed placement (same input contents),
and ran the clock tree stage with the change, then routing, ECO, final and GDS on 6
threads, beside run R16. The clock tree stage reads::

    SRAM clock trim none: estimated advance 1.148 ns at slow
    SRAM clock trim sg13g2_buf_2: estimated advance 1.033 ns at slow
    SRAM clock trim sg13g2_buf_4: estimated advance 1.006 ns at slow
    SRAM clock trim sg13g2_dlygate4sd1_1: estimated advance 0.916 ns at slow
    SRAM clock trim sg13g2_dlygate4sd2_1: estimated advance 0.830 ns at slow
    SRAM clock trim kept: sg13g2_dlygate4sd1_1, estimated advance 0.911 ns at slow

``make check-clock-tree`` on the routed partition::

    ok   skew: core_clk slow: 0.242 ns over 4450 registers (1.604 to 1.845 ns), limit 0.300 ns
    ok   advance: u_log/log_hi_even/u_macro/A_CLK slow: 0.961 ns ahead of the register mean, planned 0.8 to 1.2 ns
    ok   advance: u_log/log_hi_odd/u_macro/A_CLK slow: 0.957 ns ahead of the register mean, planned 0.8 to 1.2 ns
    ok   advance: u_log/log_lo_even/u_macro/A_CLK slow: 0.961 ns ahead of the register mean, planned 0.8 to 1.2 ns
    ok   advance: u_log/log_lo_odd/u_macro/A_CLK slow: 0.957 ns ahead of the register mean, planned 0.8 to 1.2 ns
    ok   skew: core_clk fast: 0.143 ns over 4450 registers (0.656 to 0.799 ns), limit 0.300 ns
    info advance u_log/log_hi_even/u_macro/A_CLK fast: 0.389 ns ahead of the register mean, reported only
    clock tree bcr_quad: 20 checks, 0 misses

The extracted wires added 0.05 ns to the estimate this time. ``signoff run
signoff/bcr_quad.toml -j 6 --out build/signoff/c4_quad`` on the trial (without
``--record``, in a folder beside which no lock lies) passed every check but one::

    SIGNOFF FAIL bcr_quad (not signed off): 28 passed; failed: record; not applicable: lock, frozen, rebuilt, levels, faults
    FAIL  record       18 of 19 items passed, 0 s
            fail excepted_endpoints: 6826, recorded as 6824 (within 0.02)

The record check compares the trial's figures with R15's in runs/signoff.csv. A run
that records its figures writes the new ones; this trial did not.

================================  ==================  ==================
Figure (sign-off, extracted)      R15 (bcr_quad)      C4 (bcr_quad)
================================  ==================  ==================
func setup, slow                  +0.134 ns           +0.141 ns
func setup, fast                  +0.671 ns           +0.666 ns
shift setup, slow                 +1.375 ns           +1.320 ns
hold, fast                        +0.065 ns           +0.065 ns
register clock arrival, slow      1.787 ns            1.774 ns
clock skew (sign-off)             0.253 ns            0.255 ns
placed cells                      54,049              54,059
cell area                         747,135 um2         747,228 um2
DRC markers, LVS                  0, clean            0, clean
IR drop, VSS                      0.16%               0.16%
power at the workload             35.6 mW             35.6 mW
excepted endpoints                6,824               6,826
================================  ==================  ==================

Repeat on 14 threads
--------------------

The trial ran on 6 threads, and ``make signoff`` runs the partition on 14. The
committed clock tree script (commit cab434e) differs from the trial's in its comments
and in one procedure that inserts the trim cell for the tries and for the kept cell.
A second clone of cab434e took R15's stages up to detailed placement again and ran
``make quad-gds quad-final_report quad-abstract NUM_CORES=14``. Its clock tree and
global route logs match the trial's line for line except for paths and times, its
detailed route database is byte for byte the trial's, and its final DEF and netlist
match the trial's except for their headers. The partition that ``make signoff``
builds from R15's placement at cab434e is therefore the one that the trial signed
off above. The ECO database differs as a file, but not in what the final stage
writes from it.

The top has not been laid out on this partition in a sign-off run, and no ``make
signoff`` has run with the change.
