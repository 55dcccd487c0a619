Run 29: scan enable's setup left to the shift mode
==================================================

For the grade, the flow's mode script (``flow/modes.tcl``) adds a false
setup path from ``scan_en`` in ``func`` when ``BWE_SCAN_EN_SHIFT_SETUP`` is
set (``flow/config_1100.mk``).  The same is already done for ``scan_mode``.
Hold from ``scan_en`` stays in ``func``, and setup and hold in ``shift``,
where both clocks run at 10 ns and scan enable is timed against both.  The
exception lives only in the layout flow; sign-off's ``func`` mode holds
``scan_en`` low, so it sees no such path either way.  The 1.0 GHz grade
does not set the variable, and its database is unchanged (below).

.. code-block:: text

   repair after the tree   worst slack +14.79 ps setup, +1.63 ps hold, TNS 0
   global route            worst slack -45.97 ps, after repair -2.49 ps (TNS -4.44 ps)
   detailed route          0 violations
   final report            worst slack +16.06 ps, TNS 0

The run was made twice, with the same netlist and DEF: first while the
grade's checks were being written, then from empty result folders at
abdcad0, after the grade's configuration, constraints and own checks were
committed (the run that sign-off judged, run 30).

.. list-table:: Before and after
   :header-rows: 1

   * - figure
     - run 28
     - run 29
   * - setup WNS after the tree's repair
     - -80.8 ps
     - +14.8 ps
   * - hold buffers added with the tree
     - 3,703
     - 3,685
   * - setup, final report
     - -37.6 ps
     - +16.1 ps
   * - standard-cell area after routing
     - 7,026 um2
     - 6,983 um2
   * - wire length after routing
     - not read
     - 329,017 um
   * - global-route overflow left
     - not read
     - 16 tracks, detailed route clean

The 1.0 GHz grade was rebuilt with the changed scripts (synthesis, ``make
pnr-eco``, ``make synth-eco1``, ``make pnr-eco1``): its synthesized
netlists and the final netlists and DEFs of ``bwe`` and ``bwe_eco1`` are
byte-identical to run 26's.
