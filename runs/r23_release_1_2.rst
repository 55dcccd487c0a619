Run 23: release 1.2 from a clean checkout
=========================================

``make release`` was run in a fresh clone of commit 024ecef (tag
``release-1.2``), with an empty ``build/`` and an empty home folder, with 8
sign-off jobs.  It passed the preflight check, built the block to GDS and the
ECO stage, ran the whole sign-off with the release bars, the own checks with
the new scan test, and the hand-off views with their check, in 51 min 54 s,
and exited 0.  For most of that time a rehearsal of the same run from commit
461b3d3 and the planted-fault check of run 22 ran beside it.  The pattern
generation alone took 14 min 53 s of it, against 4 minutes in release
1.1, because it generates tests for 120,000 faults and the sequential
patterns.  The clone's tree was clean afterwards.

.. code-block:: text

   preflight: PASS, every command, kit and package is present
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS bwe: 31 passed; not applicable: antenna, rebuilt, levels
   scan_capture: PASS, 3121 patterns, 25199809 expected bits compared, no mismatch
   self-test flipped read bit: fail (1 sequential mismatches from pattern 2592), as expected
   self-test write data fault: fail (1 sequential mismatches from pattern 2594), as expected
   scan_capture: PASS, the good run passed and every broken input failed
   scan_coverage: fault coverage 93.64% (95% interval 92.61 to 94.53)
   scan_coverage: test coverage 98.16% (95% interval 97.53 to 98.62), target 98%, over every fault but the untestable
   scan_coverage: PASS, test coverage 98.16% against 98%
   scan_coverage: self-test PASS, 9 patterns fall short of the target and macro-input faults may not leave the denominator
   PASS gds/signed_off: bwe.gds b8aa58398af89a16, build/flow/results/asap7/bwe/eco/6_final.gds b8aa58398af89a16
   PASS patterns/capture: bwe_scan.patterns a00c63d04fc8e1d4, passed a00c63d04fc8e1d4; for netlist a83b819627452680, passed on a83b819627452680, signed off a83b819627452680
   handoff_views: PASS

The layout is untouched, and every figure of the sign-off report equals run
13's (setup +28.3 ps at SS, hold +5.2 ps at FF, drop 10.1 mV, 6,429 um2 of
cells).  The pattern file is byte-identical to run 21's final set, and so
are the coverage figures.  In the self-test of the capture simulation,
pattern 2592 is the first sequential pattern, with its expected read bit of
chain 7, shift cycle 154 flipped, and pattern 2594 the first that fails
with ``wdata_in[0]`` of ``u_scatter.u_grid_0`` tied to 0, as the fault
simulator named it.

The hand-off check's self-test was then run on the release build with the
capture record (``make handoff-self-test`` with the release's pattern
settings).  All 23 cases were caught, the new one among them:

.. code-block:: text

   self test: a pattern file that did not pass the capture simulation: caught by patterns/capture
     FAIL patterns/capture: bwe_scan.patterns 00715e50c5aac76c, passed a00c63d04fc8e1d4; for netlist a83b819627452680, passed on a83b819627452680, signed off a83b819
   self test: PASS

Every view but the GDS, whose merge writes a time stamp, and the new pattern
file is byte-identical to release 1.0's, and the layout picture and IR
pictures to the committed ones.  The rehearsal from 461b3d3 also passed, in
53 min 24 s, with the same pattern file and 98.11% test coverage, because
its coverage check still counted a tie cell's fault as a macro-input fault
(run 22).

The landing checks (``.ci/run``, empty home folder) passed on a clean clone
of 461b3d3 in 740 s, with the short capture test now running one sequential
pattern for each macro.
