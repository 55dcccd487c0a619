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
configuration's ``layers`` key names the layers that sign-off holds, V6 to
M9.  The first sign-off listed V1 to M4 there, read as the allowed layers,
and failed on every one of them.  M1 was held there next, and run 34 gives
why the changed-mask check holds it instead.  The changed-mask view
(``make mask-diff``, on the level's layout) gives the layers that differ
from the spare base's GDS, with the area in um\ :sup:`2` and the count of
differing shapes:

.. code-block:: text

   M2 20/0 metal 0.2076 137
   V1 21/0 metal 0.0159 49
   V2 25/0 metal 0.0198 61
   M3 30/0 metal 0.4693 135
   V3 35/0 metal 0.0112 26
   M4 40/0 metal 1.0532 54
   V4 45/0 metal 0.0069 12
   M5 50/0 metal 0.3422 28
   V5 55/0 metal 0.0031 4
   M6 60/0 metal 0.5375 6
   # 49 layers compared, 10 differ
   mask_diff: PASS, 10 metal and via layers differ, no base layer

Its self-test moves one cell of the spare base's GDS by one site, and the
check then fails on every front-end layer and M1.

Timing through the five spares, after the script's extraction: setup
+270.0 ps at the slow corner on the crossing bound from the FIFO words and
+305.7 ps from core registers, hold +133.6 ps at the slow corner and +61.4 ps
at the fast one.  The worst paths of the block did not move (sign-off: setup
+28.3 ps, hold +5.2 ps, as the spare base).
