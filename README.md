# Skathi-BCR

Skathi-BCR is a 16-lane burst-clock recovery and strobe-statistics engine for a
memory-tester timing ASIC on IHP SG13G2 at 115 MHz. Every 8.695 ns it takes
each lane's eight-slot edge mask and fine times from a time-to-digital front end,
locks a PI loop and NCO per lane to the strobe of a 920 MT/s device, drives the
recovered phase, period, edge mask and lock flags to the DQ capture block, and
adds per-burst edge counts and offsets into a read-modify-write log of 1,024
slots. The block is four hardened `bcr_quad` partitions (four lanes and a log on
four 512x64 SRAMs each) and the top level `skathi_bcr`.

![skathi_bcr routed](doc/images/skathi_bcr_routed.png)

The picture shows `skathi_bcr` after detailed routing (run T11 in runs/): the four
partitions in the south, with the clock branches and the feeds to the south partitions
in the channels, and the top-level units in the north strip.

**Status: release 1.1 released (run R12/T12/W12 of commit 8d4296a, SIGNOFF PASS on
all three configurations under the release bars). The RTL on main adds reset fixes,
laid out at both levels in run R15/T15 and signed off at both levels in run R16/T16;
it is not released, because the partition misses the planned SRAM clock advance
(see "After release 1.1").** The
release 1.0 run R11/T11 (`make signoff SIGNOFF_FLAGS=--release`
from a fresh clone of commit 8f18acb beside the locked limits, with an empty build
folder) gave SIGNOFF PASS on `bcr_quad` and on `skathi_bcr` under the release bars,
and every own script passed: 19 steps passed, 0 failed.

## Targets and results

Sign-off figures are the `signoff` command's, with extracted wires and 5% OCV. Each
row names the run and the commit that the run built. R11 and T11 built 8f18acb.

| Target | Specification | Measured | Run (commit) |
|---|---|---|---|
| Throughput | 128 edges per cycle | 128 (bench `test=workload`) | T11 (8f18acb) |
| Log updates per burst | 1.0 | 1 | T11 |
| Burst spacing | 2 cycles | 2 | T11 |
| Timestamp to `rec_*` | 6 cycles, fixed | 6, equal to the reference model cycle for cycle (bench `test=latency`) | B1 (d51a322); bench passes in T11 |
| Timestamp to NCO update | 5 cycles | 5, as above | B1 (d51a322); bench passes in T11 |
| Burst end to log write-back | at most 6 cycles | 6, as above | B1 (d51a322); bench passes in T11 |
| Core clock, slow corner | 8.695 ns | `bcr_quad` setup +0.117 ns; `skathi_bcr` +0.226 ns; flat +0.051 ns | R11, T11 |
| Hold, fast corner | met | `bcr_quad` +0.093 ns; `skathi_bcr` +0.094 ns; flat +0.093 ns | R11, T11 |
| Scan shift, 20 MHz | met | setup +3.713 ns and +3.858 ns; flat +1.915 ns | R11, T11 |
| Flow's reading against sign-off | within 20 ps (own target) | top +0.226 against +0.226124 ns, hold +0.094 against +0.094386 ns; partition +0.117 against +0.11722 ns | R11, T11 |
| Hand-off views against their netlists | within 20 ps per port (own check) | 0 ports over at every corner: `bcr_quad` 1376 ports, `skathi_bcr` 1806 | R11, T11 |
| Partition outline | about 2:1 at 53% | 2003.52 x 1001.70 um, 2.00:1, 53.7% routed; die 2.007 mm2 (goal at most 2.03) | R11 |
| Block outline | about 1.6:1 | 4077.12 x 2551.50 um, 1.60:1; die 10.403 mm2 (goal at most 10.5) | T11 |
| Channels | at most 25 um | 20.16 um | T11 |
| SRAM clock advance | about 1.0 ns | 1.081 to 1.085 ns (slow corner, extracted) | R11 |
| Register skew (own limit 0.30 ns) | | `bcr_quad` 0.294 ns slow, 0.102 ns fast; `skathi_bcr` 0.221 ns slow, 0.109 ns fast (extracted) | R11, T11 |
| SRAM read-data load | 64 fF (PDK) | 57.45 fF worst (`A_DOUT[30]`, slow corner) | R9; R10 and R11 rebuilt the partition to the same sign-off figures |
| Loop gains at reset | stable with margin | `kp` 6, `ki` 12: 7.9 dB gain margin, largest root 0.945 (`doc/loop_gains.py`) | B4 (2d908b8) |
| Loop operating range | stated as a condition of use | 488 ppm, edges 16 u to 239 u between relocks; bench runs `loop_hold`, `loop_edge`, `loop_beyond` pass | B4 (2d908b8); T11 |
| Scan | every flop on a chain | 4 of 4 and 20 of 20 chains shift on the final netlists | R11, T11 |
| Reset, four-state | no control output unknown | pass (`make reset-sim`) | T11 |
| Coverage | 90% lines and branches | 100% and 100% at both levels | R11, T11 |
| Bench mutants caught | 85% of 30, 70% of 20 in control | `skathi_bcr` 100% and 100%; `bcr_quad` 93.3% and 80% | R11, T11 |
| Withdrawn 1024x64 macro | in no netlist | none in the 6 synthesized, final and hand-off netlists; an instance fails synthesis | R11, T11; K1 (1e430d9) |
| Static IR drop | 3% per rail (2.0% partition, 1.0% top) | `bcr_quad` 0.08% VDD, 0.18% VSS; `skathi_bcr` 0.68% VDD, 0.06% VSS | R11, T11 |
| Antennas | clean | 0 nets at both levels; the top's check reads the partition inputs' gate area | R11, T11 |
| Detailed routing | clean | 0 violations at both levels | R11, T11 |
| DRC and LVS | clean | 0 markers from the kit's 590 rules and LVS clean at both levels | R11, T11 |
| Pin orders | as committed | rebuilt from the routed DEF and equal | T11 |
| Power at the workload | | 146.1 mW for the block at the typical corner, of which 33.8 mW per partition | R11, T11 |

