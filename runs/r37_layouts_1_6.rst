Run 37: both grades laid out again, and the 1.0 GHz grade's spare cells
=======================================================================

Revisions 04 and 05 change flops and gates in the reset paths, the ingress
and the FIFO's write side, so neither grade could keep its layout.  Each was
laid out again from synthesis with the 1.1 GHz grade's settings of runs 28
and 29: the full adder cell barred in synthesis, 57% utilization of the
frozen outline, and scan enable's setup left to the shift mode.  Both ran
side by side with 6 threads each (``make synth-r04 pnr-r04-finish`` and
``make synth-r05 pnr-r05-finish``), in under three minutes each from
synthesis to the final DEF.

.. list-table:: Worst setup slack at SS through the flow (flow's own timer)
   :header-rows: 1

   * - stage
     - revision 04, 1.000 ns
     - revision 05, 0.909 ns
   * - synthesis estimate
     - 37,965 cells, +1 ps
     - 38,313 cells, -18 ps
   * - after global placement, ideal clocks
     - +36.2 ps
     - -65.0 ps, a scan enable path that the modes then drop
   * - after the tree's repair, setup / hold
     - +22.4 / -2.3 ps
     - -32.5 / -16.0 ps
   * - after global route, setup / hold
     - +29.2 / +6.7 ps
     - +10.2 / +7.2 ps
   * - final report
     - +39.8 ps, TNS 0
     - +12.0 ps, TNS 0

Revision 05's tree repair left eight ends of the column engine's last
radix-4 stage between -32.5 and -9.7 ps (``r4_point`` to ``r5_real``), the
stage that run 27 found short before the full adder was barred.  Repair at
global route recovered them with no setting changed, and sign-off reads
+17.1 ps at SS (run 38), against +23.6 ps for revision 02's layout in run 30.
Both layouts route with no DRC or antenna violation.

Spare cells
-----------

The 1.0 GHz grade keeps its spare cells.  ``flow/spare.tcl`` ran on
revision 04's final database as it did on revision 02's (``make
pnr-r04-spare``, the variant ``r04s``), with a cluster plan written from
that layout by ``flow/spare_plan.py``.  Two changes were needed first:

- The planner rounded a unit centre that lay exactly on half a database
  unit differently from the layout script, whose plan check then stopped
  (cluster 42 at 25.745 against 25.744 um).  The planner now works in
  database units and rounds half away from zero, as the script does.
- The script's timing reports timed scan enable's setup in the functional
  mode, which this grade leaves to the shift mode, and read -926 ps at scan
  enable pins.  It now drops that setup where the flow does.

.. code-block:: text

   spare: 71 clusters, as in the plan
   spare_list: PASS, 71 clusters, 852 spares (1.75% of 48601 placed cells), each within 6.0 um
     of its cluster's point, inputs tied, outputs open

71 clusters (27 on the 25 um grid, 44 at 12.5 um around the control units),
852 spares and 71 tie cells.  No start cell moved, and the router's
violations went 62, 3, 2, 0.  The farthest spare stands 3.4 um from its
point.  Slack is unchanged at every corner but shift, which moved by 0.6 ps;
sign-off's setup at SS is +51.0 ps before and after.  The plan has 14 more
dense clusters than release 1.5's (44 against 30, with 27 on the grid in
both), since the units' centres moved with the new placement and more of
the points around them fall on rows clear of the macros.

The spare cells' picture is ``runs/bwe_r04_spares.png``, the layouts
``runs/bwe_r04_layout.png`` (revision 04 with its spares) and
``runs/bwe_1100_r05_layout.png`` (revision 05).

Not checked here: whether the changed planner writes release 1.5's plan
(``flow/spare_clusters.txt``) again from that level's DEF, since that level
is no longer built.
