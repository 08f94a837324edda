Skathi-BCR plan
===============

Skathi-BCR recovers the strobe timing of the sixteen lanes of a 920 MT/s memory
device and keeps per-burst strobe statistics. It sits in the memory-tester timing
ASIC, one per test site. A time-to-digital front end outside the block delivers,
every 8.695 ns core cycle and for every lane, an eight-slot edge mask and an 8-bit
fine time for each slot. Each lane locks a PI loop and NCO to those edges and drives
its recovered phase, period, edge mask and lock flags to the DQ capture block on the
east side. At the end of every burst the lane sums are added into a log record for
that burst slot, so that repeated pattern loops build up per-slot statistics.

This document is the specification of the implementation. What is seen at the
ports and in the registers is defined in the Skathi-BCR interface document, which
the reference model and the testbench follow.

Levels
------

=======================  ====================================================
Item                     Name
=======================  ====================================================
Block (top level)        ``skathi_bcr``
Partition                ``bcr_quad``, hardened once and placed four times
Partition instances      ``u_quad_nw``, ``u_quad_ne``, ``u_quad_sw``, ``u_quad_se``
Core clock               ``core_clk`` on port ``clk``, 8.695 ns
Ring clock               ``ring_clk`` on port ``ring_clk``, 40 ns, asynchronous
Modes                    ``func`` and ``shift`` (scan shift, 50 ns on both clocks)
Resets                   ``rst_n`` (core), ``ring_rst_n`` (ring)
Sizing parameter         ``LOOP_TAPS`` in ``bcr_pkg``
=======================  ====================================================

A partition holds four lanes (``bcr_lane``), the read-modify-write log
(``bcr_log`` on four ``bcr_log_sram``), its registers and a node of the internal
register chain. The top holds the burst-window generator (``bcr_window``), the
cross-lane skew unit (``bcr_skew``), the log readout (``bcr_readout``), the register
ring node (``bcr_ring``) and its own registers.

Lane pipeline
-------------

Word ``w`` is at the block's west pins in cycle ``w``. Every lane has the same
registers at the same edges, so the sixteen lanes stay aligned across the block.

