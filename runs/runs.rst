Runs
====

Every run that decided something, in order.  Each has a record in this
folder under the same title.  WNS and TNS are setup at the SS
corner in ``func``, hold is the worst hold slack over the modes and corners
that the run timed, area is standard-cell area without macros.  Figures after placement use ideal clocks.

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area (um2)
   * - 1, trial synthesis
     - synthesis
     - -13.3
     - -171.9
     -
     -
     -
     - 5,231
   * - 2, synthesis after the first path fixes
     - synthesis
     - -2.9
     - -4.2
     -
     -
     -
     - 5,135
   * - 3, first floorplan and placement
     - detailed placement, no scan
     - +39.9
     - 0
     - -9.2
     -
     -
     - 5,264
   * - 4, scan in the layout flow
     - detailed placement, scan
     - -34.0
     - -352.9
     -
     -
     -
     - 5,991
   * - 5, placement timing and keep-outs
     - detailed placement
     - 0.0
     - 0
     - -11.9
     -
     -
     - 5,918
   * - 6, clock tree
     - clock tree
     - -0.8
     -
     - +5.7
     -
     -
     -
   * - 7, routing
     - detailed route
     - +16.7
     - 0
     - +6.6
     - 28 edges, free tracks
     - 0
     - 6,391
   * - 8, first sign-off of the routed design
     - sign-off
     - +81.4
     - 0
     - +5.8
     -
     - 0
     - 6,424
   * - 9, recorded sign-off
     - sign-off
     - +69.0
     - 0
     - -1.9 (shift, SS)
     -
     - 0
     - 6,492
   * - 10, ECO on the routed database
     - ECO, sign-off of timing, layout and decks
     - +69.0
     - 0
     - +6.1
     -
     - 0
     - 6,492
   * - 11, sign-off of the ECO layout
     - sign-off, PASS
     - +69.0
     - 0
     - +6.1
     -
     - 0
     - 6,492
   * - 12, make signoff from a clean checkout
     - sign-off, PASS
     - +69.0
     - 0
     - +6.1
     -
     - 0
     - 6,492
   * - 13, input hold without the chip's driver
     - sign-off, PASS
     - +28.3
     - 0
     - +5.2
     -
     - 0
     - 6,429
   * - 14, release 1.0 from a clean checkout
     - sign-off with release bars, PASS; hand-off views
     - +28.3
     - 0
     - +5.2
     -
     - 0
     - 6,429
   * - 15, scan capture, reset in scan mode and stuck-at coverage
     - scan test of the final netlist, PASS; layout of run 13, byte-identical
     - +28.3
     - 0
     - +5.2
     -
     - 0
     - 6,429
   * - 16, release 1.1 from a clean checkout
     - sign-off with release bars, PASS; scan test; hand-off views
     - +28.3
     - 0
     - +5.2
     -
     - 0
     - 6,429
   * - 17, stuck-at coverage with the unload shift credited
     - scan test of the final netlist, PASS; layout of run 13
     - +28.3
     - 0
     - +5.2
     -
     - 0
     - 6,429
   * - 18, release 1.1 made again from a clean checkout
     - sign-off with release bars, PASS; scan test; hand-off views
     - +28.3
     - 0
     - +5.2
     -
     - 0
     - 6,429
   * - 19, faults planted in the netlist and run in the simulator
     - 10 of 10 faults as predicted, PASS; layout of run 13
     - +28.3
     - 0
     - +5.2
     -
     - 0
     - 6,429
   * - 20, release 1.1's patterns under the usual coverage convention
     - scan test of the final netlist, 90.23%, FAIL against 98%; layout of run 13
     - +28.3
     - 0
     - +5.2
     -
     - 0
     - 6,429
   * - 21, sequential captures that write and read the macros
     - 3,121 patterns pass, 98.16% test coverage, PASS; layout of run 13
     - +28.3
     - 0
     - +5.2
     -
     - 0
     - 6,429
   * - 22, sequential, shift-path and write-masked faults planted in the netlist
     - 16 of 16 faults as predicted, PASS (first run 15 of 16); layout of run 13
     - +28.3
     - 0
     - +5.2
     -
     - 0
     - 6,429
   * - 23, release 1.2 from a clean checkout
     - sign-off with release bars, PASS; scan test; hand-off views
     - +28.3
     - 0
     - +5.2
     -
     - 0
     - 6,429
   * - 24, ECO 1 (revision 02) on the database of release 1.2
     - 50 cells added, 116 nets rerouted, sign-off of ``bwe_eco1`` PASS
     - +28.3
     - 0
     - +5.2
     -
     - 0
     - 6,434
   * - 25, scan test of revision 02
     - 3,109 patterns pass, 98.29% test coverage on a new sample, PASS
     - +28.3
     - 0
     - +5.2
     -
     - 0
     - 6,434
   * - 26, release 1.3 from a clean checkout
     - both levels signed off with release bars, own checks, views, PASS
       (two earlier attempts failed)
     - +28.3
     - 0
     - +5.2
     -
     - 0
     - 6,434
   * - 27, 1.1 GHz grade: trial synthesis and placement
     - placement, 7 endpoints short in the radix-4 sums
     - -42.0
     - -172.5
     -
     -
     -
     - 6,070
   * - 28, 1.1 GHz grade: full adder cell barred, first complete layout
     - routing, repair lost to scan enable paths
     - -37.6
     - -32,151
     -
     - not read
     - 0
     - 7,026
   * - 29, 1.1 GHz grade: scan enable's setup left to the shift mode
     - routing, final report met
     - +16.1
     - 0
     -
     - 16 tracks
     - 0
     - 6,983
   * - 30, 1.1 GHz grade: sign-off and own checks
     - sign-off of ``bwe_1100``, every check but the first record (bench
       fixed on the way)
     - +23.6
     - 0
     - +6.5
     -
     - 0
     - 6,888
   * - 31, release 1.4 from a clean checkout
     - three levels signed off with release bars, own checks, views of both
       grades, PASS (one earlier attempt failed)
     - +23.6
     - 0
     - +6.5
     -
     - 0
     - 6,888
   * - 32, spare cells in the 1.0 GHz grade
     - 684 spares and 57 ties in revision 02's routed layout, sign-off of
       ``bwe_spare`` (its first run failed three checks, then PASS)
     - +28.3
     - 0
     - +5.2
     -
     - 0
     - 6,516
   * - 33, ECO 2, revision 03 in metal
     - five spares rewired, 13 nets rerouted in four tries, V1 to V5 and M2
       to M6 changed
     - +28.3
     - 0
     - +5.2
     -
     - 0
     - 6,516
   * - 34, sign-off, own checks and scan of both levels
     - SIGNOFF PASS of ``bwe_spare`` with the release bars; ``bwe_eco2``'s
       record run failed only ``frozen`` (M1), and its run with the release
       bars did not finish; every own check, patterns of revision 03
     - +28.3
     - 0
     - +5.2
     -
     - 0
     - 6,516
   * - 35, release 1.5 from a clean checkout; landing checks on an idle machine
     - SIGNOFF PASS with release bars at bwe, bwe_eco1, bwe_1100 and
       bwe_spare; failed in the spare base's own checks (make order, fixed);
       rest by hand; bwe_eco2's release-bar sign-off unfinished; landing
       checks 30 min 43 s
     - +28.3
     - 0
     - +5.2
     -
     - 0
     - 6,516
   * - 36, reset order of revisions 04 and 05, bench and port-only test
     - bench passes at both levels; the test fails on revisions 03 and 02
       (151 and 158 beats taken while the core side is in reset) and with
       the planted fault
     -
     -
     -
     -
     -
     -
   * - 37, both grades laid out again, spare cells on the 1.0 GHz grade
     - final DEF of each grade, 852 spares in 71 clusters; flow's final
       report +39.8 ps (1.0 GHz) and +12.0 ps (1.1 GHz)
     - +51.0 / +17.1
     - 0 / 0
     - +6.2 / +5.7
     -
     - 0 / 0
     - 6,961 / 6,871
   * - 38, sign-off of ``bwe_r04`` and ``bwe_1100_r05``, own checks and scan
     - SIGNOFF PASS at both levels (with ``--record``); every own check,
       patterns and coverage of both
     - +51.0 / +17.1
     - 0 / 0
     - +6.2 / +5.7
     -
     - 0 / 0
     - 6,961 / 6,871
   * - 39, peak power of release 1.5's levels over the beam IDs
     - power and drop only, at ab3b47d: 51.83 mW (1.0 GHz), 56.88 mW
       (1.1 GHz), every rail under 2.4%
     -
     -
     -
     -
     -
     -