### Size

The requirements estimate about 81,000 placed instances. The first synthesis (run S1)
measured the partition at 2.5 times its plan, with `LOOP_TAPS` moving it by less than
1%, and the plan corrects the planned size to that measure (Skathi-BCR plan, "Sizes").
Placed instances are the sign-off command's placed-cell figure.

| Level | Planned, as the plan corrected it | Synthesized cells | Placed instances | Run |
|---|---|---|---|---|
| `bcr_quad`, each | 42,990 | 46,136 | 53,900 | R11 |
| `skathi_bcr` top | 13,000 (S1 measured 11,864, within it) | 13,116 | 18,513 | T11 |
| Block (four partitions and the top) | 184,960 | 197,660 | 234,113 | R11, T11 |

## Release 1.1

Release 1.1 gives the block one reset release. In release 1.0 `rst_n` reached five
two-flop synchronizers, the top's `u_core_reset` and one in each partition, and a rise
of `rst_n` near a `clk` edge could let a partition leave reset a cycle apart from the
top and from the others. The reset study (`make reset-study-selftest`) shows it on
release 1.0's RTL: 30 of its 32 patterns fail, and in each the lanes of the partitions
that resolved apart show their first `rec_period` and `rec_edge_mask` a cycle early or
late against the reference model. Nothing else at the ports differed.

In 1.1 the partitions' `rst_n` pins take the top's synchronized reset, so one
synchronizer decides the release for the whole core domain. We kept the two-edge lead
that this gives the top and stated it in the interface: from the edge `F` at which
`u_core_reset`'s first stage takes the 1, the top leaves reset at `F+1` and every
partition at `F+3`, and the lanes take their first word in cycle `F+3` (Skathi-BCR
interface, "Resets"; plan, "Reset release"). The top acts on no partition in those two
cycles, so the lead needs no added cell. The reference model's change and the RTL's
are the patch eco/reset_release.patch, which make applies to a copy in build/eco/src.
Release 1.0's RTL and build stay as they were.