=====  ==========================================  ==================================================
Edge   Register                                    Work in the cycle before it
=====  ==========================================  ==================================================
w+1    timestamp port register, partition west     capture (after the partner's feedthrough for east lanes)
w+2    edge errors, preamble result                phase base (NCO or relock bypass), eight predictions
                                                   ``b + k*P``, errors; masked compare of the mask
                                                   history, leading-one detection, relock phase
w+3    loop and statistics partial sums            relock correction per slot, sums over
                                                   ``LOOP_TAPS`` slots and over all eight
w+4    loop filter, burst accumulators             proportional and integral terms
w+5    NCO phase and period, lock flag             NCO update (timestamp to NCO update: 5)
w+6    recovered-timing port register              ``phi - 32*P``, period, delayed mask, lock flags
                                                   (timestamp to ``rec_*``: 6, fixed)
=====  ==========================================  ==================================================

The NCO register written at edge ``w+5`` is the phase base of word ``w+4``, so the
loop delay is four words and the NCO extrapolates over them. The output stage takes
the extrapolation out again (``phi - 32*P``), so ``rec_phase`` is the phase of the
word whose mask is on ``rec_edge_mask`` in the same cycle.

Relock
~~~~~~

Outside a burst window the filter and NCO hold their state. At the first word of a
window the preamble matcher compares the mask history with the programmed preamble.
On a match the first edge of the word gives the relock phase ``phi_R``, registered at
edge ``p+2`` for a preamble word ``p``. Three things follow from it.

- The words ``p+1`` to ``p+3`` are predicted from a bypass that starts at ``phi_R`` and
  advances one word per cycle. The NCO register of those cycles still belongs to the
  old lineage, and it serves the recovered phase of the previous burst's last words.
- The preamble word's own errors, which were predicted from the old phase, are moved
  to the new phase by the difference of the two phases before they are summed. The
  statistics therefore use every edge of the burst, the preamble word's included, and
  a one-word burst logs its edges.
- At edge ``p+5``, the preamble word's own NCO update, the NCO is loaded with ``phi_R``
  extrapolated by four words. The loop sums of the three words before the relock have
  already updated the integrator by then, so a run of short bursts keeps correcting the
  frequency. Only their phase corrections are replaced.

Limits of the loop
~~~~~~~~~~~~~~~~~~

We settle the gains on a per-word model of the loop as the RTL builds it. Let ``x`` be
the phase error of a word's prediction and ``y`` the error of its period. A word with
``n`` edges in the tap slots, whose slot numbers add up to ``m``, gives the loop sum
``S = n*x + m*y``, because slot ``k`` is predicted at ``b + k*P``. With
``Kp = 2**-kp`` and ``Ki = 2**-ki``, the update four words after the prediction,
with the NCO's extrapolation by the new period, is::

   x[w+4] = x[w+3] + 8*y[w+4] - Kp*S[w]
   y[w+4] = y[w+3] - Ki*S[w]

and the characteristic equation is::

   z**3 * (z-1)**2 + (n*Kp + m*Ki)*(z-1) + 8*n*Ki*z = 0

The script ``doc/loop_gains.py`` finds the roots and margins and also runs a bit-exact
model of the detector, loop and NCO of one lane. That lane model was compared once
with a Verilator simulation of ``bcr_lane`` on the eight cases at the largest offset
below and 15 further cases (other gains, jitter, relocks every two or 16 words,
offsets up to 1,500 ppm) and agreed in every ``rec_phase``, ``rec_period`` and
``rec_lock``. That harness is not kept in the project. The testbench's runs
``loop_hold``, ``loop_edge`` and ``loop_beyond`` check the block itself at the edge of
the range and beyond it (run B4). The figures below are the script's, for full words
(``n`` 8, ``m`` 28):

====  ====  ============  ===========  ============  ==================================
kp    ki    largest root  gain margin  phase margin  Note
====  ====  ============  ===========  ============  ==================================
5     11    0.966         1.9 dB       9.7 deg       earlier reset pair
5     12    0.927         3.6 dB       23.3 deg
6     11    0.990         2.5 dB       3.8 deg
6     12    0.945         7.9 dB       22.7 deg      reset pair
6     13    0.898         9.6 dB       38.9 deg      lock flag drops, see below
6     14    0.959         10.4 dB      50.6 deg
7     13    0.976         13.9 dB      22.0 deg
====  ====  ============  ===========  ============  ==================================

Every pair with ``kp`` 4 or ``ki`` 10 is unstable. Sparser words lower the loop gain.
Over every mask of the eight tap slots the pair 6 and 12 keeps its 7.9 dB, and a
word with a single edge has the slowest root (0.995) and a phase margin of 12.1 deg.

The integral term is truncated. A sum with ``0 <= S < 2**(ki-7)`` leaves the period
alone, and a negative sum moves it by at least one LSB, so the loop settles with
``S`` in that band and the proportional term carries the rest of the period error.
With ``ki`` 13 the band reaches the reset ``lock_tol`` of 64, and in the model a lane
that relocks on every 16-word burst loses the lock flag at offsets of only 2 LSBs
(61 ppm). With ``ki`` 12 the band ends at 32, half of ``lock_tol``.

The reset gains are therefore ``kp`` 6 and ``ki`` 12, the pair that the frequency
runs of the testbench program. They leave a gain margin of 7.9 dB (the
loop gain may grow 2.5 times) and a largest root of 0.945, where the earlier pair had
1.9 dB and 0.966. Across the operating range below the recovered phase stays within
4 u of the strobe.

Operating range
^^^^^^^^^^^^^^^

The edge error is taken over the whole word (modulo 2048 u), not per unit interval.
An edge that drifts into the next slot is compared with that slot's prediction, so
its error jumps by about 256 u. What limits the lane is therefore the movement of the
edges against the slots between relocks, and not the lag of the prediction, which
may be far larger than half a UI without harm. An edge centred in its slot at the
relock may move half a UI. We keep 16 u of that for jitter, so every edge must stay
between 16 u and 239 u in its slot from one relock to the next.

A strobe whose UI is ``256*(1+d)`` u moves its edges by ``2048*d`` u per word against
the slots. The loop sets the largest offset. Acquired from the reset period, lanes
whose edges are centred at the relock keep ``locked`` from the word after the relock
up to 17 period LSBs (519 ppm). We state the range one LSB lower, at ``d`` =
±16/32768 (±488 ppm, a UI of 256 ± 0.125 u), where the edges move 1 u per word:

- A lane that relocks on every burst moves at most 16 u in the longest burst of 16
  words. The range holds for every burst whose edges lie between 32 u and 223 u at
  its relock word.
- A lane that never relocks, with windows back to back after its first relock, runs
  112 words from a relock with centred edges. In general it runs the distance from
  its edges at the relock to 16 u or 239 u, divided by ``2048*|d|`` u.

The script checks the range over offsets of 0 to 16 LSBs of either sign, edges at 16
to 224 u at the relock, and lanes that never relock or relock every 2 or 16 words.
In all 1,380 runs ``locked`` held from the word after the relock, ``|S|`` stayed at
or below 59 and ``rec_phase`` stayed within 4 u of the word's first edge. The same sweep
with ``ki`` 13 misses in 112 runs. These figures are for edges without jitter. With
±2 u of jitter at 488 ppm the model drops ``locked`` for single words.

Three weaknesses remain. With any offset the edges sweep across the slots, one UI
every ``1/(2048*|d|)`` words (256 words at 488 ppm), so a lane at a non-zero offset
leaves the range from time to time whatever its relocks, and only the bursts clear
of a slot boundary are covered. Wrapping the edge error per unit interval would
remove this limit, but it is not in the RTL. Outside windows the NCO holds its phase,
so in a lane that never relocks every word between two windows adds ``2048*d`` u of
phase error at the next window (we derived this from the NCO rule and did not
simulate it). Finally, the phase margin of 22.7 deg, 12.1 deg for single-edge
words, leaves the loop underdamped.

Beyond the range an edge leaves its slot, ``|S|`` exceeds ``lock_tol`` and
``locked`` falls with that word. In the cases beyond the range at ±488 ppm, the
script's model and the bench run ``loop_beyond`` both drop it at word 128 after the
relock. The loop then
pulls its phase over by one UI, and until the next relock the recovered timing and
the burst figures are not defined.

Log update
----------

Each partition keeps a 128-bit record per burst slot, 1,024 slots deep. Local lane
``l`` owns 32 bits: a 12-bit edge count and a 20-bit offset sum, both added over
pattern loops. The withdrawn 1024x64 macro is replaced by four 512x64 macros, two wide
and two banks deep. Record bits 63:0 live in ``log_lo_even`` and ``log_lo_odd``, bits
127:64 in ``log_hi_even`` and ``log_hi_odd``, and slot parity selects the bank.

Timing of one update
~~~~~~~~~~~~~~~~~~~~

Burst end ``E`` is the cycle in which the burst's last word is at the west pins.

=========  ==============================================================
Edge       Step
=========  ==============================================================
s-2        announcement (slot, ``first``) registered; it was on the bus in cycle s-3
s .. E+2   prefetch read of the old record at the first free edge of the bank
r+1        read data captured in registers at the macro's pins
r+2        bank mux, prefetched record held in the burst's table entry
E+4        lane sums final
E+5        new record = old + lane sums, in the new-record register
E+6        write of both macros of the bank (burst end to write-back: 6)
=========  ==============================================================

The adder's old record is zero when ``first`` is set. Otherwise it is the newest
record of the slot still in flight: the new-record register if it holds the same slot
(a same-slot burst that ended at ``E-1``), else the last same-slot write that landed
after the prefetch read (each table entry watches the write port), else the prefetched
record. Writes have a fixed edge and priority over every read.

Every prefetch finds a free edge
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The worst case puts every burst on one bank. A burst needs one read and one write,
and bursts start at least two cycles apart, so the bank is busy at most one edge in
each on average and the reads have to fit between the writes. The window of a
prefetch is ``s`` to ``E+2``, at least three edges for a one-word burst. The writes that
fall into it belong to bursts that ended in cycles ``s-6`` to ``E-4``. Two burst ends can
be one cycle apart only when the second burst is a single word, and the next end is then
at least two cycles later, so three consecutive cycles hold at most two burst ends, and
at least one edge of a one-word burst's window is free of writes.

That bound alone does not cover a prefetch that waits behind an older one. We settle
it by enumeration: tests/prefetch_schedule.py schedules every sequence of up to seven
bursts on one bank, with lengths of one to three words and gaps of zero to two cycles
beyond the minimum, exactly as the log does, and finds every prefetch done by ``E+2``.
Longer bursts only widen the window. The same script with the first read at ``s+1``
fails on the sequence ``(0,2) (5,7) (10,12) (15,17) (18,18) (22,22)``, which shows that
the announcement three cycles ahead is needed. The RTL carries an assertion that no
prefetch is still pending at ``E+3``.

Readout and the log
~~~~~~~~~~~~~~~~~~~

Readout reads use the SRAM edges that writes and prefetches leave. A readout read
returns the record as written by every earlier write. It never shares an edge with a
write of its macro, so a readout that waits while an update writes its slot returns the
updated record. With bursts at the minimum spacing on one bank the readout waits until
the traffic leaves an edge.

Clocks and resets
-----------------

Only ``bcr_ring``'s serial side runs on ``ring_clk``. The partitions have one clock.
Each reset is asserted asynchronously and released through a two-flop synchronizer of
its own domain, bypassed in test mode.

A reset of one domain alone is seen by the other as a flag. The other reset sets the
flag flip-flop asynchronously, the flag clocks in 0 at every edge, and a two-flop
synchronizer follows it. A short reset pulse is therefore held until the next edge and
cannot be missed, and the logic behind the synchronizer sees only a clean synchronous
clear. Every flip-flop that the other domain samples changes only on its own clock.

That holds through a reset too. The two frame registers of the ring node hold the
request fields (ring half) and the read data (core half) while the other domain takes
them, and the other domain learns of a reset only two of its own edges later. Neither
frame register has a reset, so a reset of one side leaves the fields and the read
data as they are. With a reset on them, a core reset just after the acknowledge has
crossed would return ``ack`` = 1 with ``data`` = 0, and a ring reset just before the
core takes a write could land a mix of old and cleared fields.

=======================  =========================================================
Reset                    Outcome
=======================  =========================================================
core alone               The whole core domain restarts. The ring side passes every
                         frame for the block on with ``ack`` = 0 until the core is out
                         of reset, and drops a request that was waiting.
ring alone               The ring side forgets its frame. The core side lets a chain
                         frame in flight return, drops it, and takes no new request
                         until it has seen the request low.
=======================  =========================================================

Reset release
~~~~~~~~~~~~~

One synchronizer decides the core domain's release. The partitions' ``rst_n`` pins
take the top's synchronized reset (after its ``test_mode`` mux), so the partitions'
synchronizers see a synchronous input and all four release on the same edge, two
edges after the top.

A synchronizer per partition on the port's ``rst_n`` would not do. A rise of ``rst_n``
close to a ``clk`` edge lets each of the five synchronizers resolve on that edge or the
next, so a partition could leave reset a cycle before or after the top and the other
partitions. The reset study (``make reset-study-selftest``) shows what that does. Its
bench binds into every ``bcr_sync`` whose input rises near the edge, forces each first
stage early or late in all 32 patterns, and compares the ports with the reference
model cycle for cycle. With five synchronizers (release 1.0's wiring, which the
self-test puts back in a copy) the two patterns in which all five agree pass and the
30 splits fail.

====================================  ===================================================
Interface between top and partition   A partition one cycle early or late
====================================  ===================================================
lanes and ``rec_*``                   Differs. A late partition misses the first word: at
                                      edge 6 its lanes show ``rec_period`` 0 and
                                      ``rec_edge_mask`` 0 where the model has ``0x800``
                                      and the word's mask. An early one takes a word the
                                      model does not, and shows ``rec_period`` ``0x800``
                                      at edge 5.
window bus                            Nothing seen. ``L`` is at least 6, so the first
                                      announcement comes at least three cycles after the
                                      top's release.
log update and readout                Nothing seen. Updates follow windows, and a readout
                                      starts from a register write over the ring.
register ring node and reset flags    Nothing seen. The ring half takes no frame until
                                      its synchronized core-reset flag clears, two
                                      ``ring_clk`` edges after the release, and the flags
                                      live at the top only.
skew unit's reference lane            Nothing seen. The skew unit reads lane phases only
                                      in windows.
scan                                  Unchanged. ``test_mode`` bypasses every
                                      synchronizer.
====================================  ===================================================

In every split the log, the statistics, the window bus, ``log_*`` and ``ring_out``
matched the model. A user would see only the lane outputs in the first cycles after
a reset, but they could differ from partition to partition and from reset to reset,
which the specification cannot state.

With one synchronizer the top leaves reset two edges before the partitions. There
were two ways to deal with that lead:

- keep it and state it, with the release given as offsets from the edge ``F`` on which
  ``u_core_reset``'s first stage takes the 1 (top at ``F+1``, partitions at ``F+3``);
- or delay the top's own units by two further stages, behind their own ``test_mode``
  bypass and stitched into a scan chain, so that all parts leave reset at ``F+3``.

We kept the lead. The table above shows that the top acts on no partition in the two
cycles in which it runs alone: the earliest window announcement is in cycle ``F+4``,
and a ring access reaches a partition many cycles later. The only change a user sees
is that the lanes take their first word in cycle ``F+3`` rather than ``F+1``, and
since ``L`` is at least 6 no window can cover the two words lost. This form adds no
cell, no scan flop and no crossing. The second form would have added two flops, a mux
and a chain change, moved the ring's core-reset flag and the reset crossing onto the delayed
reset, and needed free space at the top for cells. The interface document gives the
offsets under "Resets", and the reference model holds the lanes off for the first two
words after a core reset.

The path from ``u_core_reset``'s second stage to both flops of each partition's
synchronizer crosses the partitions' ``rst_n`` pins. The partition's timing view
describes that pin as an asynchronous input (a maximum delay that ignores clock
latency, with hold cut), so the top's sign-off cannot time recovery and removal into
the partitions. Flat timing times it (``make flat-timing``): recovery at the slow
corner and removal at the fast corner, in the functional mode, on all eight flops.

SRAM clock advance
~~~~~~~~~~~~~~~~~~

The SRAM's clock-to-output is 6.4 to 6.7 ns at the slow corner, and its input hold
there is 0.85 to 1.0 ns on ``A_ADDR`` and 1.0 to 1.1 ns on ``A_DIN`` at ordinary slews,
up to 1.38 ns at the ends of the table. We therefore capture the read data in
registers at each macro's pins and put the bank mux after them, and we feed the SRAM
clock pins about 1.0 ns ahead of the logic:

- read path: 8.695 - 0.3 (uncertainty) - 6.7 - about 0.3 (capture setup) leaves
  1.4 ns for the wire to the capture register; the advance adds 1.0 ns to that;
- input hold: a control register clocked 1.0 ns after the SRAM launches its data
  about 1.4 ns after the SRAM edge, which covers the hold of 1.0 to 1.1 ns on
  ``A_DIN`` and ``A_ADDR``; the table's end of 1.38 ns is met only with a hold buffer,
  which is budgeted;
- input setup: the address and data inputs have about 5 ns of margin, which pays for
  the advance.

``A_BM`` is tied high, because every write stores the whole record. The advance is
built with the clock tree. The SRAM clock pins are kept off the register tree and
hang on one sg13g2_buf_16 in the middle of the partition, driven from the port
through one sg13g2_buf_8 and one trim cell, while the register tree has eight to ten
levels of buffers. The register tree's insertion delay moves by up to 0.13 ns from
one build to the next (runs R9 and R15), so the trim cell is chosen once the tree is
built. The flow tries no cell, sg13g2_buf_2, sg13g2_buf_4, sg13g2_dlygate4sd1_1 and
sg13g2_dlygate4sd2_1 ahead of the buf_8 and keeps the one whose estimated advance at
the slow corner comes closest to 0.94 ns, because extracted wires add 0.05 to 0.12 ns
to the estimate (runs C3 and C4). In run R18 it kept the sg13g2_dlygate4sd1_1, and the routed
advance is 0.957 to 0.961 ns at the slow corner and 0.386 to 0.389 ns at the fast corner. Hold repair adds the buffers that the advance
leaves at the SRAM inputs.

The registers that drive ``A_MEN``, ``A_WEN``, ``A_REN`` and ``A_ADDR`` have no
asynchronous reset. A reset is asserted at any time, and a clear landing between the
macro edge and the end of its hold window (0.38 ns on ``A_MEN``, 0.85 ns on ``A_ADDR``
at the slow corner) would write the record into a word that keeps only part of its
address, or into one macro of the bank and not the other. The enables are loaded at
every edge from the access requests, which are all reset, so they fall at the first
edge in reset. A burst whose record was registered at ``E+5`` before the assertion is
therefore still written whole at ``E+6``. The write data have no reset either.

Modes, scan and clock gating
----------------------------

The ``func`` mode holds ``scan_en`` and ``test_mode`` low. The ``shift`` mode holds both
high and runs both clocks at 50 ns (20 MHz). The design is full scan: every flip-flop
becomes a scan flip-flop after synthesis, the ``ring_clk`` registers sit on a chain of
their own (chain 19), and lockup latches go where a chain crosses a clock branch or a
partition boundary. The south partitions' chains reach the north edge through their
north neighbours.

The flow's scan stage stitches the chains after global placement, in the placed
order of each clock branch, so the chain wire stays short. Each domain's branches
are laid end to end, the root branch first, and a ``sg13g2_dllrq_1`` lockup latch
(open while the clock is low) goes at every change of branch and at every chain
end. A chain never ends on a synchronizer's first stage, because the second stage
follows the first in the order. In ``bcr_quad`` the 4,442 flip-flops on five clock
branches make four chains of 1,110 or 1,111 with eight latches. Since the end latch
passes a bit half a cycle after the shifting edge, the scan outputs' budgets are the
ones that a half-cycle launch meets (``up_scan_out`` 1.0 and 2.0 ns,
``dn_scan_in`` 5.5 ns, the block's ``scan_out`` 1.0 ns in the functional reading).
Only shift uses those pins.

Clock gates (``bcr_clock_gate`` on the kit's ``sg13g2_slgcp_1``) hold the configuration
and snapshot registers, which are written rarely. Their test enable is ``scan_en`` or
``test_mode``, so every gate passes the clock in shift.

Floorplan
---------

Sizes
~~~~~

The first synthesis (runs, S1) sets the sizes. The partition came out at 42,990
instances and 569,228 um2 of standard cells, 651,602 um2 after scan replacement,
which is 2.5 times the 17,000 cells planned. The lane alone is about 6,300 cells,
because it carries eight predictions, a relock correction on every slot and the
statistics' alternating sums in a four-stage loop, and ``LOOP_TAPS`` between 4 and 8
changes it by less than 1% (4 taps gave 6,333 cells, 8 taps 6,315). ``LOOP_TAPS``
therefore stays at 8, and the planned size is corrected to the measured one. The top
is 11,864 cells, within its plan.

Partition
~~~~~~~~~

The partition is 2003.52 x 1001.70 um (2.00:1). Its core is sized so that the cells
come to 53% of the core less the four SRAMs once the partition is routed:

- cells after scan replacement 0.652 mm2 (run P3), and 12.5% more after repair, the
  clock tree, hold buffers and diodes, as run G4 measured (52.7% at the floorplan
  against 59.3% at global route);
- core area 1993.92 x 994.14 um = 1.982 mm2, SRAMs 4 x 150,102 um2 = 0.600 mm2;
- free area 1.382 mm2, so 47.1% at the floorplan and 53.2% at global route (run R2).

The first outline was sized for the cells after scan replacement alone. At 59% every
row was at the placer's density limit, and the router could not clear the spots where
the later stages had packed their buffers (run R1).

The two "lo" SRAMs sit side by side along the north edge in R0 with their pins facing
south, and the two "hi" SRAMs along the south edge, flipped (MX), with their pins
facing north. Each SRAM is 784.48 x 191.34 um, and the two strips take 1,728.96 um of
the width with a 160 um gap between the macros of a strip. The gap carries the
clock pin, the cascade and most ``up_*`` and ``dn_*`` pins. The band between the strips
holds the four lane bands, local lane 0 at the north, each a west-to-east pipeline. The
log logic lies along each strip's pin edge.

The 2:1 outline leaves about 132 um at each end beside the strips. About 1,000
timestamp, feedthrough and recovered-timing pins sit on the west and east edges, and
the end margins give their port registers and the feedthrough buffers room beside
the pins over the full height. The gap was first 100 um, where the 133 cascade pins
fit at a 0.48 um pitch, but the south gap then overflowed in global route (run G1):
the pins, the capture registers of the south neighbour's read data and the wires
down the gap needed more tracks than it had.

Every feedthrough of the partition (``thru_*``, the window bus, the scan and
lane-phase pass-throughs) has a sg13g2_buf_4 at each end. Where a pin lies over an
SRAM strip, its buffer sits at the strip's inner edge in line with the pin, so the
wire runs straight. The south neighbour's lane phases pass on one TopMetal1 track
each (``dn_lane_phase`` bit i below ``up_lane_phase`` bit i + 44), because a jog over
the SRAM strip finds no free Metal5 there.

==========  ================================================================  ======
Edge        Pins and layers                                                   Count
==========  ================================================================  ======
west        ``ts_*`` on Metal3, ``thru_in`` on Metal5 at the same heights     576
east        ``thru_out`` on Metal3, ``rec_*`` on Metal5                       420
north       133 in the gap on Metal2 and Metal4, ``up_lane_phase`` (88)       221
            on TopMetal1 above the east strip
south       ``dn_*`` at the positions and layers of their ``up_*`` partners   162
==========  ================================================================  ======

Block
~~~~~

The block is 4077.12 x 2551.50 um (1.60:1). The four partitions sit in a 2 x 2 array
in the south part, separated by 20.16 um channels, with NW and NE on top. The north
strip, 480.1 um high, holds the top-level units near the north pins and the
partitions' ``up_*`` pins. Note that the top-level units need only about 120 um of
it, so the strip is set by the 1.6:1 ratio rather than by the logic. The clock,
reset and test enables reach the south partitions along the channels. All other
south-partition traffic uses the cascade through the north neighbour.

The partitions' clock pins are not sinks of the top's tree. Each gets a branch of
sg13g2_buf_16 from the clock port along the channels, and all four branches are laid
2,570 um long (run T3), so that they arrive together with estimated and routed wires. The top's
own tree is then delayed to meet the partitions' registers, whose mean insertion delay
behind the clock pin the partition's abstract stage writes beside its timing views
(1.44 ns at the slow corner and 0.61 ns at the fast one, run R6). The timing view's
``max_clock_tree_path`` is the latest register's, about 0.1 ns past the mean, and
balancing on it left the partitions early, which flat timing showed as -0.101 ns of
hold on ``seq_first`` at the fast corner (runs R4 and T3). Because the
partition's tree and a buffer chain scale differently between corners, the two meet
within about 0.1 to 0.2 ns at slow and fast rather than exactly (run T1). Reset, scan
enable and test mode reach the south partitions on buffer chains down the middle
channel. A repeater of a branch or a chain that would fall where the top leaves
TopMetal1 out over the lane-phase pins is moved along the channel to the nearest VDD
strap.

Budgets count from the register whose clock arrives nearest the mean. Flat, that
register lies in a partition, but the top's flow and sign-off see only the top's own
registers behind the partitions' timing views. At the fast corner the top's registers
came out 0.17 ns after the block's mean, and flat timing found ``scan_in[16]`` 0.040 ns
short of hold into the top's first scan register (runs R6 and T5). The flow's reading of
the constraints therefore times the sequencer, ``log_ready`` and scan inputs for hold
from 0.2 ns earlier, so the flow repairs them for the flat reading too. Sign-off's modes
keep the specification's budgets.

The block's ``scan_in[0:15]`` enter on the north edge straight above the north
partitions' ``up_scan_in`` pins. A south partition's chain passes its north
neighbour's feedthrough before its first flop, and the 4.5 ns port budget leaves the
top about 0.2 ns for the strip, so a pin in the middle of the edge missed by 0.33 ns
(run T3). Nets longer than 800 um are buffered before global route, because a
partition's output pins carry no load limit in its abstract and no repair would touch
their nets otherwise.

Every lane crosses exactly one partition besides its own, with no added cycle: the
timestamps of an east lane cross its west partner's feedthrough, and the recovered
timing of a west lane its east partner's. ``thru_out`` bit ``i`` leaves the east edge at
the height at which ``ts_*`` bit ``i`` enters the west edge, so the wires across the
channel are straight.

Power and IR drop
~~~~~~~~~~~~~~~~~

The partition has Metal1 rails, Metal5 straps over the SRAMs (which block Metal1 to
Metal4 and bring their supplies up on Metal4) and TopMetal1 straps that are its supply
pins. The top has TopMetal2 straps over the whole block joined to the partitions'
TopMetal1 pins, TopMetal1 straps in the north strip, and TopMetal1 pairs with Metal1
rails in the channels and margins where cells are placed. The TopMetal2 straps are laid
so that a VDD strap and a VSS strap lie over the channel between the partition rows;
with the VDD strap 5 um higher it overlapped the channel's TopMetal1 stubs by 0.64 um,
took two vias, and the clock buffers there dropped VDD by 1.47% (run T3). The 3% static drop is shared
as 2.0% inside the partition and 1.0% in the top's grid, because the drops add and the
top's grid is thick metal only.

Routing layers: the partition uses Metal1 to TopMetal1, the top up to TopMetal2.

Physical flow
~~~~~~~~~~~~~

Each level runs the same stages (flow/run.py): synthesis in ORFS, then floorplan
with scan replacement, pins, power grid, timing-driven global placement, scan
stitching, repair, detailed placement, clock tree, global route, detailed route with
fill, a post-route ECO, and the final views. A stage reruns only when the content of its inputs
changed. A few choices are not the tools' defaults:

- Global placement is timing-driven, which keeps each lane loop within a few hundred
  microns. The feedthrough nets are kept out of its buffering, because the repair
  stage buffers them at both ends.
- Below the south-west corner of each north SRAM, the wires from the west end and
  from the gap turn east along the strip, which blocks Metal1 to Metal4. Global
  placement had filled these corners to about 95%, and they held nearly every router
  violation of runs R3 and R4. A blockage of 50% there (200 x 120 um at the west end,
  200 x 210 um at the gap) steers global placement and is taken out after it.
- Only detailed placement keeps a site of padding beside each cell. Every later
  legalization places the tree's and the repairs' new cells in the free sites, so that
  packed logic is not pushed away (run C2).
- The tree has sg13g2_buf_4 and buf_8 in clusters of at most eight sinks, a buf_16
  root and a repeater every 200 um, and the SRAM clock branch of its own.
- Global route keeps 30% of Metal2 and 10% of Metal3 in the partition (20% of
  Metal2 at the top) for pin access, and must end with no overflow. At 20% the
  partition's global route left Metal4 at 9% and the router's violations were
  mostly Metal2 shorts (run R4). Each partition input gets an antenna diode
  at its first load, because the top sees the partition only through an abstract
  without antenna figures.
- Fill cells (no decap) are placed before detailed routing, which then routes
  around them. The partition's route stops after twelve iterations, because it
  stalled in two corners of the north SRAMs before they were thinned out (runs R3
  and R4).
- The ECO stage times the routed database with extracted wires. Setup is read the way
  sign-off reads it, in each mode at each corner in a session of its own, with the
  parasitics read ahead of the SDC, because the flow's union of the modes times the
  scan enable at the functional period and read the top 0.35 ns worse than sign-off
  (run F1). The final report prints the same four readings. Where setup is short
  of the level's setup margin (0.05 ns in the partition, 0.3 ns at the top, which
  covers the partitions' views on the lane-phase cascade), hold (on the flow's
  stricter constraints) or a driver's load fails (a load counts with sign-off's 1.12
  capacitance factor), or the route left violations, it resizes,
  swaps pins and buffers, and reroutes the touched nets together with every
  violation, with the route's own cap. It keeps the
  result only if it has fewer router violations, or as many and no worse timing or
  loads, because a clean route cannot be had later and slack still can.
- Every stage estimates Metal5 wires at the extracted 2.04e-4 pF/um, because the
  kit's figure of 8.57e-5 pF/um is less than half of what extraction finds (run T2).
  Every estimate then takes sign-off's corner factors, the capacitance times 1.12 at
  the slow corner and times 0.88 at the fast one, because sign-off scales the nominal
  extraction that way and the nominal estimates left the partition 0.3 ns short after
  routing (run R5).

Partition port budgets
----------------------

Each ``bcr_quad`` port budget is a share of one ``core_clk`` cycle on a path that
crosses the partition edge. The cycle is 8.695 ns, and a setup uncertainty of
0.3 ns leaves 8.395 ns to share. Like the block budgets, every partition budget counts
from the mean clock arrival at the registers, so the top's clock tree must put the
partitions' registers at the same mean latency as its own. The one partition
constraint file serves all four copies, so each budget covers the worst copy.

Wire allowances
~~~~~~~~~~~~~~~

The feedthroughs are measured as buffered straight lines at the slow corner
(1.08 V, 125 C). We used the kit's wire resistance and capacitance per layer, a
``sg13g2_buf_4`` driving the line and 10 fF at its end. The results come from an
OpenROAD run of a buffer chain placed along the line (estimate_parasitics
-placement, ``make wire-delays``):

==============================  =====================  ==========  ==========
Line                            Layer, buffers         Delay       Allowance
==============================  =====================  ==========  ==========
``thru_in`` to ``thru_out``,    Metal3, two buf_4      0.91 ns     1.5 ns
1,700 um west to east           Metal3, two buf_8      0.63 ns
``up_*`` to ``dn_*``,           Metal2, two buf_4      0.57 ns     1.0 ns
840 um north to south
Block pin to partition pin,     Metal3, one buf_4      0.17 ns     0.3 ns
100 um at the top
==============================  =====================  ==========  ==========

The allowances are 65 to 75% above the buf_4 estimates. That margin is for detours
around the SRAM strips, for vias and coupling, and for 288 bits routed side by side.
The 20 um channel between two partitions is given 0.1 ns. A cascade register at
the top, or inside a partition, must get its data to its pin within 2.5 ns of the
clock (launch allowance). That covers clock-to-output, an output buffer and up to
about 400 um of strip wiring.

Timestamps and recovered timing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The worst timestamp path ends in an east partition. The data arrive at the block
pin 3.5 ns after the clock (block budget). They take 0.3 ns to reach the west
partner's ``thru_in``, 1.5 ns through its feedthrough and 0.1 ns across the
channel. The ``ts_*`` input budget is therefore 3.5 + 0.3 + 1.5 + 0.1 = 5.4 ns, and
the partition keeps 8.395 - 5.4 = 2.995 ns for its input buffer, the wire to the
port register and that register's setup.

The worst recovered-timing path starts in a west partition. Its ``rec_*`` go
across the channel (0.1 ns), through the east partner's feedthrough (1.5 ns) and to
the block pin (0.3 ns), where the block budget asks for 4.0 ns to remain. The
``rec_*`` output budget is therefore 4.0 + 0.3 + 1.5 + 0.1 = 5.9 ns, so the output
register must drive its pin within 2.495 ns of the clock.

The feedthrough itself is bounded by the budgets on both of its ends. ``thru_in``
gets the true arrival at a west partition, 3.5 + 0.3 = 3.8 ns. ``thru_out`` gets the
rest of the cycle less the 1.5 ns allowance, 8.395 - 3.8 - 1.5 = 3.095 ns. The
same pair serves an east partition, whose feedthrough carries recovered timing. In
that case the real arrival and requirement at the ends differ, but the top checks
these paths against the partition's timing views, and the 1.5 ns used above is
what the pair guarantees.

Cascade
~~~~~~~

A register-to-register path between the top and a partition, or between a north
and a south partition, is split at the pin. The launching side gets 2.5 ns (the
launch allowance). For a south partition the channel adds 0.1 ns, so a registered
cascade input is budgeted at 2.6 ns. A registered cascade output is budgeted at
5.9 ns, so the partition launches within 2.495 ns and leaves the receiver
5.9 ns. Between two partitions that gives 2.495 + 0.1 + 5.795 = 8.39 ns, within
the cycle.

Three groups pass through a north partition without a register, so their inputs
must cover the feedthrough as well:

- ``up_win_*`` reach a south partition through the north one's ``dn_win_*``. Its
  input budget is 2.5 + 1.0 + 0.1 = 3.6 ns (top launch, feedthrough, channel).
  ``dn_win_*`` get 8.395 - 3.6 - 1.0 = 3.795 ns, which bounds the feedthrough
  to 1.0 ns.
- ``dn_lane_phase`` comes from a south partition's registered ``up_lane_phase``
  bits 43:0 (2.6 ns like any cascade input) and leaves as bits 87:44. Those
  bits get 8.395 - 2.6 - 1.0 = 4.795 ns, and bits 43:0, the partition's own,
  get the cascade output budget of 5.9 ns.
- The scan chains take ``up_scan_in`` as ``up_win_*`` and ``dn_scan_out`` as
  ``dn_win_*``. Each chain ends on a lockup latch that is open while the clock is
  low, and its last bit leaves half a cycle after the edge. The chain ends
  therefore get the budgets that a half-cycle launch from the end latch meets:
  ``dn_scan_in`` 5.5 ns, ``up_scan_out[3:0]`` (own chains) 2.0 ns and
  ``up_scan_out[7:4]`` (passed on) 1.0 ns.

The top's part of every cascade path is then its 2.5 ns launch allowance
toward a partition, or the receiving time that the partition's output budget
leaves it (5.9 ns, 4.795 ns for the passed-on lane phases, and 2.0 or 1.0 ns for
the scan chain ends). ``up_position`` is a strap and takes the cascade input
budget.

Budgets
~~~~~~~

Every delay is in ns from the mean clock arrival, with a minimum of 0.0 ns. The
same values are used in scan shift, where the clock is 50 ns.

=====================================================  ======  ======  ===========================================
Ports                                                  Dir     Budget  Derivation
=====================================================  ======  ======  ===========================================
``ts_edge_mask``, ``ts_fine_time``                     in      5.4     3.5 block + 0.3 top + 1.5 feedthrough + 0.1 channel
``thru_in``                                            in      3.8     3.5 block + 0.3 top
``thru_out``                                           out     3.095   8.395 - 3.8 - 1.5 feedthrough
``rec_*``                                              out     5.9     4.0 block + 0.3 top + 1.5 feedthrough + 0.1 channel
``up_win_*``, ``up_scan_in``                           in      3.6     2.5 launch + 1.0 feedthrough + 0.1 channel
``dn_win_*``, ``dn_scan_out``                          out     3.795   8.395 - 3.6 - 1.0 feedthrough
``up_position``, ``up_reg_in_*``, ``up_rd_req``,       in      2.6     2.5 launch + 0.1 channel
``up_rd_south``, ``up_rd_half``, ``up_rd_slot``,
``dn_reg_in_*``, ``dn_rd_rvalid``, ``dn_rd_rdata``,
``dn_lane_phase``
``up_reg_out_*``, ``up_rd_rvalid``, ``up_rd_rdata``,   out     5.9     8.395 - 2.495 launch
``dn_reg_out_*``, ``dn_rd_req``, ``dn_rd_half``,
``dn_rd_slot``, ``up_lane_phase[43:0]``
``up_lane_phase[87:44]``                               out     4.795   8.395 - 2.6 - 1.0 feedthrough
``dn_scan_in``                                         in      5.5     half-cycle launch from the end latch
``up_scan_out[3:0]``                                   out     2.0     half-cycle launch from the end latch
``up_scan_out[7:4]``                                   out     1.0     half-cycle launch from the end latch
``rst_n``                                              in      5.5     8.0 block - 2.5 top, ``set_max_delay``
=====================================================  ======  ======  ===========================================

Every port has a ``sg13g2_buf_4`` driver and a 10 fF load, as at the block.
``scan_en`` and ``test_mode`` are held by case analysis in each mode.
