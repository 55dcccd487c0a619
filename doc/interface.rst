BWE interface
=============

This page gives what is seen at the ports and registers of ``bwe``, fully
enough to verify the block from its ports.  Packet formats, the register map
and the arithmetic are in the specification (Beamspace weight expander: specification).  A cycle is a
period of ``core_clk`` unless a port of the ingress is meant.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - width
     - direction
     - clock
     - function
   * - ``core_clk``
     - 1
     - in
     -
     - core clock, 1.000 ns (0.909 ns in the 1.1 GHz grade)
   * - ``core_rst_n``
     - 1
     - in
     - asynchronous
     - core reset, active low
   * - ``fh_clk``
     - 1
     - in
     -
     - fronthaul clock, 2.560 ns
   * - ``fh_rst_n``
     - 1
     - in
     - asynchronous
     - fronthaul reset, active low, shared with the decoder
   * - ``fh_tdata``
     - 64
     - in
     - ``fh_clk``
     - ingress data
   * - ``fh_tvalid``
     - 1
     - in
     - ``fh_clk``
     - ingress beat valid
   * - ``fh_tlast``
     - 1
     - in
     - ``fh_clk``
     - last beat of a packet
   * - ``fh_tready``
     - 1
     - out
     - ``fh_clk``
     - the block takes the beat; driven by a flop
   * - ``bf_req_valid``
     - 1
     - in
     - ``core_clk``
     - beamformer read request
   * - ``bf_req_addr``
     - 10
     - in
     - ``core_clk``
     - line address ``{slot, column, k2}``
   * - ``bf_rsp_valid``
     - 1
     - out
     - ``core_clk``
     - response, three cycles after the request
   * - ``bf_rsp_data``
     - 128
     - out
     - ``core_clk``
     - line data, lane ``j`` in bits ``32 j + 31 : 32 j``, I low
   * - ``st_tdata``
     - 32
     - out
     - ``core_clk``
     - register value
   * - ``st_tvalid``
     - 1
     - out
     - ``core_clk``
     - status beat valid
   * - ``st_tlast``
     - 1
     - out
     - ``core_clk``
     - always 1 with ``st_tvalid``
   * - ``st_tready``
     - 1
     - in
     - ``core_clk``
     - the controller takes the beat
   * - ``scan_en``
     - 1
     - in
     - shift clocks
     - scan shift enable, 0 in functional mode
   * - ``scan_mode``
     - 1
     - in
     - static
     - test mode, 0 in functional mode
   * - ``scan_in``
     - 20
     - in
     - shift clocks
     - scan chain inputs
   * - ``scan_out``
     - 20
     - out
     - shift clocks
     - scan chain outputs; 0 in the RTL, which has no chains

Every output comes from a flop of its clock, with no path from an input.

Ingress
-------

``fh_t*`` is an AXI4-Stream slave.  A beat is transferred at a rising edge of
``fh_clk`` at which ``fh_tvalid`` and ``fh_tready`` are both 1.  ``fh_tready``
comes from a flop and does not depend on ``fh_tvalid``.  The decoder must hold
a beat until it is transferred.  Beats are taken at up to one per ``fh_clk``
cycle while the FIFO has room.

Beamformer port
---------------

The port has no ready signal.  Outside reset every request is accepted.  A
request is sampled at a rising edge of ``core_clk`` at which ``bf_req_valid`` is
1, and ``bf_rsp_valid`` is 1, with the line in ``bf_rsp_data``, in the cycle
that follows the third rising edge after it (the beamformer samples it at the
fourth).  Responses come in request order, one per request, and
``bf_rsp_valid`` is 0 in every other cycle.  ``bf_rsp_data`` is not defined
while ``bf_rsp_valid`` is 0.

Status port
-----------