The change is a metal-only ECO on release 1.0's routed top (`make eco-gds` at commit
8d4296a, stage `reset_eco`). It reconnects the four branch roots of the partitions' reset tree, each
to the nearest net of the synchronized reset with room under the fanout limit, and
reroutes the touched nets. The partitions keep release 1.0's netlist, layout, views
and sign-off. `signoff/skathi_bcr_eco.toml` includes the locked `skathi_bcr` limits
unchanged, with `[frozen]` from the 1.0 top (ports, pins, pin order, outline,
placement, base layers and clock tree), `equiv` against the resynthesized ECO RTL, no
`rst_n` crossing into the partitions, and goals on the `[frozen]` figures.

**Status: released.** The release commit is 8d4296a. Its run is R12, T12 and W12
(runs/r12_t12_w12_release.rst): `make signoff SIGNOFF_FLAGS=--release` in a fresh
clone of that commit beside the locked limits, with an empty build folder, from 07:39
to 11:59 UTC on 2026-12-23. It rebuilt release 1.0, applied the ECO, gave SIGNOFF PASS
on `bcr_quad`, `skathi_bcr` and `skathi_bcr_eco` under the release bars and passed every
own script: `signoff: 33 passed, 0 failed in 259 min`. Every figure equals the
development build W2's. The ECO's patch (eco/reset_release.patch), stage
(flow/scripts/reset_eco.tcl), configuration (signoff/skathi_bcr_eco.toml) and
scripts/eco_design.py stay in the tree but leave the build and CI after 8d4296a,
because the RTL on main now holds the change. They run at commit 8d4296a.

The `[frozen]` figures of W2 and W12: 0 cells added, 0 removed, 0 resized and 0 moved, and 48
nets rerouted (the four changed nets and those that the detailed router moved beside
them). Flat timing of the new path, from `u_core_reset`'s second stage to both flops of
each partition's synchronizer: recovery +4.662 ns at the slow corner and removal
+0.604 ns at the fast corner, on 8 of 8 flops (W2 and W12, `make flat-timing-eco` at 8d4296a).

What release 1.0 left open and 1.1 does not touch stays open, as listed under "What was
not checked" in doc/integration.rst: for example the top's setup margin through the
views (+0.230 ns in W2) short of the 0.3 ns that its repair aims at.

