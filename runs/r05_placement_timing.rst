Run 5: placement timing and keep-outs
=====================================

Run 4 missed setup by 34 ps after placement.  The paths showed two causes.
The floorplan step's repair, timed on wire-load models without parasitics,
had swapped 29,023 cells to RVT, most flops among them, so the scan swap that
keeps a flop's threshold voltage gave RVT scan flops.  Skipping that repair
(``REMOVE_ABC_BUFFERS``) exposed the second cause: the engines were placed by
a first global placement that was not timing driven and then held, so the
column engine spread over 190 um of the south edge (-93.4 ps).  Making that
placement timing driven met timing.

Repair buffers of the twiddle multipliers' input logic had landed 10.9 um
from the inner corner.  A hook now moves every cell of the engines' input
cone out of the 30 um keep-out before each legalization, and again after it
with the square blocked.  The beamformer and status port registers are placed
at their pins and held through global placement.

.. list-table::
   :header-rows: 1

   * -
     - run 4
     - without the early repair
     - timing-driven engine placement
   * - setup WNS, SS, ideal clocks (ps)
     - -34.0
     - -93.4
     - 0.0
   * - setup TNS (ps)
     - -352.9
     - -2,856
     - 0
   * - SLVT share
     - 9.0%
     - 5.4%
     - 11.9%
   * - nearest twiddle cell to the inner corner (um)
     - 10.9
     -
     - 32.3
   * - farthest port register, beamformer and status (um)
     - 51.2 and 66.4
     -
     - 10.1 and 4.8

The read path from the banks through the multiplexer to ``bf_rsp_data`` has
237.6 ps of slack after the move (222.6 before).
