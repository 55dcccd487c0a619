Run 38: sign-off, own checks and scan test of bwe_r04 and bwe_1100_r05
======================================================================

Both levels were signed off on the layouts of run 37 in the working tree,
side by side with 6 jobs each and with ``--record``, since a new level fails
the record check until its figures are written:

.. code-block:: text

   SIGNOFF PASS bwe_r04: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   SIGNOFF PASS bwe_1100_r05: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

With the figures in ``runs/signoff.csv``, each level was run again with
the release bars, 8 jobs each:

.. code-block:: text

   SIGNOFF PASS bwe_1100_r05: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The run of ``bwe_r04`` had not ended when this was written.  The views of
``bwe_1100_r05`` (``make release-views LEVEL=bwe_1100_r05``) passed the
hand-off check and its self-test; their timing models read setup +12.0 ps
and hold +18.4 ps at SS, and setup +214.5 ps and hold +6.7 ps at FF, with
the router's extraction, against sign-off's +17.1 and +5.7 ps.

The faults check plants the old reset order (``core_reset_first``) besides
the design review's faults and revision 03's, and the bench fails on each.
Power counts activity between the workload run's peak figures: 133.75 to
3,094 ns at 1.0 GHz and 131.19 to 2,826.99 ns at 1.1 GHz.

.. list-table:: Sign-off figures
   :header-rows: 1

   * - figure
     - ``bwe_r04``
     - ``bwe_1100_r05``
   * - setup SS / TT / FF, func
     - +51.0 / +212.5 / +270.1 ps
     - +17.1 / +142.5 / +191.8 ps
   * - setup SS, shift
     - +5.36 ns
     - +5.79 ns
   * - hold SS / TT / FF
     - +20.7 / +12.8 / +6.2 ps
     - +19.0 / +12.9 / +5.7 ps
   * - clock latency, skew, slew
     - 389 ps, 59.5 ps, 30.3 ps
     - 402 ps, 52.9 ps, 31.5 ps
   * - peak power (SRAM, clock)
     - 51.9 mW (32.3, 3.3)
     - 56.9 mW (35.5, 3.5)
   * - static drop VDD / VSS
     - 9.9 mV (1.42%) / 12.8 mV (1.83%)
     - 11.2 mV (1.61%) / 14.2 mV (2.03%)
   * - throughput, idle / reading
     - 64.00 / 64.00 cycles
     - 63.98 / 63.98 cycles
   * - placed cells, area, wire
     - 46,271, 6,961.5 um2, 326,984 um
     - 45,514, 6,870.7 um2, 327,670 um

Own checks
----------

``make own-checks LEVEL=bwe_r04`` and ``LEVEL=bwe_1100_r05`` passed every
check and self-test:

.. code-block:: text

   vt_share: PASS, SLVT 4.60% of cells, limit 28.0%               (3.47% at 1.1 GHz)
   scan_shift: PASS, 20 chains, 8060 flops, 10 synchronizer pairs
   fourstate: PASS, no X on the control outputs from the reset release to 306.750 ns
   port_hold: FF func ideal worst 11.58 ps at scan_in[19]         (10.12 ps at scan_in[18])
   spare_list: PASS, 71 clusters, 852 spares (1.75% of 48601 placed cells)
   lef_compare: PASS, size 222.912 x 138.24 um, 290 pins, 592 rectangles on 6 layers as released
   clear_probe: self-test PASS, a clear one cycle late fails the clear run

Both abstracts are byte-identical to release 1.3's (SHA-256 1330dfa1...).
The four-state run reads ``ID`` 0x4257_4504 and 0x4257_4505.

Scan test
---------

.. list-table::
   :header-rows: 1

   * - level
     - patterns (sequential)
     - capture
     - test coverage (95% interval)
     - fault coverage
   * - ``bwe_r04``, seed 7
     - 3,034 (673)
     - 24,452,840 bits, no mismatch
     - 98.16% (97.89 to 98.39)
     - 93.14% (92.68 to 93.58)
   * - ``bwe_1100_r05``, seed 8
     - 2,965 (688)
     - 23,877,118 bits, no mismatch
     - 98.27% (98.01 to 98.49)
     - 94.92% (94.52 to 95.30)

The 1.0 GHz grade's coverage meets 98% but its interval's lower bound does
not; the patterns were made on the final netlist with the spares, whose
flops are off the chains.  ``make scan-fault-check`` passed at both
levels, each with 16 planted faults as predicted (6 detected, 2 sequential,
2 shift, 2 redundant, 2 write masked, 2 macro inputs), and its self-test
failed a detected fault claimed to pass at each.
