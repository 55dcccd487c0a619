Run 6: clock tree
=================

The tree is built with a skew bound of 30 ps and clock wires estimated on M5.
The SRAM clock pins are taken off their nets while the tree is built and then
joined to it, because the tree builder otherwise puts the macros on a tree of
their own.

Hung directly on the nearest leaf, the macro clock pins (25 fF each, 50 fF for
a register file) slowed their leaves: 295 ps of setup skew and 5,352 hold
buffers.  A buffer of its own for each macro, fed from the parent net of the
nearest leaf, still gave 120 to 150 ps of slew; a BUFx16f at each macro's pins
solved it.

In shift mode both clocks come from the tester's edge, and ``scan_en`` and the
resets are timed against both.  The fronthaul tree was 152 ps shorter than the
core tree, so a sign-off run on the routed design failed shift hold at 694 to
908 endpoints (worst -134.8 ps).  Six buffers ahead of the fronthaul root bring
its mean arrival within 6 ps of the core's.  Repair at the clock tree and at
global route now times both modes.

.. list-table::
   :header-rows: 1

   * -
     - leaf nets
     - own buffers
     - BUFx16f at the macros
     - both modes repaired
   * - setup WNS after repair (ps)
     - -26.6
     - +11.5
     - +9.3
     - -0.8
   * - hold WNS (ps)
     -
     - +5.5
     - +5.6
     - +5.7
   * - hold buffers
     - 5,352
     - 3,991
     - 3,420
     - 3,592

The last column's setup miss was repaired at global route.  A path from
``scan_mode`` to a FIFO entry's clock gate (-25.9 ps) exists only because the
layout flow leaves ``scan_mode`` free, and the flow alone gives it a setup false
path; sign-off holds ``scan_mode`` at 0 in ``func`` and 1 in ``shift``.
