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

The picture shows `skathi_bcr` after detailed routing (run T3 in runs/): the four
partitions in the south, with the clock branches and the feeds to the south partitions
in the channels, and the top-level units in the north strip.

**Status: not signed off.** Both levels are placed, scan-stitched, clock-tree built,
globally routed with no overflow and detailed-routed. The top routes clean (run T3). The
partition's route stops at its cap of six iterations with 1,988 violations in two corners
of the north SRAMs (runs R3 and R4), so its GDS is dirty and so is the block's. RTL
freeze is not declared. Every open check is listed in signoff/pending.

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
| Core clock, slow corner | 8.695 ns | `skathi_bcr` sign-off setup -0.334 ns in `func` on 2 scan-input paths (+0.222 ns with the partition's earlier view); `bcr_quad` sign-off -1.175 ns on 7 endpoints; flat -1.175 ns | T3, R4 |
| Hold, fast corner | met | both levels' sign-off runs meet hold; flat -0.101 ns (not yet read) | T3, R4 |
| Partition outline | about 2:1 at 53% | 2003.52 x 1001.70 um, 2.00:1; 47.1% at the floorplan, 53.2% at global route | R2 |
| Block outline | about 1.6:1 | 4077.12 x 2551.50 um, 1.60:1 | T3 |
| Channels | at most 25 um | 20.16 um | T3 |
| SRAM clock advance | about 1.0 ns | 1.08 ns at global route (slow corner) | R2 |
| Register skew (own limit 0.30 ns) | | `bcr_quad` 0.264 ns slow, 0.168 ns fast; `skathi_bcr` 0.285 ns slow, 0.223 ns fast | R2, T3 |
| Partition size | 17,000 cells planned | 43,105 cells synthesized | S1 |
| Top size | 13,000 cells planned | 11,974 cells synthesized | T1 |
| Scan | every flop on a chain | 4 of 4 and 20 of 20 chains shift on the final netlists | R4 |
| Reset, four-state | no control output unknown | pass (`make reset-sim`) | CI |
| Coverage | 90% lines and branches | 100% and 100% at both levels | CI |
| Bench mutants caught | 85% of 30, 70% of 20 in control | `skathi_bcr` draw passes (CI); `bcr_quad` draw 23 of 30 (76.7%), a miss | CI, R4 |
| Withdrawn 1024x64 macro | in no netlist | an instance fails synthesis | K1 |
| Static IR drop | 3% per rail (2.0% partition, 1.0% top) | `bcr_quad` 0.08% VDD, 0.15% VSS; `skathi_bcr` VDD 1.47% (a miss) | R4, T3 |
| Detailed routing | clean | `skathi_bcr` 0 violations; `bcr_quad` 1,988 after its capped route | T3, R4 |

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
| `make signoff` | Rebuilds both levels from synthesis to GDS with their views, runs `signoff` on `bcr_quad` and then `skathi_bcr`, and the own scripts below; each step is counted in the summary. It has not yet run end to end |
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
