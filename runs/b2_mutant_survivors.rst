B2: sharper tests for the surviving mutants
===========================================

Run B1 left eight survivors in the general draw (22 of 30 caught). The snapshots run
gained a read-back phase: three rounds of snapshots on reference lanes 5, 12 and 0,
with jittered fine times so that every lane's minimum and maximum skew differ, leading
empty words on some lanes, ``first_edge_falls`` set in every partition, every skew and
partition snapshot register read over the ring, NE and SW records read long after their
last write (so the old record comes from the SRAM), and frames with op 0, 1 and 3 that
must not write. ``signoff run signoff/skathi_bcr.toml --only mutants`` then gave::

    general draw: 28 caught, 2 survived, 1 proved equivalent (26 needed)
    control draw: passed, mutants 106 and 107 survive

=====================  ==============  ==============  ================
Draw                   B1 (d51a322)    B2              CI on 972209c
=====================  ==============  ==============  ================
general, caught of 30  22              28              29
control, caught of 20  passed          passed          18
bench time (all runs)  about 1.5 s     4.1 s           4.1 s
=====================  ==============  ==============  ================

Survivors left:

- 22, a bit of the SW register-index decode of a snapshot register, fell to reads of
  the unused indices 0x30 to 0x33 on every node, added after this run. The CI run on
  commit 972209c gave 29 of 30 in the general draw and 18 of 20 in the control draw::

      PASS  mutants      2 of 2 items passed, 316 s
- 20, the ring-reset flag never reset. Without the reset, a frame already on the chain
  at a ring reset returns and raises a one-cycle acknowledge that the ring side, whose
  request is already low, never takes, so we have found no way to see it at the pins.
  It stays a survivor.
- 106 and 107 of the control draw (a prefetch-scheduled flag of NE and an active flag
  of SE lane 2's statistics).
