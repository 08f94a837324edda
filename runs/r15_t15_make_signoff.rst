R15 and T15: make signoff with the start-up and reset budget fixes
==================================================================

R15 and T15 rebuild both levels after run T14's three misses: the top's antenna
net, the gate-level start from seed 3 and the shift-mode ``rst_n`` path in flat
timing. ``make signoff`` ran in a fresh clone with an empty build folder, alone on
the machine, from 19:24 UTC on 2026-12-23. The first start, at commit a36fa0e, built
the partition and then stopped in the top's power grid (below). The clone was moved
to commit 1f30ce3, which changes only the top's grid script and settings, and
``make signoff`` was started again at 21:24 UTC. The partition's stages were up to
date, since their inputs had not changed, and everything else ran anew::

    signoff: 21 passed, 2 failed in 176 min

    SIGNOFF PASS bcr_quad: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF FAIL skathi_bcr (not signed off): 28 passed; failed: gatesim, antenna, rebuilt; not applicable: frozen, faults, record
    flat timing skathi_bcr: 4 sessions, 0 misses

The partition's flow took 70 min in the first start, the top's flow 31 min, the
partition's sign-off 54 min and the top's 107 min.

Fixes in this run
-----------------

- Gatesim start-up. The log's three assertions now wait for a clock edge that sees
  the reset asserted (``reset_seen``, a variable with an initial value that only the
  checks read, so synthesis removes it with them; ``bcr_quad``'s netlist has no such
  register). In T14 a random start could leave the partitions' ``rst_n`` low from
  time zero, and the checks judged the log's random state on the first ``clk`` edge.
  Every gate-level run of T15 passes, seed 3 included.
- Shift-mode ``rst_n`` budget. The top now bounds ``rst_n`` to the partitions'
  ``rst_n`` pins to 2.5 ns and the partition its own part to 5.5 ns, so the two add
  up to the 8.0 ns that flat timing holds the whole path to. The top reads the pin's
  recovery time from the partition's view (0.49 ns at the slow corner) on top of
  the 2.5 ns.
- Antenna. The top's ECO stage counts router violations and antenna nets together
  (commit 7f79f57). In T15 the route left no antenna net, so the stage kept the routed
  database unchanged.

The top's power grid
--------------------

Synthesis gave the partition 46,119 cells against R14's 45,815 (sign-off's
``synth_cells``; we did not trace why the netlist changed), with 568,589 um2 of cells
and 651,195 um2 after scan replacement. The outline, which follows that area, came
out one row higher than R14's: 2011.20 x 1005.48 um against 2003.52 x 1001.70 um. The top then grew to 4092.48 x 2559.06 um
(10.473 mm2, goal at most 10.5) and the channel between the partition rows moved up
by 3.78 um. The top's TopMetal2 pattern had a fixed offset of 17 um from the core,
chosen so that a VDD strap lay over that channel, and pdngen now left the channel's
VSS stubs on TopMetal1 without a connection::

    [WARNING PDN-0178] Remaining channel (17.3000, 1032.7000) - (1153.5000, 1046.3000) on TopMetal1 for nets: VSS
    [ERROR PDN-0179] Unable to repair all channels.

The offset is now derived from the south partitions' upper edge, so the VDD strap
stays centred 15.74 um above the channel's lower edge (offset 20.78 um in T15). The
grid stage then passed with every shape of VDD and VSS connected. It also reports 27
TopMetal1 to TopMetal2 crossings without a via on the west margin's VDD strap
(PDN-0110). We did not compare that count with T14, whose logs are gone.

Routing
-------

================================  ==========  ==========  ==========
Detailed route                    R14         R15         T15
================================  ==========  ==========  ==========
violations at the route's end     0 (7)       0 (8)       0
violations after antenna repair               456         0
antenna nets after the route      6           4           0
violations after the ECO          0           0           0
antenna nets after the ECO        0           0           0
detailed route stage              1931 s      1970 s      1432 s
================================  ==========  ==========  ==========

The figure in brackets is the last iteration of the first route.

Results
-------

