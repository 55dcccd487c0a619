Run 2: synthesis after the first path fixes
===========================================

Two RTL changes followed run 1.  ``bwe_idft16`` got a parameter that builds no
gain registers where the gain is fixed, which the row engine uses, and the
column engine's output gain select was copied once for each output half.  The
scatter now keeps a one-hot copy of the row engine's read counter, so the
written-map flags are selected by lightly loaded signals.  The flags are still
sampled at the edge that issues the read.

.. list-table::
   :header-rows: 1

   * -
     - run 1
     - run 2
   * - cells
     - 33,161
     - 32,429
   * - registers
     - 8,061
     - 8,068
   * - worst slack (ps)
     - -13.3
     - -2.9
   * - total negative slack (ps)
     - -171.9
     - -4.2
   * - failing endpoints
     - 21
     - 2

The two paths left are in the column engine's second radix-4 stage
(``r4_point`` to ``r5_real``).  The same logic had 40 ps of slack in run 1,
so the synthesis result on this adder moves by tens of picoseconds with the
logic around it.  The unit benches of the datapath passed unchanged after the
change, including the back-to-back IDs with beams at 0xFF and 0xF3.