``st_*`` is an AXI4-Stream master of one-beat packets.  Once ``st_tvalid`` is
1, it and ``st_tdata`` hold until a rising edge of ``core_clk`` at which
``st_tready`` is 1.  Read packets are answered in the order of the stream.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - two beams with one grid index in one beam ID, in different beats or in
       one beat
     - the later beam in packet order is kept (in one beat, bits 57:32)
   * - a beamformer read of a line that the expander is writing
     - the read returns either the old or the new line, never a mix: the
       four lanes of a line are written in one cycle
   * - beamformer reads of a slot that a beam ID is rewriting
     - each line read is the old or the new one.  Every read whose request is
       sampled after ``IDS_WRITTEN`` has counted that beam ID returns the new
       line.
   * - beamformer reads of one bank pair in every cycle
     - reads always have priority and keep their latency.  Expander writes to
       that pair wait, and the expander's throughput can fall
   * - a register write while a beam ID is in flight
     - the beam ID keeps the gain and slot enables sampled at its header.  The
       write applies from the next header on.
   * - a register read while ``st_tready`` is low
     - the status beat is held.  The next read header waits unread in the
       FIFO's output register, later packets wait behind it, and the ingress
       stops when the FIFO is full.  No read is lost or reordered.
   * - a register read of a counter while beam IDs are in flight
     - the value is the counter's at the time the parser executes the read,
       which follows every earlier packet of the stream
   * - a write to ``ERRORS`` and an error of the packet just ahead of it
       in the stream, counted in the cycle of the clear
     - the error is counted before the clear: a selected counter reads 0
       afterwards, and an unselected one counts the error
   * - a write to ``ERRORS`` and an error of a packet behind it in the stream
     - the error is counted after the clear, so a selected counter reads 1
   * - a write to ``ERRORS`` while a short beam ID is in flight
     - the short packet was counted at the beam ID's ``fh_tlast``, ahead of
       the write, so a selected short-packet counter reads 0 afterwards
   * - a read of ``ERRORS`` right behind a write to it
     - the read returns the cleared counters
   * - a read of ``ERRORS`` behind a write to it, with packets between the
       two
     - the read returns the cleared counters with the errors of the packets
       between the two counted
   * - a write to ``ERRORS`` of a counter at 255
     - the counter reads 0 and counts again from the next error
   * - revisions 03 and 04: a bad write (to an address other than ``GAIN``,
       ``SLOT_ENABLE`` and ``ERRORS``) right behind an undefined packet
     - two type errors in consecutive cycles, both counted: the counter
       moves by 2 (by less only where it reaches 255)
   * - revisions 03 and 04: a bad write just ahead of a write to
       ``ERRORS`` with data bit 3 set
     - the bad write is counted before the clear: the type-error counter
       reads 0 afterwards
   * - revisions 03 and 04: a bad write just behind a write to ``ERRORS``
       with data bit 3 set
     - the bad write is counted after the clear: the counter reads 1
   * - revisions 03 and 04: a bad write while the type-error counter is at
       255
     - the counter stays at 255
   * - revisions 03 and 04: a bad write just ahead of a write to
       ``ERRORS`` whose data bit 3 is 0
     - the type-error counter counts the bad write and keeps it; the
       counters selected by bits 2:0 read 0 afterwards

Resets
------

Each reset pin is synchronized into the fronthaul domain, and the core domain
takes it from there (specification, Resets).  An edge count below names the
first rising edge of the named clock at which a neighbour samples the new
value.  The counts are those of the slowest synchronizer case, in which the
first flop of each synchronizer misses the change by one edge, and each count
can be one edge lower.  Each reset pin must stay low for at least 64 ns with
both clocks running.