================================  ==================  ==================  ==================
Figure (sign-off, extracted)      R14 (bcr_quad)      R15 (bcr_quad)      T15 (skathi_bcr)
================================  ==================  ==================  ==================
func setup, slow                  +0.139 ns           +0.134 ns           +0.253 ns
func setup, fast                  +0.678 ns           +0.671 ns           +2.163 ns
shift setup, slow                 +2.612 ns           +1.375 ns           +0.326 ns
hold, fast                        +0.099 ns           +0.065 ns           +0.097 ns
TNS, every mode and corner        0                   0                   0
IR drop, VDD and VSS              0.07%, 0.14%        0.09%, 0.16%        0.12%, 0.42%
DRC markers, LVS                  0, clean            0, clean            0, clean
router violations, antenna nets   0, 0                0, 0                0, 0
placed cells                      53,703              54,049              18,635
cell area                         740,928 um2         747,135 um2         310,130 um2
power at the workload             33.8 mW             35.6 mW             153.6 mW
mutants, control mutants          93.3%, 75%          93.3%, 80%          100%, 100%
================================  ==================  ==================  ==================

R15's worst shift path is ``rst_n`` to a lane 1 register against the new 5.5 ns bound
(arrival 3.760 ns, then the register's recovery time).
T15's is ``rst_n`` to ``u_quad_nw``'s ``rst_n`` pin against the new 2.5 ns bound (arrival
1.683 ns, then the pin's recovery time in the view).

Flat timing, from T15's and R15's final netlists and parasitics, passed in all four
sessions: func setup +0.158 ns at the slow corner, hold +0.072 ns at the fast corner,
shift setup +2.401 ns at the slow corner (T14: -0.162 ns), and recovery +5.190 ns at
the slow corner and removal +0.765 ns at the fast corner from ``u_core_reset`` to the
8 flops of the partitions' synchronizers. In T15's own sign-off the worst shift path
is ``rst_n`` to ``u_quad_nw``'s ``rst_n`` pin, and in R15's it is ``rst_n`` to a lane 1
register, so both parts of the test-mode reset path meet their shares.

The view checks, their self-test, pin orders, floorplan checks of both levels, the
top's clock-tree check, withdrawn-macro search, reset simulation, reset study and its
self-test, reset crossing benches and scan shift (4 of 4 and 20 of 20 chains) passed.
Register skew at the slow corner is 0.242 ns in the partition.

The partition's draw left the survivors 18, 31, 93, 94, 96 and 105. The same
mutations survived in the draws that runs B3 and B4 analysed (there numbered 18, 30,
93, 94, 96 and 106). No new test was written for them in this run.

What failed
-----------

- ``skathi_bcr`` gatesim and antenna failed only on their pending rows: every
  gate-level run passed on both netlists from all four starts, and 0 nets broke an
  antenna rule, so sign-off asked for the rows of T14 to be removed.
- ``skathi_bcr`` rebuilt: the committed pin orders were T14's, and T15's larger
  outline moved every pin. They were rebuilt from T15's routed DEF and committed
  (commit fa5fe1e), with the three pending rows taken out. ``signoff run --only
  rebuilt,antenna,gatesim`` on T15's database after that commit gave
  PASS on all three::

      PASS  rebuilt      3 of 3 items passed, 0 s
      PASS  antenna      1 of 1 items passed, 42 s
      PASS  gatesim      20 of 20 items passed, 188 s
      SIGNOFF PARTIAL skathi_bcr (not signed off): 3 passed; not run: lock, design, ...

  A partial run gives no verdict on the level. The top's full sign-off was not run again.
- The partition's clock-tree check (own script) missed the SRAM clock advance at the
  slow corner: 1.210 to 1.215 ns ahead of the register mean against the planned 0.8
  to 1.2 ns (R14: 1.091 to 1.098 ns). The SRAM branches were not changed, and the tree
  was built anew for the taller partition. Sign-off's hold at the fast corner passes
  (+0.065 ns). It stands in signoff/pending and was not worked on.

.. image:: ../doc/images/r15_bcr_quad_routed.png

.. image:: ../doc/images/t15_skathi_bcr_routed.png
