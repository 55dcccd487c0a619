Release 1.0
===========

Release 1.0 of the beamspace weight expander is the flat ASAP7 block of the
specification (Beamspace weight expander: specification) at 1.0 GHz, with
its RTL frozen at commit 565b7bc and its outline frozen at 222.912 x
138.240 um.  It is built by ``make release`` from a clean checkout, which
runs the whole sign-off with its release bars, the block's own checks and
the hand-off views.  The release run is recorded in Runs, run 14.

Hand-off views
--------------

The views are written into ``build/handoff`` from the ECO database that
sign-off judged.  Their content and use are given in the integration notes
(Integration notes, Hand-off views), and ``MANIFEST.txt`` gives the checksum
of each file.

.. list-table:: Views
   :header-rows: 1

   * - file
     - view
   * - ``bwe.gds``
     - layout
   * - ``bwe.lef``
     - abstract, notch free
   * - ``bwe_ss.lib``, ``bwe_ff.lib``
     - timing models at SS and FF
   * - ``bwe_ss.spef``, ``bwe_ff.spef``
     - parasitics
   * - ``bwe.v``
     - signed-off netlist with scan chains
   * - ``bwe.sdc``, ``bwe_shift.sdc``
     - functional and shift constraints
   * - ``pin_order.txt``, ``bwe_pins.txt``
     - pin order and pin table
   * - ``ir_vdd.png``, ``ir_vss.png``
     - static drop maps of both rails

Known weaknesses
----------------

- The worst hold inside the block is +5.2 ps at FF.  Flat timing at chip
  level, with the top's tree ahead of the clock pins, may read it a few
  picoseconds worse.
- Power (47.2 mW) and static drop (VDD 1.36%, VSS 1.44%) are estimates,
  because the SRAM views are typical only and the macro power is the stated
  figure.  Every macro timing figure is an estimate for the same reason.
- DRC ran the kit's deck on 65 of the die's 322 windows, and LVS traces metal
  and vias only, because the kit has no device deck.
- Scan capture and the reset bypass in scan mode are not simulated.  Shift
  is simulated through every chain of the final netlist.
- The ingress FIFO's reset margin holds only with a ``core_clk`` period
  below 1.28 ns at the stated ``fh_clk``.
- The timing models' parasitics come from the router's extraction, which
  reads setup about 5 ps worse at SS than sign-off.
