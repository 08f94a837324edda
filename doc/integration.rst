Skathi-BCR integration notes
============================

Skathi-BCR reaches the chip as one hard block, ``skathi_bcr``. Inside it the four
``bcr_quad`` partitions sit in a 2 x 2 array in the south, and the top-level units
(burst windows, skew unit, log readout and register ring node) in a strip along the
north edge. The chip places the top's abstract and times the top's Liberty views, so the
partitions never appear at the chip level. The figures below come from the ``make
signoff`` run R18 (``bcr_quad``) and T18 (``skathi_bcr``) of commit a91cadb, and each
names the output it was read from. Ports, latencies and registers are defined in the
Skathi-BCR interface document.

Outline and pins
----------------

The block is 4092.48 x 2559.06 um, an aspect of 1.60:1 and a die of 10.473 mm2 (T18,
sign-off report). It is built in R0 and is placed that way, with the time-to-digital
front end to its west and the DQ capture block to its east. No other orientation was
checked. The south edge carries no pins.

=====  =================================================  =====  ==================  ======================
Edge   Ports                                              Pins   Layers              Span (um)
=====  =================================================  =====  ==================  ======================
west   ``ts_edge_mask``, ``ts_fine_time``                 1,152  Metal3 and Metal5   y 256.62 to 1848.00
east   ``rec_phase``, ``rec_period``, ``rec_edge_mask``,  528    Metal3 and Metal5   y 574.56 to 1848.00
       ``rec_lock``
north  ``clk``, ``rst_n``, ``ring_clk``, ``ring_rst_n``,  114    Metal2 and Metal4   x 1936.80 to 2153.76
       ``ring_in``, ``ring_out``, ``seq_*``, ``log_*``,
       ``scan_en``, ``test_mode``, ``scan_in[19:16]``,
       ``scan_out``
north  ``scan_in[7:0]``                                   8      Metal2 and Metal4   x 995.04 to 1008.48
north  ``scan_in[15:8]``                                  8      Metal2 and Metal4   x 3026.40 to 3039.84
=====  =================================================  =====  ==================  ======================

Every pin is 0.30 um wide and 1.0 um deep (T18, final database). On the west and east edges
each height carries two pins, one on Metal3 and one on Metal5, at a pitch of 1.68 um
with wider gaps between some lanes. The north pins alternate between Metal2 and Metal4 at 1.92 um. A lane's
72 timestamp pins lie at the heights of the partition pins that take them, and its
recovered timing leaves at the heights where the partition drives it, so the wires to
the partitions run straight. The lanes are therefore not in numeric order along the
edges. For example, the lowest west pin is ``ts_fine_time[959]`` of lane 14.

The pin orders for the neighbours are in pins/west.csv, pins/east.csv and
pins/north.csv, which scripts/pin_orders.py generates from the routed DEF. They list
every pin with its direction, layer, width and position along its edge from the die's
south-west corner, and for the lane buses the lane and bit. The neighbours take their
pin orders from these files and not from the tables here.

The partition chains' ``scan_in[15:0]`` lie straight above the north partitions'
scan inputs rather than in the middle of the edge. A south partition's chain passes its
north neighbour's feedthrough before its first flip-flop, and the port budget leaves
the top only about 0.2 ns for the strip (Skathi-BCR plan, "Block").

Layers and routing over the block
---------------------------------

The partition routes signals on Metal2 to TopMetal1 and the top on Metal2 to
TopMetal2, which is the last routing layer of the stack. No layer over the block is
therefore free for the chip.

=============  ==================================================================
Layer          Use inside the block
=============  ==================================================================
Metal1         supply rails of both levels
Metal2-Metal5  signals of both levels and the block's signal pins, and in the
               partitions the Metal5 straps over the SRAMs
TopMetal1      the partitions' supply straps, which are their supply pins, the
               lane-phase pass-through of the partitions, the top's straps in the
               strip, channels and margins, and top-level signals
