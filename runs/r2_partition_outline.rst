R2: partition outline for the routed area
=========================================

Run R1 could not route the partition, and run G4 had already measured why the
outline was short of room: the floorplan sized the core for the area after scan
replacement at 53%, and repair, the clock tree, hold buffers and diodes then brought
it to 59.3% at global route. Every cell row was at the placer's density limit of 0.62,
so the buffers of later stages could only be packed into the spots that R1 could not
route.

The outline is now sized for the expected routed area. ``area_growth`` in the plan
(1.125, the ratio that G4 measured between global route and scan replacement)
multiplies the area after scan replacement before the 53% is applied, and the global
placement density drops to 0.58, the routed utilization and a small margin. The
floorplan stage printed::

    bcr_quad outline: 2003.52 x 1001.70 um (estimate 2004 x 1002), aspect 2.00, core 1993.92 x 994.14 um
    SRAM strips 1728.96 um wide, 132.48 um free at each end, 160.00 um between the SRAMs
    utilization: 47.1% of the core less the macros, 53.0% expected when routed

The first pass on this floorplan met setup in the core logic after the tree, and
left one endpoint failing by -0.419 ns: ``up_scan_out[2]``. The chain's end latch
stood beside its last flip-flop and drove a 288 fF wire to the north edge with a
1.76 ns slew::

    scan_lockup_2_0/Q (sg13g2_dllrq_1)    0.288 pF   1.760   1.475   7.602 ^
    output15042/X (sg13g2_buf_8)          0.020 pF   0.108   0.982   8.584 ^
    up_scan_out[2] (out)                                              -0.624 slack (placement wires)

The scan stage now places each chain's end latch at its scan-out port, so the
flip-flop's stronger output drives the long wire in the half cycle before the latch
opens. Both runs, in the flow's reading at the slow and fast corners:

==============================  ==============  ==============  ==============
Figure                          G4              R2, first pass  R2
==============================  ==============  ==============  ==============
outline um                      1928 x 964      2004 x 1002     2004 x 1002
utilization at global route     59.3%           not measured    53.2%
setup after the tree, ns        +0.044          -0.419          +0.044
setup at global route, ns       -0.509          -0.348          -0.230
TNS at global route, ns         -2.187          -0.754          -0.463
hold at global route, ns        +0.051          +0.040          +0.053
global-route overflow           0               0               0
register skew, slow, ns         0.303           not measured    0.264
SRAM clock advance, slow, ns    1.121 to 1.124  1.088           1.083 to 1.087
==============================  ==============  ==============  ==============

Utilization, skew and advance come from ``make check-floorplan`` and ``make
check-clock-tree`` on the global-route database; both checks now pass with no miss.
Global route used 45.5% of Metal2 and 54.1% of Metal3 and found no overflow in its
first pass.
