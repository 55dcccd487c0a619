Run 34: sign-off, own checks and scan test of bwe_spare and bwe_eco2
====================================================================

Both levels were signed off on the layouts of runs 32 and 33, in the
working tree at the commits of those runs, with the machine shared between
them.

Sign-off
--------

``bwe_spare``: the first full run, with the release bars, passed 28 checks
and failed ``frozen``, ``goals`` and ``record`` (run 32 gives the causes).
After the configuration's fixes a run with ``--record`` passed every check
and wrote the level's figures into ``runs/signoff.csv``:

.. code-block:: text

   SIGNOFF PASS bwe_spare: 30 passed; not applicable: antenna, rebuilt, levels, record

With the figures committed, a run with the release bars:

.. code-block:: text

   SIGNOFF PASS bwe_spare: 31 passed; not applicable: antenna, rebuilt, levels

``bwe_eco2``: the first full run, started before revision 03's bench and
faults were final, passed every check it reached but ``frozen``, whose
``layers`` key had been read as the allowed layers (run 33); it was stopped
in its faults check, which then held three of the seven faults.  A second
run with the release bars, started beside the record run, was killed when
the machine ran out of memory, with three sign-offs building benches at
once.  The run with ``--record``, on the final patches, passed every check
but one and wrote the level's figures:

.. code-block:: text

   SIGNOFF FAIL bwe_eco2 (not signed off): 29 passed; failed: frozen; not applicable: antenna, rebuilt, levels, record
   fail layer/M1: 13 changes: _10929_ (VIA12 new at 53.595 122.427), ...

The frozen check counted each new V1 via as a change of M1, since a via
has a landing in M1, although the landings lie inside the cells' M1 pins and
the changed-mask XOR finds no difference in M1.  M1 is now held by that own
check (``make mask-diff``, which fails on any difference in a base layer,
M1 included), and the configuration holds V6 to M9.
A run with the release bars on that configuration had passed ``frozen``,
``equiv``, ``rtl``, ``bench``, ``slack``, ``power`` and the other checks it
had reached, and was still in its gate-level, mutant and fault runs, when
this record was written; SIGNOFF PASS with the release bars is not shown
for ``bwe_eco2``, and its hand-off views were not written.

Equivalence (``equiv``) proves ECO 2's netlist equal to revision 03's RTL,
synthesized; ``rtl`` compares it with the RTL; revision 03's bench passes 12
of 12 runs on the RTL (line and branch coverage 100%, mutants 30 of 30) and
24 of 24 gate-level runs on the final netlist; the seven planted faults each
fail the bench.

.. list-table:: Sign-off figures: revision 02 (run 24), the spare base and revision 03
   :header-rows: 1

   * - figure
     - ``bwe_eco1``
     - ``bwe_spare``
     - ``bwe_eco2``
   * - setup slack, func, SS / TT / FF
     - +28.3 / +219.3 / +274.5 ps
     - +28.3 / +219.8 / +275.0 ps
     - +28.3 / +219.8 / +274.0 ps
   * - setup slack, shift, SS
     - +6.016 ns
     - +6.016 ns
     - +6.016 ns
   * - hold slack, SS / TT / FF
     - +20.8 / +10.5 / +5.2 ps
     - +20.8 / +10.5 / +5.2 ps
     - +20.8 / +10.5 / +5.2 ps
   * - power at the peak workload
     - 47.226 mW
     - 47.227 mW
     - 47.227 mW
   * - static drop, worst rail
     - 10.10 mV (1.44%)
     - 10.10 mV (1.44%)
     - 10.10 mV (1.44%)
   * - placed cells
     - 40,846
     - 41,587
     - 41,587
   * - standard-cell area
     - 6,433.9 um\ :sup:`2`
     - 6,516.2 um\ :sup:`2`
     - 6,516.2 um\ :sup:`2`
   * - wire length
     - 348,961 um
     - 349,337 um
     - 349,369 um
   * - cells added, removed, resized, moved; nets rerouted
     - 50, 0, 0, 0; 116
     - 741, 0, 0, 0; 100
     - 0, 0, 0, 0; 13
   * - layers changed against the level before
     - all
     - all
     - V1 to V5, M2 to M6

Own checks
----------

Every own check passed at both levels (``make own-checks``): SLVT share
6.05%, port register distances, scan shift of the 20 chains (57 spare flops
off the chains, clock tied), the four-state run with ``ID`` 0x4257_4502 and
0x4257_4503, clock insertion, skew and slew at each corner in each mode
(42.1 ps of skew at the core registers at SS), input hold with an ideal
driver (+13.8 ps worst, FF), the IR maps, the clear probe (2, 2, 3 and 3
meetings at both levels) and its self-test.  The spare base adds the spare
list against the cluster plan and revision 02's patterns compared with
``bwe_eco1``'s file; revision 03 adds the changed-mask XOR and its
self-test, which fails a GDS with one cell moved by one site.

Three own checks met the spare flops first and failed: the scan shift check
(flops off the chains), the clock report (register clock pins with no
clock) and the scan model (a flop in no clock domain, and an open output).
Each now takes a flop whose clock pin a tie cell drives as a spare and fails
on any other.  The coverage check then counted the tie nets' faults, which
reach only the spare flops' clock pins, as clock-network faults not
detected: 98.03% on the spare base.  A fault that reaches nothing but spare
cells is now untestable (no load), as the usual convention has it: 98.10%.

Scan test
---------

.. list-table:: Scan test of the two levels
   :header-rows: 1

   * - figure
     - ``bwe_spare``
     - ``bwe_eco2``
   * - patterns
     - revision 02's 3,109, written again from ``bwe_eco1``'s netlist and
       byte-identical to its file
     - 3,040, with every fault of cluster 49 a target
   * - capture simulation on the level's netlist
     - PASS, 25,110,734 bits, no mismatch
     - PASS, 24,557,234 bits, no mismatch
   * - test coverage, sample of 12,000
     - 98.10% (95% interval 97.83 to 98.34), seed 5
     - 98.21% (97.95 to 98.43), seed 6
   * - fault coverage
     - 93.03% (92.56 to 93.47)
     - 93.51% (93.05 to 93.94)
   * - faults of the used cluster
     - none used
     - 76: 28 detected, 48 untestable (the unused spares' tied pins), none
       missed

The lower bound of revision 03's interval, 97.95%, does not reach 98%; the
interval's half width is 0.24 points.  The spare base's lower bound,
97.83%, does not reach it either.
