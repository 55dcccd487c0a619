Run 18: release 1.1 made again from a clean checkout
====================================================

``make release`` was run in a fresh clone of commit 7cc4311 (tag
``release-1.1``), which carries the corrected coverage check of run 17, with
an empty ``build/`` and an empty home folder, with 8 sign-off jobs.  It
passed the preflight check, built the block to GDS and the ECO stage, ran the
whole sign-off with the release bars, the own checks with the scan test, and
the hand-off views with their check, in 40 min 26 s, and exited 0.  The landing
checks of the same commit ran at the same time in another clone, which made
both slower than alone.  The clone's tree was clean afterwards.

.. code-block:: text

   preflight: PASS, every command, kit and package is present
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS bwe: 31 passed; not applicable: antenna, rebuilt, levels
   scan_capture: PASS, 1858 patterns, 15104412 expected bits compared, no mismatch
   scan_capture: PASS, the good run passed and every broken input failed
   scan_coverage: fault coverage 86.08% (95% interval 84.67 to 87.38)
   scan_coverage: test coverage 98.76% (95% interval 98.20 to 99.15), target 98%
   scan_coverage: PASS, test coverage 98.76% against 98%
   scan_coverage: self-test PASS, 9 patterns fall short of the target
   PASS gds/signed_off: bwe.gds 587ddd366618f73f, build/flow/results/asap7/bwe/eco/6_final.gds 587ddd366618f73f
   PASS patterns/capture: bwe_scan.patterns bfe80bfc9252adca, passed bfe80bfc9252adca; for netlist a83b819627452680, passed on a83b819627452680, signed off a83b819627452680
   handoff_views: PASS

The layout is untouched, and every figure of the sign-off report equals run
13's (setup +28.3 ps at SS, hold +5.2 ps at FF, 47.2 mW, drop 10.1 mV,
40,796 placed cells, 6,429 um2).  The pattern file is the same, byte for
byte, as in runs 15 to 17, and the coverage figures equal run 17's.  Every
view but the GDS, whose merge writes a time stamp, is byte-identical to
release 1.0's, and the layout picture and IR pictures to the committed ones.

The landing checks (``.ci/run``, empty home folder) passed on a clean clone
of 7cc4311 in 725 s.
