Run 10: ECO on the routed database
==================================

The last violation of run 9, a hold miss of 1.85 ps in shift mode at SS from
``fh_rst_n`` into ``u_fh_reset_sync.stage1``, was fixed by a scripted ECO
stage on the routed database (``make pnr-eco``, ``flow/eco.tcl``).  The stage
extracts the routed design afresh, loads both corners and both modes, repairs
hold at the flow's 5 ps margin on the failing ends only, places the new cells
with every other cell locked, reroutes the nets whose pins changed and checks
that the router leaves no violation.  It took 77 s.

Without the limit to failing ends, the repair also padded ends that already
met the margin: 940 buffers and 369 resized cells for one failing end.  With
it, one ``BUFx2_ASAP7_75t_R`` was added ahead of the synchronizer flop, no cell
moved, and two nets were rerouted.

.. list-table:: Slack before and after, ps
   :header-rows: 1

   * - mode
     - corner
     - setup
     - worst hold
     - ``fh_rst_n`` end
   * - shift
     - SS
     - +6,162.1 / +6,162.1
     - -1.9 / +13.4
     - -1.9 / +26.6
   * - shift
     - TT
     - +6,426.5 / +6,426.6
     - +3.2 / +9.4
     - +3.2 / +22.2
   * - shift
     - FF
     - +6,566.0 / +6,566.2
     - +2.7 / +6.1
     - +2.7 / +17.0
   * - func
     - SS / TT / FF
     - unchanged
     - unchanged
     - no hold check

Sign-off holds the ECO layout to the routed one (``[frozen]``): ports, logic,
clock tree, placement, pins, pin order and outline are kept, with one cell
added.  A sign-off run of the timing, layout and deck groups on the ECO layout
passed every check it ran; antennas have no rules in the kit.
