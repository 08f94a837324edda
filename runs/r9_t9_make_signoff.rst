R9 and T9: make signoff after the closure fixes
================================================

``make signoff`` ran from a fresh clone of commit 3696f90, placed beside the folder
that holds the locked limits, so that the lock check is judged. It carried every
change since run R7: the loop gains' reset values in the RTL (commit 4eff49b), the
flow's reading in sign-off's modes (run F1), the SRAM clock's extra buffer (run C3),
the Metal4 blockage under the partition's north pin band (run R8), the ECO's fallback
passes, the testbench of run B4 and the own checks' new readings. Seven minutes in, while
the partition was still in detailed routing, the clone was moved to commit cfe4187.
That commit changes only the top's route preparation (the top's setup repair without
removing rebuffer chains, run T8) and a run record, so every partition stage ran on
the inputs of 3696f90 and every top stage on those of cfe4187.

The first pass of the recipe built both levels from an empty build folder (partition
41 min, top 19 min) and passed 11 of its 13 steps. The partition gave SIGNOFF PASS.
The top's sign-off stopped at once::

    SIGNOFF ERROR: build/signoff/skathi_bcr holds files that signoff did not write; give another --out

An earlier attempt in the same folder had been stopped while its recipe went on to
the top's sign-off step, and that step wrote three tracebacks there after the clone
had been laid anew. Flat timing then missed for want of the top's sign-off outputs.
We removed that folder and ran ``make signoff`` again in the same clone. Its flow
steps found every stage up to date, so the second pass judged the databases that the
first had built.

The second pass took 75 minutes and ended::

    signoff quad-signoff: pass in 28 min
    SIGNOFF PASS bcr_quad: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    signoff top-signoff: pass in 41 min
    SIGNOFF PASS skathi_bcr: 30 passed; not applicable: frozen, rebuilt, faults, record
    MISS setup: func slow: worst slack -0.055 ns, total -0.157 ns
    flat timing skathi_bcr: 4 sessions, 1 misses
    signoff: 12 passed, 1 failed in 75 min

Both levels pass every sign-off group, the lock and the ``die_area_um2`` goals
included (2.0069 mm2 against 2.03 mm2, 10.403 mm2 against 10.5 mm2). The lock was
compared, because the clone lay beside the locked limits.

Flat timing misses
------------------

Flat across the hierarchy, the lane-phase cascade misses setup at the slow corner::

    path setup through a port: func slow: -0.055 ns from u_quad_se/u_lane0/u_loop/rec_phase[2]$_DFFE_PN0N_/Q to u_skew/skew[87]$_DFF_PN0_/D
    path setup through a port: func slow: -0.046 ns from u_quad_se/u_lane0/u_loop/rec_phase[2]$_DFFE_PN0N_/Q to u_skew/skew[75]$_DFF_PN0_/D
    ok   endpoints: func slow: 57949 timed flat, skathi_bcr alone 7623 + 4 x bcr_quad alone 12619 - 150 held constant by the top = 57949

The top's sign-off reads the same path at +0.157 ns through the partitions' timing
views. There, SE's ``up_lane_phase[2]`` drives 114 fF at a 0.58 ns slew, NE passes it
on as ``up_lane_phase[46]``, and in the skew unit ``u_skew/_05758_`` (sg13g2_nand4_1)
drives 105 fF at a 1.89 ns slew. The views read this cascade about 0.21 ns more
kindly than the flat netlists do. Run T4 had failed on the same kind of path, and the
cause of the difference was not studied in this run. Everything else in the flat reading
is met: hold +0.088 ns (fast), shift setup +2.651 ns, and the endpoint counts add
up with no unconstrained endpoint in any mode and corner.

Figures
-------

=====================================  ===============  ===============
Figure                                 bcr_quad (R9)    skathi_bcr (T9)
=====================================  ===============  ===============
setup, func, slow                      +0.117 ns        +0.157 ns
setup, func, fast                      +0.656 ns        +2.176 ns
setup, shift, slow                     +3.713 ns        +4.102 ns
hold, slow                             +0.294 ns        +0.365 ns
hold, fast                             +0.093 ns        +0.088 ns
flow's final reading, func slow/fast   +0.117/+0.656    +0.157/+2.176
flow's final reading, hold fast        +0.093 ns        +0.088 ns
DRC markers (862 rules), LVS           0, clean         0, clean
static IR drop VDD / VSS               0.08% / 0.18%    0.68% / 0.06%
cell area                              741,409 um2      310,212 um2
synthesized / placed cells             46,136 / 53,900  13,116 / 18,809
power at the workload                  33.8 mW          146.1 mW
mutants, general / control             93.3% / 80%      100% / 100%
coverage, lines / branches             100% / 100%      100% / 100%
=====================================  ===============  ===============

Every reading of the flow's final report equals sign-off's to the printed digit, in
both modes at both corners (run F1). The worst ``A_DOUT`` load of the partition is
57.45 fF at the slow corner against the PDK's 64 fF (``A_DOUT[30]`` of
``log_lo_even``).

The own scripts, all in the same pass: floorplan 20 and 19 checks with no miss
(partition 53.7% and 2.00:1, block 1.60:1, channels 20.16 um); clock tree 20 and 18
checks with no miss (partition skew 0.294 ns slow and 0.102 ns fast, SRAM advance
1.081 to 1.085 ns; top ``core_clk`` skew 0.211 ns and 0.111 ns); reset simulation
pass; scan shift 4 of 4 and 20 of 20 chains, and its self-test fails a broken chain.

=====================================  ===========  ===========
Figure                                 R7 and T7    R9 and T9
=====================================  ===========  ===========
bcr_quad setup, func slow              +0.077 ns    +0.117 ns
bcr_quad hold, fast                    +0.087 ns    +0.093 ns
skathi_bcr setup, func slow            +0.243 ns    +0.157 ns
skathi_bcr hold, fast                  +0.079 ns    +0.088 ns
flat setup, func slow                  +0.077 ns    -0.055 ns
flat hold, fast                        +0.079 ns    +0.088 ns
skathi_bcr mutants, control            90%          100%
make signoff steps passed              13 of 13     12 of 13
=====================================  ===========  ===========

Not run here: the stricter antenna deck, and a second whole run from an empty
folder after the stale files were removed.