.. list-table:: Core reset, ``core_rst_n``
   :header-rows: 1

   * - port
     - while the reset acts
   * - ``fh_tready``
     - 0 from the 5th ``fh_clk`` edge after the fall.  After the rise, 1
       again from the 5th ``fh_clk`` edge after the 4th ``core_clk`` edge
       after the 4th ``fh_clk`` edge, once ``fh_rst_n`` is high too.
   * - ``bf_rsp_valid``
     - 0 from the 5th ``core_clk`` edge after the 4th ``fh_clk`` edge after
       the fall, until requests are answered again.  A request sampled from
       the 4th ``core_clk`` edge after the 4th ``fh_clk`` edge is not
       answered, and responses to earlier requests may be lost.
   * - ``bf_req_*``
     - requests sampled from the 4th ``core_clk`` edge after the 4th
       ``fh_clk`` edge after the rise are answered.  Earlier requests may or
       may not be.
   * - ``st_tvalid``
     - 0 from the 5th ``core_clk`` edge after the 4th ``fh_clk`` edge after
       the fall.  A pending status beat is dropped.
   * - registers
     - back to their reset values
   * - beam IDs
     - every beam ID that ``IDS_WRITTEN`` has not counted is dropped, also
       one that has left the FIFO.  Its slot can be left with some of its new
       lines and the rest old.  Each line is whole, and the weight banks keep
       their contents otherwise.
   * - ingress
     - packets in the FIFO, a header waiting unread in its output register
       and a partly received packet are lost.  A write or read whose header
       the parser has read has acted.  A packet that was open at the port
       when the reset acted is discarded up to and including its
       ``fh_tlast``, and the next packet is taken normally.

.. list-table:: Fronthaul reset, ``fh_rst_n``
   :header-rows: 1

   * - port
     - while the reset acts
   * - ``fh_tready``
     - 0 from the 5th ``fh_clk`` edge after the fall.  After the rise, 1
       again from the 5th ``fh_clk`` edge after the 4th ``core_clk`` edge
       after the 4th ``fh_clk`` edge, once ``core_rst_n`` is high too.
   * - ingress
     - packets in the FIFO, a header waiting unread in its output register
       and a partly received packet are lost.  A write or read whose header
       the parser has read has acted.  The first beat after the reset starts
       a packet.
   * - beam IDs
     - a beam ID whose ``fh_tlast`` the parser has read is finished and
       written.  A partly received beam ID is dropped, and none of its beams
       reach a later beam ID.
   * - ``bf_*``, ``st_*``, registers
     - not affected

No beat is transferred at an edge at which the skid register, the FIFO or the
parser is in reset.  A beat transferred after a reset pin falls is written to
the FIFO, and is lost with it unless the parser reads it first.  After both
resets are released, the first beat transferred is taken as a header unless a
packet was left open by a core reset alone.

Revisions
---------

This page describes revisions 04 and 05, which release 1.6 delivers.
Revision 04 (``ID`` 0x4257_4504) is the 1.0 GHz grade and revision 05
(0x4257_4505) the 1.1 GHz grade.

.. list-table:: Revisions
   :header-rows: 1

   * - revision
     - ``ID``
     - releases
     - content
   * - 01
     - 0x4257_4501
     - 1.0 to 1.2
     - writes to ``ERRORS`` are ignored, and only a core reset clears the
       error counters
   * - 02
     - 0x4257_4502
     - 1.3 to 1.5 (1.1 GHz grade in 1.5)
     - revision 01, with a write to ``ERRORS`` that clears the counters
       selected by its data bits 3:0
   * - 03
     - 0x4257_4503
     - 1.5, 1.0 GHz grade
     - revision 02, with a bad write counted as a type error
   * - 04
     - 0x4257_4504
     - 1.6, 1.0 GHz grade
     - revision 03 with the reset order of section Resets
   * - 05
     - 0x4257_4505
     - 1.6, 1.1 GHz grade
     - revision 02 with the reset order of section Resets

A bad write is a write packet to an address other than ``GAIN``,
``SLOT_ENABLE`` and ``ERRORS``.  It still changes no register, and is counted
as a type error (``ERRORS`` bits 31:24) in the cycle and stream order in
which an undefined packet in its place would be.  The rows marked revisions
03 and 04 above hold for those revisions alone, and in revisions 01, 02 and
05 such a write is ignored.  Revisions 04 and 05 differ in this rule only,
and the grades of release 1.6 also differ in the core clock's period.  The
ports, the other registers, the cycle counts and every other case above are
the same in every revision, except that the edges at which the ports react
to a reset, given in section Resets, hold for revisions 04 and 05
alone.
