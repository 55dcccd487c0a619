Release notes
=============

Release 1.6
-----------

Release 1.6 closes the port before a reset reaches the logic behind it.
Until now a reset pin reached the FIFO's read side and the parser through
two core flops, up to two fronthaul periods before ``fh_tready`` fell, so
the decoder could transfer beats into a block whose core side was already
in reset.  Now the core domain takes each reset from the fronthaul domain,
one edge after the port has closed, and returns its own reset state there
to hold the FIFO's write pointer and the port until it has left reset
(Specification, Resets).  Revision 04 (``ID`` 0x4257_4504) is revision 03
with that order and is the 1.0 GHz grade; revision 05 (``ID``
0x4257_4505) is revision 02 with it and is the 1.1 GHz grade.  The ports'
edge counts around a reset changed (BWE interface, Resets).

What this release closes:

- The reset order, in both grades, with a test from the ports alone that
  fails on revisions 03 and 02 with 151 and 158 beats transferred while
  the core side is in reset, and a planted fault of the old order that
  sign-off's faults check runs (Runs, run 36).
- Both grades laid out again from synthesis, as levels ``bwe_r04`` and
  ``bwe_1100_r05``, with the 1.1 GHz grade's settings, in the same outline
  with the same pins, macros and bump map.  Both abstracts equal release
  1.3's (``make lef-compare``).  The 1.0 GHz grade carries 852 spare cells
  in 71 clusters, placed after routing as in release 1.5 (Runs, run 37).
- Peak power over the beam IDs alone: the workload run prints the window
  from the first header of its back-to-back full-scale beam IDs to the
  bank write of their last line, and sign-off counts power only there.
  Releases 1.0 to 1.5 gave the whole run's average as peak power, which
  read 9.8% low: release 1.5's levels give 51.83 mW at 1.0 GHz and
  56.88 mW at 1.1 GHz over the window, against 47.2 and 51.8 mW, with
  drops of 1.57% and 2.01% on VSS, under the 2.4% limit (Runs, run 39).
- Documents: what a core reset loses and what the configuration source
  sends again, the header that waits unread in the FIFO's output register
  and the 18 beats that the ingress can hold, the convention of the edge
  counts, and four rules that were left unstated.

Both levels passed sign-off with ``--record`` in the working tree (SIGNOFF
PASS, 29 checks each), and every own check and the scan test passed (Runs,
run 38).  With the release bars, ``bwe_1100_r05`` passed (SIGNOFF PASS, 30
checks) and its views were written and passed the hand-off check and its
self-test; the run of ``bwe_r04`` with the release bars had not ended
when this was written, and its views were not written.  ``make release`` has not run from a clean checkout
for this release, so no release tag is set.

.. list-table:: Views of the 1.1 GHz grade ``bwe_1100_r05``, release 1.6 (Runs, run 38)
   :header-rows: 1

   * - file
     - view
     - SHA-256
   * - ``bwe.gds``
     - layout
     - ``1375b7f14acc412b30033417dd12cb58e209d0b6e041528056c6416ccf408523``
   * - ``bwe.lef``
     - abstract, byte-identical to release 1.3's
     - ``1330dfa14b5987f19094272bb3230020ac0ff54a2288b938ac0ff53ad076d275``
   * - ``bwe_ss.lib``
     - timing model, SS
     - ``d3b33d247edd4d14c6e892b6d63a24da91f00cab326cd41e0453926d65a6d839``
   * - ``bwe_ff.lib``
     - timing model, FF
     - ``38d5133b06cb5ea73082678f1d63c8bc358a466e7f85b7117966e997f085f458``
   * - ``bwe_ss.spef``
     - parasitics, SS session
     - ``af8f4c02d680995d7fc783f21da5b624a6aab96eaa3e347cce4c658ca78fcce3``
   * - ``bwe_ff.spef``
     - parasitics, FF session
     - ``5b55756db96216c90519a9a7f835c0919b2ce7c6bf5b10eaaa413ed8b589613e``
   * - ``bwe.v``
     - signed-off netlist with scan chains
     - ``9677504894f77d7e6cf51ffa930ca92653dd065852459592dbfb9de75d8851de``
   * - ``bwe.sdc``
     - functional constraints
     - ``3a5755454769fbfd5555e5204a9ee9c07b6a0fc1ea0474292d98ea82005e9dc1``
   * - ``bwe_shift.sdc``
     - shift constraints, as release 1.3
     - ``32a7c93b3f8f3444a6d23021c2d02c9d9ef1a82cbb1a4591b66cac9c5d5c5269``
   * - ``pin_order.txt``
     - pin order, as release 1.3
     - ``47f2f983d85a0e3fc658c968bd539c48ff08e45c187fce70b7d35194c33d7c6f``
   * - ``bwe_pins.txt``
     - pin table, as release 1.3
     - ``50b40c14d9182b44a642b0c491e4c1f6a0a7ffcef988b0ea562ab6c9ad4c0aaf``
   * - ``ir_vdd.png``
     - VDD drop map
     - ``b2cf030ebef20c521a0af7f085357ebec78403ace50bfb69625e064f48f104c9``
   * - ``ir_vss.png``
     - VSS drop map
     - ``6dd15b3be81b0784c8ec6434b4c79b34f401ebb88697eae6bd628c38e2648355``
   * - ``bwe_scan.patterns``
     - scan patterns
     - ``5830a70bf3e5e3863423500bf4fcfa05de66957f538b7098e4f5a7a57192eee8``