TopMetal2      the block's supply straps, which are its supply pins, and 7,888 um
               of top-level signal wire (T18, sign-off report)
=============  ==================================================================

The chip routes around the outline and brings its supplies to the TopMetal2 straps.
A chip wire across the block would need tracks kept free in the top's routing, and
therefore a new top run.

Power
-----

The block has one supply domain with the pins ``VDD`` and ``VSS``. Inside each
partition the SRAMs' ``VDD!``, ``VDDARRAY!`` and ``VSS!`` are tied to ``VDD`` and
``VSS``, so the SRAM arrays run on the core supply. The supply pins are the top's
horizontal TopMetal2 straps (T18, final database). Heights are strap centres from the
die's south edge.

=====  =====  ==================================  ========  ============================================
Net    Width  Heights (um)                        Pitch     Extent in x (um)
=====  =====  ==================================  ========  ============================================
VDD    5.0    62.36 to 2481.56, 33 straps         75.6 um   4.80 to 4087.68
VDD    2.5    10.00                                         4.80 to 1191.30
VDD    2.0    10.00, in two pieces                          1529.30 to 3194.70, 3570.50 to 4087.68
VSS    5.0    24.56 to 2519.36, 34 straps         75.6 um   4.80 to 4087.68
VSS    2.0    14.00, in two pieces                          1529.30 to 3194.70, 3570.50 to 4087.68
VSS    2.0    16.39                                         17.30 to 1153.50
VSS    2.0    1036.68, in three pieces                      17.30 to 1153.50, 1529.30 to 3194.70,
                                                            3570.50 to 4087.68
=====  =====  ==================================  ========  ============================================

The straps end just inside the west and east edges, at the x shown. The chip's grid
meets them there, or runs TopMetal2 straps of its own at the same heights across the
edge. Under the straps the top has TopMetal1 straps (2.2 um wide, on the same pitch)
where its cells sit, and it joins the partitions' TopMetal1 supply pins to TopMetal2
where they cross.

We share the 3% static drop of each rail between the partition and the top's grid as
the table shows, because the drops add and the top's grid is thick metal only. The
figures are of the 1.20 V typical supply (sign-off report of each level).

================  ======  ===============  ===============
Level             Budget  VDD              VSS
================  ======  ===============  ===============
bcr_quad (R18)    2.0%    0.09% (1.12 mV)  0.16% (1.92 mV)
skathi_bcr (T18)  1.0%    0.12% (1.40 mV)  0.41% (4.88 mV)
================  ======  ===============  ===============

The top's worst VDD point lies at the west edge (15.84, 317.52 um) and its worst VSS
point in the channel between the partition rows (1114.08, 1031.94 um). Note that
sign-off held both nets ideal over their TopMetal2 pin shapes, so the drop along the
straps themselves, each about 4 mm long, and in the chip's grid is not in these
figures. The block draws 153.5 mW at the typical corner on
the testbench's workload run (T18), and one partition on its own draws 35.6 mW (R18).

Clocks
------

``core_clk`` enters on ``clk`` at 115 MHz (8.695 ns). The pin feeds two things. One is
the partitions' clock branches, four chains of sg13g2_buf_16 along the channels, which
reach the four ``clk`` pins within 0.04 ns of each other at the slow corner. The other is
the top's own tree, behind 17 sg13g2_buf_16 stages that delay it onto the partitions'
registers (T18, final netlist). Insertion delays from the ``clk`` pin are given in ns, as the
mean with the range in parentheses:

==============================================  ======================  =====  ======================
Point                                           Slow                    Typ    Fast
==============================================  ======================  =====  ======================
top's ``core_clk`` registers                    3.108 (2.974 to 3.186)  1.975  1.366 (1.314 to 1.410)
partitions' ``clk`` pins                        1.404 to 1.441          n/m    0.624 to 0.639
registers behind a partition's ``clk`` pin      1.774 (1.604 to 1.845)  1.101  0.727 (0.656 to 0.799)
top's ``ring_clk`` registers                    0.924 (0.899 to 1.003)  0.575  0.383 (0.373 to 0.416)
==============================================  ======================  =====  ======================

