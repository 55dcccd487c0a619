Run 11: sign-off of the ECO layout
==================================

The whole sign-off run on the ECO layout of run 10 gave SIGNOFF PASS: 30
checks passed, and antenna, rebuilt, levels and record had nothing to judge
(the kit has no antenna rules, no view is committed for rebuilding, the block
has no hardened level, and this run wrote the recorded figures).  It took
about 30 minutes on 8 cores.

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  frozen       7 of 7 items passed
   PASS  mutants      2 of 2 items passed
         note: survivor 24 (all): rtl/bwe_write_queue.v:156
   PASS  faults       2 of 2 items passed
   SIGNOFF PASS bwe: 30 passed; not applicable: antenna, rebuilt, levels, record

The project's own checks passed on the same layout (``make own-checks``).

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, func, SS
     - +69.0 ps
   * - worst hold slack, every mode and corner
     - +6.1 ps (func and shift, FF)
   * - clock insertion at SS, core registers and macros
     - 385 and 403 ps mean, skew 57 and 54 ps
   * - clock insertion at SS, fronthaul registers
     - 401 ps mean, skew 5 ps
   * - power on the peak workload
     - 47.3 mW, 32.2 mW of it in the macros
   * - static drop, VDD and VSS
     - 1.40% (9.8 mV) and 1.57% (11.0 mV), limit 2.4%
   * - SLVT share of the final netlist
     - 9.47%
   * - scan shift, every chain
     - 20 chains, 8,060 flops, no mismatch
   * - four-state reset run of the final netlist
     - no unknown control output after the reset
   * - port registers, farthest from their pins
     - beamformer 10.6 um, status 4.8 um

Power and drop are estimates: the SRAM views are typical only, and the
macros' power is the stated figure.

One mutant survives the bench: at ``rtl/bwe_write_queue.v:156`` it lets the
write queue grant an entry one cycle later, or grant a third line in a cycle to
a third free pair.  No line is lost, doubled or split, and ``IDS_WRITTEN``
still counts a beam ID only when its last line is in the banks.  A probe
bench and a cycle-accurate model of the queue, run on the mutant and the RTL,
showed identical port traces in all twelve runs, the same 64 cycles per beam
ID, and no stall in address-order reads.  What changes is when single lines
are written and when the counter moves, which the specification leaves free,
so no port check can tell the two apart without fixing that timing.  The
mutant stays listed as a survivor.