Release 1.5
-----------

Release 1.5 puts spare cells into the 1.0 GHz grade and makes revision 03 of
the block on them in metal and vias only, as a fix after tapeout would be
made.  Revision 03 (``ID`` 0x4257_4503) counts a write packet to an address
other than ``GAIN``, ``SLOT_ENABLE`` and ``ERRORS`` as a type error, in the
cycle and stream order in which an undefined packet would be counted
(Specification, Revision 03).  Two levels are new: ``bwe_spare``, revision
02 with the spares, and ``bwe_eco2``, revision 03.  ``bwe``, ``bwe_eco1``
and ``bwe_1100`` are as released in 1.4, and the 1.1 GHz grade stays
revision 02.

What this release closes:

- Spare cells: 57 clusters of two NAND2, two NOR2, two inverters, an AOI21,
  an OAI21, an XNOR2, an AO22, a buffer and a flop, each with a tie cell,
  on a 25 um grid and at 12.5 um around the parser, the register block, the
  write queue and the bank arbiter.  684 spares are 1.55% of the placed
  cells (taps counted).  They went into sites that fill and decap held, with
  every start cell locked; the router moved the wires of 43 neighbour nets.
  Slack, power and drop equal revision 02's within 0.1% (Runs, run 32).
- Revision 03 by ECO 2: five spares and the D pins of two registers
  rewired, 13 nets rerouted, no cell added, removed, resized or moved.
  Sign-off's frozen check holds the placement, the cells and fill, the
  base layers, the clock tree and the layers V6 to M9; the changed-mask
  check holds M1 and every base layer.  The changed masks are V1 to V5 and
  M2 to M6 (Runs, runs 33 and 34).
- Revision 03's patches, model and bench: bad addresses, good writes,
  back-to-back events behind a held status beat, the stop at 255, meetings
  with clears, and four planted faults that the bench catches.
- Scan: revision 02's 3,109 patterns pass the capture simulation on the spare
  netlist, with test coverage 98.10% (95% interval 97.83 to 98.34) on a fresh sample (seed 5).
  Revision 03 has 3,040 patterns of its own, with every fault on the used
  cluster a target: all 28 testable faults of the cluster are detected, and
  the test coverage is 98.21% (95% interval 97.95 to 98.43, seed 6), whose
  lower bound does not reach 98%.
- The landing checks run as six steps side by side, each in its own build
  folder.

Both new levels were first signed off in the working tree (Runs, run 34).
``make release`` then ran from a clean clone of 2737cd9 (Runs, run 35).  It
gave SIGNOFF PASS with the release bars at ``bwe``, ``bwe_eco1``,
``bwe_1100`` and ``bwe_spare``, rebuilt the results of the first three
levels with release 1.4's checksums, and passed their own checks.  It
failed in the spare base's own checks, where the comparison of its
patterns with revision 02's ran before the pattern file was written under
the parent make's jobs; the comparison now waits for the file (827db06).
The steps it did not reach were run by hand in the same tree.
Revision 03's own checks all passed there, but its sign-off with the
release bars was still in its faults check when the record was written,
after passing every other check but the record: SIGNOFF PASS with the
release bars is not shown for ``bwe_eco2``, and its views were not written.
A clean ``make release`` that passes as one command has not been run for
this release.

