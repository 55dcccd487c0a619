Run 8: first sign-off of the routed design
==========================================

The whole sign-off run on the routed design of run 7, after the clock tree
changes of run 6, took 17 min 52 s.  It failed three checks and passed 26.

.. code-block:: text

   FAIL  structure    fh_tdata[58], fh_tdata[59] unread
   FAIL  crossings    1,988 unlisted crossings in func, 1,018 in shift
   ERROR record       runs/signoff.csv has no row for bwe

Bits 59:58 of the ingress word lie in no packet field, so they are listed as
unread inputs with that reason.  The crossings were listed: the Gray pointers
as synchronizers, the FIFO words as qualified by the synchronized write
pointer, and the reset pins (``func`` only).

One crossing stayed open: ``reset/core_rst_n``.  Synthesis had built the scan
bypass of the core reset synchronizer as an OA222 cell with the consensus term
``~core_rst_n | ~stage2``, so with ``scan_mode`` held at 0 the raw reset pin
still reached 957 register and clock gate inputs.  The function was right.
The RTL now keeps the two arms of the bypass as separate nets, which synthesis
builds as an AND and an OR, and the crossings check passed on the next layout.

.. list-table:: Timing of the routed design, sign-off run
   :header-rows: 1

   * - mode
     - corner
     - setup (ps)
     - hold (ps)
   * - func
     - SS
     - +81.4
     - +17.7
   * - func
     - TT
     - +262.2
     - +9.1
   * - func
     - FF
     - +304.7
     - +5.8
   * - shift
     - SS
     - +6,180
     - +14.3
   * - shift
     - FF
     - +6,560
     - +5.8

Power on the peak workload was 47.2 mW (32.2 mW in the macros), and the static
drop 1.46% (10.2 mV) against 2.4%.  DRC ran the flow's deck on 65 of 322
windows, and LVS traced metal and vias to every pin; no devices are extracted
for ASAP7.