| Figure | Release 1.0 (T11, 8f18acb) | Release 1.1 (W2, 76e9897; W12, 8d4296a) |
|---|---|---|
| Core clock, slow corner, func setup | +0.226 ns | +0.230 ns |
| Func setup, fast corner | +2.240 ns | +2.240 ns |
| Scan shift setup, slow corner | +3.858 ns | +3.516 ns (the `rst_n` path through the bypass, now longer) |
| Hold, fast corner | +0.094 ns | +0.093 ns |
| TNS, every mode and corner | 0 | 0 |
| Flat setup, func slow; flat hold, fast | +0.051 ns; +0.093 ns | +0.057 ns; +0.093 ns |
| Flat reset recovery (slow) and removal (fast) into the partitions | not timed | +4.662 ns and +0.604 ns on 8 of 8 flops |
| Static IR drop, VDD and VSS (1.0% top budget) | 0.68%, 0.06% | 0.68%, 0.06% |
| DRC markers, LVS, antennas, router violations | 0, clean, 0, 0 | 0, clean, 0, 0 |
| Hand-off views against their netlists | 0 of 1806 ports over 20 ps | 0 of 1806 ports over 20 ps |
| Pin orders | rebuilt and equal | rebuilt and equal |
| Withdrawn macro | none in 6 netlists | none in 9 netlists (the ECO's three added) |
| Bench, mutants, coverage | pass; 100% and 100%; 100% lines and branches | pass; 100% and 100%; 100% lines and branches |
| Scan | 20 of 20 chains shift | 20 of 20 chains shift on the ECO's final netlist |
| Reset, four-state | pass | pass on the patched copy (`make reset-sim-eco`) |
| Reset study | 30 of 32 patterns fail under a split | 2 of 2 patterns pass |
| `[frozen]` | | 0 added, 0 removed, 0 resized, 0 moved; 48 nets rerouted (goal at most 48) |

## After release 1.1

The RTL on main changes three things after release 1.1.

- Release 1.1's reset wiring and model change are now in rtl/ and tb/, because the
  fixes below change cells at both levels and need a new layout, not an ECO.
- The ring node's two frame registers have no reset. They hold the request fields and
  the read data while the other clock domain takes them. With a reset on them, a core
  reset just after a read's acknowledge had crossed returned `ack` = 1 with `data` = 0,
  and a ring reset just before the core took a write could land a mix of old and
  cleared fields.
- The log's SRAM pin registers (enables, write and address) have no asynchronous
  reset, so a reset can no longer change `A_MEN` or `A_ADDR` inside the macro's
  window and write a record to part of its address.

The sign-off bench's `resets` run now sweeps a core reset across the end of 35 reads
and fails on release 1.1's RTL. `make reset-crossing` sweeps a ring reset across the
core's take of a write with wire delays on the fields and a core reset across a log
write on SRAM models whose windows are checked. Its self-test fails on the old RTL of
each of the three files. CI runs both. On the development checkout the bench passes
14 of 14 items and `make reset-crossing` 2 of 2 cases.

**Status: laid out and signed off at both levels (SIGNOFF PASS on `bcr_quad` and
`skathi_bcr`), not released.** Run R16/T16 (runs/r16_t16_make_signoff.rst) is `make
signoff` at commit 832fcff, from 01:00 to 03:45 UTC on 2026-12-24:
`signoff: 22 passed, 1 failed in 165 min`. Its flow stages were up to date, so it
signed off the databases of run R15/T15 (runs/r15_t15_make_signoff.rst). That run
was `make signoff` in a fresh clone with an empty build folder; it built the
partition at commit a36fa0e and the top at 1f30ce3, after the top's power grid had
stopped on the partition's new height. T15 failed only on its stale pending rows and
on the pin orders of the old outline, which commit fa5fe1e rebuilt from T15's DEF.
R16/T16 gave SIGNOFF PASS on both levels, wrote the same figures to runs/signoff.csv,
and flat timing passed in all four sessions. The one failed step is the partition's
own clock-tree check: the SRAM clock advance at the slow corner is 1.210 to 1.215 ns
against the planned 0.8 to 1.2 ns. It stands in signoff/pending, and until it closes
and a release run follows, the hand-off is release 1.1 at commit 8d4296a. Commit
c6c7d53 adds a trim cell to the partition's SRAM clock branch, which the clock tree
stage chooses once the register tree is built; trial C4 (runs/c4_sram_clock_trim.rst)
routed the partition with it at 0.957 to 0.961 ns. Neither level on main has been
through `make signoff` with it.

Run T14 had failed on three items, which this layout closes. The log's checks now
wait for a clock edge with the reset asserted, because a random start can hold the
partitions' `rst_n` low with no falling edge. The test-mode `rst_n` path is shared
between the levels, 2.5 ns in the top and 5.5 ns in the partition, so that flat timing
holds it to 8.0 ns. The top's ECO stage counts antenna nets with router violations.

| Figure | R15/R16 (`bcr_quad`) | T15/T16 (`skathi_bcr`) |
|---|---|---|
| Func setup, slow corner | +0.134 ns | +0.253 ns |
| Func setup, fast corner | +0.671 ns | +2.163 ns |
| Scan shift setup, slow corner | +1.375 ns | +0.326 ns |
| Hold, fast corner | +0.065 ns | +0.097 ns |
| TNS, every mode and corner | 0 | 0 |
| Static IR drop, VDD and VSS | 0.09%, 0.16% | 0.12%, 0.42% |
| DRC markers, LVS, router violations, antenna nets | 0, clean, 0, 0 | 0, clean, 0, 0 |
| Gate-level bench | pass | pass on both netlists from all four starts |
| Outline | 2011.20 x 1005.48 um (one row taller than R14) | 4092.48 x 2559.06 um, die 10.473 mm2 |
| SRAM clock advance, slow corner | 1.210 to 1.215 ns (planned 0.8 to 1.2 ns) | |
| Flat timing | | func +0.158 ns setup, +0.072 ns hold; shift slow +2.401 ns |
| Flat reset recovery (slow) and removal (fast) into the partitions | | +5.190 ns and +0.765 ns on 8 of 8 flops |
| Power at the workload | 35.6 mW | 153.6 mW |

## Release 1.0

The release commit is 8f18acb. Its run is R11 and T11 (runs/r11_t11_release.rst):
`make signoff SIGNOFF_FLAGS=--release` in a fresh clone of that commit beside the
locked limits, started at 14:00 UTC on 2026-12-22 with an empty build folder. It built
both levels from synthesis to GDS with the ECOs, the hand-off views and the pin
orders, gave SIGNOFF PASS at both levels under the release bars, and passed every own
script (view checks, withdrawn-macro search, floorplan and clock-tree checks, flat
timing, reset and scan simulations, self-tests). It ended `19 passed, 0 failed in
87 min` at 15:27 UTC. The repository keeps no tags, so this section is the record of
the release. Commits after 8f18acb change only records and documents.

Closed: every target in the table above, the hand-off views with their check, the pin
orders, the withdrawn-macro search and the integration notes. Open items are the
weaknesses that doc/integration.rst lists under "What was not checked". The largest
are that the top's setup margin is +0.226 ns through the views and +0.051 ns flat,
short of the 0.3 ns that its repair aims at, and that the views were calibrated at
ideal input slew and in the functional mode only.

## RTL freeze

The RTL is frozen at commit 4eff49b. Its only change after the first freeze (ddc40b0,
the skew unit registers the lane-phase differences before its compares) sets the
loop gains' reset values to `kp` 6 and `ki` 12. A linear analysis of the loop put the
earlier pair (5 and 11) at 1.9 dB of gain margin, where 6 and 12 leave 7.9 dB (plan,
"Limits of the loop"), and a block is brought up on its reset values. Every run from
R8 on builds that RTL. Release 1.1 changed it by an ECO, a patch in eco/ that make
applied to a copy, with a sign-off configuration of its own. The fixes after release
1.1 change cells at both levels, so they are made in rtl/ for a new layout.

| Level | Outline | Area | Run |
|---|---|---|---|
| `bcr_quad` | 2003.52 x 1001.70 um, 2.00:1 | die 2.007 mm2, core 1.982 mm2, four SRAMs 0.600 mm2, standard cells 0.741 mm2 (53.6% of the core less the SRAMs) | R6 |
| `skathi_bcr` | 4077.12 x 2551.50 um, 1.60:1 | die 10.403 mm2, four partitions 8.028 mm2, channels 20.16 um | T6 |

## Tools

The project needs these tools, all installed on the build machine:

- `signoff`, the machine's sign-off command. Only its verdict SIGNOFF PASS counts as
  signed off.
- OpenROAD-flow-scripts (synthesis) and OpenROAD (the project's own floorplan,
  pin, power-grid, placement and repair stages), Yosys with `read_slang`.
- Verilator (the testbench), Icarus Verilog, KLayout.
- The ihp-sg13g2 PDK in `$PDK_ROOT`. `make kit` copies the platform to build/kit
  without any view of the withdrawn `RM_IHPSG13_1P_1024x64_c2_bm_bist`.

## Use

`build/` holds every generated file and may be a link to a cache folder.

| Command | Does |
|---|---|
| `make ci` | The test command: lock, design, bench, mutants and coverage of the top, coverage of the partition, the prefetch proof, the reset simulation, the reset study and its self-test, the reset crossing benches and their self-test, `bcr_quad` through placement with the flow checks, the floorplan check, the self-tests of the own checks, and `signoff run --early` on both levels |
| `make signoff` | Rebuilds both levels from synthesis to GDS, writes the hand-off views and the pin orders, runs `signoff` on `bcr_quad` and `skathi_bcr`, and the own scripts below; each step is counted in the summary. `SIGNOFF_FLAGS=--release` applies the release bars |
| `make quad-STAGE`, `make top-STAGE` | One flow stage of a level and the stages before it that changed (`make help` lists them) |
| `make views` | The hand-off views of both levels in build/views (below) |
| `make check-views LEVEL=...` | Times a level's ports by its Liberty and by its netlist with SPEF at each corner and compares them port by port |
| `make pin-orders` | Writes the pin orders from the top's routed DEF into build/pin_orders |
| `make find-withdrawn` | Searches the synthesized, final and hand-off netlists of both levels for the withdrawn macro |
| `make bench` | Builds and runs every testbench run with Verilator |
| `make scan-sim SCAN_LEVEL=...` | Shift simulation through every scan chain of a level's final netlist |
| `make reset-sim` | Four-state Icarus simulation: no control output unknown after reset |
| `make reset-study` | Releases `rst_n` just before a `clk` edge with every synchronizer that sees it resolving early or late, and compares the ports with the model and the release edges with the interface; its self-test must fail on release 1.0's reset wiring, which a patch in tests/cases/reset_study puts back in a copy |
| `make reset-crossing` | Icarus benches that sweep a ring reset across the core half's take of a write, with wire delays spread over the request fields, a core reset across the acknowledge's crossing, and a core reset across a log write on macros whose clock leads the logic's by 1.0 ns and whose setup and hold windows are checked; every write must land whole or not at all. Its self-test must fail on the old RTL of the ring halves and the log, put back by the patches in tests/cases/reset_crossing |
| `make flat-timing` | Both levels' final netlists and parasitics from the sign-off runs, timed flat in every mode and corner, with recovery and removal from the top's synchronized reset into the partitions' synchronizers |
| `make check-floorplan`, `make check-clock-tree` | Utilization, outline, channels, pin edges, layers, register skew, insertion delay and SRAM clock advance |
| `make kit-withdrawn` | Shows that an instance of the withdrawn macro fails synthesis |
| `make wire-delays` | The buffered-wire estimates that the partition budgets rest on |

Every self-test of an own check (`make *-selftest`) runs it on a bad case that must
fail.

## Hand-off

`make views` writes the views of each level into build/views/LEVEL/, where LEVEL is
`skathi_bcr` or `bcr_quad`. `make signoff` builds them on its way and checks them.

| File | Contents |
|---|---|
| LEVEL.gds | layout |
| LEVEL.lef | abstract with pins, obstructions by layer and antenna data on every signal pin |
| LEVEL_CORNER.lib, LEVEL_CORNER_min.lib | Liberty pair per corner (slow, typ, fast), longest and shortest paths, with the limits of each pin's driver or loads |
| LEVEL.v | Verilog netlist |
| LEVEL_CORNER.spef | parasitics per corner |
| LEVEL_func.sdc, LEVEL_shift.sdc | constraints per mode, resolved so that they need no file of ours |
| LEVEL.def | placed and routed design |

The chip places the top's LEF and times the top's Liberty pairs. The pin orders for
the neighbours are committed in pins/west.csv (time-to-digital front end),
pins/east.csv (DQ capture block) and pins/north.csv, written by `make pin-orders` from
the routed DEF, and sign-off compares them with the ones it rebuilds. The technology
set-up script is flow/setup_kit.sh (`make kit`). doc/integration.rst gives the
outline, power hook-up, clocks, resets, scan chains, port budgets, which views and
corners to use, and what was not checked.

## Documents

- doc/plan.rst: the specification of the implementation, with the pipeline, the log
  update and its proof, clocks, resets, floorplan and the partition budgets.
- doc/interface.rst: ports, latencies and registers, complete enough to verify from.
- doc/design_review.rst: the faults found in the plan and what covers them.
- doc/integration.rst: the notes for the chip team.
- runs/: the table of runs and a record of each run that decided something.
