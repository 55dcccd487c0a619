Run 21: sequential captures that write and read the macros
==========================================================

Release 1.1's patterns reach 90.19% test coverage by the usual convention
(run 20), because no capture sets a macro word: the logic that feeds the
macros and the logic behind their read data are tested only where a single
capture reaches them.  This run adds sequential captures, which pulse
``core_clk`` three times with ``scan_en`` at 0.  The load sets up a write of
one word at the first edge and a read of the same word at the second, and
the third edge captures the read data in scan flops.  Every macro clocks on
``core_clk`` without a clock gate, and every macro pin is driven from
``core_clk`` flops through logic, so the load controls the write directly and
the read through one cycle of the design's own logic.

The patterns come from ``flow/scan_patterns.py``.  For each macro, SAT over
two frames of the netlist finds loads that enable a write with a known
address and data at the first edge and a read of that address at the second
(for a register file, with no write of the same word at that edge).  The
solver's phases and the assumed address and data bits are random, so the
words differ from load to load.  Then, for each fault of the test generation
sample (faults 2,501 to 122,500 of the order of seed 1, disjoint from the
coverage sample) that reaches a macro or lies behind one and that the random
words miss, SAT looks for a load that writes the fault's effect into a data
bit and reads it back.  The expected response comes from a functional model
of the macros inside the netlist model (``flow/scan_sequential.py``): a word
written at a known address with known data reads back at a later edge, and
every other read is unknown.  A pattern whose compared bits hold no read
data is dropped.

Two sets were made.  The first generated deterministic single-pulse patterns
for 60,000 faults, as release 1.1 did.  Its coverage fell short, and 15 of
the 51 undetected faults in the denominator had single-pulse tests that the
patterns missed, so the second set generated them for 120,000 faults.  Both sets keep
release 1.1's flush, reset and random patterns unchanged as their first
1,029.

.. list-table:: Release 1.1's set (run 20) and the two new sets, by the check of d031257
   :header-rows: 1

   * - item
     - release 1.1's set (run 20)
     - first set (commit 5036497)
     - final set (commit 8028300)
   * - deterministic, single pulse
     - 829, for 60,000 faults
     - 829, for 60,000 faults
     - 1,563, for 120,000 faults
   * - sequential
     - none
     - 493 kept of 515 (384 random words, 131 for target faults)
     - 529 kept of 551 (384 random words, 167 for target faults)
   * - patterns in all
     - 1,858
     - 2,351
     - 3,121
   * - capture simulation
     - PASS, 15,104,412 bits, no mismatch (run 15)
     - PASS, 18,971,480 bits, no mismatch
     - PASS, 25,199,809 bits, no mismatch
   * - test time at 100 MHz
     - 767,761 periods, 7.68 ms
     - 972,356 periods, 9.72 ms
     - 1,290,438 periods, 12.90 ms
   * - detected, of which only by sequential captures
     - 2,152, none
     - 2,334, 182
     - 2,341, 178
   * - untestable (tie cell, redundant, write masked)
     - 115 (1, 87, 27)
     - 115 (1, 87, 27)
     - 115 (1, 87, 27)
   * - ATPG untestable (macro inputs, macro outputs, unscanned)
     - 206 (168, 37, 1)
     - 25 (14, 10, 1)
     - 25 (14, 10, 1)
   * - not detected (testable, X at a compared bit)
     - 27 (24, 3)
     - 26 (15, 11)
     - 19 (8, 11)
   * - test coverage
     - 90.23% (88.97 to 91.36)
     - 97.86% (97.20 to 98.37)
     - 98.16% (97.53 to 98.62)
   * - fault coverage
     - 86.08% (84.67 to 87.38)
     - 93.36% (92.32 to 94.27)
     - 93.64% (92.61 to 94.53)

Coverage figures are those of the check at commit d031257 (run 20).  Under
earlier versions of the check the first set read 96.73% (d3d2465, before the
write-masked class) and 97.82% (8028300), and the final set 98.11%
(8028300).  A
sequential pattern is dropped when none of its compared bits holds read
data.

The final set
-------------

.. code-block:: text

   scan_patterns:     1 flush patterns, capture none
   scan_patterns:     2 reset patterns, capture core_clk
   scan_patterns:     2 reset patterns, capture fh_clk
   scan_patterns:   768 random patterns, capture core_clk
   scan_patterns:   256 random patterns, capture fh_clk
   scan_patterns:  1547 deterministic patterns, capture core_clk
   scan_patterns:    16 deterministic patterns, capture fh_clk
   scan_patterns:   529 sequential patterns, capture core_clk
   scan_patterns: 3121 patterns, 25199809 compared bits, 467131 masked bits, 20 chains of up to 410 flops
   kind sequential      529 patterns  unload compared  4061249 masked  276551 mismatches      0  measure compared  86756 masked      0 mismatches     0  pass
   scan_capture: PASS, 3121 patterns, 25199809 expected bits compared, no mismatch

