Run 7: routing
==============

Global routing on M2 to M7 left 22 to 28 gcell edges over the adjusted
capacity, all with free tracks, and the tightest area at 98% in the channel
between banks 5 and 6.  After repair at global route: setup +16.7 ps, hold
+6.6 ps.

The first detailed route left 104 violations after eight rounds, all between
the ingress pins on the notch's south edge and the notch's obstruction on M3
and M5, which the pins touched.  The obstruction now stops 72 nm short of the
notch edge on those two layers over the pins' span (x 113.64 to 151.25 um).
The second route ended with no violation after seven rounds.

.. list-table::
   :header-rows: 1

   * -
     - first route
     - second route
   * - router violations
     - 104
     - 0
   * - wire length (um)
     -
     - 330,211
   * - vias
     -
     - 394,194
   * - cells (netlist)
     -
     - 40,191
   * - SLVT share
     -
     - 7.1%
