# Skathi-BCR

Skathi-BCR is a 16-lane burst-clock recovery and strobe-statistics engine for a
memory-tester timing ASIC on IHP SG13G2 at 115 MHz. Every 8.695 ns it takes
each lane's eight-slot edge mask and fine times from a time-to-digital front end,
locks a PI loop and NCO per lane to the strobe of a 920 MT/s device, drives the
recovered phase, period, edge mask and lock flags to the DQ capture block, and
adds per-burst edge counts and offsets into a read-modify-write log of 1,024
slots. The block is four hardened `bcr_quad` partitions (four lanes and a log on
four 512x64 SRAMs each) and the top level `skathi_bcr`.

![skathi_bcr routed](doc/images/t18_skathi_bcr_routed.png)

The picture shows `skathi_bcr` after detailed routing (run T18 in runs/): the four
partitions in the south, with the clock branches and the feeds to the south partitions
in the channels, and the top-level units in the north strip.

**Status: signed off.** Run R18/T18 (runs/r18_t18_make_signoff.rst) is `make signoff`
at commit a91cadb in a fresh clone with an empty build folder, from 10:21 to 15:21 UTC on
2026-12-25: `signoff: 23 passed, 0 failed in 300 min`. It gave SIGNOFF PASS on
`bcr_quad` and `skathi_bcr`, every own script passed, flat timing included, and
signoff/pending lists no open item. The hand-off to chip integration is the views of
that run (see "Hand-off").

## Targets and results

Sign-off figures are the `signoff` command's, with extracted wires and 5% OCV, from run
R18 (`bcr_quad`) and T18 (`skathi_bcr`) unless a row names another run.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput | 128 edges per cycle | 128 (bench `test=workload`) | T18 |
| Log updates per burst | 1.0 | 1 | T18 |
| Burst spacing | 2 cycles | 2 | T18 |
| Timestamp to `rec_*` | 6 cycles, fixed | 6, equal to the reference model cycle for cycle (bench `test=latency`) | B1 (d51a322); bench passes in T18 |
| Timestamp to NCO update | 5 cycles | 5, as above | B1 (d51a322); bench passes in T18 |
| Burst end to log write-back | at most 6 cycles | 6, as above | B1 (d51a322); bench passes in T18 |
| Core clock, slow corner | 8.695 ns | `bcr_quad` setup +0.141 ns; `skathi_bcr` +0.282 ns; flat +0.188 ns | R18, T18 |
| Hold, fast corner | met | `bcr_quad` +0.065 ns; `skathi_bcr` +0.097 ns; flat +0.071 ns | R18, T18 |
| Scan shift, 20 MHz | met | setup +1.320 ns and +0.362 ns; flat +2.393 ns | R18, T18 |
| Reset into the partitions' synchronizers (flat) | met | recovery +5.348 ns (slow), removal +0.736 ns (fast), 8 of 8 flops | R18, T18 |
| Flow's reading against sign-off | within 20 ps (own target) | top +0.282 against +0.281934 ns; at most 0.5 ps apart over 8 readings per level, which the flow prints to 1 ps | R18, T18 |
| Hand-off views against their netlists | within 20 ps per port (own check) | 0 ports over at every corner: `bcr_quad` 1376 ports, `skathi_bcr` 1806 | R18, T18 |
| Partition outline | about 2:1 at 53% | 2011.20 x 1005.48 um, 2.00:1, 53.5% of the core less the SRAMs; die 2.022 mm2 | R18 |
| Block outline | about 1.6:1 | 4092.48 x 2559.06 um, 1.60:1; die 10.473 mm2 (goal at most 10.5) | T18 |
| Channels | at most 25 um | 20.16 um | T18 |
| SRAM clock advance | about 1.0 ns (planned 0.8 to 1.2 ns) | 0.957 to 0.961 ns slow, 0.386 to 0.389 ns fast (extracted) | R18 |
| Register skew (own limit 0.30 ns) | | `bcr_quad` 0.242 ns slow, 0.143 ns fast; `skathi_bcr` 0.212 ns slow, 0.097 ns fast (extracted) | R18, T18 |
| SRAM read-data load | 64 fF (PDK) | 56.04 fF worst (`A_DOUT[51]`, slow corner) | R18 |
| Loop gains at reset | stable with margin | `kp` 6, `ki` 12: 7.9 dB gain margin, largest root 0.945 (`doc/loop_gains.py`) | B4 (2d908b8) |
| Loop operating range | stated as a condition of use | 488 ppm, edges 16 u to 239 u between relocks; bench runs `loop_hold`, `loop_edge`, `loop_beyond` pass | B4 (2d908b8); T18 |
| Scan | every flop on a chain | 4 of 4 and 20 of 20 chains shift on the final netlists | R18, T18 |
| Reset, four-state | no control output unknown | pass (`make reset-sim`) | T18 |
| Resets across crossings and log writes | every access whole or refused | bench run `resets` passes; `make reset-crossing` 2 of 2 cases | T18 |
| Coverage | 90% lines and branches | 100% and 100% at both levels | R18, T18 |
| Bench mutants caught | 85% of 30, 70% of 20 in control | `skathi_bcr` 100% and 100%; `bcr_quad` 93.3% and 80% | R18, T18 |
| Withdrawn 1024x64 macro | in no netlist | none in the 6 synthesized, final and hand-off netlists | R18, T18; K1 (1e430d9) |
| Static IR drop | 3% per rail (2.0% partition, 1.0% top) | `bcr_quad` 0.09% VDD, 0.16% VSS; `skathi_bcr` 0.12% VDD, 0.41% VSS | R18, T18 |
| Antennas | clean | 0 nets at both levels; the top's check reads the partition inputs' gate area | R18, T18 |
| Detailed routing | clean | 0 violations at both levels | R18, T18 |
| DRC and LVS | clean | 0 markers from the kit's rules and LVS clean at both levels | R18, T18 |
| Pin orders | as committed | rebuilt from the routed DEF and equal | T18 |
| Power at the workload | | 153.5 mW for the block at the typical corner, of which 35.6 mW per partition | R18, T18 |