.. list-table:: Sequential patterns per macro (final set)
   :header-rows: 1

   * - macro
     - type
     - patterns that write and read it
     - compared read bits in them
   * - ``u_scatter.u_grid_0``
     - 1R1W 128x64
     - 23
     - 864
   * - ``u_scatter.u_grid_1``
     - 1R1W 128x64
     - 21
     - 755
   * - ``u_transpose.u_buffer_0``
     - 1R1W 128x64
     - 33
     - 2,016
   * - ``u_transpose.u_buffer_1``
     - 1R1W 128x64
     - 32
     - 2,048
   * - ``u_weights.u_bank_0`` and ``u_bank_1``
     - 1RW 256x64
     - 124 each
     - 12,952
   * - ``u_weights.u_bank_2`` and ``u_bank_3``
     - 1RW 256x64
     - 146 each
     - 15,688
   * - ``u_weights.u_bank_4`` and ``u_bank_5``
     - 1RW 256x64
     - 97 each
     - 10,446
   * - ``u_weights.u_bank_6`` and ``u_bank_7``
     - 1RW 256x64
     - 114 each
     - 11,775

The two banks of a pair are always written and read together, so they share
their patterns, and the read bits are counted once per pair.  A grid buffer
writes half a word at a time under its write mask, so 32 of its 64 read bits
are known in a pattern.  Every macro is written in more patterns than it is
read back in (for example 141 writes of ``u_grid_0``), because a load that
sets up one macro's access often writes another.

Coverage of the final set on the sample of seed 1, by the check of d031257:

.. code-block:: text

   scan_coverage: detected 2341 (178 only by sequential captures), untestable 115, ATPG untestable 25, not detected 19, of which 11 faults reached a compared bit only as X
   scan_coverage:   untestable, tie cell: 1 (stuck at the value that a tie cell holds)
   scan_coverage:   untestable, redundant: 87 (no load, input values or macro outputs make it change a flop, an output or a macro input in a capture)
   scan_coverage:   untestable, write masked: 27 (reaches only macro write data, and no load, scan_en or macro outputs make it change a data bit at an edge that writes it)
   scan_coverage:   ATPG untestable, macro inputs: 14 (reaches only macro inputs, and no pattern of the set sees it)
   scan_coverage:   ATPG untestable, macro outputs: 10 (every single-pulse test needs a known macro output, and no pattern of the set sees it)
   scan_coverage:   ATPG untestable, unscanned flops: 1 (seen only through the unscanned reset synchronizer flops)
   scan_coverage:   not detected, X at a compared bit: 11
   scan_coverage:   not detected, testable: 8
   scan_coverage: 45 sampled faults on a path from a flop of one clock domain to a flop of the other: detected 39, untestable 6, ATPG untestable 0, not detected 0
   scan_coverage: fault coverage 93.64% (95% interval 92.61 to 94.53)
   scan_coverage: test coverage 98.16% (95% interval 97.53 to 98.62), target 98%, over every fault but the untestable
   scan_coverage: PASS, test coverage 98.16% against 98%

The point estimate meets the specification's 98% by 0.16 points, and the
95% interval reaches down to 97.53%.  The 44 undetected faults that stay in
the denominator are of these kinds:

- Address, write enable and write mask paths: 8 ATPG untestable and 7 of
  the X faults.  A wrong address or enable writes or reads a word that the
  capture has not written, which reads back unknown.  Telling the wrong word
  from the right one needs a known word at both addresses, which takes a
  fourth pulse.
- Write data paths: 6 ATPG untestable.  For 4 of them, on the register
  files, SAT finds no load that writes the fault's effect and reads the word
  back at the next edge; for 2 the load exists but the read data do not
  reach a compared bit in the third frame, which test generation does not
  constrain.
- Read data paths: 10 ATPG untestable and 4 X faults.  These need a read
  word with a particular value and a side condition in the third frame,
  which the random words did not meet and which test generation does not
  target.
- Single-pulse tests that the patterns miss (8), since the sample itself is
  not targeted, and one fault seen only through an unscanned synchronizer
  flop.

A scan-mode bypass from each macro's inputs to its outputs would let one
pulse observe the address and control paths.  It could gain at most the 25
ATPG-untestable and 11 X faults, 1.5 points of test coverage.  It would not
test the macros' cells, which have no memory self-test in this block.

The capture simulation's self-test ran on the first set: a flipped expected
read bit (pattern 1858, chain 7, shift cycle 154) failed with exactly that
one mismatch, and a netlist copy with ``wdata_in[0]`` of
``u_scatter.u_grid_0`` tied to 0 failed first at pattern 1860, the pattern
that the fault simulator named, with patterns 1 and 2 passing.  The release
run (run 23) repeats it on the final set.
