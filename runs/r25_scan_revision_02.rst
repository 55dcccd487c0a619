Run 25: scan test of revision 02
================================

The patterns were generated again for the ECO's netlist with the settings of
release 1.2: 1,024 random patterns of seed 1, deterministic patterns for
120,000 faults of the order of seed 1 after its first 2,500, and 32
sequential loads a macro.  The coverage sample of revision 02 holds 12,000
faults, so that the 95% interval of the test coverage is at most 0.3 points
either way, and it is drawn with a seed of its own after the pattern set is
fixed.  No pattern was chosen from it.

First set
---------

The first set (3,109 patterns, sha ``167367fa…``) passed the capture
simulation.  Its sample of seed 2 read:

.. code-block:: text

   scan_coverage: detected 11340 (931 only by sequential captures), untestable 455, ATPG untestable 95, not detected 110, of which 88 faults reached a compared bit only as X
   scan_coverage: fault coverage 94.50% (95% interval 94.08 to 94.89)
   scan_coverage: test coverage 98.22% (95% interval 97.97 to 98.45), target 98%, over every fault but the untestable

Every fault on the 50 cells that the ECO added was then counted as well
(``make scan-coverage-cells``): of 332 faults, 321 were detected, 3 are
untestable and 8 were testable but missed, all on the decode of the write to
``ERRORS`` and of the read of ``ID``:

.. code-block:: text

   scan_coverage: test coverage 97.57% (95% interval 95.28 to 98.76), target 98%, over every fault but the untestable
   scan_coverage:   missed eco1_clear_address_high/A stuck-at-1 (not detected, testable)
   scan_coverage:   missed eco1_clear_beat/A stuck-at-0 (not detected, testable)
   scan_coverage:   missed eco1_id_read_n/C stuck-at-1 (not detected, testable)

The decode needs one value of 17 register bits, which a random load rarely
gives, and test generation had targeted only those of its faults that fell
into its 120,000.  Test generation now also targets every fault on the cells
of the ECO (``--atpg-cells eco1_``), which added 209 faults to its targets.

Second set
----------

The second set also holds 3,109 patterns (sha ``b465a8db…``): the flush, 4
reset patterns, 1,024 random, 1,573 deterministic and 507 sequential, with
2,837 captures on ``core_clk`` and 271 on ``fh_clk``.  The capture simulation
passed on the ECO's netlist:

.. code-block:: text

   scan_capture: PASS, 3109 patterns, 25110734 expected bits compared, no mismatch

All 329 testable faults on the added cells are detected.  Since the pattern
set changed after the sample of seed 2 had been seen, a new sample was drawn
with seed 3:

.. code-block:: text

   scan_coverage: detected 11351 (940 only by sequential captures), untestable 452, ATPG untestable 104, not detected 93, of which 72 faults reached a compared bit only as X
   scan_coverage:   untestable: tie cell 14, scan_mode 1, redundant 379, write masked 58
   scan_coverage:   ATPG untestable: macro inputs 54, macro outputs 46, unscanned flops 4
   scan_coverage:   not detected: X at a compared bit 72, clock network 1, testable 20
   scan_coverage: fault coverage 94.59% (95% interval 94.17 to 94.98)
   scan_coverage: test coverage 98.29% (95% interval 98.04 to 98.51), target 98%, over every fault but the untestable

The lower bound of the interval, 98.04%, reaches the specification's 98%.
With the first set the bound was 97.97%, below it.  Of the sample, 258 faults
lie on a path between the clock domains (95 only there), and 225 of them are
detected and 33 redundant.

.. list-table:: Sequential patterns per macro, second set
   :header-rows: 1

   * - macros
     - patterns that write and read each
   * - grid 0, grid 1
     - 22, 21
   * - transpose buffer 0, 1
     - 34, 32
   * - bank pairs 0/1, 2/3, 4/5, 6/7
     - 120, 129, 91, 118

Test generation took 21 min, the capture simulation 2.5 min and the
coverage of 12,000 faults 6 min, beside other runs.  The test takes
1,285,438 periods, 12.85 ms at 100 MHz.
