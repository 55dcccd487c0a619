Run 17: stuck-at coverage with the unload shift credited
========================================================

A reading of the coverage check of release 1.1 (run 16) found two faults in
how it classified the faults that the patterns missed.

- A stuck-at-0 on a scan flop's ``SE`` pin acts only while shifting.  The
  check credited shifting only through four cycles of the flush pattern, in
  which such a flop's data input happened to equal its scan input, so seven
  of these faults fell through to SAT on the capture cycle, which cannot see
  them, and were counted as redundant.  The patterns' own unloads shift
  random captured states and detect them.
- The flush cycles of the model held ``scan_in`` at 0 where the flush drives
  ``0011``, so a stuck-at-0 on a ``scan_in`` buffer, or on a hold buffer
  behind it, was also counted as redundant.
- Five faults reached a compared bit only as an unknown value, and were
  still counted as untestable: three as needing a known macro output, two as
  ``shift only``.  A fault that the simulation cannot decide must count as
  not detected.  The two ``shift only`` faults are now detected at an unload
  shift, and the other three count as not detected.

The check now also simulates the first shift edge of every capture's unload,
from the state that the good circuit captured, with that capture's inputs
and the next load's first bit at ``scan_in``.  A flop that shifts a wrong
value at that edge passes it down the chain to ``scan_out`` within the
unload.  The check first confirms that the good circuit's shift moves every
chain one flop on, inverted.  The flush cycles now carry the flush at
``scan_in``.  A fault with an unknown value at a compared bit counts as not
detected without further classification, and a scan enable fault that no
shift shows counts as not detected.

The pattern file is unchanged, byte for byte (``bfe80bfc...``), because the
faults concerned lie on the shift path, which test generation cannot target.
The run was ``make scan-patterns scan-capture scan-capture-self-test
scan-coverage scan-coverage-self-test`` in the working tree, on the layout of
run 13.

.. code-block:: text

   scan_coverage: detected 2152, untestable 321, not detected 27, of which 3 faults reached a compared bit only as X
   scan_coverage:   untestable, macro inputs: 196 (reaches only macro inputs, which no capture observes)
   scan_coverage:   untestable, unscanned flops: 1 (reaches only the unscanned reset synchronizer flops)
   scan_coverage:   untestable, macro outputs: 37 (every test needs a known macro output)
   scan_coverage:   untestable, redundant: 87 (no load and input values detect it in a capture, whatever the macros and scan_mode do)
   scan_coverage:   not detected, X at a compared bit: 3
   scan_coverage:   not detected, testable: 24
   scan_coverage: fault coverage 86.08% (95% interval 84.67 to 87.38)
   scan_coverage: test coverage 98.76% (95% interval 98.20 to 99.15), target 98%
   scan_coverage: PASS, test coverage 98.76% against 98%

.. list-table:: The sample of 2,500 faults before and after
   :header-rows: 1

   * - class
     - run 16
     - run 17
   * - detected
     - 2,141
     - 2,152
   * - untestable, macro inputs
     - 196
     - 196
   * - untestable, unscanned flops
     - 1
     - 1
   * - untestable, macro outputs
     - 40
     - 37
   * - untestable, shift only
     - 2
     - (class removed)
   * - untestable, redundant
     - 96
     - 87
   * - not detected, X at a compared bit
     - (counted above)
     - 3
   * - not detected, testable
     - 24
     - 24
   * - fault coverage
     - 85.64%
     - 86.08%
   * - test coverage
     - 98.89%
     - 98.76%

Of the 87 redundant faults, 85 sit on a pin of a cell whose other pin carries
the same net.  The other two are a stuck-at-0 on ``B`` of ``_38907_``
(``AND2x2``) and on ``CON`` of ``_47744_`` (``FAx1``), which SAT proved
undetectable in capture, whatever the macros and ``scan_mode`` do.

The credit of a shift edge rests on the argument that a single fault leaves
the rest of the chain intact.  A fault that changes several flops' shift at
once, such as one on the scan enable tree, is credited when one flop shifts
wrongly, although a second wrong flop could in principle restore the value
before it reaches ``scan_out``.  No simulation of whole unloads with the fault
was run.
