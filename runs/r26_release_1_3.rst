Run 26: release 1.3 from a clean checkout
=========================================

``make release`` was run in fresh clones with an empty ``build/`` and an
empty home folder, with 8 sign-off jobs.  It now signs off the base level
``bwe`` with the release bars, then runs the base's own checks beside the
whole of ECO 1 (``make -j 2``): synthesis of the patched RTL, the ECO script,
the sign-off of ``bwe_eco1`` with the release bars and its own checks.  The
views of revision 02 and the hand-off check's self-test come last.

Two attempts failed before the release commit:

- From a1e64cd, the GDS merge of the ECO variant started before the flow's
  final report had written the DEF that it reads (``Unable to open file:
  .../eco1//6_final.def``).  Under ``make -j 2`` the flow's make ran the two
  goals ``do-6_report do-gds`` side by side, and the ECO's pictures could
  also start ahead of the ECO.  The report and the merge now run in separate
  calls, and the ECO's steps one after the other (f2ebbda, 5f1435a).
- From 5f1435a, the base's coverage check stopped at once on an empty
  ``--faults``: when the settings were made per level, the base level lost
  its sample size and seed.  They were restored (3de6d9a).  By then the base
  had passed sign-off with the release bars (``SIGNOFF PASS bwe: 31 passed``,
  record 20 of 20).

The release commit 3de6d9a (tag ``release-1.3``) then passed in 95 min 52 s,
alone on the machine, and exited 0.  The clone's tree was clean afterwards.

.. code-block:: text

   preflight: PASS, every command, kit and package is present
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS bwe: 31 passed; not applicable: antenna, rebuilt, levels
   scan_capture: PASS, 3121 patterns, 25199809 expected bits compared, no mismatch
   scan_coverage: PASS, test coverage 98.16% against 98%
   PASS  frozen       6 of 6 items passed
   PASS  goals        8 of 8 items passed, 0 s
   PASS  faults       3 of 3 items passed, 591 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS bwe_eco1: 31 passed; not applicable: antenna, rebuilt, levels
   fourstate: PASS, no X on the control outputs from the reset release to 298.750 ns, 26 status beats and 4 responses checked
   scan_capture: PASS, 3109 patterns, 25110734 expected bits compared, no mismatch
   scan_coverage: test coverage 98.29% (95% interval 98.04 to 98.51), target 98%, over every fault but the untestable
   scan_coverage: PASS, test coverage 100.00% against 98%
   handoff_views: PASS
   self test: unbroken copy: PASS, 26 checks passed
   self test: PASS

The base level gave every figure of run 13 again, and its pattern file and
coverage are those of release 1.2.  The ECO's netlist and DEF are
byte-identical to run 24's, its figures equal run 24's, and its pattern file
is run 25's second set (``b465a8db…``), with the same coverage on the sample
of seed 3 and all 329 testable faults of the added cells detected.  The
hand-off self-test caught all 23 cases, each in a check that had passed on
the unbroken copy.

The views of revision 02 are in ``build/bwe_eco1/handoff``.  The abstract
(``bwe.lef``), the pin order, the pin table and the shift constraints are
byte-identical to release 1.2's.  The written functional constraints
(``bwe.sdc``) differ because each port delay names a reference register by
its clock arrival, and the extraction of the rerouted nets moved arrivals by
fractions of a picosecond.  The netlist, models, parasitics, IR maps and
patterns differ as the ECO requires, and the GDS also by its time stamp.

The landing checks (``.ci/run``, empty home folder) passed on a clean clone
of ce9989d in 1,665 s, beside the full sign-off of run 24, and of 5f1435a in
1,398 s, beside the release run.  Both are over the 20 minutes aimed at.  The
bench of the ECO configuration took 774 s and 689 s of them, nearly all in
compiling the testbench while the other runs loaded the machine; the base's
bench took 191 s in the first.
