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

When this record was first written the run had reached, in this order:

.. code-block:: text

   SIGNOFF PASS bwe: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF PASS bwe_eco1: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF PASS bwe_1100: 30 passed; not applicable: frozen, antenna, rebuilt, levels

with every own check of ``bwe``, ``bwe_eco1`` and ``bwe_1100`` passed
(test coverage 98.16%, 98.29% and 98.29% on their samples, as in runs 13,
25 and 30), and was in the sign-off runs of ``bwe_spare`` and ``bwe_eco2``.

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
