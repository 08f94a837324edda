# Skathi-BCR

Skathi-BCR is a 16-lane burst-clock recovery and strobe-statistics engine for a
memory-tester timing ASIC on IHP SG13G2 at 115 MHz. Every 8.695 ns it takes
each lane's eight-slot edge mask and fine times from a time-to-digital front end,
locks a PI loop and NCO per lane to the strobe of a 920 MT/s device, drives the
recovered phase, period, edge mask and lock flags to the DQ capture block, and
adds per-burst edge counts and offsets into a read-modify-write log of 1,024
slots. The block is four hardened `bcr_quad` partitions (four lanes and a log on
four 512x64 SRAMs each) and the top level `skathi_bcr`.

![skathi_bcr after global route](doc/images/skathi_bcr_global_route.png)

The picture shows `skathi_bcr` after global route (run T1 in runs/): the four
partitions in the south, with the clock branches and the feeds to the south
partitions in the channels, and the top-level units in the north strip.

**Status: not signed off.** Both levels are placed, scan-stitched, clock-tree built and
globally routed with no overflow, and the top is detailed-routed (4 router violations
left, run T2). Detailed routing of the partition did not converge in the first pass
(run R1), so there is no GDS of either level, no timing view of the routed partition
and no full `signoff` run yet; the top's timing group has run on the partition's
global-route view (T2). RTL freeze is not declared. Every open check is listed in
signoff/pending.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput | 128 edges per cycle | 128.00 (bench `test=workload`) | B1 |
| Log updates per burst | 1.0 | 1.000 | B1 |
| Burst spacing | 2 cycles | 2 | B1 |
| Timestamp to `rec_*` | 6 cycles, fixed | 6 (bench `test=latency`) | B1 |
| Timestamp to NCO update | 5 cycles | 5 (bench `test=latency`) | B1 |
| Burst end to log write-back | at most 6 cycles | 6 (bench `test=latency`) | B1 |
| Core clock, slow corner | 8.695 ns | `skathi_bcr` sign-off setup -0.979 ns in `func` (extracted, partition by its global-route view); `bcr_quad` +0.044 ns after the tree and -0.509 ns at global route (estimated wires) | T2, C2, G4 |
| Hold, fast corner | met | `skathi_bcr` sign-off +0.062 ns; `bcr_quad` +0.051 ns at global route (estimated) | T2, G4 |
| Partition outline | about 2:1 at 53% | 1928.16 x 963.90 um, 2.00:1; 52.7% at the floorplan, 59.3% at global route | G4 |
| Block outline | about 1.6:1 | 3926.40 x 2457.00 um, 1.60:1 | T1 |
| Channels | at most 25 um | 20.16 um | T1 |
| SRAM clock advance | about 1.0 ns | 1.04 ns after the tree, 1.12 ns at global route (slow corner) | C1, G4 |
| Register skew (own limit 0.30 ns) | | `bcr_quad` 0.303 ns slow, 0.179 ns fast; `skathi_bcr` 0.184 ns slow, 0.124 ns fast | G4, T1 |
| Partition size | 17,000 cells planned | 43,105 cells synthesized | S1 |
| Top size | 13,000 cells planned | 11,974 cells synthesized | T1 |
| Scan | every flop on a chain | 4 of 4 and 20 of 20 chains shift (global-route netlists) | S2 |
| Reset, four-state | no control output unknown | pass (`make reset-sim`) | CI |
| Coverage | 90% lines and branches | 100% and 100% at both levels | CI |
| Bench mutants caught | 26 of 30 general, 14 of 20 control | 29 of 30 general, 18 of 20 control | B2, CI |
| Withdrawn 1024x64 macro | in no netlist | an instance fails synthesis | K1 |
| Static IR drop | 3% per rail | not run (no routed database) | |
| Detailed routing | clean | `bcr_quad` not converged, 1,476 violations after 6 iterations; `skathi_bcr` 4 violations | R1, T2 |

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
| `make ci` | The test command: lock, design, bench, mutants and coverage at both levels, the prefetch proof, the reset simulation, `bcr_quad` through placement with the flow checks, the floorplan check, the self-tests of the own checks, and `signoff run --early` on both levels |
| `make signoff` | Rebuilds both levels from synthesis to GDS with their views, runs `signoff` on `bcr_quad` and then `skathi_bcr`, and the own scripts below; each step is counted in the summary |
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
