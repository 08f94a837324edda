R7 and T7: make signoff passes from a clean checkout
=====================================================

``make signoff`` ran again from a fresh clone of commit e031daa with an empty build
folder, at the thread counts of run R6 and T5 (partition flow 14, top flow 8, partition
sign-off ``-j 6``, top sign-off ``-j 14``). It took 171 minutes and every step passed::

    signoff quad-flow: pass in 55 min
    signoff quad-signoff: pass in 35 min
    SIGNOFF PASS bcr_quad: 27 passed; not applicable: lock, frozen, rebuilt, levels,
      goals, faults, record
    signoff top-flow: pass in 38 min
    signoff top-signoff: pass in 68 min
    SIGNOFF PASS skathi_bcr: 29 passed; not applicable: lock, frozen, rebuilt, faults,
      record
    signoff flat-timing: pass in 3 min
    signoff: 13 passed, 0 failed in 171 min

The partition repeated run R6 and the top repeated run T6, which had been built stage
by stage: every figure of both sign-off reports and runs/signoff.csv came out the same.
Flat timing across the hierarchy gave the table of run T6::

    mode   corner  setup WNS    setup TNS   hold WNS     hold TNS
    func   slow        0.077        0.000      0.262        0.000
    func   fast        1.996        0.000      0.079        0.000
    shift  slow        2.913        0.000      0.262        0.000
    shift  fast        5.924        0.000      0.079        0.000

The floorplan, clock-tree, reset and scan scripts passed as in runs R6 and T6. The run
took 11 minutes longer than run R6 and T5, because a stage-by-stage sign-off of the top
and a CI run shared the machine with it for part of the time. The clone had no locked
limits beside it, so lock reads N/A in both reports; ``signoff lock`` passes in the
project's own checkout.
