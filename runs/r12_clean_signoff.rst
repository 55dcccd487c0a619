Run 12: make signoff from a clean checkout
==========================================

``make signoff`` was run in a fresh clone of commit c076519 with an empty
``build/`` and an empty home folder, with 6 sign-off jobs.  It synthesized the
RTL, ran the layout flow to GDS and the ECO stage, ran the whole sign-off and
then the project's own checks, in 36 min 36 s, and exited 0.

.. code-block:: text

   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS bwe: 31 passed; not applicable: antenna, rebuilt, levels
   vt_share: PASS, SLVT 9.47% of cells, limit 28.0%
   port_distance: PASS
   scan_shift: PASS, 20 chains, 8060 flops, 10 synchronizer pairs
   fourstate: PASS, no X on the control outputs from the reset release to 298.750 ns
   clock_report: PASS, 2 clocks

The record check compared the run's main figures with ``signoff.csv`` from
run 11 and found every one within its bound, so the rebuild repeats the
recorded layout.  The static drop was again 1.40% on VDD and 1.57% on VSS.

The landing checks (``.ci/run``) ran in another fresh clone in 16 min 39 s and
passed.
