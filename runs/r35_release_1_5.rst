Run 35: release 1.5 from a clean checkout, and the landing checks
================================================================

Landing checks
--------------

``.ci/run`` ran on a clean clone of 2737cd9 with an empty home folder,
alone on the machine (15 cores, 47 GB), and passed in 30 min 43 s; ``make
ci`` took 1,838 s of it and the distribution's package check the rest.

.. code-block:: text

   ci: base-bench PASS in 633 s
   ci: base-flow PASS in 551 s
   ci: eco1 PASS in 948 s
   ci: g1100 PASS in 472 s
   ci: spare PASS in 146 s
   ci: eco2 PASS in 1837 s
   ci: PASS, 6 steps
   ci: 1838 s

The step ``eco2`` sets the time: nearly all of it is the build of revision
03's patched bench with 3 jobs.  The other five steps had ended after
948 s.  The time is within the 45 minutes aimed at for this release.

Release
-------

``make release`` then ran in a fresh clone of 2737cd9 with an empty
``build/`` and an empty home folder, alone on the machine, from 02:42.  It
signs off ``bwe`` with the release bars; runs ECO 1, the spare insertion
and ECO 2 one after the other; signs off ``bwe_eco1`` and ``bwe_1100``
beside the base's own checks, with 8 jobs each; then ``bwe_spare`` and
``bwe_eco2`` side by side with 4 jobs each, each followed by its own
checks; compares the abstracts with release 1.3's; and writes and checks
the views of the four delivered levels.

The run signed off the first three levels with the release bars, each with
its record check (20 of 20 items), and passed their own checks:

.. code-block:: text

   SIGNOFF PASS bwe: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF PASS bwe_eco1: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF PASS bwe_1100: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS bwe_spare: 31 passed; not applicable: antenna, rebuilt, levels

Test coverage on the samples: 98.16% (``bwe``), 98.29% (``bwe_eco1``) and
98.29% (``bwe_1100``), as in runs 13, 25 and 30.

``bwe_eco2``'s sign-off with the release bars had passed every check but
two, with no check failed, when this record was written at 09:24, 4 h 42
min into the run: its faults check was still building the benches of the
planted faults (four of seven built and run, the clean bench in its build),
and the record check comes after it.  With 4 jobs a run, each bench build
of revision 03 takes about 25 minutes.  **SIGNOFF PASS with the release bars
is therefore not shown for ``bwe_eco2``**, and its views, which need that
report, were not written.

**The run failed** in the spare base's own checks, after ``SIGNOFF PASS
bwe_spare``:

.. code-block:: text

   cmp: build/bwe_spare/scan/patterns/bwe_scan.patterns: No such file or directory
   make[4]: *** [Makefile:395: spare-patterns] Error 2

The own checks' inner make ran under the parent's ``make -j 2``, which the
two side-by-side sign-offs of the spare levels use, and took its goals in
another order: the comparison of the spare base's patterns with revision
02's has no prerequisite on the pattern file, so it ran before the file was
written, and failed.  In the working tree the own checks had always run
without jobs.  The comparison now waits for the file and the inner make
runs its goals one at a time (827db06).  The failed make went on with
revision 03's sign-off, which it had started beside the spare base's.

Since a second clean run (about six and a half hours) did not fit, the
steps that the failed make did not reach were run by hand in the same tree
at 2737cd9, with the same make targets:

- the spare base's remaining own checks (patterns, capture simulation and
  its self-test, coverage and its self-test, the ECO cells' faults and the
  comparison with revision 02's patterns);
- revision 03's own checks, started while its sign-off ran (patterns,
  capture, coverage, scan shift, four-state, clock report, port hold, mask
  diff, clear probe and their self-tests), and the IR maps and pictures
  after it;
- the comparison of the abstracts (``make lef-compare lef-compare-spare``)
  and the views of ``bwe_eco1``, ``bwe_1100``, ``bwe_spare`` and
  ``bwe_eco2`` with the hand-off check's self-test.

Results of those steps, all PASS:

.. code-block:: text

   bwe_spare: scan_capture: PASS, 3109 patterns, 25110734 expected bits compared, no mismatch
   bwe_spare: scan_coverage: test coverage 98.10% (95% interval 97.83 to 98.34), seed 5
   bwe_spare: spare-patterns: the spare base's patterns equal revision 02's   (b465a8db...)
   bwe_eco2:  scan_patterns: 3040 patterns, byte-identical to run 34's
   bwe_eco2:  scan_capture: PASS, 3040 patterns, 24557234 expected bits compared, no mismatch
   bwe_eco2:  scan_coverage: test coverage 98.21% (95% interval 97.95 to 98.43), seed 6
   bwe_eco2:  scan_coverage: cells spare_49_: test coverage 100.00% (28 testable faults)
   bwe_eco2:  vt_share 6.05%, port_distance, scan_shift (20 chains, 57 spare flops off them),
              fourstate (ID 0x4257_4503), clock_report (6 corner and mode runs),
              port_hold (FF func ideal +13.76 ps), mask_diff (10 metal and via layers differ,
              no base layer) and its self-test, clear probe (2, 2, 3, 3) and its self-test
   bwe_eco2:  IR maps: VDD 9.54 mV, VSS 10.10 mV (1.44%)
   lef_compare: PASS (bwe_1100, bwe_spare, bwe_eco2 against release 1.3's abstract)
   views bwe_eco1, bwe_1100, bwe_spare: handoff_views: PASS; self test: unbroken copy PASS, 26 checks; PASS

The views of ``bwe_eco1`` and ``bwe_1100`` equal release 1.4's but for the
GDS, whose header carries the time it was written; the spare base's views
are listed in the release notes (Release notes, Release 1.5).

Rebuilt results
---------------

The synthesized netlists of revision 01, revision 02 and the 1.1 GHz grade,
and the final netlists and DEFs of ``bwe`` (the routed base and its hold
ECO), ``bwe_eco1`` and ``bwe_1100``, eleven files in all, have the sha256
checksums of release 1.4's results, so those levels rebuilt exactly as in
run 31.  The spare base's and revision 03's final netlists and DEFs, and
revision 03's synthesized netlist, are byte-identical to those of runs 32
to 34 in the working tree.

Checks added after the release commit
-------------------------------------

While the release ran, the self-tests of the clock report and of the scan
shift check were extended (c058ddd): each now fails a spare flop whose tied
clock pin was moved onto a live net (the clock report: onto a clocked
register's data net; the scan shift check: onto the clock net of the first
scan flop).  Where a level has no spares, the clock report moves a
register's clock pin instead and the scan shift check adds a plain flop on
that clock net.
``make clock-report-self-test`` passed at all five levels and the scan
shift self-test on the placed netlist and on the spare base's final
netlist, in the working tree.  They are not part of this release run.
