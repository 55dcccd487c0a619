Run 1: trial synthesis
======================

The first synthesis of the full RTL at the SS corner, with LVT, RVT and SLVT
libraries, the register policy that keeps every register, and the macros'
Liberty.  ``ENGINE_WIDTH`` is 4, the planned width and the only one that the
RTL builds, so no other width was synthesized.

.. list-table::
   :header-rows: 1

   * - width
     - cells
     - registers
     - clock gates
     - cell area (um2)
     - macro area (um2)
     - SLVT share
   * - 4
     - 33,161
     - 8,061
     - 107
     - 5,230.6
     - 6,604.5
     - 3.8%

The design is smaller than the planned size of about 50,000 cells: 33,161
cells at the planned width of 4, which is the largest width that the
specification accepts.  Nothing was added or removed to move the count.

The synthesis tool's own timing, with ideal clocks and before any buffering,
gave a worst slack of -13.3 ps and a total of -171.9 ps over 21 endpoints.

.. list-table:: Worst paths
   :header-rows: 1

   * - slack (ps)
     - from
     - to
     - cause
   * - -13.3
     - ``u_row_engine.u_idft.r5_gain``
     - ``r6_data``
     - the row engine's gain is constant 0, but its registers were kept, so
       the output scaling was built for every gain and ``r5_gain`` drove
       about 150 loads
   * - -8.7
     - ``u_row_engine.read_count``
     - ``u_scatter.read_flags``
     - 64:1 selection of the written-map flags, with a select of 140 loads
   * - +2.3
     - ``u_regs.ids_accepted[0]``
     - ``ids_accepted[31]``
     - 32-bit ripple incrementer

Both failing paths were fixed in the RTL (run 2).
