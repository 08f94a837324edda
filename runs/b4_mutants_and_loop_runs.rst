B4: surviving mutants, the S2 check and runs of the loop's range
=================================================================

The mutant draws of both levels were first run on the testbench of run B3, with the
RTL at the new reset gains (``kp`` 6 and ``ki`` 12). The survivors' lines and the
item lines of the report read::

    signoff run signoff/bcr_quad.toml --only mutants --out build/signoff/mutants_quad_dev -j 4
    PASS  mutants      2 of 2 items passed, 223 s
            note: survivor 18 (all): rtl/bcr_stats.sv:232: u_lane3.u_stats.stat_count[3] stuck at 0 in 'if (active_s3) begin', in the logic of u_lane3.u_stats.stat_count (Yosys's $mux, pin A, bit 3 of 8)
            note: survivor 30 (all): rtl/bcr_log.sv:141: u_log.entry_read[0] stuck at 1 (Yosys's $aldff, pin Q, bit 0 of 4)
            note: survivor 93 (control): rtl/bcr_phase_det.sv:49: u_lane2.u_phase_det.bypass_age is never reset
            note: survivor 94 (control): rtl/bcr_reg_node.sv:52: '!frame_write' stuck at 1, in the logic of u_node.reg_read
            note: survivor 96 (control): rtl/bcr_log.sv:173: u_log.ann_valid stuck at 1 as the condition of 'if (ann_valid) begin', in the logic of u_log.entry_slot
            note: survivor 106 (control): rtl/bcr_stats.sv:232: u_lane0.u_stats.active_s3 stuck at 1 as the condition of 'if (active_s3) begin', in the logic of u_lane0.u_stats.alternating
    all      93.333 % (at least 85), 28 of 30 caught (2 others proved equivalent)
    control  80 % (at least 70), 16 of 20 caught (0 others proved equivalent)

    signoff run signoff/skathi_bcr.toml --only mutants --out build/signoff/mutants_top_dev -j 4
    PASS  mutants      2 of 2 items passed, 518 s
            note: survivor 20 (all): rtl/bcr_ring.sv:69: u_ring.ring_reset_flag is never reset
            note: survivor 107 (control): rtl/bcr_log.sv:273: 'entry_scheduled[prefetch_entry[b]]' stuck at 1, in the logic of u_quad_ne.u_log.prefetch_go
            note: survivor 108 (control): rtl/bcr_stats.sv:170: u_quad_se.u_lane2.active_s2 stuck at 0 as the condition of 'end else if (active_s2) begin', in the logic of u_quad_se.u_lane2.u_stats.edge_parity
    all      96.667 % (at least 85), 29 of 30 caught (1 others proved equivalent)
    control  90 % (at least 70), 18 of 20 caught (0 others proved equivalent)

The top's three survivors can be seen at the ports, and new tests now catch them.
The partition's six cannot be seen there, and stay. New tests went into the existing runs, because the
draws ran only the seven runs that ``designs/skathi_bcr.json`` and
``designs/bcr_quad.json`` listed. Both files now list the three loop runs as well, so
later draws and the bench check run all ten. Case S2 of the Skathi-BCR design review has a named
check in the relock run, and three new runs check the loop's operating range at the
reset gains.

New tests for the top's survivors
---------------------------------

- 20, ``ring_reset_flag`` of ``u_ring`` never set. Run resets now stops ``clk`` while a
  read is on the register chain, resets the ring, sends a second read and lets
  ``clk`` run again. The core half learns of the ring reset only then, so it lets the
  old read return without an acknowledge and waits for the request to fall. The
  second read is therefore not taken until a second ring reset, after which a read
  is answered normally. Without the flag, the old read's acknowledge completes the
  second read, which comes back acknowledged with the ID instead of ``WINDOW_CTRL``.
- 107, the prefetch of NE's odd bank never chosen from the fourth table entry. Run
  hazards now reads out NE while one-word bursts on alternate banks run at the
  minimum spacing. Four bursts are then in flight, and each new burst's prefetch can
  only come from the fourth entry behind the oldest. A late prefetch leaves its edge
  to a readout read, and the beats leave a cycle early.
- 108, ``edge_parity`` of SE lane 2 never updated. Run snapshots now ends with a
  burst in which every word of every lane has an odd edge count, arms all four
  partition snapshots and reads count, last and high of all sixteen lanes, each
  against the figure that the bench computes. The high figure takes its signs from
  the parity carried over from the word before.

Run latency failed at the new reset gains. Its step of 10 u on every edge of one
word moved ``rec_phase`` by 0.875 u at ``kp`` 6 and ``ki`` 12, which truncates to
zero. The step is now 40 u, which moves it by 3 u.

Review case S2
--------------

The relock run writes ``PREAMBLE`` with a care mask of 0, so that every first word
relocks, and runs four pairs of bursts (A of 2, 3, 2 and 16 words, B of 2 words) in
which B starts in the cycle after A's last word and its first word steps the phase
by 37 u or -29 u on every lane. The check, named ``S2 check`` in its messages,
compares ``rec_phase`` of A's last two words and of B's relock word with the model
and with the phase of the stimulus. It passes::

    CHECK S2 back-to-back relock: 4 bursts, their last two words and the next relock word on 16 lanes agree with the model

Runs of the loop's range
------------------------

The three runs take their limits from the Skathi-BCR interface, "Operating range",
and program no gain: each first reads ``LOOP`` of every partition back at its reset
value 0x000040C6. NW and SE relock on every burst (``PREAMBLE`` care 0). NE and SW
keep the reset ``PREAMBLE`` and relock only at the first burst after an idle
stretch, because the windows then follow back to back. In every partition lanes 0
and 2 have the long UI (256.125 u at the largest offset) and lanes 1 and 3 the
short one. All bursts are 16 words, every UI has an edge and there is no jitter.
Inside the range each word after a relock word must keep ``locked`` and a
``rec_phase`` within 4 u of its first edge. Every output is compared with the model
on every cycle, as in the other runs.

=============  ===========================================  ===========================================
Run            Stimulus                                     Result
=============  ===========================================  ===========================================
loop_hold      from reset, offset 16/32768, six bursts,     1,480 lane words kept ``locked`` and
               first edge at 128 u at every relock word     ``rec_phase`` within 4 u
loop_edge      seven bursts (112 words from NE's and SW's   1,728 lane words kept ``locked`` and
               one relock); NW and SE at 223 u (long UI)    ``rec_phase`` within 4 u
               or 32 u (short UI) at every relock word
loop_beyond    ten bursts (160 words from NE's and SW's     888 lane words inside the range held;
               one relock); NW and SE at 48/32768 from      ``locked`` clear in all 88 words that first
               223 u or 32 u                                carried an edge outside their slots
=============  ===========================================  ===========================================

The edges leave their slots with word 128 after the relock in NE and SW, and with
word 11 of every burst in NW and SE. NE and SW kept ``locked`` up to word 127, as the
example in that section states. NW and SE, at three times the largest offset,
had lost it earlier in each of their 80 bursts, which the interface allows past
the range. The named checks print::

    CHECK loop_hold: 1480 lane words inside the range kept locked, with rec_phase within 4 u of the first edge
    CHECK loop_edge: 1728 lane words inside the range kept locked, with rec_phase within 4 u of the first edge
    CHECK loop_beyond: 888 lane words inside the range kept locked, with rec_phase within 4 u of the first edge
    CHECK loop_beyond: locked was clear in each of the 88 words that first carried an edge outside its slot; in 80 segments it had fallen earlier, past the range

``make bench BENCH_DIR=build/bench_tests NUM_CORES=4`` gave ``bench: 10 passed, 0
failed``. The three loop runs take about 0.04 s each, and all ten runs 4.1 s
(Verilator's wall times added up).

Survivors left
--------------

Each of the partition's six survivors was argued from the RTL. Each was also
simulated beside the design: a copy of the RTL in ``build/bench_tests/mutant_sim``,
with every module renamed and the mutation switched on in the instance that the draw
names, ran all ten bench runs on the same inputs as the design, and every port of
the two was compared on every ``clk`` and ``ring_clk`` edge. The copy was built
before the last change to run loop_beyond, whose checks stopped it early there.

=======  ==============================================  ===================  ============
Mutant   Change                                          Mutated signal       Ports
                                                         differs (cycles)     differ
=======  ==============================================  ===================  ============
18       NW lane 3 ``stat_count[3]`` cleared while idle   145,601              0
30       NW log ``entry_read[0]`` stuck at 1               113                  0
93       NW lane 2 ``bypass_age`` not reset                3 (own stimulus)     0
94       NW node samples read data for a write too         45                   0
96       NW log ``entry_slot`` written every cycle         15,786               0
106      NW lane 0 ``alternating`` updated while idle      0                    0
20       top ``ring_reset_flag`` never set                 535                  19 (resets)
107      NE log, prefetch from the fourth entry, bank 1    2,647                93 (hazards)
108      SE lane 2 ``edge_parity`` never updated           51,670               28 (snapshots)
=======  ==============================================  ===================  ============

- 18 and 106 (``bcr_stats``). Both change a register only in cycles in which
  ``active_s3`` is low. The log's adder and the snapshot take the burst figures at
  edge ``E+5`` from their value in cycle ``E+4``, which the last word's update wrote
  with ``active_s3`` high. The first word of the next burst starts count and
  alternating sum from zero (``start_s3``), and the words of a window are
  contiguous, so no later reader sees the idle value. No run has edges outside a
  window on NW lane 0, so 106's register never moved in the simulation.
- 30 (``bcr_log``). Entry 0 then takes a forwarded write before its prefetch has
  read the SRAM, and ignores the prefetch data afterwards. Any write forwarded early
  lands in the SRAM before the prefetch's read edge, so the read would return the
  same record, and every later write to the slot is forwarded in both designs.
- 93 (``bcr_phase_det``). Without its reset the age still counts 1, 2, 3, 0 at the
  clock edges in reset, where no relock can be found. The reset synchronizer holds
  the core for at least two edges, so at the first edge out of reset the age's next
  value, which sets the base selects, is 0 as in the design. Only a reset pulse in
  test mode that spans no clock edge leaves the age running. The words predicted from the bypass are
  then outside every window, because the window generator was reset and a command
  needs at least 6 cycles of read latency, so the loop and the statistics ignore
  their errors. The side-by-side copy ran its own stimulus with such pulses, one
  cycle after a relock word. The age differed for 3 cycles and no port differed,
  until a window check of the harness stopped the run at its first pulse.
- 94 (``bcr_reg_node``). The write frame then carries the register's read value
  back on the chain, but the ring half takes read data only for a read, so a write
  still returns its own data, and a register read has no side effect.
- 96 (``bcr_log``). The entry at ``alloc_ptr`` is free unless four bursts are in
  flight, and the bus slot written into a free entry is overwritten when the entry
  is taken. With four in flight the entry belongs to the oldest burst, and the
  earliest edge that can rewrite it is that burst's ``E+5``. By then its prefetch is
  done, its slot went into ``held_slot`` at ``E+4``, and the entry is freed at that
  same edge.

Figures before and after
------------------------

=======================================  =============  =============
Draw                                     First draws    After
=======================================  =============  =============
``bcr_quad``, all, caught of 30          28             28
``bcr_quad``, control, caught of 20      16             16
``skathi_bcr``, all, caught of 30        29             30
``skathi_bcr``, control, caught of 20    18             20
bench runs (``make bench``)              7              10
=======================================  =============  =============

The last draws ran after every change, on the testbench as it is now::

    signoff run signoff/bcr_quad.toml --only mutants --out build/signoff/mutants_quad_dev -j 4
    PASS  mutants      2 of 2 items passed, 182 s
    all      93.333 % (at least 85), 28 of 30 caught (2 others proved equivalent)
    control  80 % (at least 70), 16 of 20 caught (0 others proved equivalent)

    signoff run signoff/skathi_bcr.toml --only mutants --out build/signoff/mutants_top_dev -j 4
    PASS  mutants      2 of 2 items passed, 341 s
    all      100 % (at least 85), 30 of 30 caught (1 others proved equivalent)
    control  100 % (at least 70), 20 of 20 caught (0 others proved equivalent)

The partition's draw printed the same six survivor notes as its first draw. In the
top's ``mutants.csv``, 20 is caught by ``test=resets``, 107 by ``test=hazards`` and
108 by ``test=snapshots``.

Open points
-----------

- The draws, and the sign-off bench and coverage checks, run only the seven runs
  listed in ``designs/``. The three loop runs are in ``BENCH_RUNS`` and ``make bench``,
  but they count for the draws only once ``designs/skathi_bcr.json`` and
  ``designs/bcr_quad.json`` list them.
- With ``clk`` stopped across a ring reset, a ring access raised before ``clk`` runs
  again is never taken until the next ring reset or core reset. This follows the
  Skathi-BCR interface, "Crossing and resets" (the core half waits for the request
  to fall), and run resets now checks it.
- Run loop_beyond compares ``rec_phase``, ``rec_period`` and the statistics with
  the model also where the interface leaves them undefined. Model and RTL agree
  there, but a change to either may fail the run without breaking the interface.
- The side-by-side simulation is a check of our own, made with hand-written copies
  of the mutations and not the draw's mutated netlist. It does not prove that the
  six survivors are equivalent, and the draw's proof did not decide them either.
