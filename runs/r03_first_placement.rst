Run 3: first floorplan and placement
====================================

The floorplan is computed from the synthesized area: 54% over the L's core
area at an aspect of about 5:3 gives a die of 222.912 x 138.240 um, with an
L core area of 21,955 um2 (5,135 um2 of cells and 6,742 um2 of macros, 54.1%).
The notch is the north-east quarter, from (111.456, 69.120) to the die's
corner.  Floorplan to detailed placement took 40 s on 8 threads.

.. list-table::
   :header-rows: 1

   * - item
     - result
   * - setup, SS, ideal clocks
     - +39.9 ps, no failing endpoint
   * - hold, FF, ideal clocks
     - -9.2 ps into the grid macros' write mask (left to the clock tree stage)
   * - utilization over the L after placement
     - 54.7%
   * - twiddle multipliers
     - nearest cell 43.1 um from the inner corner
   * - early sign-off on the placed DEF
     - PARTIAL: lock, placement (taps), constrained, exceptions, sdc pass

The first grid had M8 and M9 only in bands under the bumps and gave 39.6 mV of
drop on VDD on a stand-in netlist.  The grid was then filled on M8 and M9, and
the M5 to M7 pitch was tightened until the grid-only run met the limit.

.. list-table:: Grid-only IR, 90 mW spread by cell area, 32 mW in the macros
   :header-rows: 1

   * - rail
     - worst
     - inner corner
     - east arm's far corner
   * - VDD
     - 12.40 mV (1.77%)
     - 6.27 mV
     - 0.97 mV
   * - VSS
     - 14.17 mV (2.02%)
     - 5.35 mV
     - 2.42 mV

The limit is 2.4% (16.8 mV).  The figures are estimates: the power is spread
by area, not by activity, and the SRAM views are typical only.  The grid
takes about 5% of M5, 14% of M6 and 18% of M7.
