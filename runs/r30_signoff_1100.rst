Run 30: sign-off of the 1.1 GHz grade
=====================================

The grade's configuration, constraints, design file and own checks were
committed first (abdcad0), and the layout of run 29 was made again from
empty result folders at that commit.  The whole sign-off of ``bwe_1100``
then ran on it (``signoff run signoff/bwe_1100.toml``).

The first try failed in the bench, and in coverage, mutants, gatesim and
goals, which need it:

.. code-block:: text

   FAIL  bench        15 of 16 items passed
         fail run/test=throughput: BENCH FAIL: 1 errors, after: ERROR at 2598.049 ns:
         64.07 cycles per beam ID, over the specified rate

The bench ran at a 1 ps time step, so each half period of 0.4545 ns was
rounded, the simulated clock ran at 0.910 ns, and the measured interval,
divided by the nominal period, read 64 x 0.910 / 0.909.  Revision 02's bench
now runs at 100 fs (``eco/tb.patch``, and the timescale of both design
files), where 0.909 ns splits exactly.  The layout checks of that try had
passed, and its run was stopped in the fault check, since the bench's copy
had changed under it.

After the fix, the function checks of ``bwe_eco1`` passed with the new bench
(bench 16 of 16, coverage, mutants, gatesim 24 of 24, faults 3 of 3), and
the whole sign-off of ``bwe_1100`` (69 min, beside that run):

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  bench        16 of 16 items passed
   PASS  faults       3 of 3 items passed
   ERROR record       runs/signoff.csv has no row for bwe_1100: run once with --record, and commit it
   SIGNOFF FAIL bwe_1100 (not signed off): 29 passed; failed: record

Every check passed but the record, which needs the grade's first figures in
``runs/signoff.csv``.  A run with ``--record`` of the checks that give them
(lock, design, bench, goals, size, placement, the constraint checks,
parasitics, corners, slack, power and routing; 15 min) passed each of them
and wrote the 18 rows:

.. code-block:: text

   N/A   record       18 figures were written to runs/signoff.csv, not compared

.. list-table:: Sign-off figures of revision 02, 1.0 GHz (run 24) and 1.1 GHz (run 30)
   :header-rows: 1

   * - figure
     - 1.0 GHz
     - 1.1 GHz
   * - setup slack, func, SS / TT / FF
     - +28.3 / +219.3 / +274.5 ps
     - +23.6 / +140.9 / +187.1 ps
   * - setup slack, shift, SS / TT / FF
     - +6.016 / +6.338 / +6.502 ns
     - +5.514 / +6.004 / +6.279 ns
   * - hold slack, func and shift, SS / TT / FF
     - +20.8 / +10.5 / +5.2 ps
     - +10.2 / +9.7 / +6.5 ps
   * - throughput, beamformer idle and reading
     - 64.00, 64.00 cycles
     - 63.98, 64.07 cycles
   * - power at the workload (SRAM, clock tree)
     - 47.2 mW (32.2, 2.9)
     - 51.8 mW (35.4, 3.0)
   * - static drop, VDD / VSS
     - 9.5 mV (1.36%) / 10.1 mV (1.44%)
     - 11.0 mV (1.57%) / 13.5 mV (1.93%)
   * - SLVT share of the final netlist
     - 6.15%
     - 4.63%
   * - cells after synthesis / placed
     - 32,501 and 50 by ECO 1 / 40,846
     - 38,329 / 45,857
   * - standard-cell area
     - 6,433.9 um2
     - 6,887.5 um2
   * - wire length
     - 348,961 um
     - 329,018 um
   * - clock insertion at the core registers, mean, SS; skew
     - 386.2 ps; 42.1 ps
     - 394.6 ps; 44.2 ps
   * - die area
     - 30,815.4 um2
     - 30,815.4 um2

The worst setup paths at SS are still the column engine's radix-4 sums:
``r4_point[0][19]`` to ``r5_imag[0][18]`` (second stage, +23.6 ps) and
``r0_data[113]`` to ``r1_imag[0][17]`` (first stage, +24.9 ps).  Hold is
worst (+6.5 ps at FF) on a shift path from one chain flop's output straight
to the next flop's scan input, on two leaves of one gated branch of the row
engine's twiddle registers.  Hold repair stops at its 5 ps margin, which is
what limits it; the path is the same kind as the 1.0 GHz grade's worst.

Own checks at the level (``make own-checks LEVEL=bwe_1100``, 16 min): SLVT
4.63%, port registers, the grade's floorplan and scan check, the shift of
all 20 chains, the four-state run with ``ID`` 0x4257_4502, the clock report
at each corner in each mode, hold from every data input (worst +14.3 ps at FF
with an ideal driver, ``fh_tlast``), the IR maps and pictures, and the clear
probe (2, 2, 3 and 3 meetings at 1.0 GHz; 3, 2, 3 and 3 at 0.909 ns) with
its self-test.  The abstract written from the grade's database is
byte-identical to release 1.3's, and ``make lef-compare`` passes.

Scan: 2,923 patterns (498 sequential) from the grade's netlist pass the
capture simulation (23,619,359 bits, no mismatch).  On a fresh sample of
12,000 faults, drawn with seed 4 after the pattern set was fixed, test
coverage is 98.29% (95% interval 98.04 to 98.51), so the interval's lower
bound reaches 98%, and fault coverage 95.12% (94.72 to 95.49).  Not detected
are 109 faults, 82 of them seen only as X; 51 macro-input and 35
macro-output faults are ATPG untestable.

The grid-only drop on the grade's placement at its estimated 99 mW was
14.1 mV (2.01%) on VDD and 16.1 mV (2.31%) on VSS (``make pnr-1100-ir``), so
the 1.0 GHz grade's grid was kept.

Not run at this point: the grade's views with their self-test under a
passing sign-off (the views were written and read back, and their check
stops at the sign-off verdict), and the planted-fault check of the patterns
(``make scan-fault-check``), which is not part of a release.