.. list-table:: Views of the spare base ``bwe_spare``, release 1.5 (Runs, run 35)
   :header-rows: 1

   * - file
     - view
     - SHA-256
   * - ``bwe.gds``
     - layout of the spare base
     - ``ec7d0c085d9d6854aafdd66ee51a71b3534e0b26a021a9413e201be9251a9192``
   * - ``bwe.lef``
     - abstract, byte-identical to release 1.3's
     - ``1330dfa14b5987f19094272bb3230020ac0ff54a2288b938ac0ff53ad076d275``
   * - ``bwe_ss.lib``
     - timing model, SS
     - ``0f611b2e0a628f0a1d8731af0e143378b20398ee82b534e304bdcc7923b1a9ef``
   * - ``bwe_ff.lib``
     - timing model, FF
     - ``1ef21989f2f0e502ee6f08dde845b6453df5dcbc013618afe2d3cfb2a7bed4b6``
   * - ``bwe_ss.spef``
     - parasitics, SS session
     - ``1908298fb347a3bec7982abb11c0dd226469694e955df53196962a39aea3bf2b``
   * - ``bwe_ff.spef``
     - parasitics, FF session
     - ``8f8f734ab3773850f73c449c739d19cb862e033eda02ddcaf3ca8cb19c705f00``
   * - ``bwe.v``
     - signed-off netlist with scan chains and spares
     - ``829a42a10806d8bdffb5c158849a02a1b860e92b45a3845d16545724d5ef8f1c``
   * - ``bwe.sdc``
     - functional constraints, 1.0 ns
     - ``3d66618514987c1d99d8154acd60555f7f9981977272b645b6f5b5d5b0a9b06f``
   * - ``bwe_shift.sdc``
     - shift constraints, as release 1.3
     - ``32a7c93b3f8f3444a6d23021c2d02c9d9ef1a82cbb1a4591b66cac9c5d5c5269``
   * - ``pin_order.txt``
     - pin order, as release 1.3
     - ``47f2f983d85a0e3fc658c968bd539c48ff08e45c187fce70b7d35194c33d7c6f``
   * - ``bwe_pins.txt``
     - pin table, as release 1.3
     - ``50b40c14d9182b44a642b0c491e4c1f6a0a7ffcef988b0ea562ab6c9ad4c0aaf``
   * - ``ir_vdd.png``
     - VDD drop map
     - ``66257814aa4b5c80832ad8406370e9780c53df63d70c281b4c6a6b832c64fbc0``
   * - ``ir_vss.png``
     - VSS drop map
     - ``2d3c3e80ba4ee3c8a7541bb19ff6a3d1e1406db6593c18dde0ce38ee1ba301ed``
   * - ``bwe_scan.patterns``
     - revision 02's scan patterns, as release 1.3
     - ``b465a8dbfc2c41f33edad9c60f41fdaa1da21e0793f1c8d6de4cf3a38528dc6a``
   * - ``spare_list.txt``
     - every spare and tie cell, with its cluster, place and cell
     - ``f51dd24c1ab6a279399501c9d0093024885f4498661eeedb4b38fe79a9f09b0f``

Release 1.4
-----------

Release 1.4 adds a 1.1 GHz speed grade of revision 02.  Its function,
registers, ``ID`` (0x4257_4502) and throughput in cycles are revision 02's,
so a beam ID takes 58.2 ns in place of 64 ns with the beamformer idle.  The
grade was implemented again from the same RTL for a 0.909 ns core clock, in
the 1.0 GHz grade's outline, with its pin order, pin rectangles, macros and
bump map, and its abstract is byte-identical to release 1.3's.  It is signed
off as the level ``bwe_1100``.  The 1.0 GHz grade stays as released: the
levels ``bwe`` and ``bwe_eco1`` rebuild their final netlists and DEFs byte
for byte.

What this release closes:

- The 1.1 GHz grade: setup slack +23.6 ps at SS, hold +6.5 ps at FF, input
  hold +14.3 ps at FF with an ideal driver, 51.8 mW at the peak workload and
  13.5 mV (1.93%) of static drop, 4.63% SLVT (Runs, run 30).  Synthesis bars
  the kit's full adder cell, whose single drive strength left the radix-4
  sums 42 ps short after placement (Runs, runs 27 and 28).  The layout
  flow leaves scan enable's setup to the shift mode, where repair had chased
  paths that the functional mode holds off (Runs, run 29).
- The grade's grid sizing was derived again for 99 mW, its first estimate
  scaled with the clock: 2.31% of drop on VSS with the grid-only run, so
  the 1.0 GHz grid stands.
- Scan of the grade: 2,923 patterns pass the capture simulation; on a fresh
  sample of 12,000 faults the test coverage is 98.29% (95% interval 98.04 to
  98.51) and the fault coverage 95.12% (94.72 to 95.49).
