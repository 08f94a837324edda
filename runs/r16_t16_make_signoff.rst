R16 and T16: make signoff with the rebuilt pin orders
=====================================================

R16 and T16 are the first complete sign-off of both levels with the reset fixes.
Run T15 had failed only on stale pending rows and on pin orders from the old outline
(runs/r15_t15_make_signoff.rst). Commit fa5fe1e rebuilt the pin orders from T15's
routed DEF and removed the rows.

``make signoff`` ran at commit 832fcff in the clone that had built R15 and T15, from
01:00 to 03:45 UTC on 2026-12-24. The pin orders in pins/ are a record that sign-off
compares, not an input of the flow. Every stage of both levels was therefore up to
date (same input contents), and R16 and T16 are R15's and T15's databases. The views,
pin orders, both sign-off runs and every own script ran anew::

    signoff: 22 passed, 1 failed in 165 min

    SIGNOFF PASS bcr_quad: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS skathi_bcr: 31 passed; not applicable: frozen, faults, record
    flat timing skathi_bcr: 4 sessions, 0 misses

The one failed step is the partition's clock-tree check (own script), below. The
partition's sign-off took 44 min and the top's 109 min, 6584 s of it in DRC. Trial
C4 (runs/c4_sram_clock_trim.rst) ran beside it on 6 threads, so these times are not
those of a machine alone.

Results
-------

Sign-off wrote the same 34 figures to runs/signoff.csv as R15 and T15 had, digit for
digit, so the file did not change:

================================  ==================  ==================
Figure (sign-off, extracted)      R16 (bcr_quad)      T16 (skathi_bcr)
================================  ==================  ==================
func setup, slow                  +0.134 ns           +0.253 ns
hold, fast                        +0.065 ns           +0.097 ns
TNS, every mode and corner        0                   0
DRC markers, LVS                  0, clean            0, clean
router violations, antenna nets   0, 0                0, 0
cell area                         747,135 um2         310,130 um2
power at the workload             35.6 mW             153.6 mW
rebuilt (pin orders)              not applicable      3 of 3 items
gatesim                           pass                20 of 20 items
================================  ==================  ==================

Flat timing repeated T15's figures: func setup +0.158 ns, hold +0.072 ns, shift slow
+2.401 ns. The view checks, their self-test, pin orders, floorplan checks of both
levels, the top's clock-tree check, withdrawn-macro search, reset simulation, reset
study and its self-test, reset crossing benches and scan shift passed.

What failed
-----------

The partition's clock-tree check missed the SRAM clock advance at the slow corner,
as in R15::

    MISS advance: u_log/log_hi_even/u_macro/A_CLK slow: 1.215 ns ahead of the register mean, planned 0.8 to 1.2 ns
    MISS advance: u_log/log_hi_odd/u_macro/A_CLK slow: 1.210 ns ahead of the register mean, planned 0.8 to 1.2 ns
    MISS advance: u_log/log_lo_even/u_macro/A_CLK slow: 1.215 ns ahead of the register mean, planned 0.8 to 1.2 ns
    MISS advance: u_log/log_lo_odd/u_macro/A_CLK slow: 1.212 ns ahead of the register mean, planned 0.8 to 1.2 ns
    clock tree bcr_quad: 20 checks, 4 misses

It stands in signoff/pending. Trial C4 traces it and tries a fix.

The partition's cell count
--------------------------

R15's synthesis gave 46,119 cells against R14's 45,815. Synthesis of commit ea99389
(R14's) in a separate folder gave 45,815 again, and with commit a36fa0e's constraints
also 45,815, so the constraints are not the cause. Every one of the 304 extra cells
is in ``u_log`` (9,205 cells at ea99389, 9,509 at a36fa0e, with the same 61,285 um2
of registers). The only change to the partition's RTL between the two commits is
the checks block of rtl/bcr_log.sv, whose ``reset_seen`` flag does not reach the
netlist. The checks block changes the logic that the mapper receives, and its
mapping of the log's combinational logic came out 304 cells larger (for example 70
instead of 6 sg13g2_mux2_1 and 1,787 instead of 1,214 sg13g2_nand2_1). We did not
look further into how the checks' logic reaches the mapper.
