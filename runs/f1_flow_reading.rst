F1: the flow's timing reading brought to sign-off's
=====================================================

On the same routed database the top's ECO read setup 0.22 to 0.35 ns worse than
sign-off (runs T5 and T6), and the final report read it with the nominal extraction.
We timed the final databases of runs R7 and T7 again, once the way the ECO does and
once with sign-off's mode set, and compared the worst paths with sign-off's reports of
the same databases.

Cause
-----

The extraction, the Liberty views, the partition's timing views and the derates agree.
With ``SIGNOFF_MODE`` set to ``func``, the ECO's own session read the top at
+0.2430 ns setup (slow) and +0.0792 ns hold (fast), where sign-off gives +0.242953 ns
and +0.079155 ns, on the same endpoints (``u_skew/skew[9]`` and
``u_regs/readout_count[10]``). Three things made the flow's figures differ.

- The flow's constraints are the union of the modes. They leave ``scan_en`` and
  ``test_mode`` free at the functional period, where both of sign-off's modes hold
  them by case analysis. At the top the worst path was the scan enable into
  ``u_quad_ne/scan_en`` (-0.105 ns), a path that neither mode times. The same
  constraints also time the top's inputs for hold from 0.2 ns earlier (run T6), so
  hold read +0.054 ns at ``u_window/command_first``.
- The flow's sessions load both corners and read the SDC before the parasitics. The
  budgets count from the register nearest the mean clock arrival, which the SDC finds
  when it is read, so the flow picked that register from wireless clock nets and from
  both corners together. In the partition a timestamp input then read 0.073 ns of
  hold at the fast corner, where sign-off (``u_log/entry_record[0][93]`` as reference)
  finds 0.087 ns on a scan path.
- The final report read the nominal extraction at both corners, so the partition's
  setup read +0.209 ns against sign-off's +0.077 ns.

Fix
---

``flow/scripts/mode_reading.tcl`` times one mode at one corner in a session of its own:
the database, that corner's views, the extraction scaled by 1.12 or 0.88, then the SDC
with ``SIGNOFF_MODE`` set and the clocks propagated. A driver of a routed net without
parasitics fails it. The ECO starts the four sessions in parallel on its input and
repairs setup only when one of them misses. Hold is still judged and repaired on the
flow's own constraints, which are stricter on purpose. The final report prints the four
readings into ``final.txt`` beside the flow's own figures.

Each top-level session takes about 10 s, so the four readings add well under a minute
to the ECO and the final report.

Paths compared
--------------

Sign-off of runs R7 and T7 against the readings of their final databases, before the
fix (the ECO's and the final report's figures) and after it (``mode_reading.tcl`` on
the same database):

==========  ==================  ============  =============  ============  ============
Level       Figure              Sign-off      Before, ECO    Before,       After
                                                             final report
==========  ==================  ============  =============  ============  ============
bcr_quad    setup func slow     +0.077        +0.077         +0.209        +0.077
bcr_quad    setup func fast     +0.674                                     +0.674
bcr_quad    hold func slow      +0.262                                     +0.262
bcr_quad    hold func fast      +0.087        +0.073         +0.078        +0.087
bcr_quad    setup shift slow    +3.951                                     +3.951
skathi_bcr  setup func slow     +0.243        -0.105         -0.065        +0.243
skathi_bcr  setup func fast     +2.098                                     +2.098
skathi_bcr  hold func slow      +0.352                                     +0.352
skathi_bcr  hold func fast      +0.079        +0.054         +0.059        +0.079
skathi_bcr  setup shift slow    +3.676                                     +3.676
==========  ==================  ============  =============  ============  ============

All figures are in ns. The before columns are the worst over both corners and both
modes, because that is all the flow printed. After the fix every reading equals
sign-off's to the printed digit at both levels, corners and modes. On its own database
the top's ECO now reads +0.240 ns and keeps the database unchanged, where it had
resized a cell for the scan-enable path.

Not done
--------

The flow's own constraints still time the scan enable at the functional period and
still read -0.105 ns at ``u_quad_ne/scan_en``. They serve the repair stages only.