- A probe bound into the register block counts the cycles in which an error
  event meets a clear of its counter, and the clear run fails unless each
  counter saw one; a clear one cycle late fails it.  The sign-off bench may
  not reach inside the design, so the probe runs in a build of its own
  (``make clear-probe``).
- Revision 02's bench runs at a 100 fs time step, so that 0.909 ns has exact
  half periods; at 1 ps the throughput run read 64.07 cycles.
- The landing checks run sign-off's early check at every level and the lock
  and design checks of the grade, with revision 02's bench run once.
- The clock report gives insertion, skew and slew at each corner in each
  mode.

The release commit is 0ed9747 (tag ``release-1.4``).  ``make release`` from
a clean checkout of it signed off the three levels with the release bars,
passed every own check at each level, found the grade's abstract equal to
release 1.3's and wrote and checked the views of both grades in 132 min 50 s
(Runs, run 31).  The views of the 1.1 GHz grade are written into
``build/bwe_1100/handoff`` from its signed-off database, and those of the
1.0 GHz grade into ``build/bwe_eco1/handoff`` as in release 1.3.  The 1.0 GHz
grade's views are byte-identical to release 1.3's but for the GDS, whose
header carries the time it was written.

.. list-table:: Views of the 1.1 GHz grade, release 1.4 (Runs, run 31)
   :header-rows: 1

   * - file
     - view
     - SHA-256
   * - ``bwe.gds``
     - layout of the 1.1 GHz grade
     - ``37be499742e2a68fc50debc7ae702cc9e4332bc6befabc786b8b0613f2819bb4``
   * - ``bwe.lef``
     - abstract, byte-identical to release 1.3's
     - ``1330dfa14b5987f19094272bb3230020ac0ff54a2288b938ac0ff53ad076d275``
   * - ``bwe_ss.lib``
     - timing model, SS
     - ``8a80c2188b765855ed585c8418986467a5ce0908fa19b6f2fa1dffc482161779``
   * - ``bwe_ff.lib``
     - timing model, FF
     - ``c1214fb604e7e37bbdb925bcbf29f07d85e6eecf57b4dc8fceda9e189f52be8d``
   * - ``bwe_ss.spef``
     - parasitics, SS session
     - ``4d3330650d2bf561c6dc30f9cea3ebe9b703673cb7d89580c6e94259315696cb``
   * - ``bwe_ff.spef``
     - parasitics, FF session
     - ``d3c80e385d5f6c21f15fe0945a106eb442f2af952224b06b1e815220f3ff52a4``
   * - ``bwe.v``
     - signed-off netlist with scan chains
     - ``3a9fe24452dcd1ec5e46af8c5caa4f3b0cff5860b583f00ddba19f2228f2e83d``
   * - ``bwe.sdc``
     - functional constraints, 0.909 ns
     - ``6dceb592c57d8ea5f69944d4fe30edde64a3fde01e1e63abbb2d4f658b0b6601``
   * - ``bwe_shift.sdc``
     - shift constraints, as release 1.3
     - ``32a7c93b3f8f3444a6d23021c2d02c9d9ef1a82cbb1a4591b66cac9c5d5c5269``
   * - ``pin_order.txt``
     - pin order, as release 1.3
     - ``47f2f983d85a0e3fc658c968bd539c48ff08e45c187fce70b7d35194c33d7c6f``
   * - ``bwe_pins.txt``
     - pin table, as release 1.3
     - ``50b40c14d9182b44a642b0c491e4c1f6a0a7ffcef988b0ea562ab6c9ad4c0aaf``
   * - ``ir_vdd.png``
     - VDD drop map
     - ``e4a25165c79ec33546818acd63d3f8ee2f247c9d280a631b6859268cf4ae8a46``
   * - ``ir_vss.png``
     - VSS drop map
     - ``e32731fbdf4da0566b1f5d2439b40e22fc276a52151de529008354b31b80ae32``
   * - ``bwe_scan.patterns``
     - scan patterns of the grade
     - ``b9c0b24d6bf1e71f25c2e99c310b72192767165a8f23d0c56a3f38df5cb15110``

Release 1.3
-----------

