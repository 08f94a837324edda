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

The picture shows `skathi_bcr` after detailed routing (run T6 in runs/): the four
partitions in the south, with the clock branches and the feeds to the south partitions
in the channels, and the top-level units in the north strip.

**Status: signed off.** `make signoff` from a clean checkout (commit e031daa, run R7
and T7) rebuilt both levels to GDS in 171 minutes, `signoff` gave SIGNOFF PASS on
`bcr_quad` and on `skathi_bcr`, and the project's own scripts passed, flat timing across
the hierarchy included. signoff/pending is empty.

## Targets and results

Figures from a flow stage are the flow's reading; sign-off figures are the `signoff`
command's, with extracted wires.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput | 128 edges per cycle | 128.00 (bench `test=workload`) | B1 |
| Log updates per burst | 1.0 | 1.000 | B1 |
| Burst spacing | 2 cycles | 2 | B1 |
| Timestamp to `rec_*` | 6 cycles, fixed | 6 (bench `test=latency`) | B1 |
| Timestamp to NCO update | 5 cycles | 5 (bench `test=latency`) | B1 |
| Burst end to log write-back | at most 6 cycles | 6 (bench `test=latency`) | B1 |
| Core clock, slow corner | 8.695 ns | `bcr_quad` setup +0.077 ns, output budgets +0.153 ns; `skathi_bcr` +0.243 ns; flat +0.077 ns | R6, T6 |
| Hold, fast corner | met | `bcr_quad` +0.087 ns; `skathi_bcr` +0.079 ns; flat +0.079 ns | R6, T6 |
| Partition outline | about 2:1 at 53% | 2003.52 x 1001.70 um, 2.00:1, 53.6% routed | R6 |
| Block outline | about 1.6:1 | 4077.12 x 2551.50 um, 1.60:1 | T6 |
| Channels | at most 25 um | 20.16 um | T6 |
| SRAM clock advance | about 1.0 ns | 1.080 to 1.084 ns (slow corner) | R6 |
| Register skew (own limit 0.30 ns) | | `bcr_quad` 0.253 ns slow, 0.161 ns fast; `skathi_bcr` 0.268 ns slow, 0.212 ns fast | R6, T6 |
| Partition size | 17,000 cells planned | 43,105 cells synthesized | S1 |
| Top size | 13,000 cells planned | 11,974 cells synthesized | T1 |
| Scan | every flop on a chain | 4 of 4 and 20 of 20 chains shift on the final netlists | R6, T6 |
| Reset, four-state | no control output unknown | pass (`make reset-sim`) | R6 |
| Coverage | 90% lines and branches | 100% and 100% at both levels | R6 |
| Bench mutants caught | 85% of 30, 70% of 20 in control | `skathi_bcr` 96.7% and 90%; `bcr_quad` 93.3% and 80% | T5, R6 |
| Withdrawn 1024x64 macro | in no netlist | an instance fails synthesis | K1 |
| Static IR drop | 3% per rail (2.0% partition, 1.0% top) | `bcr_quad` 0.07% VDD, 0.13% VSS; `skathi_bcr` 0.69% VDD, 0.07% VSS | R6, T6 |
| Detailed routing | clean | 0 violations and 0 antenna nets at both levels | R6, T6 |
| DRC and LVS | clean | 0 markers from 862 rules of the kit's deck and LVS clean at both levels | R6, T6 |

## RTL freeze

The RTL is frozen at commit ddc40b0, the last change to rtl/ (the skew unit registers
the lane-phase differences before its compares). Every later run builds that RTL, and
a change to it from here on is an ECO: a patch in eco/ that make applies to a copy, with
a sign-off configuration of its own.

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
| `make ci` | The test command: lock, design, bench, mutants and coverage of the top, coverage of the partition, the prefetch proof, the reset simulation, `bcr_quad` through placement with the flow checks, the floorplan check, the self-tests of the own checks, and `signoff run --early` on both levels |
| `make signoff` | Rebuilds both levels from synthesis to GDS with their views, runs `signoff` on `bcr_quad` and then `skathi_bcr`, and the own scripts below; each step is counted in the summary. From a clean checkout it took 171 minutes at commit e031daa and passed every step (run R7 and T7) |
| `make quad-STAGE`, `make top-STAGE` | One flow stage of a level and the stages before it that changed (`make help` lists them) |
| `make views` | GDS, LEF, Liberty at slow, typical and fast, netlist, SPEF and SDC of both levels |
| `make bench` | Builds and runs every testbench run with Verilator |
| `make scan-sim SCAN_LEVEL=...` | Shift simulation through every scan chain of a level's final netlist |
| `make reset-sim` | Four-state Icarus simulation: no control output unknown after reset |
| `make flat-timing` | Both levels' final netlists and parasitics from the sign-off runs, timed flat in every mode and corner |
| `make check-floorplan`, `make check-clock-tree` | Utilization, outline, channels, pin edges, layers, register skew, insertion delay and SRAM clock advance |
| `make kit-withdrawn` | Shows that an instance of the withdrawn macro fails synthesis |
| `make wire-delays` | The buffered-wire estimates that the partition budgets rest on |

The views of a level are `build/LEVEL/final.gds`, `final.v`, `final.spef`, `final.sdc`
and `final.def`; the partition's LEF and Liberty are in `build/bcr_quad/abstract/`.
Every self-test of an own check (`make *-selftest`) runs it on a bad case that must
fail.

## Documents

- doc/plan.rst: the specification of the implementation, with the pipeline, the log
  update and its proof, clocks, resets, floorplan and the partition budgets.
- doc/interface.rst: ports, latencies and registers, complete enough to verify from.
- doc/design_review.rst: the faults found in the plan and what covers them.
- runs/: the table of runs and a record of each run that decided something.
