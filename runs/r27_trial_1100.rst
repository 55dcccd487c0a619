Run 27: trial synthesis and placement at 1.1 GHz
================================================

The 1.1 GHz grade (level ``bwe_1100``) implements revision 02's RTL again
with ``core_clk`` at 909 ps (constraints/bwe_1100_func.sdc).  The first
synthesis used the settings of the 1.0 GHz grade unchanged.  It ran from a
working tree that held the grade's constraints and flow variant before they
were committed (7c6155c, abdcad0), and before run 28 barred a cell.

.. code-block:: text

   Note: [FLOW-040] 32830 cells, 8068 of them registers, area 11794.7; the clock of 909 ps is
   missed by 17 ps, by an estimate of the layout (wires, clock tree, buffers at the ports)

Revision 02 synthesized at 1.0 GHz gives 32,331 cells (the 1.0 GHz grade
itself is revision 01's synthesis with ECO 1's gates), so the faster clock
cost 499 cells at synthesis.  The estimate's worst path is ``st_tvalid``, a register behind
one inverter, which the estimate reads 90 ps worse than the routed block does
(run 13 had +114.5 ps on the status outputs).  Its worst inner path, into
the column engine's second radix-4 stage (``u_column_engine.u_idft.r5_*``),
had +34 ps.

The flow through detailed placement (ideal clocks, scan flops and clock gates
in, 5% OCV and 30 ps uncertainty) then read:

.. code-block:: text

   tns max -172.46
   wns max -42.02
   core_clk: 7 failing endpoints, all in u_column_engine.u_idft (r5_real, r5_imag)

That is 4.6% of the period, inside the 5% asked for before the clock tree,
but with no margin for the tree.  Every failing path runs from ``r4_point``
through the five-operand sums of ``bwe_radix4`` into ``r5_*``.  Two full
adder cells (``FAx1``) on the worst path drive their carry into 10.8 and
12.0 fF of placed load with 241 and 273 ps of slew, and take 246 ps of the
path's 873 ps.  ``FAx1`` is the kit's only full adder and has one drive
strength, so the resizer cannot mend it.  Synthesis had estimated
the same path at +34 ps.  Run 28 bars the cell.

.. list-table:: Trial against revision 02 at 1.0 GHz
   :header-rows: 1

   * - figure
     - 1.0 GHz (revision 02's synthesis, run 13's placement)
     - 1.1 GHz trial
   * - cells after synthesis
     - 32,331
     - 32,830
   * - setup WNS after placement, ideal clocks
     - +61.4 ps (1,000 ps)
     - -42.0 ps (909 ps)
   * - standard-cell area after placement
     - 6,000 um2
     - 6,070 um2