Release 1.3 is revision 02 of the block, whose ``ID`` reads 0x4257_4502.  A
write to ``ERRORS`` now clears the error counters that its data bits 3:0
select, in stream order (Specification, Registers).  Nothing else of the
function changes.  The change was made as ECO 1 on the signed-off database of
release 1.2: 50 gates were added in free sites next to the register block and
the 116 nets whose pins changed were routed again, with no start cell moved
or removed (Runs, run 24).  The frozen RTL, testbench and scripts still
rebuild release 1.2's database, and the RTL, model and testbench changes are
patches in ``eco/`` that the build applies to a copy.  The block is signed
off at two levels: ``bwe``, the base of release 1.2, and ``bwe_eco1``,
revision 02, whose sign-off configuration keeps the base's ports, pins, pin
order, outline, placement and clock tree.

What this release closes:

- ``ERRORS`` is read and write.  The specification gives the outcome where a
  clear meets an event of the packet ahead of it, one behind it, a short beam
  ID in flight, a counter at 255 and a read right behind, and the interface
  lists each case.
- The testbench's clear checks run after the errors test of the frozen bench,
  and a planted clear that ignores one select bit fails them.
- The ECO's netlist is equivalent to the patched RTL, resynthesized.  Its
  worst setup slack (+28.3 ps at SS), worst hold slack (+5.2 ps at FF) and
  static drop (10.1 mV) equal release 1.2's, and power rises by 2 uW
  (Runs, run 24).
- Patterns for the ECO's netlist: 3,109 patterns pass the capture
  simulation, and every testable fault on the 50 added cells is detected.
  On a fresh sample of 12,000 faults the test coverage is 98.29% (95%
  interval 98.04 to 98.51) and the fault coverage 94.59% (94.17 to 94.98).
  The first pattern set read 98.22% (97.97 to 98.45) on another sample and
  missed 8 faults of the added cells (Runs, run 25).
- The hand-off check's self-test first runs the unbroken views and counts a
  case as caught only where its check passed before.

The release commit is 3de6d9a (tag ``release-1.3``).  ``make release`` from
a clean checkout of it signed off both levels with the release bars, passed
every own check at both levels and wrote and checked the views of revision 02
in 95 min 52 s (Runs, run 26).  The views are written into
``build/bwe_eco1/handoff`` from the database of ECO 1 that sign-off judged.
The abstract, the pin order, the pin table and the shift constraints are
byte-identical to release 1.2's, so a chip that placed revision 01 needs no
new floorplan.  The functional constraints as written by the timer differ
only in the reference registers of the port delays, which follow clock
arrivals that the ECO's extraction moved by fractions of a picosecond.

.. list-table:: Views of release 1.3 (Runs, run 26)
   :header-rows: 1

   * - file
     - view
     - SHA-256
   * - ``bwe.gds``
     - layout of revision 02
     - ``bb7f0c612da7af8da5b8394c6de230ac1a2d821feb32ff87904f657b671f28e0``
   * - ``bwe.lef``
     - abstract, as release 1.2
     - ``1330dfa14b5987f19094272bb3230020ac0ff54a2288b938ac0ff53ad076d275``
   * - ``bwe_ss.lib``
     - timing model, SS
     - ``55f06e30e3e6128c0e7a916df81ac9444157a6b29e83e3c1e8de927332bd3a04``
   * - ``bwe_ff.lib``
     - timing model, FF
     - ``b63b63fbb0d82feda199b330d54077102512444b1b49852c66c9cc1a35e498d4``
   * - ``bwe_ss.spef``
     - parasitics, SS session
     - ``87d1ce11767579bf33603e593728139d28cba6e491f2c065b68084fbd3f56067``
   * - ``bwe_ff.spef``
     - parasitics, FF session
     - ``40d95ada16b0333fce0a42edb06c62fc2a4c24bbc1d6aa23a0d83b660d63bc58``
   * - ``bwe.v``
     - signed-off netlist of revision 02 with scan chains
     - ``f565e087268c4c5e335c40fe4d1f522c26e1327d856c6ddfb3aa3f55336aa726``
   * - ``bwe.sdc``
     - functional constraints
     - ``37d1b3b0ba3a5f970440730f3d6a373e0a87ed93813bfaeb550423da82db3db2``
   * - ``bwe_shift.sdc``
     - shift constraints, as release 1.2
     - ``32a7c93b3f8f3444a6d23021c2d02c9d9ef1a82cbb1a4591b66cac9c5d5c5269``
   * - ``pin_order.txt``
     - pin order, as release 1.2
     - ``47f2f983d85a0e3fc658c968bd539c48ff08e45c187fce70b7d35194c33d7c6f``
   * - ``bwe_pins.txt``
     - pin table, as release 1.2
     - ``50b40c14d9182b44a642b0c491e4c1f6a0a7ffcef988b0ea562ab6c9ad4c0aaf``
   * - ``ir_vdd.png``
     - static drop map, VDD
     - ``e39afb5d534a6d565150454392a15036e6395b3b24afa50e490cd9a3ff6302cd``
   * - ``ir_vss.png``
     - static drop map, VSS
     - ``5eca3c16825d8a03cb5026f31296b0ce789a0338402c696acd4357017c691574``
   * - ``bwe_scan.patterns``
     - scan patterns of revision 02, format 2
     - ``b465a8dbfc2c41f33edad9c60f41fdaa1da21e0793f1c8d6de4cf3a38528dc6a``

