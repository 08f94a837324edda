B1: the first bench on the RTL
==============================

``signoff run signoff/skathi_bcr.toml --only lock,design,bench`` at commit d51a322.
Each run drives the design and the reference model with the same inputs and
compares every output in every cycle, and checks figures of its own::

    PASS  bench        11 of 11 items passed, 42 s
    figures: bench_edges_per_cycle=128 bench_log_updates_per_burst=1 bench_burst_spacing_cycles=2 bench_cycles=6202

The first build on the complete RTL failed every run at cycle 38: ``rec_*`` stayed at
zero because the top's window generator never opened a window. Its read latency and
enable sat behind a clock gate, and in Verilator a reset held from time zero has no
falling edge, so the gated registers never took their reset values (latency 8,
enable 1) and every command was dropped. Every clock gate now also opens while the
reset is asserted, which gives the gated registers a clock edge in reset (commit
0bbc3ed). The same fault would have shown in the gate-level runs from random starts.

Two runs then failed on their own checks after the interface document changed under
them: ``test=latency`` expected the period step of the old reset gains (kp 4, ki 7)
and ``test=snapshots`` the old sign of the first edge in the high figure. Both were
brought in line with the document, and the model and design agreed throughout.

Mutants, at the same commit (``--only mutants``, 6 min 14 s on 12 cores)::

    FAIL  mutants      1 of 2 items passed, 373 s
          fail all: 73.333 % (at least 85), 22 of 30 caught (1 others proved equivalent)

The control-logic draw passed. The survivors of the general draw sit in the skew
minimum and its snapshot read, a partition snapshot index, the ring's write decode,
the ring-reset flag's own reset, ``first_edge_falls`` of one partition and an
edge-seen flag of the statistics. They are listed in signoff/pending until the bench
catches them.
