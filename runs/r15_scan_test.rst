Run 15: scan capture, the reset in scan mode and stuck-at coverage
==================================================================

Release 1.0 simulated scan shift only.  This run applies full scan patterns
to the signed-off netlist, captures in each clock domain, drives the resets
in scan mode, and measures stuck-at coverage.  It ran in the working tree at
commit be8bf0f with ``make scan-patterns scan-capture scan-capture-self-test
scan-coverage scan-coverage-self-test``, on the final netlist of run 13.

Layout
------

The chain report now lists every chain's flops in shift order with their
inversion, which the patterns need.  That change to ``flow/scan_stitch.tcl``
reran the flow from global placement.  The final DEF and netlist came out
byte-identical to those of run 13 (SHA-256 ``85ac9fd5...`` and
``a83b8196...``), so the layout is the one signed off in run 13, and every
figure of run 13 still holds.

Patterns
--------

``flow/scan_patterns.py`` sets each flop of the netlist to its load,
evaluates one capture with the kit's Liberty functions, and writes the
expected unload and outputs.  The macros' read data are unknown, so the bits
that depend on them are masked.  With the macros' outputs set to known
values instead, the evaluation has no unknown bit left, so every masked bit
has that source.

.. code-block:: text

   scan_patterns:   819 deterministic patterns, capture core_clk
   scan_patterns:    10 deterministic patterns, capture fh_clk
   scan_patterns:     1 flush patterns, capture none
   scan_patterns:   768 random patterns, capture core_clk
   scan_patterns:   256 random patterns, capture fh_clk
   scan_patterns:     2 reset patterns, capture core_clk
   scan_patterns:     2 reset patterns, capture fh_clk
   scan_patterns: 107 of 107 clock gates are on in some captures of their clock and off in others; their flops capture data that differs from the load 992110 times and hold the load against differing data 3415353 times, each compared in the unload
   scan_patterns: deterministic patterns for 60000 faults (order seed 1, after the first 2500): 9681 missed by the random patterns, 1861 test, 3111 untestable, 49 undecided, 11 clock network, 4649 unobservable; 1861 tests in 829 patterns, which detect 1861 of the 9681
   scan_patterns: 1858 patterns, 15104412 compared bits, 175616 masked bits, 20 chains of up to 410 flops

The random patterns use seed 1, and a reset pin is low in one random pattern
in 16.  The deterministic patterns come from SAT on the capture cycle, written
in three values so that an unknown macro output can never make a test, for
the faults that the random patterns miss among 60,000 faults.  Those faults
are taken from behind the coverage sample in one random order of all faults,
so the coverage sample shares no fault with them.  Test generation watches at
most 16 flops of a fault, so its "untestable" count proves nothing, and the
coverage check below classifies its own sample with every flop watched.  Tests
that agree share a pattern, which put 1,861 tests into 829 patterns.

The patterns take 1,859 loads of 410 cycles and 1,857 captures of 3 cycles,
767,761 test clock periods or 7.68 ms at 100 MHz.

Capture simulation
------------------

``signoff/checks/scan_capture.py`` applies every pattern to the netlist in
the simulator, with the kit's cell models and the macro models, loading and
unloading through the chains and capturing as the specification's Test
section gives.

.. code-block:: text

   1858 of 1858 patterns, 1857 captures of 3 cycles, 410 shift cycles a load, 767761 cycles of 10 ns: 7677.6 us of test time
   simulation took 87 s
   scan_capture: PASS, 1858 patterns, 15104412 expected bits compared, no mismatch

Its self-test passed: each broken input failed.

.. code-block:: text

   self-test flipped bit: fail (1 reset mismatches from pattern 1), as expected
   self-test: D of u_column_engine.u_idft.g_transform[1].g_row[2].g_column[1].point[9]$_DFF_P_ (chain 0 position 0) tied to 1'b0, pattern 15 expects it to capture 1 over a loaded 0
   self-test scan mux input: fail (1 random mismatches from pattern 15), as expected
   self-test: u_fh_core_reset_sync.bypass_reset cut from its driver _38638_ and tied to 1'b0
   self-test reset bypass cut: fail (458 reset mismatches from pattern 1), as expected

Reset in scan mode
------------------

The design has no asynchronous reset, since no ASAP7 scan flop has one, so
each reset pattern holds one reset pin low and pulses one clock.  All four
passed in the simulation above.  The generator evaluated the same patterns
with every flop unknown, and counted the flops of the pulsed domain that still
take a known value, which are the registers that the reset clears.

