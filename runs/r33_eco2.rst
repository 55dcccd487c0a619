Run 33: ECO 2, revision 03 in metal on the spare base (level bwe_eco2)
=====================================================================

Revision 03 counts a write to an address other than ``GAIN``,
``SLOT_ENABLE`` and ``ERRORS`` as a type error, and ``ID`` reads 0x4257_4503
(Specification, Revision 03).  The RTL, model and bench changes are patches
in ``eco2/`` on top of revision 02's, applied to a copy by ``make
eco2-sources``.  The layout change is ``flow/eco2.tcl`` (``make pnr-eco2``)
on the spare base's final database.  Its frozen items and goals were
committed with the review of the plan (675945b), before the first layout of
the level.

The script finds its objects by name and by structure: the type-error
register, ``st_tdata[0]`` and the ECO 1 cells ``eco1_clear_write`` and
``eco1_id_bit_0`` by name, and the decodes of writes to ``GAIN`` and
``SLOT_ENABLE`` as the two enable terms of the configuration clock gate whose
drivers share the write-header term, the shared input that reads the packet
type directly.  It takes the cluster nearest to the register and the four
decode drivers, clears dont_touch on the five spares that it uses, moves
their inputs off the tie net, and routes the 13 nets whose pins changed.

.. code-block:: text

   eco2: found _10935_, driven by _38905_
   eco2: found _10933_, driven by _38903_
   eco2: found _10929_, driven by _38899_
   eco2: found eco1_clear_write_out, driven by eco1_clear_write
   eco2: cluster 49, 44.55 um to the five anchors
   eco2: 5 spares used, 13 nets with changed pins

Four tries decided the script:

.. list-table:: Tries of ECO 2
   :header-rows: 1

   * - try
     - change
     - outcome
   * - 1
     - first version: the decodes were the enable terms whose drivers share
       an input
     - stopped: two inputs are shared, the write header and the high
       address bits
   * - 2
     - the shared input must read the packet type (FIFO bit 63) directly;
       the detailed router's top layer lowered to M4 so that only V1 to M4
       change
     - failed: 17,553 violations after 12 minutes, since a lower top layer
       reroutes every net above it
   * - 3
     - the flow's layer range, and global-route guides of the new wires
       kept off M5 to M7 by a layer adjustment
     - 0 violations in 35 s, 13 nets rerouted, but the GDS differs on V1 to
       V5 and M2 to M6
   * - 4
     - the layer adjustment taken out, since it could not keep the removed
       wires' layers unchanged
     - 0 violations, 13 nets rerouted, the same layers; this is the level's
       layout

The layers follow from the router, which rewrites the whole wire of a net
whose pins change.  The output of the AND gate of ``ID`` bit 0 lost its only
load, and its old wire reached M6; three other nets had wire on M5.  The
configuration's ``layers`` key names the layers that sign-off holds: M1 and
V6 to M9.  The first sign-off listed V1 to M4 there, read as the allowed
layers, and failed on every one of them.  The changed-mask view gives the
layers that differ from the spare base's GDS:

.. code-block:: text

   M2 20/0 metal 0.1914 141
   V1 21/0 metal 0.0159 49
   V2 25/0 metal 0.0204 63
   M3 30/0 metal 0.4179 135
   V3 35/0 metal 0.0104 24
   M4 40/0 metal 1.4812 57
   V4 45/0 metal 0.0081 14
   M5 50/0 metal 0.4192 26
   V5 55/0 metal 0.0015 2
   M6 60/0 metal 0.4100 3
   mask_diff: PASS, 10 metal and via layers differ, no base layer

(try 3; the table of the level's layout is in the hand-off views.)

Timing through the five spares, after extraction, at the slow corner: setup
+270.0 ps on the crossing bound from the FIFO words and +304 ps from core
registers, hold +133.6 ps at the fast corner.  The worst paths of the block
did not move.
