Runs
====

Each row is a run that decided something. WNS and TNS are setup slack at the slow
corner (1.08 V, 125 C), 5% OCV and 300 ps uncertainty, with estimated wires up to
the clock tree and extracted ones after routing; hold is at the fast corner. Rows
from the clock tree on carry the flow's reading, with the scan controls free, except
that from run F1 on the ECO and the final report read sign-off's modes in sessions of
their own. Sign-off runs carry the tool's own figures per mode. The DRC column of a
run that stopped at the ECO counts the router's violations. "ECO top" is
``skathi_bcr_eco``, the top of release 1.1.

=====  ==========  ================  ===========  ==========  ========  ========  =====  ==============  ============================
Run    Level       Stage reached     WNS (ns)     TNS (ns)    Hold      Overflow  DRC    Cell area um2   Record
=====  ==========  ================  ===========  ==========  ========  ========  =====  ==============  ============================
K1     kit         synthesis         n/a          n/a         n/a       n/a       n/a    n/a             k1_withdrawn_macro.rst
S1     both        synthesis         n/a          n/a         n/a       n/a       n/a    569,228 / 195k  s1_first_synthesis.rst
P1     bcr_quad    detailed place    -7.496       -2,627.8    not run   not run   no     668,510         p1_first_placement.rst
P1     skathi_bcr  detailed place    -9.152       not kept    not run   not run   no     245,989         p1_first_placement.rst
P2     bcr_quad    detailed place    -0.279       -2.719      not run   not run   no     694,772         p2_repair_stage.rst
P2     skathi_bcr  detailed place    -0.198       -4.297      not run   not run   no     274,896         p2_repair_stage.rst
P3     bcr_quad    detailed place    -0.260       -2.688      not run   not run   no     694,224         p3_adder_tree.rst
P3     skathi_bcr  detailed place    -0.083       -0.274      not run   not run   no     273,084         p3_adder_tree.rst
B1     skathi_bcr  RTL bench         n/a          n/a         n/a       n/a       n/a    n/a             b1_bench.rst
B2     skathi_bcr  RTL mutants       n/a          n/a         n/a       n/a       n/a    n/a             b2_mutant_survivors.rst
C1     bcr_quad    clock tree        -1.673       -19.839     +0.052    not run   no     n/a             c1_clock_tree.rst
G1     bcr_quad    global route      n/a          n/a         n/a       187       no     n/a             g1_gap_congestion.rst
G2     bcr_quad    global route      -0.863       -12.536     +0.052    123       no     n/a             g2_strap_tracks_and_pockets.rst
G3     bcr_quad    global route      -2.438       -58.943     +0.049    159       no     n/a             g3_west_end.rst
C2     bcr_quad    clock tree        +0.044       0.000       +0.048    not run   no     n/a             c2_legalize_without_padding.rst
G4     bcr_quad    global route      -0.509       -2.187      +0.051    0         no     n/a             g4_partition_global_route.rst
S2     both        scan simulation   n/a          n/a         n/a       n/a       n/a    n/a             s2_scan_chains.rst
T1     skathi_bcr  global route      -0.150       -1.377      +0.081    0         no     n/a             t1_top_global_route.rst
R1     bcr_quad    detailed route    n/a          n/a         n/a       0         1,476  n/a             r1_partition_detailed_route.rst
T2     skathi_bcr  sign-off timing   -0.979       -177.1      +0.062    0         4      n/a             t2_top_detailed_route.rst
R2     bcr_quad    global route      -0.230       -0.463      +0.053    0         no     n/a             r2_partition_outline.rst
R3     bcr_quad    detailed route    n/a          n/a         n/a       0         644    n/a             r3_partition_detailed_route.rst
T3     skathi_bcr  full sign-off     -0.334       -0.399      met       0         0      n/a             t3_top_routed.rst
R4     bcr_quad    full sign-off     -1.175       -4.085      met       0         1,988  n/a             r4_partition_capped_route.rst
B3     bcr_quad    RTL mutants       n/a          n/a         n/a       n/a       n/a    n/a             b3_partition_mutants.rst
R5     bcr_quad    full sign-off     -0.306       -0.485      +0.100    0         0      737,837         r5_partition_clean_route.rst
T4     skathi_bcr  full sign-off     -0.104       -0.200      met       0         0      n/a             t4_top_routed.rst
R6     bcr_quad    full sign-off     +0.077       0.000       +0.087    0         0      740,920         r6_t5_make_signoff.rst
T5     skathi_bcr  full sign-off     +0.218       0.000       +0.022    0         0      311,685         r6_t5_make_signoff.rst
T6     skathi_bcr  full sign-off     +0.243       0.000       +0.079    0         0      311,293         t6_top_input_hold.rst
R7     bcr_quad    make signoff      +0.077       0.000       +0.087    0         0      740,920         r7_t7_make_signoff.rst
T7     skathi_bcr  make signoff      +0.243       0.000       +0.079    0         0      311,293         r7_t7_make_signoff.rst
F1     bcr_quad    flow reading      +0.077       0.000       +0.087    n/a       n/a    n/a             f1_flow_reading.rst
F1     skathi_bcr  flow reading      +0.243       0.000       +0.079    n/a       n/a    n/a             f1_flow_reading.rst
B4     both        RTL mutants       n/a          n/a         n/a       n/a       n/a    n/a             b4_mutants_and_loop_runs.rst
R8     bcr_quad    ECO               -0.019       -0.019      +0.094    0         26     n/a             r8_t8_trial.rst
T8     skathi_bcr  global route      -0.091       n/a         +0.051    0         no     n/a             r8_t8_trial.rst
C3     bcr_quad    clock-tree check  n/a          n/a         n/a       n/a       n/a    n/a             c3_clock_tree_extracted.rst
R9     bcr_quad    make signoff      +0.117       0.000       +0.093    0         0      741,409         r9_t9_make_signoff.rst
T9     skathi_bcr  make signoff      +0.157       0.000       +0.088    0         0      310,212         r9_t9_make_signoff.rst
D1     bcr_quad    ECO               +0.087       0.000       +0.055    0         36     n/a             d1_partition_output_buffers.rst
D2     skathi_bcr  final report      +0.489       0.000       +0.084    0         0      n/a             d2_top_setup_margin.rst
R10    bcr_quad    release           +0.117       0.000       +0.093    0         0      741,409         r10_t10_release.rst
T10    skathi_bcr  release           +0.489       0.000       +0.084    0         0      309,274         r10_t10_release.rst
D3     skathi_bcr  make signoff      +0.223       0.000       +0.094    0         0      309,085         d3_calibrated_views.rst
R11    bcr_quad    release           +0.117       0.000       +0.093    0         0      741,409         r11_t11_release.rst
T11    skathi_bcr  release           +0.226       0.000       +0.094    0         0      309,090         r11_t11_release.rst
W1     ECO top     stopped           n/a          n/a         n/a       0         no     n/a             w1_w2_reset_eco.rst
W2     ECO top     full sign-off     +0.230       0.000       +0.093    0         0      309,090         w1_w2_reset_eco.rst
R12    bcr_quad    release           +0.117       0.000       +0.093    0         0      741,409         r12_t12_w12_release.rst
T12    skathi_bcr  release           +0.226       0.000       +0.094    0         0      309,090         r12_t12_w12_release.rst
W12    ECO top     release           +0.230       0.000       +0.093    0         0      309,090         r12_t12_w12_release.rst
R13    bcr_quad    ECO, stopped      +0.046       n/a         +0.057    0         230    n/a             r13_reset_crossing_partition.rst
R14    bcr_quad    make signoff      +0.139       0.000       +0.099    0         0      740,928         r14_t14_make_signoff.rst
T14    skathi_bcr  make signoff      +0.164       0.000       +0.065    0         0      310,101         r14_t14_make_signoff.rst
R15    bcr_quad    make signoff      +0.134       0.000       +0.065    0         0      747,135         r15_t15_make_signoff.rst
T15    skathi_bcr  make signoff      +0.253       0.000       +0.097    0         0      310,130         r15_t15_make_signoff.rst
R16    bcr_quad    make signoff      +0.134       0.000       +0.065    0         0      747,135         r16_t16_make_signoff.rst
T16    skathi_bcr  make signoff      +0.253       0.000       +0.097    0         0      310,130         r16_t16_make_signoff.rst
C4     bcr_quad    trial sign-off    +0.141       0.000       +0.065    0         0      747,228         c4_sram_clock_trim.rst
R17    bcr_quad    make signoff      +0.141       0.000       +0.065    0         0      747,228         r17_t17_make_signoff.rst
T17    skathi_bcr  make signoff      +0.032       0.000       +0.097    0         0      310,711         r17_t17_make_signoff.rst
D4     skathi_bcr  final report      +0.282       0.000       +0.097    n/a       0      n/a             d4_top_eco_setup_margin.rst
R18    bcr_quad    make signoff      +0.141       0.000       +0.065    0         0      747,228         r18_t18_make_signoff.rst
T18    skathi_bcr  make signoff      +0.282       0.000       +0.097    0         0      310,821         r18_t18_make_signoff.rst
=====  ==========  ================  ===========  ==========  ========  ========  =====  ==============  ============================