### Size

The requirements estimate about 81,000 placed instances. The first synthesis (run S1)
measured the partition at 2.5 times its plan, with `LOOP_TAPS` moving it by less than
1%, and the plan corrects the planned size to that measure (Skathi-BCR plan, "Sizes").
Placed instances are the sign-off command's placed-cell figure.

| Level | Planned, as the plan corrected it | Synthesized cells | Placed instances | Run |
|---|---|---|---|---|
| `bcr_quad`, each | 42,990 | 46,119 | 54,059 | R18 |
| `skathi_bcr` top | 13,000 (S1 measured 11,864, within it) | 13,174 | 18,735 | T18 |
| Block (four partitions and the top) | 184,960 | 197,650 | 234,971 | R18, T18 |

## Releases

| Hand-off | Commit | Run | Contents |
|---|---|---|---|
| Release 1.0 | 8f18acb | R11/T11 (runs/r11_t11_release.rst) | the design as frozen at 4eff49b, with loop gains `kp` 6 and `ki` 12 at reset |
| Release 1.1 | 8d4296a | R12/T12/W12 (runs/r12_t12_w12_release.rst) | release 1.0 with one reset synchronizer for the block, as a metal-only ECO on 1.0's routed top |
| Main | a91cadb | R18/T18 (runs/r18_t18_make_signoff.rst) | release 1.1's reset wiring in the RTL, the ring node's frame registers and the log's SRAM pin registers without reset, and a readout test of 1,024 records; both levels laid out anew |

Releases 1.0 and 1.1 were `make signoff SIGNOFF_FLAGS=--release` runs in fresh clones
and gave SIGNOFF PASS under the release bars. The main hand-off is the `make signoff`
run R18/T18 without those bars. A release run would also compare every main figure
with runs/signoff.csv, where R18/T18 recorded them, and has not been run. The
repository keeps no tags, so the table and the run records are the record of each
hand-off.

Release 1.1's ECO files stay in the tree, outside the build and CI, because the RTL on
main holds the change: the patch eco/reset_release.patch, the stage
flow/scripts/reset_eco.tcl with its entry in flow/run.py, the configuration
signoff/skathi_bcr_eco.toml and scripts/eco_design.py. They run at commit 8d4296a
(`make eco-gds` and `make signoff`).

Main differs from release 1.1 in two places besides the reset wiring. The ring
node's two frame registers, which hold the request fields and the read data while the
other clock domain takes them, have no reset. The log's SRAM pin registers (enables,
write and address) have no asynchronous reset, so a reset cannot change `A_MEN` or
`A_ADDR` inside the macro's window (plan, "Clocks and resets" and "SRAM clock
advance"). The sign-off bench's `resets` run sweeps a core reset across the end of 35
reads, and `make reset-crossing` sweeps a ring reset across the core's take of a write
and a core reset across a log write. Both fail on release 1.1's RTL, and the crossing
benches' self-test shows that in CI.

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
`skathi_bcr` or `bcr_quad`. `make signoff` builds them on its way and checks them. The
hand-off to chip integration is the views of run R18/T18, which `make signoff` builds
at commit a91cadb. Releases 1.0 and 1.1 are built at their own commits.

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
