Run 20: release 1.1's patterns under the usual coverage convention
===================================================================

Release 1.1 left two classes out of the test coverage's denominator that a
test of another form can detect: faults that reach only macro inputs and
faults whose every test needs a known macro output.  A fault on a weight
bank's write data changes the stored word, so a write and a read-back detects
it.  Under the usual convention such a fault is ATPG untestable and stays in
the denominator, and only faults that no pattern of any kind can detect
leave it (Specification, Test, Stuck-at coverage).

This run measures release 1.1's own pattern set under the new classes,
before any new pattern, so that the change of definition is seen apart from
the gain of the new patterns in run 21.  The pattern set is the 1,858
patterns of release 1.1 in format 2.  ``flow/scan_patterns.py`` with
``--random 1024 --atpg-faults 60000 --skip-faults 2500`` and no sequential
patterns writes it again, the same as release 1.1's file but for the format
line and the pulse count on each pattern line (SHA-256 ``7a5ef08c...``).  The sample is the same:
2,500 faults, the head of the random order of seed 1.  The layout is that of
run 13.

The check was run at three commits.  At d3d2465 it moved the macro classes
into the denominator.  At 8028300 it also proves write-masked faults
untestable: a fault that reaches only macro write data, and that in no
state, with any ``scan_en`` and any macro outputs, changes a data bit at an
edge that writes that bit, can never alter a stored word.  SAT found 27 such
faults among the 196 that reach only macro inputs.  All 27 are stuck-at-0
faults on an input of an ``OA331`` cell in the write data multiplexer of a
weight bank (six in bank 6, two to four in each other bank).  Such an input
changes the data only while the bank is not written.  At d031257 the check
tests a fault against the tie-cell and ``scan_mode`` constants before it
looks at the fault's cone, so a tie cell output stuck at its own value,
which feeds a transpose buffer's write mask, is untestable rather than a
macro-input fault.  The figures below are those of d031257 unless a column
says otherwise (8028300 gave 90.19%).

.. code-block:: text

   scan_coverage: detected 2152 (0 only by sequential captures), untestable 115, ATPG untestable 206, not detected 27, of which 3 faults reached a compared bit only as X
   scan_coverage:   untestable, tie cell: 1 (stuck at the value that a tie cell holds)
   scan_coverage:   untestable, redundant: 87 (no load, input values or macro outputs make it change a flop, an output or a macro input in a capture)
   scan_coverage:   untestable, write masked: 27 (reaches only macro write data, and no load, scan_en or macro outputs make it change a data bit at an edge that writes it)
   scan_coverage:   ATPG untestable, macro inputs: 168 (reaches only macro inputs, and no pattern of the set sees it)
   scan_coverage:   ATPG untestable, macro outputs: 37 (every single-pulse test needs a known macro output, and no pattern of the set sees it)
   scan_coverage:   ATPG untestable, unscanned flops: 1 (seen only through the unscanned reset synchronizer flops)
   scan_coverage:   not detected, X at a compared bit: 3
   scan_coverage:   not detected, testable: 24
   scan_coverage: fault coverage 86.08% (95% interval 84.67 to 87.38)
   scan_coverage: test coverage 90.23% (95% interval 88.97 to 91.36), target 98%, over every fault but the untestable
   scan_coverage: FAIL, test coverage 90.23% against 98%

.. list-table:: Release 1.1's patterns on the sample of 2,500 faults
   :header-rows: 1

   * - class
     - release 1.1 (run 17)
     - new classes (d3d2465)
     - final classes (d031257)
   * - detected
     - 2,152
     - 2,152
     - 2,152
   * - untestable: redundant
     - 87
     - 87
     - 87
   * - untestable: write masked
     - (class new)
     - (class new)
     - 27
   * - untestable: tie cell
     - 0
     - 0
     - 1
   * - macro inputs
     - 196, untestable
     - 196, ATPG untestable
     - 168, ATPG untestable
   * - macro outputs
     - 37, untestable
     - 37, ATPG untestable
     - 37, ATPG untestable
   * - unscanned flops
     - 1, untestable
     - 1, ATPG untestable
     - 1, ATPG untestable
   * - not detected: testable, X at a compared bit
     - 24, 3
     - 24, 3
     - 24, 3
   * - fault coverage
     - 86.08%
     - 86.08%
     - 86.08%
   * - test coverage
     - 98.76%
     - 89.18% (87.88 to 90.36)
     - 90.23% (88.97 to 91.36)

Release 1.1's 98.76% therefore does not hold by the usual convention.  Its
patterns reach 90.23% of the faults that a pattern can detect, and the
specification's 98% is missed by that set.  The redundancy proof now also
watches macro inputs and unscanned flops, and it moved no fault: all 87
redundant faults stay redundant.

Faults on paths between the clock domains were counted too: 45 sampled
faults lie on a path from a flop of one domain to a flop of the other.  Of
these, 39 are detected and 6 are redundant, and 22 lie on no path within one
domain (16 detected, 6 redundant).  The one-clock capture misses none of
them, because the receiving clock's pulse captures the value that the load
launched.
