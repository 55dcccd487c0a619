Beamspace weight expander: specification
========================================

The beamspace weight expander (BWE) turns a sparse beam description into the
256 complex element weights of one slot of a 16 x 16 antenna array.  A beam ID
arrives on the fronthaul stream as a header and up to 32 nonzero beams.  The
beams are dequantized and scattered into a zero-filled 16 x 16 beam grid, a
16-point inverse DFT is applied to every grid row and then to every column,
and the 256 results are written to the weight banks.  The beamformer reads the
banks 128 bits at a time through a fixed-latency port.  The radio unit carries
two expanders, one per polarization.

The block is implemented flat in ASAP7 at 1.0 GHz, with twelve SRAM macros, on
an L-shaped outline fed from package bumps.  A second speed grade runs the
core clock at 1.1 GHz on the same outline, pins, macros and bumps (section
Speed grades).  The ports and registers, with
every case that verification needs, are given in the interface description
(BWE interface).  This document gives the function, the arithmetic,
the memory maps, clocking, resets, test, floorplan and power.

Data flow
---------

.. code-block:: text

   fh_t* -> ingress -> CDC FIFO -> parser -> dequant -> scatter -> grid (2 x 128x64)
                                      |                                   |
                                    regs -> st_*                     row engine
                                                                          |
   bf_* <-> weight banks (8 x 256x64) <- write queue <- column engine <- transpose (2 x 128x64)

Every stage after the parser works on whole beam IDs and hands a buffer to the
next stage when it is done with it.  The grid and the transpose buffer are
double buffered, so scatter, row engine, column engine and bank writes work on
four successive beam IDs at once.

Packets
-------

A packet is a sequence of 64-bit beats ended by ``fh_tlast``.  Its first beat
is the header, and bits 63:60 of the header give the packet type.

.. list-table:: Packet types
   :header-rows: 1

   * - type
     - packet
     - beats
   * - 1
     - beam ID
     - header and ``ceil(count / 2)`` beam beats
   * - 2
     - register write
     - header only
   * - 3
     - register read
     - header only
   * - 0, 4 to 15
     - not defined
     - discarded up to ``fh_tlast``

.. list-table:: Header fields
   :header-rows: 1

   * - packet
     - bits
     - field
   * - beam ID
     - 3:0
     - slot, 0 to 15
   * - beam ID
     - 7:4
     - block exponent ``e``, 0 to 15
   * - beam ID
     - 13:8
     - beam count, 0 to 32
   * - write, read
     - 7:0
     - register address
   * - write
     - 47:16
     - register data

Header bits that the table does not list are ignored.

A beam beat carries two beams.  Beam ``2b`` of a packet lies in bits 25:0 of
beat ``b + 1`` and beam ``2b + 1`` in bits 57:32.  Other bits are ignored.

.. list-table:: Beam fields, relative to the beam's lowest bit
   :header-rows: 1

   * - bits
     - field
   * - 7:0
     - grid index: row in bits 7:4, column in bits 3:0
   * - 16:8
     - I mantissa, signed
   * - 25:17
     - Q mantissa, signed

The parser ends every packet at ``fh_tlast``, whatever its header says:

- A beam ID takes the first ``count`` beams.  Beams and beats after them are
  ignored (a late ``fh_tlast``).
- A beam ID whose ``fh_tlast`` comes before ``count`` beams is processed with
  the beams received, and the short-packet counter is incremented.
- A beam ID with a count above 32 is discarded whole, and the count-error
  counter is incremented.
- A beam ID for a slot whose enable bit is 0 is discarded whole, and the
  disabled-slot counter is incremented.
- A beam ID with a count above 32 for a disabled slot is a count error
  only.
- A short packet is counted only for a beam ID that is processed.
- A write or read acts when the parser reads its header, also when a reset
  then cuts the rest of the packet.  Extra beats after it are ignored.
- A packet of an undefined type is discarded, and the type-error counter is
  incremented.

Beams are written to the grid in packet order, so of two beams with one grid
index in one beam ID the later one is kept, also within one beat.  A count of
0 gives a grid of zeros and writes 256 zero weights, which clears a slot.

Registers
---------

Registers are 32 bits wide and addressed by the 8-bit header field.  A write
packet changes the register when the parser executes it, in stream order.  The
gain and the slot enables are sampled at each beam ID header, so a write
applies from the next beam ID on, whatever is still in flight.  A read packet
returns one beat on the status port, ``st_tdata`` with the register's value at
the time the parser executes it and ``st_tlast`` set.  The parser waits while a
status beat is pending (``st_tvalid`` high and ``st_tready`` low), so no read
is lost and reads are answered in order.  Writes to read-only or unused
addresses are ignored (revisions 03 and 04 count them as type errors,
section Revision 03), and reads of unused addresses return 0.

