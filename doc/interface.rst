Skathi-BCR interface
====================

This document defines everything that can be seen at the ports of ``skathi_bcr``
and of the partition ``bcr_quad``, and in the registers reached over the
register ring. The reference model and the testbench are written from it, so
every number that they need is given here once.

Conventions
-----------

Cycle ``c`` is the period between rising edges ``c`` and ``c+1`` of ``clk``.
A value "at the pins in cycle c" is stable in that cycle and is sampled at edge
``c+1``. All registers named here change only at rising edges of their clock.
Bit vectors are little-endian, and a field ``[h:l]`` of a port or register
holds an unsigned number unless it is called signed (two's complement).

``wrapN(x)`` is ``x`` reduced modulo ``2**N`` and read as a signed N-bit
number. ``satU(x, lo, hi)`` clamps ``x`` to ``lo..hi``.

Time unit and number formats
----------------------------

The device data rate is 920 MT/s, so one unit interval (UI) is 1.087 ns and a
core cycle of 8.695 ns holds eight UI, one per slot. Times inside a word are
counted in units ``u`` of UI/256 (about 4.25 ps), so a word spans 2048 u.

===================  =====  =============================================
Quantity             Bits   Format
===================  =====  =============================================
edge time ``t_k``    11     ``256*k + fine_k`` for slot ``k`` (0 to 7)
NCO phase ``phi``    18     unsigned, 11 integer and 7 fraction bits, modulo 2048 u
period ``P``         16     unsigned, 9 integer and 7 fraction bits, in u per UI
edge error ``e_k``   11     signed, in u
loop sum ``S``       14     signed, in u
===================  =====  =============================================

The reset value of ``P`` is 256.0 u (``16'h8000``), and of ``phi`` zero.

Lanes and partitions
--------------------

The block has 16 lanes. Block lane ``n`` lives in partition row ``n/8``
(0 north, 1 south) and column ``n%2`` (0 west, 1 east), as local lane
``(n%8)/2`` of that partition.

=========  ========  ==============  ===========
Instance   Position  Block lanes     Chain node
=========  ========  ==============  ===========
u_quad_nw  0         0, 2, 4, 6      1
u_quad_ne  1         1, 3, 5, 7      2
u_quad_sw  2         8, 10, 12, 14   3
u_quad_se  3         9, 11, 13, 15   4
=========  ========  ==============  ===========

The position is ``{row, column}`` and reaches each partition on its strap input
``up_position``. The top itself is chain node 0.

Block ports
-----------

All ports except ``ring_*`` belong to ``core_clk`` on ``clk``.

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 62

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk``
     - in
     - 1
     - core clock, 115 MHz (8.695 ns)
   * - ``rst_n``
     - in
     - 1
     - core reset, active low, asserted asynchronously
   * - ``ring_clk``
     - in
     - 1
     - register ring clock, 25 MHz (40 ns), asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     - 1
     - ring reset, active low, asserted asynchronously
   * - ``ts_edge_mask``
     - in
     - 128
     - bit ``8n+k``: lane ``n`` has an edge in slot ``k``
   * - ``ts_fine_time``
     - in
     - 1024
     - bits ``64n+8k+7 : 64n+8k``: fine time of lane ``n``, slot ``k``
   * - ``rec_phase``
     - out
     - 176
     - bits ``11n+10 : 11n``: recovered phase of lane ``n``, integer u
   * - ``rec_period``
     - out
     - 192
     - bits ``12n+11 : 12n``: period of lane ``n``, ``P[15:4]`` (9.3 format)
   * - ``rec_edge_mask``
     - out
     - 128
     - bits ``8n+7 : 8n``: the edge mask of the word that ``rec_phase`` describes
   * - ``rec_lock``
     - out
     - 32
     - bit ``2n``: the word was inside a burst window; bit ``2n+1``: lane ``n`` locked
   * - ``seq_valid``
     - in
     - 1
     - a read command is on ``seq_*`` in this cycle
   * - ``seq_slot``
     - in
     - 10
     - burst slot of the command (0 to 1023)
   * - ``seq_length``
     - in
     - 4
     - burst length in words, minus one (1 to 16 words)
   * - ``seq_first``
     - in
     - 1
     - first loop of a pattern: the log record of the slot starts again from zero
   * - ``log_data``
     - out
     - 64
     - log readout beat
   * - ``log_valid``
     - out
     - 1
     - ``log_data`` holds a beat
   * - ``log_ready``
     - in
     - 1
     - the beat is taken at the edge where ``log_valid`` and ``log_ready`` are both high
   * - ``ring_in``
     - in
     - 1
     - register ring, serial in, sampled at ``ring_clk`` rising edges
   * - ``ring_out``
     - out
     - 1
     - register ring, serial out, driven from a ``ring_clk`` register
   * - ``scan_en``
     - in
     - 1
     - scan shift enable
   * - ``test_mode``
     - in
     - 1
     - test mode: reset synchronizers bypassed, clock gates open. For scan test only. With it
       high every gated register loads at every edge, so the block does not work functionally.
   * - ``scan_in``
     - in
     - 20
     - scan chain inputs
   * - ``scan_out``
     - out
     - 20
     - scan chain outputs (low in the RTL; the chains are stitched after synthesis)

Scan chains 0 to 3 are those of ``u_quad_nw``, 4 to 7 of ``u_quad_sw``,
8 to 11 of ``u_quad_ne``, 12 to 15 of ``u_quad_se``, 16 to 18 hold the top's
``core_clk`` registers and 19 its ``ring_clk`` registers. In the RTL every
``scan_out`` bit is low, and the south partitions' chains are wired through
their north neighbours as the partition ports below show.

In shift (``scan_en`` and ``test_mode`` high, both clocks at 50 ns) every chain
ends on a lockup latch that is open while its clock is low. A bit therefore
reaches ``scan_out`` half a cycle after the rising edge that shifts it, and the
tester samples ``scan_out`` before the next rising edge. Latches do not add a
shift cycle: a chain of N flip-flops shows the bit at ``scan_in`` on ``scan_out``
after N rising edges. Chain lengths are written by the flow to
``build/LEVEL/scan_chains.txt``. The partition's chains are 1,110 or 1,111
flip-flops long (run R2 in runs/), the top's chains 16 to 18 are 799 long and its
chain 19 is 72 (run T3).

Latencies
---------

For a word at the ``ts_*`` pins in cycle 0:

=============================================  =========================
Path                                           Latency
=============================================  =========================
timestamp to ``rec_*`` (recovered phase out)   6 cycles, fixed: ``rec_*`` change at edge 6
timestamp to the NCO update that uses it       5 cycles: NCO registers at edge 5
burst end ``E`` to log write-back              6 cycles: the SRAM write is at edge ``E+6``
read command to first burst word               ``read_latency`` cycles (register ``WINDOW_CTRL``)
=============================================  =========================

Resets
------

``rst_n`` and ``ring_rst_n`` are asserted asynchronously, also while their clock is
stopped, and every register of the domain is reset at once. Each is released through
one two-flop synchronizer at the top, ``u_core_reset`` on ``clk`` and ``u_ring_reset`` on
``ring_clk``.

The core domain's release is stated from edge ``F``, the rising ``clk`` edge at which
the first stage of ``u_core_reset`` takes the 1. ``F`` is the first or the second edge
after ``rst_n`` rises, depending on how close to an edge the rise comes, and the
design cannot fix which. The partitions' own synchronizers take the top's synchronized
reset, so every part leaves reset at a fixed offset from ``F``:

=========================================================  ===============  =================
Part                                                       Leaves reset at  First input cycle
=========================================================  ===============  =================
top (windows, skew, readout, ring core half, node 0)       edge ``F+1``     ``F+1``
each partition (lanes, log, its node)                      edge ``F+3``     ``F+3``
=========================================================  ===============  =================

A part that leaves reset at edge ``F+k`` first changes its registers at edge
``F+k+1``, so it first samples its inputs in cycle ``F+k``. A read command at the
``seq_*`` pins in cycle ``F+1`` is therefore taken, and the first timestamp word that a
lane takes is the one at the ``ts_*`` pins in cycle ``F+3``. The words in cycles
``F+1`` and ``F+2`` are never in a window, because the earliest burst starts in cycle
``F+7`` (``L`` is at least 6).

The top acts on no partition in the two cycles in which it runs alone. The first
announcement on the window bus comes in cycle ``F+4`` or later. Log updates follow
windows, and a readout, like every register access, starts over the register ring,
whose ring half accepts no frame until it has seen the core-reset flag clear, at
least two ``ring_clk`` edges after edge ``F+2``. The skew unit reads the lanes' phases
only in windows. With ``test_mode`` high both synchronizer levels are bypassed, and
the whole core domain follows ``rst_n``.

Burst windows
-------------

A read command at the ``seq_*`` pins in cycle ``c`` asks for a burst whose first
word is at the ``ts_*`` pins in cycle ``s = c + L``, where ``L`` is
``read_latency`` when the command is taken. The burst has ``len = seq_length+1``
words and ends in cycle ``E = s + len - 1``.

A command is taken when ``seq_valid`` is high, the window generator is enabled,
the core domain is out of reset, and the burst starts at least two cycles after
the start of the last taken burst and after its end (``s >= s_prev + 2`` and
``s > E_prev``). Any other command is dropped and sets ``WINDOW_STATUS[0]`` at
edge ``c+2``. ``L`` can be 6 to 31, so at most 16 commands are in flight.

Each taken burst is announced on the window bus in cycle ``s-3``, and its words
are marked in cycles ``s`` to ``E``. A word is "in a window" when it is marked.

Lane operation
--------------

Every lane runs the same pipeline on its own edge mask ``m`` and fine times.
Word ``w`` is at the pins in cycle ``w``. Edges below count from that cycle.

Phase base
~~~~~~~~~~

Word ``w`` is predicted in cycle ``w+1`` from a phase base ``b_w`` and the period
``P`` as it stands in that cycle. Without a relock nearby, ``b_w`` is the NCO
phase register ``phi`` in cycle ``w+1``. After a relock at word ``p`` (below),
the words ``p+1``, ``p+2`` and ``p+3`` are predicted from the relock bypass
instead:

- ``b_{p+1} = phi_R + 8*P`` (modulo ``2**18``), ``P`` as in cycle ``p+2``;
- ``b_{p+j} = b_{p+j-1} + 8*P`` for ``j`` = 2, 3, with ``P`` as in cycle ``p+j+1``.

A later relock restarts the bypass, so the newest relock always decides.

Edge errors
~~~~~~~~~~~

For each slot ``k``, the prediction is ``pred_k = (b_w + k*P)[17:7]`` and the error is
``e_k = wrap11(t_k - pred_k)``. Errors of slots without an edge are not used.

Preamble and relock
~~~~~~~~~~~~~~~~~~~

The history ``H = {m_w, m_{w-1}}`` (16 bits, the current word in ``[15:8]``)
matches when ``((H ^ PREAMBLE.value) & PREAMBLE.care) == 0``. Word ``w`` is a
relock word when it is the first word of a window, ``H`` matches and
``m_w != 0``. Its first edge is slot ``f``, the lowest set bit of ``m_w``, and
the relock phase is ``phi_R = (128*t_f - f*P) mod 2**18``, with ``P`` as in
cycle ``w+1``. For a relock word every error is corrected to the new phase:

- ``delta = wrap11(b_w[17:7] - phi_R[17:7])``;
- ``e'_k = wrap11(e_k + delta)``.

For every other word ``e'_k = e_k``. The correction makes the first edge's error
zero and lets the statistics use the preamble word too.

Loop filter and NCO
~~~~~~~~~~~~~~~~~~~

The loop sum of a word is ``S = sum of e'_k`` over slots ``k < LOOP_TAPS`` that
have an edge (14 bits signed). With ``kp = LOOP.kp_shift`` and
``ki = LOOP.ki_shift``:

- ``prop = (128*S) >>> kp`` and ``integ = (128*S) >>> ki`` (arithmetic shifts);
- ``P_new = satU(P + integ, 16'h4000, 16'hBFFF)``.

At edge ``w+5`` the NCO registers take word ``w``:

========================  ===========================================  ==========
Word ``w``                ``phi`` at edge ``w+5``                      ``P``
========================  ===========================================  ==========
relock word               ``(phi_R + 32*P_new) mod 2**18``             ``P_new``
other word in a window    ``(phi + 8*P_new + prop) mod 2**18``         ``P_new``
outside every window      unchanged                                    unchanged
========================  ===========================================  ==========

Here ``phi`` and ``P`` on the right are the values in cycle ``w+4``. Note that
``phi`` at edge ``w+5`` is the base for word ``w+4``, so the loop delay is four
words. The loop sums of the three words before a relock still update ``P``
and ``phi``; the relock then replaces ``phi``. A run of two-word bursts therefore
keeps correcting the frequency.

The lock flag ``locked`` changes at the same edge: it becomes ``|S| <= LOOP.lock_tol``
for a word in a window (relock words included), and holds otherwise.

Recovered timing
~~~~~~~~~~~~~~~~

At edge ``w+6`` the lane's output register takes, from the NCO registers as they
are in cycle ``w+5``:

- ``rec_phase = (phi - 32*P)[17:7]``, which removes the four-word extrapolation,
  so a relock word shows ``phi_R`` exactly;
- ``rec_period = P[15:4]``;
- ``rec_edge_mask = m_w``;
- ``rec_lock = {locked, word w was in a window}``.

After a core reset all lane outputs are zero until edge ``F+9``, edge 6 after the
first word that the lanes take (see "Resets").

Burst statistics
~~~~~~~~~~~~~~~~

Each lane keeps, for the burst in progress, figures over every edge of every word
in the window, the relock word included. Edge ``j`` of the burst (counting from 0)
has the absolute time ``T_j = 2048*i + t_k``, where ``i`` is the word's index in
the burst (0 to 15) and ``k`` its slot.

=============  ======  ================================================
Figure         Bits    Value at the end of the burst
=============  ======  ================================================
count          8       number of edges ``N``
offset         18 s    sum of ``e'_k`` over all edges
first          15      ``T_0`` (zero when ``N`` = 0)
last           15      ``T_{N-1}`` (zero when ``N`` = 0)
high           18 s    ``A + (last edge rises ? T_{N-1} : 0) - (first edge falls ? T_0 : 0)``
=============  ======  ================================================

Edge ``j`` rises when ``j`` is even and ``LOOP.first_edge_falls`` is 0, or ``j`` is odd and
it is 1. ``A`` is the sum of ``T_j`` over falling edges minus the sum over rising edges.
The high figure is then the total time that the strobe was high between edges of the burst.
The duty cycle is ``high / (last - first)`` and the period ``(last - first)/(count - 1)``.

Operating range
~~~~~~~~~~~~~~~

The edge errors are taken over the whole word, so a lane tracks only while every edge
stays in the slot that it had at the last relock word. The offset ``d`` is that of
the strobe against the reset period, so the UI is ``256*(1+d)`` u and the edges move by
``2048*d`` u per word against the slots. The table below is a condition of use.

==========================================  ================================================
Condition                                   Limit
==========================================  ================================================
``LOOP`` settings                           ``kp`` 6, ``ki`` 12, ``lock_tol`` 64 (the reset values)
edges                                       one in every slot of every word from the relock
                                            word on
frequency offset ``d``                      at most 16/32768 (488 ppm) either way, a UI of
                                            255.875 u to 256.125 u
fine time of every edge, relock to relock   16 u to 239 u
words between relocks, a relock on every    16 (the longest burst), with every edge at
burst                                       32 u to 223 u at the relock word
words between relocks, no relock after the  112 at an offset of 16/32768 with the first edge
first (windows back to back)                at 128 u at the relock word
==========================================  ================================================

For edges without jitter inside this range, from the word after the relock word
on, ``locked`` stays set and ``rec_phase`` is within 4 u of the time of the word's
edge in slot 0. That time counts from the start of the word and is truncated to whole u.
Jitter adds to ``|S|`` directly and can clear ``locked`` for single words.

Beyond the range, an edge that has left its slot has an error about 256 u off. ``|S|``
then exceeds ``lock_tol``, and ``locked`` falls with the first word that carries
such an edge, so ``rec_lock[1]`` is 0 at edge ``w+6`` together with that word's
other ``rec_*``. For example, a lane with no further relock at an offset of 16/32768,
its first edge at 128 u at the relock word, clears ``locked`` for word 128 after the
relock word. From that word until the next relock word, ``rec_phase``, ``rec_period``
and the burst statistics are not defined. ``locked`` still follows ``|S|`` word by word.

Read-modify-write log
---------------------

Each partition keeps a log of 1,024 records of 128 bits, one per burst slot.
Local lane ``l`` owns bits ``32l+31 : 32l`` of a record:

===========  =====================================================
Bits         Field
===========  =====================================================
``[11:0]``   edge count, summed over loops, modulo 4096
``[31:12]``  offset, summed over loops, 20 bits signed, wrapping
===========  =====================================================

The other figures are read from the snapshot registers.

Update
~~~~~~

For a burst that ends in cycle ``E``, the new record is
``old + {the four lanes' count and offset}`` field by field, and is written at edge ``E+6``.
``old`` is zero when the burst's command had ``seq_first`` set. Otherwise it is the record
of the slot as it stands after every write at an edge up to ``E+5``, that is, every earlier
burst of the same slot is included, also one that ended in cycle ``E-1``.

Memories and banks
~~~~~~~~~~~~~~~~~~

The log lives in four 512x64 SRAMs: ``log_lo_even``, ``log_lo_odd`` (record bits 63:0) and
``log_hi_even``, ``log_hi_odd`` (bits 127:64). Slot ``x`` is in bank ``x[0]`` at word
``x[9:1]``. A write or a prefetch uses both SRAMs of its bank, and a readout read one SRAM.
At each edge each SRAM does at most one operation, chosen in this order:

1. the write of the burst that ended in cycle ``t-6``, if its slot is in this bank;
2. the prefetch of the oldest announced burst of this bank whose old record is not read yet,
   if its command had ``seq_first`` clear and ``t >= s``;
3. the pending readout read, if it targets this SRAM and arrived early enough (below).

A prefetch that happens at edge ``r`` misses no write, because every write to the slot at an
edge in ``r+1 .. E+5`` is forwarded to the adder. Every prefetch finds its edge by ``E+2``
(Skathi-BCR plan, "Every prefetch finds a free edge"). A prefetch that would still be pending at ``E+3`` is an error of the
design and is caught by an assertion.

Readout against an update
~~~~~~~~~~~~~~~~~~~~~~~~~

A readout read at edge ``t`` returns the record as written by every write at an edge before
``t``. A readout never shares an edge with a write of its SRAM, so a readout that waits while an
update writes its slot returns the updated record. Readout reads wait while bursts run at the
minimum spacing on one bank, and always go ahead at the first edge left free.

Log readout port
----------------

``bcr_readout`` reads ``READOUT_COUNT`` records of the partition ``READOUT_CTRL.partition``,
from slot ``READOUT_CTRL.start`` upwards (modulo 1024). A run takes ``READOUT_CTRL`` and
``READOUT_COUNT`` as they stand when ``READOUT_GO`` takes effect. Each record leaves as two
beats on ``log_data``: bits 63:0 first, then bits 127:64. The beats of one run leave in slot order.
``log_valid`` stays high until the beat is taken, and ``log_data`` does not change meanwhile.

The readout has a four-beat buffer and keeps at most one read in flight. Its request register
loads a read at an edge when a run is busy, reads remain, no read is in flight, and the buffer
held at most three beats in the cycle before. The first read of a run can load at the edge after
the write of ``READOUT_GO`` takes effect. A read is in flight from the edge that loads it until
the edge at which its beat enters the buffer, so the next read loads one edge later at the
earliest.

A read at a partition's ``up_rd_req`` pins in cycle ``q`` is served at the first edge ``t >= q+2``
that the SRAM order above leaves free. The north partition passes a request for its south
neighbour on one cycle later. The data reach the top's buffer at edge ``t+3`` from a north
partition and ``t+4`` from a south one, and ``log_valid`` can rise in that cycle. A run is busy
until the beat of its last read has entered the buffer.

Writing ``READOUT_GO`` while a run is busy does nothing. A core reset ends a run and empties
the buffer.

Register ring
-------------

The block is one node of the chip's register ring. The ring is serial, one bit per
``ring_clk`` rising edge, and idles at 0. A frame is a start bit (1) followed by 52 bits:

=========  =====  ============================================================
Bits       Width  Field
=========  =====  ============================================================
0 - 5      6      ``hop``: number of nodes to pass before the target
6 - 7      2      ``op``: 0 none, 1 read, 2 write, 3 none
8 - 18     11     ``addr``: chain node in ``[10:8]``, register index in ``[7:0]``
19 - 50    32     ``data``: write data, or read data on the way back
51         1      ``ack``: set by the node that carried out the access
=========  =====  ============================================================

The node samples ``ring_in`` at every ``ring_clk`` edge. While idle, the first 1 sampled (edge
``r0``) is a start bit, and the next 52 samples (edges ``r1`` to ``r52``) are the frame bits in
the order above. From ``r1`` until its own start bit is sent again, the node ignores
``ring_in``: the ring master keeps one frame in flight.

The node carries out the frame when ``hop`` is 0 and ``op`` is read or write. It passes every
frame on with ``hop - 1`` (modulo 64).

- A frame that the node does not carry out leaves at once: ``ring_out`` is 1 from edge ``r53``,
  and the 52 bits follow at edges ``r54`` to ``r105``. ``ring_out`` is 0 again from edge ``r106``,
  and the node samples a new start bit from edge ``r106`` on.
- A frame that the node would carry out leaves as above with ``ack`` = 0 while the core domain
  is in reset. A frame with ``op`` 0 or 3 passes with its ``ack``, also during a core reset.
- Otherwise the node raises its request to the core domain at the first edge from ``r53`` on
  at which the synchronized acknowledge is low. The access runs on the internal register chain.
  The acknowledge comes back through a two-flop synchronizer; let ``a`` be the ``ring_clk`` edge
  at which the synchronizer's second flop takes 1. At edge ``a+1`` the request falls and
  ``ring_out`` rises, followed at edges ``a+2`` to ``a+53`` by the frame with ``ack`` = 1 and,
  for a read, the register's value in ``data``. ``ring_out`` is 0 again from edge ``a+54``, and
  the node samples a new start bit from then on.
- If the synchronized core-reset flag (below) is high in a cycle in which the node waits with its
  request raised, the request falls at the next edge and the frame leaves from that edge on, with
  ``ack`` = 0, in the same way.

A frame whose ``addr`` names a node that does not exist comes back with ``ack`` = 1 and, for a
read, ``data`` = 0. Unused register indices read 0 and ignore writes.

Crossing and resets
~~~~~~~~~~~~~~~~~~~

The request and acknowledge cross by a four-phase handshake with held data, each through a
two-flop synchronizer. Each reset is asserted asynchronously and released through a two-flop
synchronizer of its own domain. The core domain's top leaves reset at edge ``F+1`` (see
"Resets"), and a transfer in the next cycle is taken. The ring domain leaves reset at the
second ``ring_clk`` edge after ``ring_rst_n`` rises.

Each domain also learns of the other's reset. The assertion of the other reset sets a flag
asynchronously, and the flag is then synchronized and used as a synchronous clear:

============================  ====================================================================
Event                         Outcome
============================  ====================================================================
core reset during an access   The ring half drops its request and sends the frame on with ``ack`` = 0.
                              A write may have landed before the reset; it has then been reset with
                              the rest of the core domain. If the ring half has seen the acknowledge
                              before the flag, the frame leaves with ``ack`` = 1 and, for a read,
                              the value read.
ring reset during an access   The ring half forgets the frame. The core half lets its chain frame
                              finish (a write lands), discards the result, and takes no new request
                              until it has seen the request low.
access right after a reset    Taken normally; no acknowledge from before the reset completes it,
                              because the ring half raises a request only while the synchronized
                              acknowledge is low.
============================  ====================================================================

The flag of the other domain's reset is a flip-flop that the other domain's internal reset (after
its synchronizer) sets asynchronously and that clocks in 0 at every edge of its own clock, followed
by a two-flop synchronizer. The flag therefore covers the whole time the other domain is in reset. Each domain
uses the synchronizer's output as a synchronous clear. Its own reset sets both synchronizer flops,
so after its own reset each domain treats the other as in reset until the flag has been seen clear.

The core half of the handshake works as follows, with ``req_s`` the request after two ``clk``
flops:

- In a cycle in which it is idle, sees ``req_s`` high and is not waiting for the request to fall,
  it sends the chain frame: byte 0 is on its chain output in the next cycle, bytes 1 to 5 in the
  five cycles after. For a read the data bytes are zero.
- The frame returns to its chain input 32 cycles after it left (byte 0 on the output in cycle
  ``c``, on the input in cycle ``c+32``). The edge that takes byte 5 raises the acknowledge and
  holds the read data.
- In a cycle in which the acknowledge is high and ``req_s`` is low, the acknowledge falls at the
  next edge, and the core half is idle again.
- A core reset, or a synchronized ring-reset flag, makes the core half wait until it sees
  ``req_s`` low before it takes a request. A ring-reset flag that arrives while a frame is on the
  chain lets the frame return and drops it, with no acknowledge.

Internal register chain
~~~~~~~~~~~~~~~~~~~~~~~

The core half sends each access as a six-byte frame, one byte per cycle with ``valid`` high, along
a chain through every node. Byte 0 is ``{write, done, 3'b000, node[2:0]}``, byte 1 the register
index, and bytes 2 to 5 the data, least significant byte first. A node delays the chain by six
cycles: a byte on its input in cycle ``c`` is on its output in cycle ``c+6``. In the cycle in
which the last byte of a frame for the node is on its input, the node decodes the frame; at the
next edge a write takes effect, a read samples the register, and the frame goes on with ``done``
set and the read value in its data bytes.

Every chain byte travels with ``valid`` high, and the chain idles with ``valid`` low. The chain
runs from the core half through node 0 (top), node 1 (``u_quad_nw``), node 3
(``u_quad_sw``), back up through a register in ``u_quad_nw``, through node 2 (``u_quad_ne``) and
node 4 (``u_quad_se``), back up through a register in ``u_quad_ne``, and into the core half.

Registers
---------

Every register is 32 bits. Fields not listed read 0. "W1" marks a bit that acts when written
with 1 and reads as stated.

Top, node 0
~~~~~~~~~~~

=======  ==================  =============================================================  =============
Index    Name                Fields                                                          Reset
=======  ==================  =============================================================  =============
0x00     ``ID``              ``[31:0]`` 0x42435201                                           constant
0x01     ``WINDOW_CTRL``     ``[4:0]`` read_latency (values below 6 read and act as 6),      latency 8,
                             ``[8]`` enable                                                  enable 1
0x02     ``WINDOW_STATUS``   ``[0]`` a command was dropped (W1 clears)                       0
0x03     ``SKEW_CTRL``       ``[3:0]`` reference lane                                        0
0x04     ``SKEW_SNAP``       ``[9:0]`` slot, ``[16]`` armed (W1 arms and clears valid),      0
                             ``[17]`` valid
0x05     ``READOUT_CTRL``    ``[1:0]`` partition (0 NW, 1 NE, 2 SW, 3 SE),                   0
                             ``[25:16]`` start slot
0x06     ``READOUT_COUNT``   ``[10:0]`` records, 1 to 1024 (0 means 1024)                    1
0x07     ``READOUT_GO``      ``[0]`` W1 starts a run; reads 1 while busy                     0
0x10+3n  ``SKEW_MIN[n]``     lane ``n``'s smallest skew, 11 bits signed, sign-extended       0
0x11+3n  ``SKEW_MAX[n]``     largest skew, sign-extended                                     0
0x12+3n  ``SKEW_SUM[n]``     sum of skews, 15 bits signed, sign-extended                     0
=======  ==================  =============================================================  =============

Partition, nodes 1 to 4
~~~~~~~~~~~~~~~~~~~~~~~

=========  ==================  =============================================================  =============
Index      Name                Fields                                                         Reset
=========  ==================  =============================================================  =============
0x00       ``ID``              ``[31:8]`` 0x424351, ``[1:0]`` position                        constant
0x01       ``PREAMBLE``        ``[15:0]`` value, ``[31:16]`` care                             0x00FF0000
0x02       ``LOOP``            ``[3:0]`` kp_shift, ``[7:4]`` ki_shift, ``[17:8]`` lock_tol,   kp 6, ki 12,
                               ``[20]`` first_edge_falls                                      tol 64, 0
0x03       ``STATUS``          ``[3:0]`` locked, one bit per local lane                       0
0x04       ``SNAP``            ``[9:0]`` slot, ``[16]`` armed (W1 arms and clears valid),     0
                               ``[17]`` valid
0x10+5l    ``SNAP_COUNT[l]``   local lane ``l``: count                                        0
0x11+5l    ``SNAP_OFFSET[l]``  offset, sign-extended                                          0
0x12+5l    ``SNAP_FIRST[l]``   first                                                          0
0x13+5l    ``SNAP_LAST[l]``    last                                                           0
0x14+5l    ``SNAP_HIGH[l]``    high, sign-extended                                            0
=========  ==================  =============================================================  =============

Snapshots
~~~~~~~~~

A burst's figures last only until the next burst, two cycles later, and a ring access takes
microseconds, so each partition and the top hold a snapshot. Software writes the slot and arms
it. The next burst of that slot to end, at ``E``, loads the snapshot at edge ``E+5``, sets valid
and clears armed. The slot is compared at the load edge. The snapshot then holds until software
arms it again. A burst that has already ended is still taken if the snapshot is armed at an edge
before its load edge.

In the partition the snapshot holds the burst statistics of its four lanes. In the top, for every
word in a window, ``bcr_skew`` takes ``d_n = wrap11(rec_phase_n - rec_phase_ref)`` for each lane
``n`` (the reference lane's own is 0) and keeps the minimum, maximum and sum over the burst. The
differences are registered before they are compared and summed, because the partitions' phases
reach the top too late in the cycle for the whole update. The top's snapshot loads at edge
``E+9``, one edge after the burst's last difference has been added. The slot is compared at the
load edge.

Partition ports
---------------

``bcr_quad`` runs on ``clk`` alone. Its ports, by edge:

.. list-table::
   :header-rows: 1
   :widths: 8 26 8 8 50

   * - Edge
     - Port
     - Dir
     - Width
     - Function
   * - west
     - ``ts_edge_mask``
     - in
     - 32
     - own lanes; bits ``8l+7 : 8l`` for local lane ``l``
   * - west
     - ``ts_fine_time``
     - in
     - 256
     - own lanes; bits ``64l+8k+7 : 64l+8k``
   * - west
     - ``thru_in``
     - in
     - 288
     - feedthrough to ``thru_out``, no register
   * - east
     - ``rec_phase``, ``rec_period``, ``rec_edge_mask``, ``rec_lock``
     - out
     - 44, 48, 32, 8
     - own lanes, as the block ports
   * - east
     - ``thru_out``
     - out
     - 288
     - equal to ``thru_in``
   * - north
     - ``clk``, ``rst_n``, ``scan_en``, ``test_mode``
     - in
     - 1 each
     - as the block ports
   * - north
     - ``up_position``
     - in
     - 2
     - strap: ``{row, column}``
   * - north
     - ``up_win_ann``, ``up_win_slot``, ``up_win_first``
     - in
     - 1, 10, 1
     - burst announcement, in cycle ``s-3``
   * - north
     - ``up_win_active``, ``up_win_start``, ``up_win_end``
     - in
     - 1 each
     - word in a window, first word, last word; in the word's own cycle
   * - north
     - ``up_reg_in_valid``, ``up_reg_in_data``
     - in
     - 1, 8
     - register chain from the top
   * - north
     - ``up_reg_out_valid``, ``up_reg_out_data``
     - out
     - 1, 8
     - register chain back to the top
   * - north
     - ``up_rd_req``, ``up_rd_south``, ``up_rd_half``, ``up_rd_slot``
     - in
     - 1, 1, 1, 10
     - one-cycle log read request: partition row, record half, slot
   * - north
     - ``up_rd_rvalid``, ``up_rd_rdata``
     - out
     - 1, 64
     - one-cycle log read response
   * - north
     - ``up_lane_phase``
     - out
     - 88
     - ``[43:0]`` own lanes' ``rec_phase``, ``[87:44]`` equal to ``dn_lane_phase``
   * - north
     - ``up_scan_in``, ``up_scan_out``
     - in, out
     - 8, 8
     - ``[3:0]`` own chains, ``[7:4]`` the south neighbour's
   * - south
     - ``dn_win_*``
     - out
     - 15
     - equal to ``up_win_*``, no register
   * - south
     - ``dn_reg_out_valid``, ``dn_reg_out_data``
     - out
     - 1, 8
     - register chain to the south neighbour
   * - south
     - ``dn_reg_in_valid``, ``dn_reg_in_data``
     - in
     - 1, 8
     - register chain back from the south neighbour
   * - south
     - ``dn_rd_req``, ``dn_rd_half``, ``dn_rd_slot``
     - out
     - 1, 1, 10
     - read request passed south, one cycle after ``up_rd_req``
   * - south
     - ``dn_rd_rvalid``, ``dn_rd_rdata``
     - in
     - 1, 64
     - the south neighbour's response, registered and passed up
   * - south
     - ``dn_lane_phase``
     - in
     - 44
     - the south neighbour's ``up_lane_phase[43:0]``
   * - south
     - ``dn_scan_out``, ``dn_scan_in``
     - out, in
     - 4, 4
     - ``up_scan_in[7:4]`` passed south, the south chains' outputs passed up

In a west partition ``thru_in`` carries the east partner's timestamps: bits ``72l+7 : 72l`` are
lane ``l``'s edge mask and ``72l+71 : 72l+8`` its fine times. In an east partition it carries the
west partner's recovered timing in bits ``33l+32 : 33l``, as ``{rec_lock, rec_edge_mask,
rec_period, rec_phase}`` of lane ``l``; bits 287 to 132 are tied low.

A south partition (``up_position[1]`` = 1) answers on ``up_reg_out_*`` from its own node, and a
north partition from the register behind ``dn_reg_in_*``. A north partition serves a read request
with ``up_rd_south`` = 0 and passes the others south. Inputs on the south side of a south partition
are tied low at the top.

Corner cases
------------

==================================================  ==================================================
Case                                                Outcome
==================================================  ==================================================
``PREAMBLE``, ``LOOP`` or ``SKEW_CTRL`` written     Undefined figures for the bursts in flight.
while a burst is in flight                          Software changes them between bursts.
register write and hardware update at one edge      The write wins, except that a sticky status bit
                                                    that is set and cleared at one edge stays set.
arming a snapshot at the edge at which it loads     The figures load, and the snapshot stays armed
                                                    with valid clear.
``READOUT_GO`` written at the edge at which the     Ignored, because the run is busy in the cycle
last beat enters the buffer                         before.
``READOUT_COUNT`` above 1024                        That many records are read, wrapping over the slots.
``log_data`` while ``log_valid`` is low             Not defined, and not to be used.
a log record that was never written                 Undefined (the SRAM powers up unknown).
the log over a core reset                           Every record keeps its value. A burst whose edge
                                                    ``E+5`` comes after the assertion is not written,
                                                    and one whose edge ``E+5`` came before it is
                                                    written whole at ``E+6``.
the previous mask after a core reset                Zero, for the preamble history.
the window generator after a core reset             No previous burst limits the next command.
a frame passed on unchanged or turned away          It keeps its ``data``. A frame turned away during a
                                                    core reset leaves with ``ack`` = 0.
a write frame carried out                           It returns its own data with ``ack`` = 1.
core-reset flag and acknowledge seen together       The flag wins: the frame leaves with ``ack`` = 0.
ring-reset flag high in the core half               The acknowledge falls at the next edge, and no new
                                                    chain frame is sent.
==================================================  ==================================================