The slow and fast figures come from the T18 and R18 clock-tree checks on extracted
wires, which do not read the typical corner (n/m, not measured). The typical means
are the sign-off reports' of each level.

The port budgets count from the mean at the top's registers,
because the partitions' registers are hidden behind their timing views. Flat, no
insertion to the partitions' registers was reported. Adding the two partition rows
gives only an estimate, because the partition's own figure was read with a
sg13g2_buf_4 at its ``clk`` pin, while in the block a buf_16 branch drives it. The edge
at that pin matters. The partition's Liberty view, which takes an ideal edge at the
pin, gives a latest clock tree path of 1.610 ns slow, 1.035 ns typical and 0.722 ns
fast for a rising edge (R18).

The SDC drives every input, ``clk`` included, from an sg13g2_buf_4, and every figure
here assumes that edge at the ``clk`` pin. The transition itself was not reported in
R18/T18. A slower edge from the chip's clock tree adds to the insertion. The uncertainty
is 0.3 ns for setup and 0.05 ns for hold on both clocks in both modes, with 5% on-chip
variation on cells and wires.

``ring_clk`` runs at 25 MHz (40 ns) and is asynchronous to ``clk``. Only the serial
side of the register ring node and its synchronizers run on it. Every crossing between
the clocks passes a two-flop synchronizer or is data held stable behind a synchronized
handshake. The SDC bounds those paths to 8.0 ns with clock latency ignored and cuts
their hold, so the chip needs no phase relation between the two clocks.

Resets
------

``rst_n`` resets the core domain and ``ring_rst_n`` the ring domain, both active low.
Either can be asserted at any time, also without a clock. Each is released through one
two-flop synchronizer at the top, and the clock must run for the release. The ring
domain leaves reset at the second rising ``ring_clk`` edge after ``ring_rst_n`` rises.

One synchronizer decides the core domain's release. Call ``F`` the ``clk`` edge at
which its first stage takes the 1, which is the first or the second rising edge after
``rst_n`` rises. The top's units leave reset at edge ``F+1`` and all four partitions at
edge ``F+3``, for any rise time of ``rst_n``, because the partitions' ``rst_n`` pins
take the top's synchronized reset and their own synchronizers see a synchronous input.
A read command is taken from cycle ``F+1`` on, and the lanes take their first timestamp
word in cycle ``F+3`` (Skathi-BCR interface, "Resets"). The chip therefore needs no
timing of ``rst_n`` against ``clk``.

A reset of one domain alone may come in the middle of a ring access or a log update.
A frame that leaves with ``ack`` = 1 then carries the value read, a register write
lands whole or not at all, and a log record is written whole or not at all. The
Skathi-BCR interface gives each case under "Crossing and resets" and "Corner cases".

The SDC bounds each reset pin to its synchronizer with a maximum delay and cuts hold,
since the pins are asynchronous. Sign-off checks recovery and removal from each
synchronizer's output to the registers that it resets within its own level: the top's
two synchronizers in the top's sign-off, and each partition's in the partition's. The
synchronizers' own inputs are not checked there. The path from the top's
synchronized reset into the partitions' synchronizers crosses the partitions' ``rst_n``
pins, whose timing view is that of an asynchronous input, so the top's sign-off does not
time it. Flat timing does (``make flat-timing``), with recovery at the slow corner
and removal at the fast corner on all eight flops. Run R18/T18 gave +5.348 ns of recovery
(``u_quad_nw``) and +0.736 ns of removal (``u_quad_ne``).

In test mode both synchronizer levels are bypassed and the whole core domain follows
``rst_n``, and the tester holds both resets high while it shifts. The SDC bounds that
path from the pin to every core register to 8.0 ns: 2.5 ns in the top up to the
partitions' ``rst_n`` pins and 5.5 ns inside a partition. Flat timing holds the whole
path to 8.0 ns in shift mode.