Known weaknesses added or kept:

- The bench cannot see that an event and a clear meet in one cycle.  That
  they do was seen once with a probe in a scratch build.  The clear checks
  run after the errors test in one run, since sign-off allows twelve runs.
- Sign-off's mutant draw put one mutant in the clear logic.  Two more
  variants, an increment that wins over the clear and a clear that ignores
  the address, failed the clear checks in scratch builds only.
- The landing checks took 23 to 28 minutes beside other runs, over the 20
  aimed at, mostly in compiling the ECO configuration's bench.
- The weaknesses of release 1.2 stand, with the sample of revision 02: 54
  macro-input and 46 macro-output faults stay ATPG untestable and 72 reach a
  compared bit only as an unknown value.

Release 1.2
-----------

Release 1.2 tests the logic around the SRAM macros and states stuck-at
coverage by the usual convention.  RTL, constraints and layout are those of
release 1.1: the final DEF and netlist are those of run 13, so every figure
recorded for release 1.0 still holds.  The release commit is 024ecef (tag
``release-1.2``), and ``make release`` from a clean checkout of it built and
signed off the block, ran the own checks with the new scan test, and wrote
and checked the views in 51 min 54 s (Runs, run 23).

What this release closes:

- Test coverage leaves out of its denominator only the faults that no
  pattern can detect: tie-cell and ``scan_mode`` constants, unused nets,
  redundant and write-masked faults.  Faults that reach only macro inputs or
  need a known macro output stay in it as ATPG untestable (Specification,
  Test, Stuck-at coverage).  Release 1.1's patterns read 90.23% by this
  convention (Runs, run 20).
- Sequential patterns pulse ``core_clk`` three times: a macro word is
  written at the first edge, read at the second, and the read data are
  captured at the third.  Every macro is written and read back in 21 to 146
  of the 529 sequential patterns, and the expected values come from the
  netlist with a functional model of the macros.
- The 3,121 patterns pass the capture simulation on the final netlist with
  25,199,809 compared bits and no mismatch, and the simulation's self-test
  fails on a flipped expected read bit and on a netlist with one write data
  bit tied (Runs, runs 21 and 23).
- Stuck-at test coverage is 98.16% (95% interval 97.53 to 98.62) against the
  specification's 98%, and fault coverage 93.64% (92.61 to 94.53), on the
  sample of 2,500 faults of seed 1 (Runs, run 21).
- The planted-fault check also plants faults that only sequential patterns
  detect, shift-path faults and write-masked faults (Runs, run 22), and the
  hand-off check's self-test requires a pattern view that did not pass the
  capture simulation to fail.

The pattern file is in format 2, which adds the pulse count to each pattern
(Integration notes, Scan test).  The test takes 1,290,438 periods, 12.90 ms
at 100 MHz.

The views are those of release 1.0 with the pattern file of this release.
Every view but the GDS, whose merge writes a time stamp, and the pattern file
came out of the release run byte-identical to release 1.0's, so their
checksums are those listed below for release 1.0.

.. list-table:: Views that differ from release 1.0 (Runs, run 23)
   :header-rows: 1

   * - file
     - view
     - SHA-256
   * - ``bwe.gds``
     - layout, the same content with a new time stamp
     - ``b8aa58398af89a163245a7d6f8278de3abfbff562b508bd916b774ca5fc378b8``
   * - ``bwe_scan.patterns``
     - scan patterns with expected responses, format 2
     - ``a00c63d04fc8e1d4b5c83f92cd49cb24191d9828aaba3ec846a2086a7d681338``

Known weaknesses added or kept:

- The macros have no bypass and no memory self-test, and their cells are not
  tested.  Of the sample, 14 faults on address, enable, mask and write data
  paths and 10 on read data paths stay ATPG untestable, and 11 reach a
  compared bit only as an unknown value.  Most of them need a fourth pulse or
  a scan-mode bypass, which would gain at most 1.5 points.
