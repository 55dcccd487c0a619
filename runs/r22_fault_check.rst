Run 22: sequential, shift-path and write-masked faults planted in the netlist
=============================================================================

The planted-fault check of run 19 covered faults that single-pulse captures
detect and faults that the coverage check calls redundant or macro-input.
The new classes need the same evidence from the simulator, so the check now
takes, from the head of the coverage sample, beside the 6 detected faults:

- 2 faults that only the sequential patterns detect, which must fail first
  at the pattern where the fault simulator first detects them,
- 2 shift-path faults that the coverage check credits at the first shift
  edge of an unload, which must fail at that pattern or before,
- 2 redundant, 2 write-masked and 2 macro-input faults that no pattern
  detects, which must pass all 3,121 patterns.

Each fault is written into a copy of the final netlist and run in the
capture simulation with the final pattern set of run 21, on the layout of
run 13.

The first run, with the check of commit 8028300, failed.  A sequential fault
on ``B1`` of ``_37291_`` (``OA22x2``, stuck-at-1) was predicted to fail first
at pattern 3041 and failed at pattern 2783:

.. code-block:: text

   scan_fault_check: _37291_/B1 stuck-at-1, sequential: first fails at pattern 3041; first failed at pattern 2783, NOT AS PREDICTED
   scan_fault_check: FAIL, 1 of 16 planted faults not as predicted

At pattern 2783 the fault simulator sees the fault only as an unknown value
at a compared bit (chain 3, shift cycle 111), which the coverage check counts
as not detected.  The simulator resolves the value, and it differs from the
expected 1.  The fault simulator was not wrong, but the check's prediction
ignored the patterns that the fault simulator leaves undecided.  The check
now accepts a first failure at the detecting pattern or at an earlier
pattern where the fault is seen only as unknown, and it prints those
patterns with the prediction (commit d031257).  The same commit classes a
tie cell's output stuck at its own value as untestable, so the first
macro-input fault of the first run, ``u_transpose.u_buffer_0.u_macro_68/H``
stuck-at-1 on a tie cell, left that class and ``hold6520/A`` took its place.

The second run, at commit d031257, passed in about 22 minutes, and its
self-test, which claims that a detected fault passes, failed as it must:

.. code-block:: text

   scan_fault_check: _41526_/B2 stuck-at-0, detected: first fails at pattern 1080; first failed at pattern 1080, as predicted
   scan_fault_check: _55181_/Y stuck-at-0, detected: first fails at pattern 5; first failed at pattern 5, as predicted
   scan_fault_check: _46182_/A1 stuck-at-1, detected: first fails at pattern 11; first failed at pattern 11, as predicted
   scan_fault_check: rebuffer1478/A stuck-at-1, detected: first fails at pattern 17; first failed at pattern 17, as predicted
   scan_fault_check: _40582_/A stuck-at-1, detected: first fails at pattern 4; first failed at pattern 4, as predicted
   scan_fault_check: _49134_/Y stuck-at-0, detected: first fails at pattern 11; first failed at pattern 11, as predicted
   scan_fault_check: _58267_/A stuck-at-0, sequential: first fails at pattern 2617; first failed at pattern 2617, as predicted
   scan_fault_check: _37291_/B1 stuck-at-1, sequential: first fails at pattern 3041, or at one of the 5 earlier patterns where it is seen only as X; first failed at pattern 2783, as predicted
   scan_fault_check: u_weights.u_queue.g_entry[2].data[88]$_DFF_P_/SE stuck-at-0, shift: fails at pattern 7 or before; first failed at pattern 0, as predicted
   scan_fault_check: u_column_engine.u_idft.r6_data[32]$_DFF_P_/SE stuck-at-0, shift: fails at pattern 2 or before; first failed at pattern 0, as predicted
   scan_fault_check: _55417_/A3 stuck-at-1, redundant: passes every pattern; passed patterns 0 to 3120, as predicted
   scan_fault_check: _47744_/CON stuck-at-0, redundant: passes every pattern; passed patterns 0 to 3120, as predicted
   scan_fault_check: _37603_/A3 stuck-at-0, write masked: passes every pattern; passed patterns 0 to 3120, as predicted
   scan_fault_check: _37289_/B2 stuck-at-0, write masked: passes every pattern; passed patterns 0 to 3120, as predicted
   scan_fault_check: hold7734/A stuck-at-1, macro inputs: passes every pattern; passed patterns 0 to 3120, as predicted
   scan_fault_check: hold6520/A stuck-at-1, macro inputs: passes every pattern; passed patterns 0 to 3120, as predicted
   scan_fault_check: PASS, 16 planted faults as predicted: 6 detected, 2 sequential, 2 shift, 2 redundant, 2 write masked, 2 macro inputs
   scan_fault_check: self-test PASS, a detected fault claimed to pass fails the check

Both shift-path faults (``SE`` stuck-at-0 on two scan flops) already fail in
the unload of the flush pattern, earlier than the unload edge that the
coverage check credits, because a broken shift path spoils every load and
unload.  The two write-masked faults pass every pattern, as the proof says.
The check covers 16 faults, not the sample, and it still runs on demand
only, not in ``make release``.