Scan
----

In shift, ``scan_en`` and ``test_mode`` are held high and both clocks run at 50 ns
(20 MHz). The functional mode holds both low. Every flip-flop is a scan flip-flop, and
chain ``k`` runs from ``scan_in[k]`` to ``scan_out[k]``. Every chain ends on an
sg13g2_dllrq_1 lockup latch that is open while its clock is low, and further latches
sit where a chain changes clock branch. A chain of N flip-flops shows the bit from
``scan_in`` on ``scan_out`` after N rising edges, half a cycle after the last of them,
so the tester samples ``scan_out`` before the next rising edge. The lengths come from
scan_chains.txt of both levels, and every chain shifted on the final netlists in the
shift simulation of R18 and T18.

=====  ===========================================  ==========  =======  ========
Chain  Runs through                                 Flip-flops  Latches  Clock
=====  ===========================================  ==========  =======  ========
0      ``u_quad_nw`` chain 0                        1,111       1        core_clk
1      ``u_quad_nw`` chain 1                        1,110       1        core_clk
2      ``u_quad_nw`` chain 2                        1,111       1        core_clk
3      ``u_quad_nw`` chain 3                        1,110       5        core_clk
4      ``u_quad_sw`` chain 0, via ``u_quad_nw``     1,111       1        core_clk
5      ``u_quad_sw`` chain 1, via ``u_quad_nw``     1,110       1        core_clk
6      ``u_quad_sw`` chain 2, via ``u_quad_nw``     1,111       1        core_clk
7      ``u_quad_sw`` chain 3, via ``u_quad_nw``     1,110       5        core_clk
8      ``u_quad_ne`` chain 0                        1,111       1        core_clk
9      ``u_quad_ne`` chain 1                        1,110       1        core_clk
10     ``u_quad_ne`` chain 2                        1,111       1        core_clk
11     ``u_quad_ne`` chain 3                        1,110       5        core_clk
12     ``u_quad_se`` chain 0, via ``u_quad_ne``     1,111       1        core_clk
13     ``u_quad_se`` chain 1, via ``u_quad_ne``     1,110       1        core_clk
14     ``u_quad_se`` chain 2, via ``u_quad_ne``     1,111       1        core_clk
15     ``u_quad_se`` chain 3, via ``u_quad_ne``     1,110       5        core_clk
16     top                                          799         1        core_clk
17     top                                          799         3        core_clk
18     top                                          799         7        core_clk
19     top                                          72          1        ring_clk
=====  ===========================================  ==========  =======  ========

A south partition's chain passes its north neighbour without a register in either
direction, so the "via" chains are as long as the partition's own. The longest chain
sets the number of shift cycles per load.

Port budgets
------------

An input's budget is the latest arrival at its pin after the clock edge, and an
output's budget is the time that the outside needs before the next edge. Both count
from the mean clock arrival at the top's registers, and the earliest arrival and the
output hold are 0.0 ns for every port with a budget. Every port was signed off with an sg13g2_buf_4
driver and a 10 fF load. For example, a timestamp bit at the slow corner may reach
its pin up to 6.608 ns after the edge at ``clk``, which is its budget added to the mean
arrival at the top's registers.

=========================================  ===  ==========  ==========  ========
Ports                                      Dir  func (ns)   shift (ns)  Clock
=========================================  ===  ==========  ==========  ========
``ts_edge_mask``, ``ts_fine_time``         in   3.5         3.5         core_clk
``rec_*``                                  out  4.0         4.0         core_clk
``seq_*``, ``log_ready``                   in   4.5         4.5         core_clk
``log_data``, ``log_valid``                out  4.5         4.5         core_clk
``ring_in``                                in   20.0        20.0        ring_clk
``ring_out``                               out  20.0        20.0        ring_clk
``scan_in[18:0]``                          in   4.5         10.0        core_clk
``scan_in[19]``                            in   4.5         10.0        ring_clk
``scan_out[18:0]``                         out  1.0         10.0        core_clk
``scan_out[19]``                           out  1.0         10.0        ring_clk
``scan_en``, ``test_mode``                 in   held 0      held 1
``rst_n``, ``ring_rst_n``                  in   8.0 max     8.0 max     none
=========================================  ===  ==========  ==========  ========