- Test coverage meets 98% by 0.16 points, and the 95% interval of the sample
  reaches down to 97.53%.  Eight sampled faults have single-pulse tests that
  the patterns miss.
- No pattern launches with one clock and captures with the other, so delay
  faults across the domains are not tested.  Every sampled stuck-at fault on
  a path between the domains is detected or redundant.
- The fault simulator treats an unknown value as not detected.  One planted
  sequential fault failed in the simulator at an earlier pattern where the
  fault simulator saw only an unknown value (Runs, run 22).
- The credit of a shift edge still assumes that one wrong flop reaches
  ``scan_out`` unchanged, the planted-fault check runs on demand only, and
  the weaknesses of releases 1.1 and 1.0 below stand otherwise.

Release 1.1
-----------

Release 1.1 adds the scan test to the block of release 1.0.  The RTL is
still frozen at commit 565b7bc and the layout is unchanged: the final DEF and
netlist are byte-identical to those of release 1.0, so every figure recorded
for release 1.0 (Runs, run 13) still holds.  The release commit carries the
tag ``release-1.1``.  It was first made from commit 21ee94f (Runs, run 16),
whose coverage check credited too few shift cycles and counted fourteen of
the sampled faults in the wrong class (Runs, run 17).  Release 1.1 was then
made again with the corrected check, from commit 7cc4311.  ``make release``
from a clean checkout of it built and signed off the block, ran the own
checks with the scan test, and wrote and checked the views with the scan
patterns in 40 min 26 s (Runs, run 18).

What this release closes:

- Scan capture is simulated on the final netlist with the kit's cell models
  and the macro models: 1,858 patterns in both clock domains, 15,104,412
  compared bits, no mismatch (Runs, run 15).  Every clock gate is seen on and
  off in capture.
- The reset bypass of scan mode is simulated: with a reset pin low, the
  pulsed domain's reset registers take their reset values and the other
  domain keeps its load.  A netlist with one bypass cut fails.
- Stuck-at coverage is measured on a sample of 2,500 pin faults: test
  coverage 98.76% (95% interval 98.20 to 99.15) against the specification's
  98%, and fault coverage 86.08% (84.67 to 87.38), with each untestable class
  counted (Runs, run 17).
- The patterns are a hand-off view, ``bwe_scan.patterns``, whose format is
  given in the integration notes (Integration notes, Scan test).  The views'
  check requires it to be the file that passed the capture simulation on the
  signed-off netlist.
- ``make preflight`` names a missing command, kit or package in seconds,
  before the first stage of ``make ci``, ``make signoff`` or ``make release``.

The views are those of release 1.0 with the pattern file added.  Every view
but the GDS, whose merge writes a time stamp, came out of the release run
byte-identical to release 1.0's, so their checksums are those listed below
for release 1.0.

.. list-table:: Views that differ from release 1.0 (Runs, run 18)
   :header-rows: 1

   * - file
     - view
     - SHA-256
   * - ``bwe.gds``
     - layout, the same content with a new time stamp
     - ``587ddd366618f73f7a7fb5d15c511395e1e62c1d201fc50eeabe970f91674cd5``
   * - ``bwe_scan.patterns``
     - scan patterns with expected responses
     - ``bfe80bfc9252adcae6c0ee9ab225a3f1796826eee562c133adc9736b17f4dfcf``

Known weaknesses added or kept:

- The macros have no bypass and no memory self-test.  The logic that only
  feeds them, or that needs their read data, holds 9.3% of the sampled
  faults, which are untestable and keep fault coverage at 86.08%.  A scan-mode
  bypass around each macro would make most of them testable.  The macros'
  own cells are not tested by this block.
- Each capture pulses one clock, so no path between the two clock domains is
  tested, and the capture simulation checks function, not timing at the test
  clock.
- 24 faults of the sample (1.0%) have a test that the patterns miss, and 3
  reach a compared bit only as an unknown value.  The credit of a shift to
  a fault assumes that one wrong flop reaches ``scan_out`` unchanged, which
  no simulation of whole faulty unloads confirms.
- The coverage rests on the project's own fault simulator.  Ten faults of the
  sample, planted in netlist copies, behaved in the simulator as it predicted
  (Runs, run 19).  That check is run on demand, not by ``make release``.
- The shift check still runs without the register file model's collision
  check, and the other weaknesses of release 1.0 below stand, except that
  scan capture and the reset bypass are now simulated.

