Design review
=============

The plan was reviewed against the requirements alone by working concrete cases
through it: pin counts against the floorplan, budgets across boundaries, the log
update at the minimum burst spacing, relock across read gaps, and resets of one
domain. Each fault below has a failing case, and the fix is in the plan and the
interface document. The last column names the test or run that covers it.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A north partition's cascade needed 250 to 390 pins (both partitions' read data,
       eight lanes' phases, window, chains, scan) against about 190 Metal2 tracks in a
       90 um gap between the SRAMs.
     - high
     - The north partition muxes its own and its south neighbour's read data onto one
       64-bit bus, the register chain is eight bits wide, and the ``up_`` pins use Metal2
       and Metal4 in a gap between the SRAMs (160 um since run G1) and TopMetal1
       above the SRAM strips.
     - Partition pin placement with a count per edge and layer; global route of
       ``bcr_quad`` with no overflow (runs G1, G2, G4).
   * - R2
     - A one-word burst found no prefetch edge: with the slot known only at the window,
       slot 10 ending at 0 writes at 6, and slot 12 on the same bank ending at 5 had
       only edge 6 to read, which the write owns.
     - high
     - Bursts are announced three cycles ahead and a prefetch may run until ``E+2``.
     - The enumeration in tests/prefetch_schedule.py (the plan, "Every prefetch finds
       a free edge"), the RTL assertion, and the bench run ``test=hazards``.
   * - R3
     - Relock reached the predictor too late: the words after a one-word preamble
       burst were predicted from the frozen phase and their loop sums moved the
       integrator after the NCO load.
     - high
     - The relock phase drives the predictors through a bypass from the next word on;
       the NCO is loaded at the preamble word's own update.
     - Bench run ``test=relock``.
   * - R4
     - Forwarding missed same-slot writes that landed while the prefetch was in the
       capture or mux stage, and two same-slot bursts ending one cycle apart lost one
       burst.
     - high
     - The adder takes the newest in-flight record of the slot: the new-record
       register, then any write that landed after the prefetch read, then the
       prefetched record.
     - Bench run ``test=hazards`` (every distance between two same-slot updates,
       loops of 1, 2 and 3 slots).
   * - R5
     - The lane size table summed to 3,900 cells against 3,500, so the outline and
       the ``LOOP_TAPS`` choice rested on a wrong count.
     - medium
     - The outline and ``LOOP_TAPS`` are derived from the first synthesis.
     - First synthesis, recorded in runs/.
   * - R6
     - ``first`` and forwarding contradicted each other: pattern A's last burst on
       slot 0 was forwarded into pattern B's first burst on slot 0.
     - medium
     - ``first`` forces the old record to zero after all forwarding.
     - Bench run ``test=hazards`` (pattern change on one slot, loops of 1 and 3).
   * - R7
     - A reset of one domain left the ring handshake open: a core reset during a ring
       write let the write land after release, and a ring reset let an old acknowledge
       complete the first new access.
     - medium
     - Each reset is seen by the other domain as a flag, the ring side accepts no
       access while the core is in reset, and the core side waits for the request to
       fall after any reset.
     - Bench run ``test=resets``, which also sweeps a core reset across the end of 35
       reads, and ``make reset-crossing`` (a ring reset across the core's take of a
       write, with wire delays on the request fields).
   * - R8
     - SRAM input hold was understated (about 1.05 ns on ``A_DIN`` at the slow corner,
       1.38 ns at the table's end on ``A_ADDR``), so a clock advance of 0.8 ns left
       -0.05 to +0.1 ns.
     - low
     - The SRAM clock is advanced by about 1.0 ns, ``A_BM`` is tied high and hold
       buffers are budgeted on the other inputs.
     - SRAM clock advance measured at 1.08 ns on the routed partition, slow corner
       (run R6); sign-off hold of ``bcr_quad`` +0.262 ns at the slow corner and
       +0.087 ns at the fast one (run R6).
   * - R9
     - The recovered phase was four words ahead of the edge mask beside it, because
       the NCO extrapolates over the loop delay.
     - low
     - The output stage removes the extrapolation.
     - Bench runs ``test=frequency`` and ``test=latency``.
   * - R10
     - Cells in the channels and margins had no supply.
     - low
     - TopMetal1 pairs and Metal1 rails in the channels and margins where cells sit.
     - Every stage's supply check (no unconnected supply pin) through global route
       of the top (run T1); the partition's stays in CI.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - The statistics started with the first word predicted from the new phase, so a
       one-word burst logged no edges and a two-word burst half of them.
     - high
     - The preamble word's errors are moved to the new phase before they are summed,
       and the statistics use every word in the window.
     - Bench run ``test=relock`` (one-word bursts log their edges).
   * - S2
     - A relock two words after the previous burst overwrote the recovered phase of
       that burst's last words, because the NCO was loaded before their outputs.
     - high
     - The relocked phase stays in the predictor bypass for three words, and the NCO
       is loaded only at the preamble word's own update.
     - Bench run ``test=relock`` (back-to-back two-word bursts with a phase step), and
       its named check ``S2 check``: the last two ``rec_phase`` values of a burst and
       the relock word of the burst that follows with no gap, each against the model.
   * - S3
     - With two-word bursts back to back every loop sum was dropped as predicted
       before a relock, so the frequency was never corrected.
     - high
     - No loop sum is dropped. The sums of the words before a relock update the
       integrator, and only their phase correction is replaced by the relock.
     - Bench run ``test=relock`` (a wrong starting period converges).
   * - S4
     - Each reset cleared handshake flip-flops asynchronously while the other domain
       sampled them, and a short reset pulse through plain flops could be missed.
     - medium
     - The other domain's reset sets a flag asynchronously, the flag is synchronized
       and acts as a synchronous clear.
     - Bench run ``test=resets``; the crossings check of sign-off passes at both
       levels (run R6). ``make reset-crossing`` sweeps each reset across the other
       domain's take of the held fields and read data, and its self-test fails on
       frame registers with a reset.
   * - S5
     - Per-burst skew and lane figures were overwritten two cycles later, long before
       the register ring could read them.
     - medium
     - Snapshot registers capture a programmed slot's figures, with valid, until they
       are armed again.
     - Bench run ``test=snapshots``.

Change after the top's sign-off timing
--------------------------------------

The skew unit's pipeline stage (run T2 missed setup by 0.979 ns from the partitions'
lane phases into its compares) was reviewed in the same way, by working bursts through
the changed unit cycle by cycle. No fault could be shown.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - #
     - Case worked through
     - Severity
     - Outcome
     - Covered by
   * - K1
     - One-word bursts two cycles apart on one slot, a burst followed at once by
       another of the same slot, arming at edges ``E+7`` to ``E+10``, re-arming at the
       load edge, reference lane changes, a core reset in mid-burst and at ``E+8``.
     - none
     - Differences, flags and snapshot agree with the specification at ``E+9``. The
       text on arming was loose about a burst that has already ended, and now says
       which burst is taken.
     - Bench run ``test=snapshots`` and the sign-off bench, 7 of 7 runs (mutants and
       coverage in CI); sign-off timing of the top (run T3).


Release 1.1: one reset release
------------------------------

The plan for release 1.1 (the partitions' ``rst_n`` pins driven from the top's
synchronized reset, as a functional ECO on the routed top with the partitions as
released) was read in the same way, against the released design and its sign-off
configuration, before any change was made. The commands in the table are those of
release 1.1's commit 8d4296a, where the release run W12 repeated run W2's figures.
After it the change moved into rtl/, and ``make flat-timing``, ``make reset-study`` and
``make reset-sim`` cover the same points on the RTL of main.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - The new path into the partitions' synchronizers is timed by nothing at the
       top. The partition's ``rst_n`` view is an asynchronous pin (maximum delay with
       clock latency ignored, hold cut), so a removal miss at the fast corner would
       release a partition one edge early and no sign-off figure would show it.
     - high
     - Flat timing judges the path, with the launch (``u_core_reset``'s second stage)
       and the eight endpoints (both flops of each partition's synchronizer) named.
       It fails below zero or on fewer than eight timed endpoints.
     - ``make flat-timing-eco``: recovery +4.662 ns at slow and removal +0.604 ns at
       fast, 8 of 8 flops timed (run W2). ``make flat-reset-selftest`` fails on release
       1.0's netlists, where no endpoint is timed from the top's synchronizer.
   * - E2
     - The top leaves reset two edges before the partitions, while the model had one
       release for the block, so ``rec_*`` would differ from the model after every
       reset.
     - high
     - The plan keeps the lead and states it (plan, "Reset release"). The interface
       gives the release per part, and the model's lanes take no word before the
       third cycle after the top's release.
     - The reset study on the patched copy (2 of 2 patterns pass) and the sign-off
       bench of ``skathi_bcr_eco`` against the patched model (run W2: 14 of 14 bench
       items on RTL and netlists, mutants caught 100% and 100% in control).
   * - E3
     - A fixed release edge cannot be promised for a rise of ``rst_n`` at the clock
       edge, since the first stage may take it on that edge or the next.
     - medium
     - The release is stated as offsets from edge ``F``, at which ``u_core_reset``'s
       first stage takes the 1: the top at ``F+1``, the partitions at ``F+3``.
     - The reset study forces that stage early and late and checks the top and every
       partition against the offsets (``make reset-study``, 2 of 2 patterns pass).
   * - E4
     - A split release cannot be run in the sign-off bench, whose runs repeat on
       netlists that no bind reaches, and ``make reset-sim`` read rtl/ only.
     - medium
     - The reset study has a bench top of its own and runs in CI and in ``make
       signoff``. ``make reset-sim-eco`` runs the four-state simulation on the
       patched copy.
     - ``make reset-study-selftest``: 30 of 32 patterns fail on release 1.0 and the 2
       uniform ones pass. ``make reset-study`` and ``make reset-sim-eco`` pass on the
       copy (run W2's build).
   * - E5
     - A detailed route after the ECO moves nets beyond the changed ones, so bounds on
       ``nets_rerouted`` taken from the change alone would fail, and asking every 1.0
       figure to hold is stricter than the limits.
     - medium
     - ``cells_added``, ``cells_removed``, ``cells_resized`` and ``cells_moved`` are 0 by
       the change. The bound on ``nets_rerouted`` comes from the first recorded trial,
       with its reason. Timing is judged against the locked limits and the ECO's own
       record, with 1.0 and 1.1 side by side in the run record.
     - The ``[frozen]`` check and goals of ``skathi_bcr_eco`` (run W2: 0 cells added, removed,
       resized or moved, 48 nets rerouted), and the side-by-side
       table in runs/w1_w2_reset_eco.rst.