The functional budget of ``scan_out`` is the one that a launch half a cycle late meets,
and only shift uses those pins. Sign-off holds ``scan_en`` and ``test_mode`` by case
analysis, so the chip must keep them static within a mode. The flow's own reading
leaves them free with a budget of 1.5 ns, so that their paths are repaired, but no mode
times a change between func and shift.

Views and corners
-----------------

``make views`` writes the hand-off views of both levels into build/views/skathi_bcr/
and build/views/bcr_quad/. The partition's views serve flat timing and reviews.

=========================  =============================================================
View                       Use
=========================  =============================================================
GDS                        merge into the chip's layout
LEF with antenna data      placement, the chip's routing to the pins, antenna checks
Liberty pairs per corner   the chip's timing of the block's ports, max and min
Verilog netlist            the chip netlist, LVS, gate-level simulation
SPEF per corner            flat timing with the netlist
SDC per mode               the block's budgets in func and shift
DEF                        pin and strap positions, and the pin order files
=========================  =============================================================

``make flat-timing`` times both levels' final netlists and per-corner parasitics from
the sign-off runs flat, in func and shift at the slow and fast corners.

The partition's LEF carries antenna data on every signal pin (the gate area behind
each input and the diffusion area of each output's driver), so the top's antenna
check sees the partition inputs. Every Liberty pin carries a limit: the capacitance
limit of the cell that drives an output and the smallest transition limit of the cells
behind an input. The timing views are written without the SDC's input drivers and
output loads, because the level above brings its own.

Each corner's Liberty view is a pair. LEVEL_CORNER.lib carries the longest paths'
delays and LEVEL_CORNER_min.lib the shortest paths' delays, and both carry the same
check arcs. The chip reads the first for max analysis and the second for min analysis
(``read_liberty -max`` and ``read_liberty -min`` in OpenSTA). A tool that takes one
library per corner gets the longest paths only, which is optimistic for hold at the
block's outputs. ``log_data`` is the case in point: at the slow corner its
shortest-path arc lies up to 1.881 ns below its longest (T18, hand-off views).

Both libraries start as ``write_timing_model`` models and are then calibrated against
the level's netlist and the SPEF that sign-off reads, in the functional mode. The
model gives each output one arc, from its longest path, and leaves the 5% on-chip
variation of the paths behind an input out of its check arcs. So every port is timed
both ways, and the arc behind the port's worst figure is moved by the difference. The
partition's view is written in the flow's mode, with the scan controls free, and the
calibration takes its ``rst_n`` arc from the functional path, which moves it by
2.169 ns at the slow corner (R18). The view check (``make check-views``) then times
every port again from the delivered files. Note what that check can and cannot show.
It confirms the delivered pair against the delivered netlist and SPEF, at ideal input
transition and the SDC's output loads, where the views were calibrated. It does not test the arcs at other
slews and loads, and a partition input is modelled with an ideal slew. The top
therefore repairs its own setup to 0.3 ns, and flat timing remains the reference for
paths through a partition. Shift-mode figures through the partition's view are the
model's own, and flat timing covers shift too.

======  ================  ================  ==============================================
Corner  Standard cells    SRAM Liberty      Wires
======  ================  ================  ==============================================
slow    slow_1p08V_125C   slow_1p08V_125C   nominal extraction, capacitance times 1.12
typ     typ_1p20V_25C     typ_1p20V_25C     nominal extraction
fast    fast_1p32V_m40C   fast_1p32V_m55C   nominal extraction, capacitance times 0.88
======  ================  ================  ==============================================

