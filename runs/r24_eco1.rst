Run 24: ECO 1 on the signed-off layout (revision 02)
===================================================

Revision 02 lets a write to ``ERRORS`` clear the error counters selected by
its data bits 3:0, and ``ID`` reads 0x4257_4502 (Specification, Registers).
The RTL and the layout of release 1.2 are frozen, so the change was made by
a script on the final database of release 1.2 (``make pnr-eco1``,
``flow/eco1.tcl``), which is run 13's routed base with its hold ECO.  The RTL,
model and testbench changes are patches in ``eco/`` that ``make
eco-sources`` applies to a copy under ``build/eco1/src``.  The patched RTL is
synthesized only as the reference of sign-off's equivalence check.

The script finds every object that it changes by name: the counter flops
``u_regs.count_errors``, ``disabled_slots``, ``short_packets`` and
``type_errors``, ``u_regs.st_tdata[1:0]``, the flops of the FIFO read word
``u_fifo.read_data`` and ``read_valid``, the parser's ``state``,
``read_valid`` and ``read_address``, and the synchronized reset terms that
the RTL keeps by name.  Synthesis merged the two equal bypass terms of
``core_rst_n``, so the core reset's bypass is found under the fronthaul
domain's copy of the name.  Every flop has only an inverted output, so the
decode takes each register's complement.

.. list-table:: Cells added
   :header-rows: 1

   * - function
     - cells
   * - a write header to ``ERRORS`` taken by the parser, outside a fronthaul
       reset
     - 4 ``AND4x1``, 2 ``NOR3x1``, 1 ``INVx1``
   * - the select bits, one for each counter
     - 4 ``OR2x2``
   * - the D inputs of the 32 counter flops
     - 32 ``AND2x2``
   * - a read of ``ID`` outside a core reset, and ``st_tdata`` bits 1:0
     - 2 ``AND4x1``, 1 ``NOR3x1``, 1 ``AND3x1``, 1 ``NAND3x1``, 1 ``AND2x2``,
       1 ``OR2x2``

Each new cell was placed at the centre of the cells that it connects to, and
the detailed placer moved it into the nearest free sites with every other
cell locked (largest move 0.8 um).  Fill came out before placement and went
back before routing.  The wires of the 116 nets whose pins changed were
removed and routed again: the 50 new nets, the 34 old D nets that lost their
flop, and the 28 register outputs and 4 reset terms that gained a load.  The
router's first pass left one violation and its second none.  Sign-off's
frozen check on the result:

.. code-block:: text

   PASS  frozen       6 of 6 items passed
   cells_added 50  cells_removed 0  cells_resized 0  cells_moved 0  nets_rerouted 116

These are the goals of the ECO configuration, each met exactly.  The counts
were worked out from the gate list before the script first ran, but they were
written into the configuration only after that first complete run, which had
given the same counts.
The picture ``runs/bwe_eco1_cells.png`` shows the added cells among their
neighbours.

Two tries failed.  The first stopped in the router's incremental mode
(GRT-0010, a new instance not placed), because incremental routing was
started after the cells were created.  It now starts before any edit.  In
the second, sign-off's structure and crossing checks could not read the
netlist, because each new net had the name of the cell that drives it.  The
nets now end in ``_out``.

.. list-table:: Sign-off figures before (release 1.2, run 13) and after
   :header-rows: 1

   * - figure
     - release 1.2
     - revision 02
   * - setup slack, func, SS / TT / FF
     - +28.3 / +219.2 / +274.2 ps
     - +28.3 / +219.3 / +274.5 ps
   * - setup slack, shift, SS
     - +6.029 ns
     - +6.016 ns
   * - hold slack, func and shift, SS / TT / FF
     - +20.8 / +10.5 / +5.2 ps
     - +20.8 / +10.5 / +5.2 ps
   * - power at the workload
     - 47.224 mW
     - 47.226 mW
   * - static drop, worst rail
     - 10.10 mV (1.44%)
     - 10.10 mV (1.44%)
   * - cell area, placed cells
     - 6,429.2 um2, 40,796
     - 6,433.9 um2, 40,846
   * - wire length, vias
     - 347,598 um, 405,203
     - 348,961 um, 406,117

The worst paths of the block are unchanged.  In the script's own timing
after extraction, the paths through the new cells have at least 172.6 ps of
setup slack (the read multiplexer into ``st_tdata[1]``) and 63.1 ps of hold
slack (into ``st_tdata[0]``), so no timing repair was run.  The 4.7 um2 of
new cells and 1,363 um of new wire move power by 2 uW.

Equivalence of the ECO's netlist with the patched RTL, resynthesized, passed
(``equiv``, 6 of 6), and so did the comparison with the patched RTL itself
(``rtl``).  The own checks passed on the ECO's layout: SLVT share 6.15%, port
registers, the shift of all 20 chains, clock slew and insertion, hold from
every data input with an ideal driver (worst +13.68 ps at FF) and the IR maps
of both rails.  The four-state run failed at first on ``ID``, which its bench
expected to read 0x4257_4501.  The bench now takes the ID of the level under
test, and passes at both.
