Run 19: faults planted in the netlist and run in the simulator
==============================================================

The coverage figures rest on the project's own fault simulator and on its SAT
classification.  The capture simulation had confirmed the fault-free values
bit for bit, but no faulty circuit had been run in the simulator.  The new
check ``signoff/checks/scan_fault_check.py`` (``make scan-fault-check``)
takes faults from the coverage sample and writes each into a copy of the
final netlist.  An input pin is tied to the constant.  For an output pin, the
cell's output is moved to an open net and the net is assigned the constant.
Each copy runs in the capture simulation of run 15.

- A detected fault must make the simulation fail first at the pattern where
  the fault simulator first detects it.  The simulation runs the patterns up
  to that one.
- A fault classed as redundant, or as reaching only macro inputs, must pass
  all 1,858 patterns.

It ran in the working tree at commit da5bf3c, on the layout of run 13 and the
pattern file of runs 15 to 18, in 6 min 32 s:

.. code-block:: text

   scan_fault_check: _41526_/B2 stuck-at-0, detected: first fails at pattern 1080; first failed at pattern 1080, as predicted
   scan_fault_check: _55181_/Y stuck-at-0, detected: first fails at pattern 5; first failed at pattern 5, as predicted
   scan_fault_check: _46182_/A1 stuck-at-1, detected: first fails at pattern 11; first failed at pattern 11, as predicted
   scan_fault_check: rebuffer1478/A stuck-at-1, detected: first fails at pattern 17; first failed at pattern 17, as predicted
   scan_fault_check: _40582_/A stuck-at-1, detected: first fails at pattern 4; first failed at pattern 4, as predicted
   scan_fault_check: _49134_/Y stuck-at-0, detected: first fails at pattern 11; first failed at pattern 11, as predicted
   scan_fault_check: _55417_/A3 stuck-at-1, redundant: passes every pattern; passed patterns 0 to 1857, as predicted
   scan_fault_check: _47744_/CON stuck-at-0, redundant: passes every pattern; passed patterns 0 to 1857, as predicted
   scan_fault_check: _37603_/A3 stuck-at-0, macro inputs: passes every pattern; passed patterns 0 to 1857, as predicted
   scan_fault_check: _37783_/A3 stuck-at-0, macro inputs: passes every pattern; passed patterns 0 to 1857, as predicted
   scan_fault_check: PASS, 6 detected faults failed first at their predicted pattern and 4 undetectable faults passed every pattern

The six detected faults are the first six on standard cell pins of the
sample that a capture detects.  Pattern 1080 is a generated one, and two of
the faults are on output pins.  ``_47744_/CON`` is one of the two redundant
faults of the sample that are not on a joined pin.  Its copy also passed
every pattern.

The self-test claims that the first detected fault passes every pattern, and
the check then fails, as it should:

.. code-block:: text

   scan_fault_check: _41526_/B2 stuck-at-0, claimed to pass: passes every pattern; first failed at pattern 1080, NOT AS PREDICTED
   scan_fault_check: self-test PASS, a detected fault claimed to pass fails the check

The check takes about 8 minutes with its self-test, so it is not part of
``make own-checks`` or of the release runs 16 and 18.  It covers ten faults,
not the sample.  Faults credited only by a shift and faults with an unknown
compared bit were not planted.
