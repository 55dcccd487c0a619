Run 9: recorded sign-off
========================

The whole sign-off run on the layout rebuilt after the reset synchronizer
change of run 8 took about 25 minutes and was recorded in ``signoff.csv``.
28 checks passed, four had nothing to judge (frozen, antenna, rebuilt,
levels), and two failed:

.. code-block:: text

   FAIL  slack   35 of 36 items passed
         fail hold/shift/SS: -0.001853 ns (at least 0), fh_rst_n to
         u_fh_reset_sync.stage1$_DFF_P_/D; 1 of 25418 endpoints miss
   FAIL  record  nothing fails under the pending row bwe:record:run

The record row was removed once the figures were written.  The hold miss is a
reset pin, timed as an input in shift mode, into the first flop of its
synchronizer.  The flow's repair saw it met at global route, and it misses by
1.85 ps after detailed routing and extraction.  It is left to an ECO stage on
the routed database.

.. list-table:: Figures
   :header-rows: 1

   * - figure
     - value
   * - setup slack, func, SS / TT / FF
     - +69.0 / +252.8 / +298.7 ps
   * - hold slack, func, SS / TT / FF
     - +22.1 / +11.8 / +6.1 ps
   * - setup slack, shift, SS
     - +6.16 ns
   * - hold slack, shift, SS / TT / FF
     - -1.9 / +3.2 / +2.7 ps
   * - clock latency, skew, port skew, clock slew
     - 390 ps, 55 ps, 40 ps, 32.6 ps
   * - power on the peak workload
     - 47.3 mW, of which 32.2 mW in the macros
   * - static drop, worst rail
     - 1.57% (11.0 mV), limit 2.4%
   * - cells placed, cell area
     - 41,468, 6,492 um2
   * - wire, vias, router violations
     - 352,639 um, 406,865, 0
   * - DRC
     - 0 markers in the judged rules (65 of 322 windows)
   * - coverage, lines and branches
     - 100%, 100%
   * - mutants, all and control
     - 96.7%, 100%
   * - throughput, beamformer idle and reading
     - 64 and 64 cycles per beam ID

Power and drop are estimates, because the SRAM timing and power views are
typical only and the macros' power is the stated figure.  The SLVT share of
the final netlist is 9.47% (``signoff/checks/vt_share.py``).