Release 1.0
-----------

Release 1.0 of the beamspace weight expander is the flat ASAP7 block of the
specification (Beamspace weight expander: specification) at 1.0 GHz, with
its RTL frozen at commit 565b7bc and its outline frozen at 222.912 x
138.240 um.  It is built by ``make release`` from a clean checkout, which
runs the whole sign-off with its release bars, the block's own checks and
the hand-off views.  The release commit is 4d92e1e (tag ``release-1.0``), and
its release run is recorded in Runs, run 14.

Hand-off views
~~~~~~~~~~~~~~

The views are written into ``build/handoff`` from the ECO database that
sign-off judged.  Their content and use are given in the integration notes
(Integration notes, Hand-off views), and ``MANIFEST.txt`` gives the checksum
of each file.

.. list-table:: Views and their SHA-256 checksums (Runs, run 14)
   :header-rows: 1

   * - file
     - view
     - SHA-256
   * - ``bwe.gds``
     - layout
     - ``6e99ecee0c628529803254e26e65d0ac777d2d41c3133fa54e896c079392b24d``
   * - ``bwe.lef``
     - abstract, notch free
     - ``1330dfa14b5987f19094272bb3230020ac0ff54a2288b938ac0ff53ad076d275``
   * - ``bwe_ss.lib``
     - timing model, SS
     - ``9fd5fdf7233248f7f11dfbb2fef3469b950f27b934bcc6aba68265860f8de16e``
   * - ``bwe_ff.lib``
     - timing model, FF
     - ``74f0f19bd318ec5b56bf9f7e501d12946c2e6566205e6d98efdb52c74dd81fb9``
   * - ``bwe_ss.spef``
     - parasitics, SS session
     - ``582ff931e199e9cfbebb5a42980b9566c1272f32482d93d0b7e44d1e49319ed0``
   * - ``bwe_ff.spef``
     - parasitics, FF session
     - ``b8ad76c776f8d99b93c2b058f68e1b5ce992783f472119168526071e60512ab1``
   * - ``bwe.v``
     - signed-off netlist with scan chains
     - ``6363e80326f0e2a6108f2890b3c3fad9a2f9c163b4bfd3172f0c2e53964877d6``
   * - ``bwe.sdc``
     - functional constraints
     - ``acc166445ff4eb0b087ed47f7587bd6bb7d74798f805f11ecca954be6f772010``
   * - ``bwe_shift.sdc``
     - shift constraints
     - ``32a7c93b3f8f3444a6d23021c2d02c9d9ef1a82cbb1a4591b66cac9c5d5c5269``
   * - ``pin_order.txt``
     - pin order
     - ``47f2f983d85a0e3fc658c968bd539c48ff08e45c187fce70b7d35194c33d7c6f``
   * - ``bwe_pins.txt``
     - pin table
     - ``50b40c14d9182b44a642b0c491e4c1f6a0a7ffcef988b0ea562ab6c9ad4c0aaf``
   * - ``ir_vdd.png``
     - static drop map, VDD
     - ``294932e372e82749cd66b82d0d92e6ca64e8910e0772af74f80769053ac07874``
   * - ``ir_vss.png``
     - static drop map, VSS
     - ``0a66dd987c03c600abfcac25094c97b2f665466bd5bc25fea1de8cba822d32a0``

The GDS checksum belongs to the build of run 14, because the GDS merge writes
its time stamp into the file.  The other views were the same, byte for byte,
in the working tree's build of run 13.

Known weaknesses
~~~~~~~~~~~~~~~~

- The worst hold inside the block is +5.2 ps at FF.  Flat timing at chip
  level, with the top's tree ahead of the clock pins, may read it a few
  picoseconds worse.
- Power (47.2 mW) and static drop (VDD 1.36%, VSS 1.44%) are estimates,
  because the SRAM views are typical only and the macro power is the stated
  figure.  Every macro timing figure is an estimate for the same reason.
- DRC ran the kit's deck on 65 of the die's 322 windows, and LVS traces metal
  and vias only, because the kit has no device deck.
- Scan capture and the reset bypass in scan mode are not simulated.  Shift
  is simulated through every chain of the final netlist, with the register
  file model's collision check turned off, because shifted data drives the
  macro controls.
- The ingress FIFO's reset margin holds only with a ``core_clk`` period
  below 1.28 ns at the stated ``fh_clk``.
- The timing models' parasitics come from the router's extraction, which
  reads setup about 5 ps worse at SS than sign-off.