.. list-table:: Register map
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - content
   * - 0x00
     - ``ID``
     - read
     - 0x4257_4504 (revision 04, 1.0 GHz grade), 0x4257_4505 (revision 05,
       1.1 GHz grade)
     - block identifier and revision
   * - 0x01
     - ``GAIN``
     - read, write
     - 0
     - bits 2:0: output gain ``g`` of the column engine; bits 31:3 read 0
   * - 0x02
     - ``SLOT_ENABLE``
     - read, write
     - 0x0000_FFFF
     - bit ``s`` enables slot ``s``; bits 31:16 read 0
   * - 0x03
     - ``IDS_ACCEPTED``
     - read
     - 0
     - beam IDs received and passed on for processing (a valid count, an
       enabled slot and ``fh_tlast`` read by the parser), modulo 2\ :sup:`32`
   * - 0x04
     - ``IDS_WRITTEN``
     - read
     - 0
     - beam IDs whose 64 lines have all been written to the banks, modulo
       2\ :sup:`32`
   * - 0x05
     - ``ERRORS``
     - read, write
     - 0
     - four counters of 8 bits that stop at 255: bits 7:0 count errors,
       15:8 disabled slots, 23:16 short packets, 31:24 type errors.  A
       write clears the counters selected by data bits 3:0
   * - 0x06
     - ``STATUS``
     - read
     - 0
     - bit 0: a beam ID is in flight (``IDS_ACCEPTED`` differs from
       ``IDS_WRITTEN``);
       bits 7:4: slot of the last beam ID written; other bits read 0

Each error counter counts one event of the packet list above and stops at
255.  A write to ``ERRORS`` clears the counters whose select bits in the
written data are 1 and leaves the others counting.  Bits 31:4 of the data are
ignored.

.. list-table:: Select bits of a write to ``ERRORS``
   :header-rows: 1

   * - data bit
     - counter cleared
     - ``ERRORS`` bits
   * - 0
     - count errors
     - 7:0
   * - 1
     - disabled slots
     - 15:8
   * - 2
     - short packets
     - 23:16
   * - 3
     - type errors
     - 31:24

The clear acts in stream order, as every write does.  An event of a packet
ahead of the write in the stream is counted before the clear, and one of a
packet behind it after the clear.  A short packet belongs to its beam ID and
is counted when the parser reads that beam ID's ``fh_tlast``, so it is cleared
by a write that follows the beam ID in the stream, even when the beam ID is
still in flight.  The counters are updated one cycle after the parser reads
the header or ``fh_tlast`` that causes the event, while a write acts in the
cycle in which its header is read.  The event of the packet just ahead of a
write can therefore meet the clear in one cycle, and the counter is then 0
after that cycle.  An event of a later packet never meets the clear.  A
counter at 255 that is cleared counts from 0 again.  A core reset clears
every counter, and a fronthaul reset leaves them as they are.

Revisions
~~~~~~~~~

``ID`` gives the revision in bits 7:0.  Revision 01 (``ID`` 0x4257_4501,
releases 1.0 to 1.2) has ``ERRORS`` as a read-only register whose counters
only a core reset clears, and ignores writes to it.  Revision 02 (``ID``
0x4257_4502, releases 1.3 to 1.5) adds the clear.  Revision 03 (``ID``
0x4257_4503, release 1.5, 1.0 GHz grade only) counts bad writes (section
Revision 03).  Revision 04 (``ID`` 0x4257_4504) is revision 03 with the
reset order of section Resets, and revision 05 (``ID`` 0x4257_4505) is
revision 02 with that order.  Release 1.6 delivers revision 04 as the
1.0 GHz grade and revision 05 as the 1.1 GHz grade, so the grades differ
in the rule of revision 03 only.  Ports, addresses, reset values, latencies
and budgets are the same in every revision.  The edges at which the ports
react to a reset differ between revisions 01 to 03 and revisions 04 and 05
(BWE interface, Resets).

Revision 03
~~~~~~~~~~~

Revision 03 (``ID`` 0x4257_4503) counts bad writes.  A write packet to an
address other than ``GAIN`` (0x01), ``SLOT_ENABLE`` (0x02) and ``ERRORS``
(0x05) still changes no register, and is now a type-error event: it
increments the type-error counter (``ERRORS`` bits 31:24) at the time and in
the stream order in which an undefined packet in its place would.  Both
events are registered by the parser in the cycle after it reads the header,
so the counter moves one cycle after the header is read, as for every other
counter event.  The rules of the clear stand unchanged: the counter stops at
255, select bit 3 of a write to ``ERRORS`` clears it, and the event of the
packet just ahead of that write is counted before the clear (both meet in one
cycle and the counter is 0 after it).  A bad write is ignored for every
other purpose, including the clear: data bit 3 of a write to 0x07 clears
nothing.  Ports, addresses, latencies, throughput and every reset value but
``ID``'s are those of revision 02.  The parser's type-error event feeds only
the type-error counter.  Revision 04 keeps the rule.

Cases that follow from the rule:

- An undefined packet and a bad write in consecutive packets give two events
  in consecutive cycles, both counted (the counter moves by 2).
- A bad write just ahead of a write to ``ERRORS`` with bit 3 set is counted
  and then cleared: the counter reads 0 after the clear.
- A bad write just behind a clear is counted after it: the counter reads 1.
- At 255 a bad write leaves the counter at 255.
- Writes to ``ID``, ``IDS_ACCEPTED``, ``IDS_WRITTEN``, ``STATUS`` (0x00, 0x03
  to 0x04, 0x06) and to unused addresses (0x07 to 0xFF) are bad writes.  A
  read of any address and a beam ID are never counted as type errors.
- A write header with ``fh_tlast`` low is counted once; its trailing beats
  are skipped as before.
