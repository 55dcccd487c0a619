Run 4: scan in the layout flow
==============================

The flops were swapped for scan flops after the floorplan and stitched by
location after global placement: 6,965 core flops in 17 chains of 409 or 410,
and 1,095 fronthaul flops in 3 chains of 365 on ports 17 to 19, with every
synchronizer's first stage followed by its own second stage.  The flow's
constraints now leave ``scan_en`` and ``scan_mode`` free, so that repair also
sees the shift paths.

.. list-table::
   :header-rows: 1

   * -
     - run 3
     - run 4
   * - setup WNS, SS, ideal clocks (ps)
     - +39.9
     - -34.0
   * - setup TNS (ps)
     - 0
     - -352.9
   * - cell area (um2)
     - 5,264
     - 5,991
   * - floorplan check
     - pass
     - fail

The worst paths run from ``u_column_engine.u_idft.r1_*`` into the twiddle
carry-save sums, through the scan flop's slower clock-to-output and RVT gates.
The floorplan check failed because repair buffers of the twiddle multipliers'
input logic were placed 10.9 um from the inner corner, against a keep-out of
30 um.  The keep-out held only during global placement.
