Run 31: release 1.4 from a clean checkout
=========================================

``make release`` was run in a fresh clone with an empty ``build/`` and an
empty home folder, with 8 sign-off jobs.  It signs off the base level
``bwe`` with the release bars, then runs the base's own checks beside the
whole of ECO 1 and the whole of the 1.1 GHz grade (``make -j 3``): for the
grade, synthesis of revision 02 for 0.909 ns, the layout flow, the sign-off
of ``bwe_1100`` with the release bars and its own checks.  The comparison of
the grade's abstract with release 1.3's and the views of both grades with
the hand-off check's self-test come last.

One attempt failed before the release commit.  From 86174fe, after ``SIGNOFF
PASS bwe`` with the release bars, the grade's clean flow stopped at once:

.. code-block:: text

   make[4]: *** No rule to make target '.../g1100/2_1_floorplan.sdc', needed by '.../g1100/2_floorplan.sdc'.  Stop.

Under the outer ``make -j 3`` the flow's own make ran its goals in parallel
and wanted the floorplan's constraints before the floorplan step had written
them.  The dev runs had built the grade's stages one call at a time.  The
flow's make now runs with ``-j1`` (e6daee7); a clean run of the grade under
``make -j 3`` then gave the same DEF as before.  The failed run was stopped.

The release commit 0ed9747 (tag ``release-1.4``) then passed in 132 min 50 s, alone
on the machine, and exited 0.

.. code-block:: text

   preflight: PASS, every command, kit and package is present
   SIGNOFF PASS bwe: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF PASS bwe_eco1: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF PASS bwe_1100: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   PASS  record       20 of 20 items passed   (at each level)
   vt_share: PASS, SLVT 4.63% of cells, limit 28.0%
   bench: a clear met an event of its counter in 3, 2, 3 and 3 cycles (count_errors, disabled_slots, short_packets, type_errors)
   clear_probe: self-test PASS, a clear one cycle late fails the clear run
   check_floorplan: PASS (0 faults)
   scan_capture: PASS, 2923 patterns, 23619359 expected bits compared, no mismatch
   scan_coverage: test coverage 98.29% (95% interval 98.04 to 98.51), target 98%, over every fault but the untestable
   lef_compare: PASS, size 222.912 x 138.24 um, 290 pins, 592 rectangles on 6 layers as released
   handoff_views: PASS
   self test: unbroken copy: PASS, 26 checks passed
   self test: PASS

The base level's figures are run 13's, ECO 1's are run 24's and the grade's
are run 30's, each compared by the record check (20 of 20 items at each
level).  The final netlists and DEFs of ``bwe`` and ``bwe_eco1`` are
byte-identical to run 26's, and so are the synthesized netlists of both; the
grade's synthesized netlist and DEF are byte-identical to run 30's.

The views of both grades passed their check and the check's self-test,
each after its unbroken copy had passed.  The 1.1 GHz grade's abstract, pin
order, pin table and shift constraints are byte-identical to release 1.3's,
and the 1.0 GHz grade's views equal release 1.3's but for the GDS's time
stamp.  Their checksums are in the release notes (Release notes, Release
1.4).  The clone's tree was clean afterwards.

The landing checks (``.ci/run``, empty home folder) then ran on a clean
clone of the release commit, alone on the machine, and passed in 1,792 s.
The largest steps were revision 02's lock, design and bench checks (670 s,
nearly all in building the patched bench), the base's lock, design, bench,
coverage and mutant checks (351 s), the base's flow through placement
(138 s) and the three early checks (104, 49 and 95 s).  That is over the 20
minutes aimed at.
