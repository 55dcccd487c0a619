Run 32: spare cells in the 1.0 GHz grade (level bwe_spare)
=========================================================

The spare base is revision 02's signed-off layout at 1.0 GHz (level
``bwe_eco1``) with 684 spare cells and 57 tie cells added by an all-layer ECO
(``make pnr-spare``, ``flow/spare.tcl``).  The cluster places were fixed
first, by ``flow/spare_plan.py`` from the rules of the specification (Spare
cells), and committed in ``flow/spare_clusters.txt`` with the level's
configuration and goals (014dca2), before the first layout of the level.

The script finds the macros, the notch, the rows and the centre of each
control unit's registers by query, computes the cluster points again and
stops unless they equal the plan line by line.  It removes fill and decap,
starts the router's incremental mode, creates each cluster's thirteen cells
at its point, ties every spare input to the cluster's TIELO net, marks the
cells dont_touch, and legalizes them with every start cell locked and with
temporary placement blockages 2 um around each macro, because the rows
reach to 1.08 um of the macros and the placer slid spares into that gap
without them.  Fill comes back, and only the 57 tie nets are routed.

.. code-block:: text

   spare: 57 clusters, as in flow/spare_clusters.txt
   spare: 684 spares, 57 ties; 44,099 placed cells without fill and decap (1.55%)
   worst spare 2.58 um from its point, worst cluster centre 1.29 um; start cells moved 0
   router violations 54, 2, 2, 0

The whole step took 54 s on 8 threads.  A repeat in a scratch folder gave a
byte-identical DEF.  The decap in the rows fell by 306.9 um of row (82.9
um\ :sup:`2`, 1.13% of the decap), which static drop does not see.

The first sign-off (dev run, release bars) failed three checks, each with
a cause that the configuration or the records now carry:

- ``frozen``: the clock tree gained 57 sinks, the spare flops, whose clock
  pins are tied low.  They are listed under ``except`` with that reason.
- ``goals``: 100 nets were rerouted against a goal of 57.  The router moved
  the wires of 43 neighbour nets to reach the new cells' pins, as the review
  of the plan had warned (Design review, Review of the plan of release 1.5).
  The goal was raised to 100 after this run, with the reason; the repeat
  rerouted the same nets.  The level is an all-layer change, so no mask is
  held.
- ``record``: the level had no row yet.  A run with ``--record`` wrote them.

The own checks met two more cases of the spare flops.  The scan shift check
counted them as flops off the chains, and the clock report as register
clock pins with no clock.  Both now take a flop whose clock pin is driven by
a tie cell as a spare, print it, and fail on any other.

.. list-table:: Sign-off figures, revision 02 (``bwe_eco1``, run 24) and the spare base
   :header-rows: 1

   * - figure
     - ``bwe_eco1``
     - ``bwe_spare``
   * - setup slack, func, SS / TT / FF
     - +28.3 / +219.3 / +274.5 ps
     - +28.3 / +219.8 / +275.0 ps
   * - setup slack, shift, SS
     - +6.016 ns
     - +6.016 ns
   * - hold slack, SS / TT / FF
     - +20.8 / +10.5 / +5.2 ps
     - +20.8 / +10.5 / +5.2 ps
   * - power at the peak workload
     - 47.226 mW
     - 47.227 mW
   * - static drop
     - 10.10 mV (1.44%)
     - 10.10 mV (1.44%)
   * - placed cells
     - 40,846
     - 41,587
   * - standard-cell area
     - 6,433.9 um\ :sup:`2`
     - 6,516.2 um\ :sup:`2` (+1.28%)
   * - wire length
     - 348,961 um
     - 349,337 um (+0.11%)
   * - frozen and goals
     - added 50, rerouted 116
     - added 741, removed 0, resized 0, moved 0, rerouted 100

Slack as a share of the period, power and drop stay within 2% of
``bwe_eco1``'s.  The spares add area and no timing path.
