R14 and T14: make signoff with the reset fixes
==============================================

R14 and T14 are the first layout of both levels with the reset fixes of the ring
frames and the log's SRAM pin registers. ``make signoff`` ran in a fresh clone of
commit ea99389 with an empty build folder, from 13:23 to 17:39 UTC on 2026-12-23,
alone on the machine::

    signoff: 21 passed, 2 failed in 256 min

    SIGNOFF PASS bcr_quad: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF FAIL skathi_bcr (not signed off): 29 passed; failed: gatesim, antenna; not applicable: frozen, faults, record
    flat timing skathi_bcr: 4 sessions, 1 misses

The partition's flow took 63 min, the top's 70 min (56 of them in detailed routing),
the partition's sign-off 55 min and the top's 101 min, most of it in DRC.

The lane-phase bundle
---------------------

Run R13 had stopped on 210 TopMetal1 violations between lane-phase nets above the
north SRAM. Each of the 88 lane-phase nets has one TopMetal1 track over the SRAM, and
the track between two pins is too close to both for a wire. In R13's global
placement the output buffers of ``up_lane_phase[10]`` to ``[12]`` had changed order
against their pins, so the router had to cross the nets over the SRAM, where only
TopMetal1 is free. It jogged them on TopMetal1 into the tracks between the pins::

    violation type: Metal Spacing
        srcs: net:up_lane_phase[11] net:up_lane_phase[12]
        bbox = (1222.2600, 894.2000) - (1222.9000, 914.8200) on Layer TopMetal1

R12 had the same kind of jog on a few nets (61 TopMetal1 violations after routing),
which its ECO cleared. The route preparation now places each lane-phase driver under
its own pin, the 44 feed buffers in the first row below the SRAM's halo and the 44
output buffers in the row below that, and holds them there (status FIRM) while the
cells around them are legalized. All 88 land within 0.17 um of their pin centres.

================================  ==========  ==========  ==========
Partition, detailed route         R12         R13         R14
================================  ==========  ==========  ==========
violations after iteration 5      122         160         2
violations at the route's end     43 (12)     120 (12)    0 (7)
antenna nets after the route      5           160         6
violations after the ECO          0           230         0
detailed route stage              5069 s      7235 s      1931 s
================================  ==========  ==========  ==========

The figure in brackets is the last iteration. R12 and R13 shared the machine with
another flow and R14 had it alone, so the stage times are not comparable.

Results
-------

================================  ==================  ==================
Figure (sign-off, extracted)      R14 (bcr_quad)      T14 (skathi_bcr)
================================  ==================  ==================
func setup, slow                  +0.139 ns           +0.164 ns
func setup, fast                  +0.678 ns           +2.215 ns
shift setup, slow                 +2.612 ns           +3.450 ns
hold, fast                        +0.099 ns           +0.065 ns
TNS, every mode and corner        0                   0
IR drop, VDD and VSS              0.07%, 0.14%        0.68%, 0.07%
DRC markers, LVS                  0, clean            0, clean
router violations, antenna nets   0, 0                0, 1
placed cells                      53,703              18,624
power at the workload             33.8 mW             146.4 mW
mutants, control mutants          93.3%, 75%          100%, 100%
================================  ==================  ==================

Flat timing, from T14's and R14's final netlists and parasitics: setup +0.115 ns and
hold +0.318 ns at the slow corner in the functional mode, hold +0.102 ns at the fast
corner, recovery +4.371 ns at the slow corner and removal +0.736 ns at the fast corner
from ``u_core_reset`` to the 8 flops of the partitions' synchronizers. Register skew
0.254 ns (partition) and 0.258 ns (top) at the slow corner, SRAM clock advance 1.091 to
1.098 ns. Scan shift passed on 4 of 4 and 20 of 20 chains. The view checks, pin orders,
floorplan checks, withdrawn-macro search, reset simulation, reset study and reset
crossing benches passed.

What failed
-----------

- ``skathi_bcr`` antenna: ``lane_phase[76]`` on Metal5 at ``u_skew/_06579_/A``, ratio
  232.33 against 200. The top's ECO stage mended it (``eco: 0 nets break an antenna
  rule after the ECO, 1 before``) and then kept the unmended database because setup
  TNS under the flow's constraints had moved from -0.673 to -0.674 ns. The stage now
  counts router violations and antenna nets together and lets slack decide only
  between equal counts (commit 7f79f57). Rerun on a copy of T14's routed database, it
  kept the mended database with 0 antenna nets and 0 router violations. The top was
  not rebuilt or signed off with it.
- ``skathi_bcr`` gatesim: on the final netlist from start seed 3, every run stops at
  4 ns on the log's first assertion in ``u_quad_nw``. Seeds 1 and 2 and the all-ones
  start pass, and so does every start on the synthesized netlist. We read it as the
  start-up of the new reset wiring in simulation. The partitions' ``rst_n`` is now the
  top's synchronized reset, which a random start can leave at 0 from time zero, so it
  never falls and the partition's own synchronizer keeps its random 1 until the first
  ``clk`` edge, where the assertion samples the random log state. Seeds 4 to 7 also
  pass. A 30-line Verilator model of that structure (a netlist-style flop with a
  power-on event driving an RTL flop's asynchronous reset, ``rst_n`` falling at 2 ns,
  the first ``clk`` edge at 4 ns), built with the same random-start options outside
  the repository and not kept, showed the RTL flop at its random 1 on that edge in
  2 of 8 seeds. The design itself was not traced.
- Flat timing, shift mode at the slow corner: -0.162 ns (total -1.265 ns) from
  ``rst_n`` to the flops of ``u_quad_nw`` lane 2, through both reset bypasses. Each
  level holds its own part of that path to the 8.0 ns maximum delay, and the sum no
  longer fits now that the partitions take the top's reset. The budget has to be
  shared between the two levels.

The three items stand in signoff/pending.

Mutants
-------

The partition's draw moved with the new RTL and left survivor 109, ``septuple_reg``
of NW lane 0 updated outside a window (``rtl/bcr_loop.sv:193``). It changes the
slot-7 prediction only after edges arrive between bursts, and no run gave the NW
lanes such edges. A copy of the RTL with the mutation in that instance passed all
nine bench runs. Run ``hazards`` now gives lanes 0 to 3 edges between bursts as well
(commit 8c2c873), and fails that copy at cycle 46 on ``rec_phase`` of lane 0, while
the design passes. The partition's draw was not run again with it.

.. image:: ../doc/images/r14_bcr_quad_routed.png

.. image:: ../doc/images/t14_skathi_bcr_routed.png