The kit's SRAM has no fast view at -40 C, so its -55 C view stands in at the fast
corner. The kit's extraction rules are nominal only, and sign-off scales the
capacitance by corner as shown. Slack at hand-off, in ns:

=====================================  ==========  ==========  ===========  =========
Reading                                func setup  func setup  shift setup  hold
                                       slow        fast        slow         fast
=====================================  ==========  ==========  ===========  =========
``skathi_bcr`` sign-off (T18)          +0.282      +2.135      +0.362       +0.097
``bcr_quad`` sign-off (R18)            +0.141      +0.666      +1.320       +0.065
flat, both levels (R18/T18)            +0.188      +2.022      +2.393       +0.071
=====================================  ==========  ==========  ===========  =========

Technology set-up
-----------------

Every flow stage reads a copy of the ihp-sg13g2 platform, which ``make kit`` writes with
flow/setup_kit.sh. The script copies the installed ORFS platform to
build/kit/ihp-sg13g2 (or to ``KIT_DIR`` when it is set) and leaves the installed one
untouched. In the copy it does the following:

- It deletes every file whose name contains ``RM_IHPSG13_1P_1024x64_c2_bm_bist``, so
  every view of the withdrawn macro is gone, and takes the macro out of the platform's
  refresh script, which would otherwise copy it back from the PDK.
- It stops with an error if any file of the copy still names the macro.
- It restores the output capacitance limit of the SRAM Liberty files to the PDK's
  0.064 pF. The platform's copies give 6.4e-14 in a library whose unit is the pF,
  which stops repair_design (RSZ-0169).
- It writes a stamp of the platform's files and of the script, and every stage compares
  it with its own, so a changed kit reruns the stages.

An integrator runs ``make kit`` once after installing or updating the platform, before
any flow stage. ``make kit-withdrawn`` then synthesizes a design with one instance of
the withdrawn macro on the copy and passes only if synthesis fails. In run K1 it failed
with "unknown module" as it must. The chip's own flow needs the same care if it reads
the platform directly.

What was not checked
--------------------

- The Liberty views were compared with their netlists and SPEF only at the conditions
  at which they were calibrated (see "Views and corners"), and only in the functional
  mode. The top's own flow and sign-off read the partition's longest-path libraries
  only, so hold across a partition's outputs rests on flat timing.
- The partition's outputs are driven by ``sg13g2_buf_1``, which gives slews up to
  0.58 ns at a neighbour's input, and the views take input slews as ideal. The top's
  0.3 ns setup margin and flat timing cover this inside the block. Stronger output
  buffers left TopMetal1 shorts over the north SRAM strip (run D1) and were not kept.
- The stricter antenna deck was not run. Sign-off's DRC ran 862 of the kit's KLayout
  rules and did not check density, and it took each partition and SRAM as a black box
  at the top (T18).
- No chip-level timing was run. The ports were timed against the driver, load and
  budgets above, not against the real neighbours.
- The typical corner was not timed flat.
- The drop was analysed static only, with ideal supplies on the TopMetal2 straps. No
  dynamic drop and no electromigration check was run.
- The SDC files in constraints/ source a Tcl file of the sign-off tool for the mean
  clock arrival. The SDC files of the hand-off folders are resolved and need no such
  file.
- No mode times scan capture (``test_mode`` high with ``scan_en`` low).
- The reset study forces the release one edge early or late in the RTL. It does not
  model a synchronizer that takes longer than a cycle to resolve, and it releases
  ``rst_n`` at one point before the edge with ``test_mode`` low.
- The top's repair aims at 0.3 ns of setup margin through the partitions' views, and
  its ECO stage repairs the routed top up to it (T18: +0.282 ns in sign-off). Flat
  timing reads +0.188 ns on the same cascade, because the partitions' output views take
  the slew at a neighbour's input as ideal and the load as lumped.