.. code-block:: text

   scan_patterns: core_rst_n low, core_clk pulsed: 852 of 6965 flops of the domain take a value independent of the load
   scan_patterns: core_rst_n low, fh_clk pulsed: 12 of 1095 flops of the domain take a value independent of the load
   scan_patterns: fh_rst_n low, fh_clk pulsed: 14 of 1095 flops of the domain take a value independent of the load
   scan_patterns: fh_rst_n low, core_clk pulsed: 33 of 6965 flops of the domain take a value independent of the load

With the bypass of ``u_fh_core_reset_sync`` cut, the two ``core_rst_n``
patterns failed with 458 mismatches, and the two ``fh_rst_n`` patterns still
passed.  Only that one synchronizer's bypass was cut in the self-test.

Stuck-at coverage
-----------------

``signoff/checks/scan_coverage.py`` takes 2,500 faults from the head of the
random order (seed 1) of all 326,866 pin faults of the 40,796 standard cells.
It simulates each fault alone, with every pattern at once in one word per
net, from the fault's site through its fanout, and drops it when detected.
The flush credits a fault that changes a flop's shifted value in one of four
shift cycles of its load.  Each fault left is classified by structure, by the
constants of tie cells and ``scan_mode``, and then by SAT with every flop
watched, first as the test runs and then with the macros' outputs, then
``scan_mode``, then the unscanned flops set free.

.. code-block:: text

   scan_coverage: detected 2141, untestable 335, not detected 24, of which 5 faults reached a compared bit only as X
   scan_coverage:   untestable, macro inputs: 196 (reaches only macro inputs, which no capture observes)
   scan_coverage:   untestable, unscanned flops: 1 (reaches only the unscanned reset synchronizer flops)
   scan_coverage:   untestable, macro outputs: 40 (every test needs a known macro output)
   scan_coverage:   untestable, shift only: 2 (seen only while shifting, where the flop's data input is a macro output)
   scan_coverage:   untestable, redundant: 96 (no load and input values detect it in a capture, whatever the macros and scan_mode do)
   scan_coverage:   not detected, testable: 24
   scan_coverage: fault coverage 85.64% (95% interval 84.21 to 86.96)
   scan_coverage: test coverage 98.89% (95% interval 98.36 to 99.25), target 98%
   scan_coverage: PASS, test coverage 98.89% against 98%

The redundant faults seen were mostly on a pin of a cell whose other pin
carries the same net, which synthesis uses as a narrower gate (``AO32x1``
with ``A2`` and ``A3`` joined, for example).  A stuck-at fault on one of the
joined pins that does not change the function cannot be detected.

The classes that a design change could reach are the macros' shadow: 236
faults of the 2,500 (9.4%) feed only macro inputs or need a known macro
output.  A scan-mode bypass that passes each macro's inputs to its read data
would make them testable and lift fault coverage by up to about nine points.
That change is not part of this run.

The 24 testable faults left have tests that the patterns miss.  They were not
targeted, because targeting the sample would bias the estimate.  A larger
share of the fault list given to test generation would detect most of them.

The coverage self-test keeps the flush and the first 8 captures, and the check
then fails (``scan_coverage: self-test PASS, 9 patterns fall short of the
target``).

Pattern view
------------

The hand-off writes the pattern file as ``bwe_scan.patterns``, and the views'
check compares it with the capture simulation's record of what passed.  On
this build:

.. code-block:: text

   PASS patterns/capture: bwe_scan.patterns bfe80bfc9252adca, passed bfe80bfc9252adca; for netlist a83b819627452680, passed on a83b819627452680, signed off a83b819627452680

Given an earlier trial's pattern file as the view instead, one that the
capture simulation had not passed, it failed:

.. code-block:: text

   FAIL patterns/capture: bwe_scan.patterns 903b5f5adca8efae, passed bfe80bfc9252adca; for netlist a83b819627452680, passed on a83b819627452680, signed off a83b819627452680

The views' check also failed on ``signoff/report`` in this working tree,
because the rerun flow merged a GDS with a new time stamp after sign-off's
report of run 13.  The release run rebuilds both.

Failed attempt
--------------

With test generation for 20,000 faults (829 fewer tests, 1,323 patterns), the
same check read a test coverage of 97.78% (interval 97.07 to 98.32) and
failed.  Test generation for 60,000 faults gave the figures above.

Not run
-------

Timing of the capture paths at the test clock is left to the shift and
function modes of sign-off.  The capture simulation has no delays beyond a
50 ps clock-to-output on every flop.  The patterns do not capture paths
between the two clock domains, and the macros themselves are not tested.
