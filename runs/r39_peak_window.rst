Run 39: peak power of release 1.5's levels over the beam IDs alone
==================================================================

Sign-off's power check had no window at any level, so the power called peak
was the energy of the whole workload run over its whole length.  The run
holds both resets until about 106 ns, polls ``STATUS`` after the last beam ID
and then lets the beamformer read all 1,024 lines with no beam ID in flight,
so about a quarter of it carries no beam ID.  The SRAM share is a fixed
figure per macro; the logic and clock share was diluted.

The workload run now prints two figures, ``peak_from_ns`` (the first header
of the 44 back-to-back full-scale beam IDs at the port) and ``peak_to_ns``
(the bank write of the last line of the last of them), and each level's
``[power]`` table counts activity between them.  The beamformer reads every
cycle throughout.

The five levels of release 1.5 were built again at commit ab3b47d in a
worktree of their own (``make pnr-eco1``, ``pnr-1100-finish``, ``pnr-spare``,
``pnr-eco2``, with ``make lef-compare``'s reference abstract rebuilt with
release 1.3's checksum on the way).  The figure lines were added to each
level's bench there, and the window to each configuration, as changes that
were not committed there.  Since those benches print no window, the
configurations of the five levels in the tree now give it as the times
that the figures gave.  Then
``signoff run signoff/LEVEL.toml -j 3 --only power,ir`` at each level:

.. code-block:: text

   note: activity is counted from 126.07 to 3088 ns of the run's 4150     (1.0 GHz levels)
   note: activity is counted from 123.51 to 2817.9 ns of the run's 3785.99 (bwe_1100)
   drop/VDD 1.4721 % (at most 2.4), 10.3 mV at _38796_ (12.258, 79.65)
   drop/VSS 1.5716 % (at most 2.4), 11 mV at clkmacro5372 (66.204, 43.74)
   drop/VSS 2.0134 % (at most 2.4), 14.1 mV at clkmacro4386 (101.304, 100.98)   (bwe_1100)

.. list-table:: Peak power and static drop, whole run against the window
   :header-rows: 1

   * - level
     - power, whole run (record)
     - power, window
     - SRAM, clock
     - drop VDD, VSS, window
   * - ``bwe``
     - 47.2 mW
     - 51.83 mW
     - 32.27, 3.51 mW
     - 1.47%, 1.57% (11.0 mV)
   * - ``bwe_eco1``
     - 47.2 mW
     - 51.83 mW
     - 32.27, 3.51 mW
     - 1.47%, 1.57% (11.0 mV)
   * - ``bwe_spare``
     - 47.2 mW
     - 51.83 mW
     - 32.27, 3.51 mW
     - 1.47%, 1.57% (11.0 mV)
   * - ``bwe_eco2``
     - 47.2 mW
     - 51.83 mW
     - 32.27, 3.51 mW
     - 1.47%, 1.57% (11.0 mV)
   * - ``bwe_1100``
     - 51.8 mW
     - 56.88 mW
     - 35.48, 3.61 mW
     - 1.67%, 2.01% (14.1 mV)

The peak is 9.8% above the old figure at both clocks, and every rail stays
under the 2.4% limit; the 1.1 GHz grade's VSS leaves 2.7 mV of its
16.8 mV.  The layouts' final DEFs were not compared byte for byte with the
released ones in this run, so the figures rest on the flow repeating
exactly, as it did in runs 26, 31 and 35.  Only the two checks ran, and the
layouts were not signed off again; their recorded figures in
``runs/signoff.csv`` keep the whole-run power, so a new sign-off of one of
them needs ``--record``.
