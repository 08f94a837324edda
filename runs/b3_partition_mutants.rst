B3: sharper tests for the partition's mutant draw
=================================================

The partition's own mutant draw mutates only ``u_quad_nw`` and runs the seven bench
runs of the top's testbench. Its first run (R4) caught 23 of 30 in the general draw,
against 26 needed. The survivors sat in the log's in-flight entries, the readout's
pending half, the loop filter's clamp branch and the statistics' first-edge figure.
Every new test went into an existing run, so there are still seven:

- hazards: runs of two or three slots on one bank at the minimum spacing, on both
  banks, with one- and two-word bursts, walking the bursts over every entry of the
  log's in-flight table; and a readout of NW while both banks are busy, with low and
  high record halves that differ.
- relock: after each period clamp a second burst is logged and its record read back;
  then, after a core reset, ten snapshots on NW lanes 2 and 3 with the first edge in
  slots 1 to 7, some bursts starting with an empty word, and fine times with bit 1 set,
  each ``SNAP_FIRST`` checked against the figure the bench computes.
- a fifth edge-mask mode of the traffic generator, a fixed mask per lane.

``signoff run signoff/bcr_quad.toml --only mutants``::

    all      93.333 % (at least 85), 28 of 30 caught (2 others proved equivalent)
    control  80 % (at least 70), 16 of 20 caught (0 others proved equivalent)

=====================  ==========  ==========
Draw                   R4          B3
=====================  ==========  ==========
general, caught of 30  23          28
control, caught of 20  16          16
bench time (all runs)  about 6 s   7.6 s
=====================  ==========  ==========

``signoff run signoff/skathi_bcr.toml --only bench,coverage`` passes on the same
testbench (11 of 11 and 3 of 3 items). The top's own mutant draw was not run again
here; CI runs it.

Survivors left. For each we found, by reading the RTL and not by a proof or a
simulation, no way to see it at the ports, so each stays a survivor:

- 18, ``stat_count[3]`` stuck at 0 on the hold path of lane 3's statistics. The hold
  path acts only in idle cycles; the log and the snapshot take the count at E+4, when
  it was last written with ``active_s3`` high, and the next burst starts from zero.
- 30, ``entry_read[0]`` stuck at 1. Entry 0 may then take a forwarded record before its
  prefetch is issued, and the prefetch would read that same record from the SRAM.
- Control 106 (``alternating`` with ``active_s3`` stuck at 1), for the reason of 18.
- Control 96 (``entry_slot`` rewritten without an announcement). The entry is free
  unless four bursts are in flight, and then the oldest is past E+3 and its slot is
  already held.
- Control 94 (a write frame also samples read data). The ring puts chain data on the
  frame only for reads, and a partition register read has no side effect.
- Control 93 (``bypass_age`` not reset). It counts down to zero within three edges in
  reset, and no window word can arrive that soon, since the read latency is at least 6.
