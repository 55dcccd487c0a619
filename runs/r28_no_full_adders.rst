Run 28: the full adder cell barred, first complete layout at 1.1 GHz
====================================================================

Synthesis of the grade bars ``FAx1`` (``SYNTH_DONT_USE``, set by ``make
synth-1100``), so the sums are built from the kit's majority, XOR and
AND-OR cells, which come in several drive strengths.

.. code-block:: text

   Note: [FLOW-040] 38329 cells, 8068 of them registers, area 12427.6; the clock of 909 ps is
   missed by 16 ps, by an estimate of the layout (wires, clock tree, buffers at the ports)

The netlist grew by 5,499 cells and 633 um2 (5.4%).  After detailed
placement no endpoint failed: worst slack +9.07 ps, and the shortest
``core_clk`` period 899.9 ps.  Placed utilization over the L rose from 57.7%
to 59.7%.

The complete flow then missed by far after the clock tree:

.. code-block:: text

   repair after the tree   WNS -282.2 ps  TNS -252,083 ps  1,177 endpoints, all SE pins
                           final row: WNS -80.8 ps  TNS -79,117 ps
   global route            worst slack -77.5 ps
   final report            worst slack -37.6 ps, TNS -32,151 ps

Every failing endpoint was the scan enable pin of a fronthaul flop
(``u_fifo.g_entry[*].word``, ``u_ingress.skid_data``).  The layout flow
leaves ``scan_en`` free in ``func`` so that hold repair also covers the shift
paths.  A setup path from ``scan_en`` into a fronthaul flop then falls under
the crossing bound, whose ``-ignore_clock_latency`` counts the core tree's
mean latency (458 ps) as data, ahead of the port's 272.7 ps.  That leaves 136
ps for the enable's buffer tree across the die, against 193 ps at 1.0 GHz,
where the same path met by 5 ps.  The path does not exist in use, since
``scan_en`` is held low in ``func`` (sign-off's ``func`` mode holds it by
case analysis), and its setup is timed in ``shift``.  Repair spent its whole
effort there and left the real paths untouched.  Run 29 leaves its setup to
the shift mode.

The router finished with no violation.  Area after routing was 7,026 um2 of
standard cells.