- A write header never waits (beam ID and read headers do, unread in the
  FIFO's output register), so every write header is executed, and counted if
  bad, in the cycle in which the parser reads it.  Two headers meet in
  consecutive cycles only when the FIFO holds a backlog, since the ingress
  delivers at most one beat every 2.56 core cycles.

Dequantization
--------------

Each mantissa ``m`` (9-bit signed, -256 to 255) of a beam with block exponent
``e`` becomes the 16-bit component

.. code-block:: text

   v = sat16(m * 2^e)

where ``sat16`` clips to -32768 and 32767.  I and Q are handled alike.  The
dequantized beam is written to grid point (row, column) of its index.  Points
that no beam of the ID writes are zero.

Inverse DFT
-----------

Both engines compute, for each of their 16-point inputs ``x[n]``, the inverse
DFT ``X[k] = (1/16) sum x[n] W^(nk)``, with ``W = exp(+j 2 pi / 16)``, in two
radix-4 stages and with fixed rounding points.  The index is split as
``n = n1 + 4 n2`` and ``k = k2 + 4 k1``, with every part 0 to 3.  All shifts
are arithmetic, so ``>>`` rounds toward minus infinity and the added constant
makes the rounding half up.

1. First stage, butterfly ``n1``: ``Y[n1][k2] = sum over n2 of
   x[n1 + 4 n2] * j^(n2 k2)``.  The sums are exact, 19 bits signed.
2. Twiddle: ``Z[n1][k2] = round(Y[n1][k2] * T(n1 k2) / 4)``, where ``T(m)``
   is the constant ``cos(2 pi m / 16) + j sin(2 pi m / 16)`` with each part as
   ``round(16384 * value)``, 16 bits signed.  For each part,
   ``Z = (P + 2^15) >> 16`` where ``P`` is the exact real or imaginary part of
   the complex product ``Y * T``.  ``T(0)`` is 16384 and the same rule
   applies.  ``Z`` needs 17 bits signed.
3. Second stage, butterfly ``k2``: ``V[k2 + 4 k1] = sum over n1 of
   Z[n1][k2] * j^(n1 k1)``, exact, 19 bits signed.
4. Output: ``X = sat16((V * 2^g + 2) >> 2)``.  The row engine uses ``g = 0``.
   The column engine uses the gain that was sampled at the beam ID's header.

The twiddle exponents that occur are 0, 1, 2, 3, 4, 6 and 9.  With this
scaling one beam of value ``v`` at index 0 gives every weight ``v / 256`` at a
gain of 0 (16384 gives 64), and a gain of ``g`` multiplies the weights by
``2^g`` before saturation.

.. list-table:: Twiddle constants
   :header-rows: 1

   * - m
     - real
     - imaginary
   * - 0
     - 16384
     - 0
   * - 1
     - 15137
     - 6270
   * - 2
     - 11585
     - 11585
   * - 3
     - 6270
     - 15137
   * - 4
     - 0
     - 16384
   * - 6
     - -11585
     - 11585
   * - 9
     - -15137
     - -6270

The row engine transforms each grid row ``r`` over the column index, giving
``T[r][k]``.  The column engine transforms each column ``k`` of ``T`` over the
row index, giving the weight of array element (row ``m``, column ``k``).  The
bit-exact reference is ``model/bwe_model.py``.

Memories
--------

All twelve memories are macros reached through wrappers: the grid and the
transpose buffer use ``bwe_sram_1r1w_128x64`` (``fakeregfile_128x64``) and the
banks ``bwe_sram_1rw_256x64`` (``fakeram_256x64``).  Read data is valid after
the clock edge that samples the read address.  A point is 32 bits, I in the low
16 bits.

Grid
~~~~

Each of the two grid macros holds half of both buffers, and address bit 6
selects the buffer.  Point (r, c) lies in macro ``c[2]``, at word
``{buffer, r, c[1:0]}``, in half ``c[3]`` (bits 31:0 for 0).  One read of both
macros at ``{buffer, r, n}`` returns points (r, n), (r, n + 4), (r, n + 8) and
(r, n + 12), the inputs of first-stage butterfly ``n`` of row ``r``.  The
scatter writes one point per macro per cycle through the write mask.

A written-map of 256 flags for each buffer gives the zero fill: a point whose
flag is 0 is read as zero.  The four flags of a read are sampled in the cycle
that issues the read and travel with it, so clearing the map when the buffer
is handed back to the scatter cannot reach the last row.  The map of the
buffer being filled is cleared when a partly received beam ID is dropped.

Transpose buffer
~~~~~~~~~~~~~~~~

A word holds points (r, k) and (r, k + 8) of one row engine output row.  It
lies in macro ``k[2] XOR r[2]``, at word ``{buffer, r, k[1:0]}``.  A row engine
output cycle holds columns k, k + 4, k + 8 and k + 12 of one row, so its two
words go to different macros.  The column engine reads rows n and n + 4 in one
cycle and rows n + 8 and n + 12 in the next, from different macros.  Reads and
writes use separate ports of separate buffers, so they never collide.

Because every transpose word holds two columns, the column engine receives
butterfly ``n1`` of columns c and c + 8 together, and ``bwe_idft16`` computes
two transforms interleaved cycle by cycle (A, B, A, B), with a reorder of
2 x 16 points between its stages.  The row engine uses the same module and
reads rows 2i and 2i + 1 alternately.

Weight banks
~~~~~~~~~~~~

A line is 128 bits and holds four element weights of 32 bits, I low.  Line
address ``L = {slot[3:0], column[3:0], k2[1:0]}`` holds the elements
(row ``k2 + 4 j``, column) in lane ``j`` = 0 to 3, bits ``32 j + 31 : 32 j``.
This is what one column engine output cycle produces.  Bank pair ``p = L[1:0]``
holds the line, the low 64 bits in bank ``2p`` and the high 64 bits in bank
``2p + 1``, at row ``L[9:2]``.  The beamformer address ``bf_req_addr`` is ``L``,
so reads in address order visit the four pairs in turn.

A beamformer request owns its pair in its access cycle.  The write queue holds
four lines and issues up to two lines a cycle to pairs that differ from each
other and from the pair being read.  Both halves of a line are written in one
cycle, so a line is never seen half written.

Throughput and latency
----------------------

Each stage handles 256 points in 256 / ``ENGINE_WIDTH`` cycles, 64 at the
built width of 4, and hands its buffer over without an idle cycle.  The
ingress needs at most 17 beats, 43.5 ns, for a beam ID.  The design processes
one beam ID every 64 core cycles with the beamformer idle, and at most 72 with
the beamformer reading every cycle in address order.  Both figures scale by
4 / ``ENGINE_WIDTH``.  ``ENGINE_WIDTH`` is a parameter of ``bwe``; only 4 is
built.

A beamformer request sampled at a rising edge of ``core_clk`` is answered
three cycles later: ``bf_rsp_valid`` and ``bf_rsp_data`` are driven after the
third rising edge that follows and are sampled by the beamformer at the
fourth.

Clocks
------

.. list-table:: Clocks
   :header-rows: 1

   * - clock
     - period
     - domain
   * - ``core_clk``
     - 1.000 ns, 0.909 ns in the 1.1 GHz grade
     - everything but the ingress
   * - ``fh_clk``
     - 2.560 ns, asynchronous
     - ingress and the FIFO's write side

In scan shift both clocks run at 10 ns.  The only data crossing is the ingress
FIFO of 16 entries of 65 bits, read into an output register in the core
domain.  With the skid register, the ingress holds up to 18 beats that the
parser has not read.  The FIFO's write pointer crosses into the core domain
and its read pointer into the fronthaul domain, in Gray code, through two-flop
synchronizers (``bwe_sync``).  The FIFO words are fronthaul flops read by the
core through a multiplexer, qualified by the synchronized write pointer.
Configuration and register reads travel in the same FIFO.

Speed grades
------------

The 1.0 GHz grade (sign-off level ``bwe_r04``, revision 04) and the 1.1 GHz
grade (``bwe_1100_r05``, revision 05) differ in the core clock's period, in
the rule of revision 03 and in their layouts.  Each is implemented on its
own, from synthesis to the routed database, with the same synthesis and
layout settings, inside the same outline and notch, with the same pin order
and pin rectangles, the same macros and the same bump map.  The 1.0 GHz
grade also carries spare cells (section Spare cells).  The grades are
interchangeable in the chip.

.. list-table:: Speed grades
   :header-rows: 1

   * - item
     - 1.0 GHz grade
     - 1.1 GHz grade
   * - ``core_clk`` period
     - 1.000 ns
     - 0.909 ns
   * - beam IDs, beamformer idle
     - one every 64.0 ns (64 cycles)
     - one every 58.2 ns (64 cycles)
   * - beam IDs, beamformer reading every cycle
     - one every 72.0 ns at most
     - one every 65.5 ns at most
   * - beamformer read latency
     - 3 cycles, 3.0 ns
     - 3 cycles, 2.73 ns
   * - crossing and reset bounds
     - 1.0 ns
     - 0.909 ns
   * - scan budgets of the core chains
     - 300 ps
     - 272.7 ps

The fronthaul clock, the port budgets in picoseconds, the uncertainties and
the shift mode are the same in both grades, because the neighbours are at
the same distances.  The ingress still needs at most 43.5 ns for a beam ID,
less than the 58.2 ns in which the faster grade handles one, so the core
stays the bottleneck.

Resets
------

Both resets are active low.  Each pin enters the fronthaul domain through its
own two-flop synchronizer (``bwe_reset_sync``), which closes the ingress port.
One fronthaul edge later a further flop resets the rest of the fronthaul side,
and the core domain takes the reset from that flop through a two-flop
synchronizer (``bwe_reset_order``).  The core domain's reset returns to the
fronthaul domain through a core flop and a two-flop synchronizer.  Every
register sees a synchronous reset, and a reset acts on all registers of a
domain at one edge.  Both clocks must run during a reset, since the core domain
takes either reset from the fronthaul domain.

.. list-table:: What each reset clears
   :header-rows: 1

   * - reset
     - fronthaul domain
     - core domain
   * - ``fh_rst_n``
     - everything: skid register, FIFO write side, packet tracker
     - FIFO read side and the parser.  A partly received beam ID is dropped,
       with its beams still in the dequantizer and scatter, and the map of the
       grid buffer being filled is cleared.  Beam IDs already received finish,
       and configuration is kept.
   * - ``core_rst_n``
     - skid register and FIFO write side.  The packet tracker is kept.
     - everything.  Configuration and counters return to their reset values.
       Every beam ID that ``IDS_WRITTEN`` has not counted is dropped, also one
       that has left the FIFO, and its slot can be left with some of its new
       lines and the rest old, each line whole.  The weight banks keep their
       contents otherwise.

A packet counts as received when the parser has read its ``fh_tlast`` from the
FIFO.  Packets accepted at the port and still in the FIFO when either reset
acts, configuration included, are lost and must be sent again.  So is a
header that waits for a grid buffer or behind a pending status beat, since it
stays unread in the FIFO's output register.  A write or read whose header the
parser has read has acted, also when the reset cuts the rest of its packet.

The port is closed before anything behind it takes a reset, and opens only
after everything behind it has left reset, so no beat is transferred at an
edge at which the skid register, the FIFO or the parser is in reset.  The order
holds for any ratio of the two clocks:

#. ``fh_tready`` falls at the first fronthaul edge after the synchronized
   reset rises.  It is driven by a fronthaul flop, so the decoder and the
   block see the same handshake on every beat.
#. At the next fronthaul edge the skid register and the FIFO's write side
   take the reset.  A beat transferred at the edge before is written to the
   FIFO.
#. The core domain takes the reset.  The FIFO's read side stops and clears
   its pointer, while the write side accepts nothing.
#. Once the core domain's reset has returned to the fronthaul domain, the
   write pointer is cleared.
#. After the release the core domain leaves reset first.  The write pointer
   and ``fh_tready`` are released once that has returned to the fronthaul
   domain.

The edges at which each port reacts are given in the interface description
(BWE interface, Resets).

The decoder shares ``fh_rst_n``, so after a fronthaul reset the first beat
starts a packet.  A core reset does not reset the decoder.  The packet tracker
follows packet boundaries at the port and is cleared only by ``fh_rst_n``: if
a core reset acts while a packet is open at the port, the fronthaul side
discards the rest of that packet, up to and including its ``fh_tlast``.

Each reset must stay low for at least 64 ns with both clocks running.  This
covers the fronthaul synchronizer, the core synchronizer and the return of
the core domain's reset (23 ns at the slowest synchronizer case), the FIFO
flush and the pointers' return through the other domain's synchronizer.

In scan mode (``scan_mode`` = 1) every reset flop is bypassed by its reset
port, so the tester controls the resets in capture.

Test
----

Every flop but the 13 reset flops (``bwe_reset_sync``, ``bwe_reset_order``) is
a scan flop.  Chains are at most 600 flops long and stay within one clock
domain, so no lockup latch is needed.  ASAP7 scan flops have only an inverted
output, so each chain inverts.  Clock gates (``bwe_clock_gate``) take
``scan_en`` as their test enable.  In functional mode ``scan_en`` and
``scan_mode`` are 0.  In shift mode ``scan_mode`` is 1 and ``scan_en`` is a
timed input.

Clock gating is used for engine stages, FIFO entries, written-maps, write
queue entries and registers.  A gate whose registers have a synchronous reset
takes the domain's reset into its enable, so the reset acts on a gated
register.

Scan test
~~~~~~~~~

The scan test runs with ``scan_mode`` at 1 and both clocks at 10 ns
(100 MHz).  A pattern is applied in three steps.

#. Load: with ``scan_en`` at 1, every chain shifts for 410 cycles, the length
   of the longest chain, with both clocks pulsed in each cycle.  A shorter
   chain takes the same number of bits, and its first bits fall out.
#. Capture: ``scan_en`` falls to 0, ``scan_in`` is held at 0, the other inputs
   take the pattern's values and hold them, the outputs are strobed, and then
   one of the two clocks is pulsed while the other stays low.  A single-pulse
   capture pulses the clock once and takes three test clock periods.  A
   sequential capture pulses it three times, 10 ns apart, and takes five.
#. Unload: the next pattern's load shifts the captured state out, and every
   ``scan_out`` bit is strobed before each shift edge.

A flush pattern shifts ``0011`` through every chain without a capture.

The expected response is computed from the netlist with each flop set to its
load and the capture evaluated pulse by pulse, never from a simulation of the
shift.  A bit is not compared only where its value cannot be known: read data
of a macro that holds no known word, and the 13 unscanned reset flops.

Sequential captures test the logic around the SRAM macros.  The load sets up
a write of one word at the first pulse and a read of the same word at the
second, and the third pulse captures the read data in scan flops.  A macro
holds no known word when a capture starts, because the shift drives its
controls with chain data.  A word written at a known address with known data
reads back known at a later pulse of the same capture.  Every other read is
unknown: a word not written in the capture, a read in the same edge as a
register file write that may hit the same word, the read port of a
single-port bank after a write, and the outputs after an edge without a read.

The two clock domains are asynchronous, so a capture pulses one clock and the
flops of the other domain keep their load.  A path from a flop of one domain
into the other domain's logic is still captured: the receiving clock's pulse
takes the value that the load sets at the path's start, so a stuck-at on it
is detected like any other.  What the one-clock capture leaves out is a
launch by one clock and a capture by the other within one pattern, which a
test of delay faults across the boundary would need.  Of the 12,000 sampled
faults of revision 04's coverage figure, 250 lie on a path from a flop of one
domain to a flop of the other, 91 of them on no path within one domain.  Of
the 250, 225 are detected, 21 are untestable and 4 are ATPG untestable.  In
revision 05's sample the figures are 251 and 91, with 233 detected, 16
untestable and 2 ATPG untestable (Runs, run 38).

In scan mode the reset pins reach the registers through the synchronizers'
bypass.  Every register resets synchronously, so a reset acts at a capture
pulse: with ``core_rst_n`` or ``fh_rst_n`` low, one pulse of a domain's clock
sets each register of that domain that the reset clears to its reset value,
and the flops of the other domain keep their load.  A reset pin held low
without a clock pulse changes no register.

Stuck-at coverage
~~~~~~~~~~~~~~~~~

Faults are single stuck-at-0 and stuck-at-1 faults at every pin of every
standard cell of the final netlist, without the physical-only cells and the
macros' insides.  A fault is detected when a compared unload or output bit
differs from the good circuit's value with both values known.  A fault that
reaches a compared bit only as an unknown value counts as not detected.  A
fault on the shift path counts as detected when a flop shifts a wrong value
in the flush or at the first shift of an unload.

Fault coverage is the share of all faults that the patterns detect.  Test
coverage leaves out of its denominator only the untestable faults, which no
pattern of any kind can detect in scan mode:

- stuck at the value that a tie cell or ``scan_mode`` holds, or seen only
  through logic that ``scan_mode`` blocks,
- on a net that reaches no flop, output or macro,
- redundant, when no load, input values or macro outputs let it change a
  flop, an output or a macro input in a capture,
- write masked, when it reaches only macro write data and no state, value of
  ``scan_en`` or macro output lets it change a data bit at an edge that
  writes that bit.

Every other undetected fault stays in the denominator.  That includes the
ATPG-untestable faults, which the pattern set cannot detect although a test
of another form could: a fault that reaches only macro inputs, one whose
every single-pulse test needs a known macro output, and one seen only through
the unscanned flops.

The block must reach a stuck-at test coverage of at least 98%, taken from a
random sample of faults large enough for a 95% interval of about two points
either way.  For revisions 04 and 05 the sample holds 12,000 faults, for an
interval of at most 0.3 points either way, and is drawn with a seed of its
own once the pattern set is fixed, so that no pattern is chosen from it.
Every fault on the cells that an ECO adds is also a target of test
generation and is counted in full beside the sample.  A test of coverage T
leaves a defect level of about 1 - Y^(1 - T) (Williams and Brown), so at a
block yield Y of 0.95, 98% coverage lets about 1,000 defective blocks per
million pass the scan test, against 2,600 at 95%.  The estimate holds only
with the logic around the macros in the denominator, because a defect there
escapes the scan test like one elsewhere.  Fault coverage is reported
beside it.  The macros have no bypass and no memory self-test in this block,
so their cells are not tested by the scan test.

Size
----

The plan started from an estimate of 45,000 to 50,000 cells at an engine
width of 4, with about 14,000 cells in each engine.  Synthesis at
``ENGINE_WIDTH`` = 4, the largest width that this specification accepts,
gives 32,501 cells, so the sizes and budgets below are taken from the
synthesized and routed design.  The first estimate is kept only as the
starting point.  Nothing was added to or removed from the function to change
the count.

.. list-table:: Planned size, corrected from the built design
   :header-rows: 1

   * - item
     - first estimate
     - corrected plan
     - source
   * - cells after synthesis
     - 45,000 to 50,000
     - 32,501 (32,478 logic cells)
     - synthesis at RTL freeze, sign-off size check (Runs, run 13)
   * - flops
     - about 8,500
     - 8,068, of which 8,060 are scan flops
     - the same
   * - cells after routing, with the clock tree, port, repair and hold
       buffers and the taps
     - not estimated
     - 40,796
     - sign-off placement check (Runs, run 13)
   * - logic area after synthesis
     - about 6,500 um\ :sup:`2`
     - 5,133 um\ :sup:`2`
     - synthesis at RTL freeze
   * - logic area after routing
     - not estimated
     - 6,429 um\ :sup:`2`
     - sign-off placement check (Runs, run 13)
   * - macro area
     - 6,741 um\ :sup:`2`
     - 6,741.5 um\ :sup:`2`
     - kit LEF

Both grades are synthesized with the kit's full adder cell barred, because
that cell's single drive strength left the radix-4 sums of the 1.1 GHz grade
short once placed, and both are laid out with the same settings.  Their
netlists fill 57% of the frozen outline's L, against 54.1% for the netlist
that sized it.

.. list-table:: Size of the two grades
   :header-rows: 1

   * - item
     - 1.0 GHz grade, revision 04
     - 1.1 GHz grade, revision 05
     - source
   * - cells after synthesis
     - 37,953 (37,930 logic cells)
     - 38,301 (38,199 logic cells)
     - sign-off size check (Runs, run 38)
   * - cells after routing
     - 46,271, of which 852 spare cells and 71 tie cells
     - 45,514
     - sign-off placement check (Runs, run 38)
   * - logic area after routing
     - 6,961.5 um\ :sup:`2`
     - 6,870.7 um\ :sup:`2`
     - the same
   * - utilization over the L at synthesis
     - 57.1%
     - 57.3%
     - floorplan step

The outline below was sized from the synthesized area, not from the first
estimate.  The power and drop budget in section Power is set by the
requirement and stands beside the peak power and drop measured on the routed
design.

Floorplan
---------

The outline is an L: the die is its bounding box, and the north-east quarter
(the notch) belongs to the C-plane decoder.  The notch is a placement blockage
and a routing obstruction on every layer, carries no power straps and has no
rows.  The die size follows from a starting utilization of 54% over the L's
core area (core margin 2.16 um) at an aspect of about 5:3, with the width
rounded to 0.864 um (sites and M3 and M5 tracks) and the height to 4.32 um
(rows and M4 tracks), so that the notch corner at (W/2, H/2) lies on both.

The RTL was frozen at commit 565b7bc, and the outline below with it.  Later
netlists keep this outline (``BWE_FROZEN_DIE`` in ``flow/config.mk``).

.. list-table:: Outline from the first synthesis (5,135 um2 of cells, 6,742 um2 of macros)
   :header-rows: 1

   * - item
     - value
   * - die
     - 222.912 x 138.240 um
   * - notch
     - x from 111.456 um, y from 69.120 um, to the die's corner
   * - L core area
     - 21,955 um2
   * - utilization over the L
     - 54.1%

The eight banks stand in one row along the south edge as four back-to-back
pairs (B0 and B1, B2 and B3, B4 and B5, B6 and B7), each pair's pins facing its
own 16.2 um channel.  The wider gap between B3 and B4 holds the beamformer
pins, the read multiplexer and the request and response registers.  The two
transpose macros stand on the west edge above the banks, between the two
engines.  The two grid macros stand side by side on the notch's south edge
line, next to the inner corner, where the scatter and the other low-power
units sit.  The engines' twiddle multipliers, with their input logic, are kept
at least 30 um from the inner corner, because that corner has the fewest bumps
and the longest straps.

.. list-table:: Pin sides
   :header-rows: 1

   * - interface
     - edge
     - layers
   * - ``scan_*``, ``st_*``, ``core_clk``, ``core_rst_n``
     - west
     - M4, M6
   * - ``bf_*``
     - south, centre gap
     - M3, M5
   * - ``fh_*``
     - the notch's south edge
     - M3, M5

The pin order is in ``flow/pin_order.txt``.  The beamformer request and
response registers and the status registers are placed within 30 um of their
pins.  Signals are routed on M2 to M7, and M8 and M9 carry power only.

Spare cells
-----------

The 1.0 GHz grade (revision 04, level ``bwe_r04``) carries spare cells, so
that a fix after tapeout can be made in metal and via layers only.  They are
added to revision 04's routed database by an all-layer ECO
(``flow/spare.tcl``), which moves, resizes and removes no cell of that
database: the spares go into the sites that fill and decap cells held, and
fill comes back around them.  Fill and decap cells are not logic: every one
is removed ahead of the spares' placement and placed again after it, so
they are not start cells that the ECO keeps, and the removed decap is
counted in the spare insertion's run record.  Every spare input is tied low
through the cluster's tie cell, every output is left open, and each spare is
dont_touch, so that no repair uses it.

Mix.  A fix of the control logic (parser, register block, write queue, bank
arbiter) most often adds a term to a decode, gates or inverts an enable,
selects between two values or adds a register.  The rule of revision 03,
made as a metal fix in release 1.5, took two NOR2, two inverters and an
AOI21.  A cluster holds:

.. list-table:: Spare cluster
   :header-rows: 1

   * - cells
     - use
   * - 2 NAND2x1, 2 NOR2x1
     - decodes and enables, either polarity
   * - 2 INVx2
     - polarity, and the select of a multiplexer
   * - AOI21x1, OAI21x1
     - a term added to or removed from an existing signal in one gate
   * - XNOR2x1
     - compares and parity
   * - AO22x1
     - a two-input multiplexer with one inverter (the kit has no MUX2 cell)
   * - BUFx4
     - a long wire or a heavy load
   * - DFFHQNx1
     - a register (clock and D tied low)
   * - TIELOx1
     - ties the cluster's inputs low (not counted as a spare)

Reach.  At the slow corner an x1 spare gate drives 25 um of signal wire
(0.173 fF/um and 32 ohm/um, the flow's wire estimate, with 2 fF of pins) in
61 to 75 ps with a slew of about 100 ps, and 50 um in 94 to 111 ps with
about 160 ps (from the kit's SS Liberty tables, RVT, 40 ps input slew).  A
typical fix puts two spares in series, so 25 um a stage keeps the fix within
about 150 ps of a 1,000 ps period.  These figures hold for the wire that a
spare drives.  The wire from an existing net to the cluster is driven by the
existing cell, often an xp33 or xp5 gate of about a third of the drive, and
a spare deeper in a chain sees a slower input slew than 40 ps, so a fix
whose sources lie far from the cluster is timed on its own and may need a
spare buffer next to the sources.
With clusters on a square grid of pitch P, no point is farther than P/2 +
P/2 = P from a cluster (Manhattan), so P = 25 um.  Around the parser, the
register block, the write queue and the bank arbiter, where fixes are most
likely, clusters stand at half that pitch, 12.5 um, within 25 um of the
centre of each unit's registers.  No cluster stands over a macro, in a
macro's halo or in the notch.

Count.  The grid and the dense areas give the cluster count and hence the
spare count, which must be at least 1% of the placed cells of revision 04's
routed layout (45,348, so at least 454 spares).  ``flow/spare_plan.py``
places the clusters by these rules on that layout and writes the plan into
the build (``build/flow/spare_clusters_r04.txt``), where ``flow/spare.tcl``
reads it: 71 clusters, 27 on the grid and 44 in the dense areas (15 around
the parser, 17 around the register block, 10 around the write queue and 2 in
the gap that holds the bank arbiter, each taken by the first area that
reaches it).  That is 852 spares and 71 tie cells: 1.88% of the 45,348
placed cells that sign-off counts on revision 04's layout, and 1.75% of the
48,601 that include the taps and macros, which ``flow/spare.tcl`` checks
against.  A new layout needs a new plan, because the units' centres and the
free rows move with the placement.
Points closer than 6 um to a chosen one are dropped, and so is every point
within 2 um of a macro or without rows around it.  The spare list (instance,
type, place) is a hand-off view.

Using a spare.  A metal fix disconnects a spare's inputs from the tie net
and connects them and its output by routing alone.  A spare flop used so
adds a sink to the clock tree, not balanced by it; its clock arrival must be
checked, and it is not on a scan chain.  The spare cells' faults are
untestable while they are tied (their outputs drive nothing), and are
counted so in the scan coverage.

Layers of a metal change.  The cells, their layers (active, gate, local
interconnect, V0 and M1) and the fill and decap cells stay as they are.  A
metal change may use the signal routing layers M2 to M7 and the vias V1 to
V7; M8 and M9 carry power only and are not touched.  The layers that a
change really uses are those in which the GDS of the change differs from
revision 04's.

Power
-----

VDD and VSS come from package bumps on a 50 um grid whose first site is the
die's south-west corner, at (50 i, 50 j) um, with VDD where i + j is even.  A
site whose centre lies in the notch or on its edge has no bump, and a site on
the die's edge feeds the block only through the part of its 16 um pad inside
the die.  The outline above has 7 VDD and 6 VSS sites.  The sources that
sign-off uses are generated from the outline by ``flow/bump_sources.py``.

.. list-table:: Power grid
   :header-rows: 1

   * - layer
     - straps
   * - M1, M2
     - rails along the rows
   * - M5
     - 0.12 um every 7.2 um
   * - M6
     - 0.288 um every 5.4 um
   * - M7
     - 0.544 um every 7.2 um, and every 4.0 um over the grid macros
   * - M8, M9
     - 1.5 um, VDD and VSS alternating every 2.5 um, placed so that every pad
       covers three straps of its own rail in each direction

The requirement allows 3% of static drop on each rail at 1.25 times the peak
power.  Static drop is linear in current, so this is 2.4% (16.8 mV of 0.70 V)
at the peak workload's own power, which is the limit that sign-off applies.
The peak workload is back-to-back full-scale 32-beam IDs with the beamformer
reading every cycle.  Peak power is the mean power over the window of these
beam IDs in the bench's workload run, from the first header of its 44 beam
IDs at the port to the bank write of their last line.  The bench prints the
window's ends (``peak_from_ns``, ``peak_to_ns``), and sign-off's power check
counts activity between them, so the reset at the start of the run and the
reads after the last beam ID do not dilute the figure.  The grid was sized
for a first estimate of 90 mW, of which 32 mW are the SRAMs (2.5 mW for each
256x64 and 3.0 mW for each 128x64 macro).  The routed design draws less, and
its drop stays inside the budget.

.. list-table:: Power and drop, budget and routed design (Runs, run 38)
   :header-rows: 1

   * - item
     - budget
     - 1.0 GHz grade, revision 04
     - 1.1 GHz grade, revision 05
   * - peak power
     - 90 mW first estimate (99 mW at 1.1 GHz), 112.5 mW (123.75 mW) at
       1.25 times
     - 51.9 mW, of which 32.3 mW SRAM and 3.3 mW clock tree
     - 56.9 mW, of which 35.5 mW SRAM and 3.5 mW clock tree
   * - static drop, VDD
     - 2.4% (16.8 mV)
     - 1.42% (9.9 mV)
     - 1.61% (11.2 mV)
   * - static drop, VSS
     - 2.4% (16.8 mV)
     - 1.83% (12.8 mV)
     - 2.03% (14.2 mV)

The kit's SRAM Liberty also charges internal power at each clock edge, so
the macros are analysed with power views without internal power tables, made
at build time by ``flow/sram_power_views.py``.  A grid-only run on the first
placement, with the estimated power spread by cell area, gave 12.4 mV on VDD
and 14.2 mV on VSS (Runs, run 3), and the same run on revision 04's
placement gives 12.8 mV (1.82%) and 14.8 mV (2.12%) (``make pnr-r04-ir``).
These are estimates, because the SRAM views are typical only and the power
was not taken from a simulation.

The M5 to M7 straps take about 5% of M5, 14% of M6 and 18% of M7, which the
grid-only run showed to be needed at the inner corner and in the north arm.

The 1.1 GHz grade keeps this grid.  Its sizing was derived again from the
same bump map for the grade's first estimate, 90 mW scaled with the clock to
99 mW, of which 35.2 mW are the SRAMs (2.75 mW for each 256x64 and 3.3 mW
for each 128x64 macro).  The grid-only run on revision 05's placement
(``make pnr-r05-ir``) gives 13.6 mV (1.95%) on VDD and 16.4 mV (2.34%) on
VSS, under the 2.4% limit, so 1.25 times that power stays under 3%.  The
worst node lies in the north arm, about 3 um below the die's north edge,
which is farthest from a VSS bump.  No strap was added, since the grade's
measured power lies well below the estimate.
