Run 16: release 1.1 from a clean checkout
=========================================

``make release`` was run in a fresh clone of the release commit 21ee94f (tag
``release-1.1``) with an empty ``build/`` and an empty home folder, with 8
sign-off jobs.  It checked the tools first, built the block to GDS and the
ECO stage, ran the whole sign-off with the release bars, the own checks with
the scan test, and the hand-off views with their check, in 31 min 56 s, and
exited 0.  The clone's tree was clean afterwards.

.. code-block:: text

   preflight: PASS, every command, kit and package is present
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS bwe: 31 passed; not applicable: antenna, rebuilt, levels
   scan_patterns: 1858 patterns, 15104412 compared bits, 175616 masked bits, 20 chains of up to 410 flops
   scan_capture: PASS, 1858 patterns, 15104412 expected bits compared, no mismatch
   scan_capture: PASS, the good run passed and every broken input failed
   scan_coverage: test coverage 98.89% (95% interval 98.36 to 99.25), target 98%
   scan_coverage: PASS, test coverage 98.89% against 98%
   scan_coverage: self-test PASS, 9 patterns fall short of the target
   handoff_views: PASS

The layout is untouched.  Every figure of the sign-off report equals run
13's (setup +28.3 ps at SS, hold +5.2 ps at FF, 47.2 mW, drop 10.1 mV or
1.44%, 40,796 placed cells, 6,429 um2), and the record check found all 20
recorded figures within their bounds.  The layout picture and the IR
pictures are byte-identical to the committed ones.  Every view but the GDS,
whose merge writes a time stamp, is byte-identical to release 1.0's, and the
pattern file is byte-identical to run 15's.  The capture simulation took 58 s
here.

The views' check passed with the pattern view:

.. code-block:: text

   PASS manifest: 14 views, missing none, hash differs none, not expected none
   PASS gds/signed_off: bwe.gds 5033e827f3697521, build/flow/results/asap7/bwe/eco/6_final.gds 5033e827f3697521
   PASS patterns/capture: bwe_scan.patterns bfe80bfc9252adca, passed bfe80bfc9252adca; for netlist a83b819627452680, passed on a83b819627452680, signed off a83b819627452680
   PASS slack_ss: worst setup 23.37, hold 21.39 ps with the specification's driver; sign-off 28.30, 20.78 ps; 4.93 ps apart (at most 10.0)
   PASS slack_ff: worst setup 274.29, hold 5.43 ps with the specification's driver; sign-off 274.16, 5.20 ps; 0.23 ps apart (at most 10.0)

A clean clone of be8bf0f, which holds the same code, passed the landing
checks (``.ci/run``, empty home folder) in 640 s, with the preflight check
and the short capture test of the placed netlist (13 patterns, 105,468 bits).
