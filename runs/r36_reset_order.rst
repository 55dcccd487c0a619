Run 36: the reset order of the ingress, revisions 04 and 05
===========================================================

Cause
-----

The ingress cleared ``fh_tready`` from the fronthaul copies of the two reset
pins, each two ``fh_clk`` flops behind its pin, while the FIFO's read side,
the parser and every other core register took the core copies, two
``core_clk`` flops behind.  So each pin reached the core side up to about two
fronthaul periods before the port closed, and the decoder could transfer
beats into a block whose FIFO read side and parser were already in reset.
The requirement allows no transfer while the logic behind a port is in
reset.

Fix
---

``rev04/rtl.patch`` (on revision 03) and ``rev05/rtl.patch`` (on revision 02)
order the domains by handshake rather than by clock ratio
(``bwe_reset_order``):

- The pins' fronthaul synchronizers close the port as before.
- One fronthaul edge later a flop of each reset acts on the skid register,
  the FIFO's write side and the packet tracker, so a beat transferred at the
  last open edge is still written.
- The core domain takes each reset from that flop through a two-flop
  synchronizer, all core registers at one edge.
- A core flop returns the core domain's reset through a two-flop fronthaul
  synchronizer.  It clears the FIFO's write pointer once the read side is in
  reset, and keeps ``fh_tready`` low until the core side has left reset.
- In scan mode every new flop is bypassed by its pin, as the old
  synchronizers are, so capture sees the same resets.  The new flops sit in
  instances named ``*_reset_sync``, which the scan flow leaves unscanned: 13
  reset flops in all, against 8.

``ID`` reads 0x4257_4504 (revision 04, 1.0 GHz grade) and 0x4257_4505
(revision 05, 1.1 GHz grade).

Bench
-----

The bench of both revisions was patched (``rev04/tb.patch``,
``rev05/tb.patch``).  Its reset rules now follow the fixed counts: the core
side is surely in reset from the 4th ``core_clk`` edge after the 4th
``fh_clk`` edge after a fall and may be from the 3rd after the 3rd, and the
same after a rise.  Beamformer requests are mandatory, optional or forbidden
by that state at the edges they span, ``bf_rsp_valid`` and ``st_tvalid``
must be 0 while the core side is surely in reset, and ``fh_tready`` must be
back by the 5th ``fh_clk`` edge after the core side has surely left it.  The
bench's model takes a reset at the 5th ``fh_clk`` edge after the fall, and
its decoder no longer drives random beats before the 4th ``fh_clk`` edge of
a fronthaul reset, since revision 04 writes beats of the first three edges
into the FIFO, where a decoder that is reset with the block sends none.

The new test runs after ``+test=core_reset`` (``+reset_order``), since
sign-off takes at most 12 bench runs.  It uses the ports alone: 64 core
resets of 64 to 100 ns, falling at stepped phases of both clocks while
one-beat writes go in back to back, the beamformer requests every cycle and
``st_tready`` is 1.  The first ``core_clk`` edge at which ``bf_rsp_valid`` is 0
marks the core side's reset, one period after its synchronizer may raise
it, and the first answered request after the rise marks its end.  No beat
may be transferred in between.

.. code-block:: text

   revision 04, 1.0 GHz (tb_r04 run)            revision 05, 1.1 GHz (tb_r05 run)
   fh_tready 0 from fh edge 4 after the fall     4
   bf_rsp_valid 0 from core edge 4 after fh 3    4
   first answered request: core edge 3 after fh 3 after the rise    3
   fh_tready 1 from fh edge 4 after that request 4
   latest transfer after a fall 7.674 ns, fh edge 3    7.636 ns, fh edge 3
   smallest margin to the core side's reset 1.012 ns   0.912 ns
   0 beats transferred while the core side is in reset

The simulation has no synchronizer delay, so every count is the fast case;
the bench accepts one edge more at each synchronizer.  Fall offsets covered
64 fronthaul phases and 27 core phases at 1.0 GHz (the two clocks meet on a
40 ps grid) and 63 at 1.1 GHz.

The test fails on the RTL it replaces, built with the new bench:

.. list-table::
   :header-rows: 1

   * - RTL
     - result
   * - revision 03
     - 1,380 errors, 151 beats transferred while the core side is in reset,
       ``bf_rsp_valid`` 0 from 1 to 4 core edges before the 3rd fh edge
   * - revision 02
     - 1,460 errors, 158 beats transferred while the core side is in reset
   * - revision 04 with ``tests/faults/rev04_core_reset_first.patch``
     - 1,253 errors, 151 beats in reset
   * - revision 05 with that patch
     - 1,346 errors, 158 beats in reset

The planted fault gives the core synchronizers the pins again and is a
``[[fault]]`` of both levels.  Sign-off's lock, design and bench checks
passed at both levels (16 of 16 items each, 1,082 s and 544 s with 3 jobs),
and the workload runs print the peak window: 133.75 to 3,094.00 ns at
1.0 GHz, 131.19 to 2,826.99 ns at 1.1 GHz.

Not run here: the old RTL with the new bench was built by hand, outside
sign-off, and the fault runs of sign-off came with the full sign-off
(run 38).
