Integration notes
=================

The beamspace weight expander (``bwe``) is a flat hard block in ASAP7 that
turns beam IDs from the fronthaul stream into the 256 complex element weights
of one slot and keeps 16 slots in its weight banks.  The beamformer reads the
banks 128 bits at a time, three core cycles after each request.  Registers are
written and read with packets on the ingress stream, and read answers leave on
the status stream.  The function and register map are given in the
specification (Beamspace weight expander: specification), and the behaviour
at the ports in the interface description (BWE interface).

The radio unit carries two instances, one per polarization of its 16 x 16
array.  Each is an L-shaped block whose north-east quarter (the notch) holds
the C-plane decoder that drives its ingress.  The beamformer lies across the
channel south of the block, and the controller across the die, reached from
the north end of the block's west edge.

.. code-block:: text

   y = H  +-------------------------+ . . . . . . . . . . . . .
          |                         |                          .
   west > |                         |   notch: C-plane decoder .
   pins   |                         |                          .
          |                         +-- ingress pins ----------+  y = H/2
          |                                                    |
          |                        bwe                         |
          |                                                    |
   y = 0  +--------------------- bf pins ----------------------+
        x = 0                    x = W/2                     x = W
                          south channel, beamformer

Revisions
---------

These notes describe release 1.6, which delivers revision 04 of the block
as the 1.0 GHz grade, whose ``ID`` register reads 0x4257_4504, and revision
05 as the 1.1 GHz grade (0x4257_4505).  Both take each reset into the core
domain from the fronthaul domain, after the ingress port is closed (section
Resets).  In revision 05 a write to ``ERRORS`` clears the error counters
that its data bits 3:0 select, as in revision 02.  Revision 04 also counts a
write to an address that takes no writes as a type error, as revision 03
does (interface, Revisions), so software that writes such addresses on
purpose sees the type-error counter move on the 1.0 GHz grade only.

Revision 01 (releases 1.0 to 1.2, ``ID`` 0x4257_4501) ignores a write to
``ERRORS``, and only a core reset clears its counters.  Software that clears
the counters should read ``ID`` first, since on revision 01 the write has no
effect.  Revisions 01 to 03 take the resets in another order, and their
ports react at other edges (interface, Resets).

Revisions 04 and 05 were each synthesized and laid out anew, inside the
outline and with the pins of release 1.3 (sections Masks and Speed
grades).

Spare cells
-----------

The 1.0 GHz grade carries 852 spare cells in 71 clusters, added to the
routed layout of revision 04 (level ``bwe_r04``).  None of them is used.  A
cluster holds two NAND2x1, two NOR2x1, two INVx2, an AOI21x1, an OAI21x1, an
XNOR2x1, an AO22x1, a BUFx4, a DFFHQNx1 and a TIELOx1 that ties every input
of the other twelve low.  Outputs are open.  The clusters stand on a 25 um
grid over the standard-cell area and at 12.5 um around the parser, the
register block, the write queue and the bank arbiter, never over a macro or
in the notch (specification, Spare cells).  The spare list in the hand-off
views (``spare_list.txt``) gives each cell's instance, type, lower-left
corner in um and cluster.

A metal fix disconnects a spare's pins from its cluster's tie net
(``spare_NN_tie_lo``) and routes its inputs and output, in the layers V1 to
M7 only.  Fill, decap, taps and every other cell stay where they are.  The
spares are marked dont_touch, so that no repair uses them; a fix clears the
mark on the cells that it uses.

A spare flop needs more care than a gate:

- it adds a sink to the clock tree, which the tree was not balanced for.  The
  new pin and wire also load the leaf that the neighbouring flops share, so
  their arrival, skew and hold must be timed again, and sign-off's frozen
  clock tree must list the flop as a change;
- it is not on a scan chain, so it is unknown in every capture and hides the
  faults around it;
- it has no reset, and only an inverted output.

The spare cells' faults are untestable while they are tied, because their
outputs drive nothing, and the scan coverage counts them so.

Masks
-----

Neither grade of release 1.6 is a metal change of an earlier release,
because each was placed and routed anew.  A chip that takes either grade
needs all of its masks, the front-end and cell layers included.  This also
holds for a chip built with release 1.5's 1.0 GHz grade, whose revision 03
was made in metal and vias on that release's spare base and is described in
the release notes.  A later fix of the 1.0 GHz grade in its spares changes
only the layers V1 to M7 (section Spare cells).

Speed grades
------------

The 1.0 GHz grade is revision 04 (sign-off level ``bwe_r04``) and the
1.1 GHz grade revision 05 (``bwe_1100_r05``).  They have the same ports,
function and cycle counts, and differ in the ``core_clk`` period and in the
type-error rule of revision 04.  Each was synthesized and laid out from its
own RTL with the same settings, inside the same outline and notch, with the
same pin order and pin rectangles, the same macros and the same power
straps under the same bump map.  Each grade's abstract equals release 1.3's
in size, pins, layers and rectangles (``make lef-compare``), so either grade
drops into the same place in the chip.  Only the timing models, netlist,
parasitics and GDS differ, and only the 1.0 GHz grade carries spare cells.
The views are in ``build/bwe_r04/handoff`` and
``build/bwe_1100_r05/handoff``.

.. list-table:: Differences between the grades
   :header-rows: 1

   * - item
     - 1.0 GHz grade
     - 1.1 GHz grade
   * - revision, ``ID``
     - 04, 0x4257_4504
     - 05, 0x4257_4505
   * - ``core_clk`` period
     - 1.000 ns
     - 0.909 ns
   * - bound on each clock crossing and on the reset pins
     - 1.0 ns
     - 0.909 ns
   * - core scan chain budgets (``scan_en``, ``scan_mode``,
       ``scan_in[16:0]``, ``scan_out[16:0]``)
     - 300 ps
     - 272.7 ps
   * - constraints
     - ``constraints/bwe_func.sdc``
     - ``constraints/bwe_1100_func.sdc``
   * - SRAM power for the drop analysis
     - 2.5 mW a 256x64, 3.0 mW a 128x64
     - 2.75 mW a 256x64, 3.3 mW a 128x64
   * - spare cells
     - 852 in 71 clusters
     - none
   * - worst setup slack, functional, SS / TT / FF
     - +51.0 / +212.5 / +270.1 ps
     - +17.1 / +142.5 / +191.8 ps
   * - worst hold slack, functional and shift, SS / TT / FF
     - +20.7 / +12.8 / +6.2 ps
     - +19.0 / +12.9 / +5.7 ps

The fronthaul clock, the other port budgets, the loads, the uncertainties
and the shift mode are the same, because the neighbours are at the same
distances.  The slacks are sign-off's on the routed blocks (Runs, run 38).
The sections below give the 1.0 GHz grade's figures, and each gives the
1.1 GHz grade's beside them where they differ.

Outline
-------

The die is the L's bounding box, with width and height in the ratio 5:3.  The
notch runs from (W/2, H/2) to (W, H), with the origin at the die's south-west
corner.  The size follows from a starting utilization of 54% over the L's core
area, not over the bounding box.  The core is the die less a margin of
2.16 um on every side, so the L's core area is

.. code-block:: text

   A = (W - 4.32)(H - 4.32) - (W/2 - 2.16)(H/2 - 2.16)    (um)

and the die is the smallest 5:3 rectangle whose ``A`` holds the synthesized
cell and macro area at 54%.  The width is rounded to 0.864 um and the height to
4.32 um to put the notch corner on the sites, the rows and the routing
tracks.  The floorplan step computes the outline from the netlist
(``flow/outline.tcl``, ``flow/floorplan.tcl``) and prints the die, the L area
and the notch in its log, on the lines that begin with ``outline:`` and
``notch:``.

.. list-table:: Outline
   :header-rows: 1

   * - item
     - value
   * - width to height
     - 5:3
   * - starting utilization
     - 54% of the L's core area
   * - core margin
     - 2.16 um on every side
   * - die grid
     - 0.864 um in x, 4.32 um in y
   * - notch
     - (W/2, H/2) to (W, H)
   * - macros (kit LEF)
     - 8 x 16.72 x 42.0 um and 4 x 8.36 x 33.6 um, 6,741.5 um\ :sup:`2`
   * - die, frozen at RTL freeze
     - 222.912 x 138.240 um
   * - notch, frozen
     - x from 111.456 um and y from 69.120 um to the die's corner
   * - L core area
     - 21,955 um\ :sup:`2`

The outline was computed from the synthesized area at RTL freeze and is held
by ``BWE_FROZEN_DIE`` in ``flow/config.mk``, so later netlists keep it.  The
notch is a placement blockage with an obstruction on every
routing layer.  It holds no rows, straps or bumps, and the hand-off LEF leaves
it free for the decoder.

Pins
----

``flow/pins.tcl`` places the pins from ``flow/pin_order.txt``, which gives each
group its edge, its span, its layers and its ports in order of rising
coordinate (south to north on the west edge, west to east on the others).
Each pin lies on the free track nearest its place, reaches 0.5 um into the
block, and takes the group's layers in turn.

.. list-table:: Pin groups
   :header-rows: 1

   * - interface
     - edge
     - span
     - layers
     - order of rising coordinate
   * - status, scan, core clock and reset (79 pins)
     - west
     - y from H - 24 to H - 2 um
     - M4, M6
     - ``scan_out[19]`` to ``scan_out[0]``, ``scan_in[19]`` to
       ``scan_in[0]``, ``scan_mode``, ``scan_en``, ``st_tready``,
       ``st_tlast``, ``st_tvalid``, ``st_tdata[0]`` to ``st_tdata[31]``,
       ``core_rst_n``, ``core_clk``
   * - beamformer (140 pins)
     - south
     - x from W/2 - 12 to W/2 + 12 um
     - M5, M3
     - ``bf_rsp_data[0]`` to ``bf_rsp_data[63]``, ``bf_rsp_valid``,
       ``bf_req_valid``, ``bf_req_addr[0]`` to ``bf_req_addr[9]``,
       ``bf_rsp_data[64]`` to ``bf_rsp_data[127]``
   * - ingress, fronthaul clock and reset (69 pins)
     - notch south edge, y = H/2
     - x from W/2 + 2 to W/2 + 40 um
     - M5, M3
     - ``fh_clk``, ``fh_rst_n``, ``fh_tready``, ``fh_tvalid``, ``fh_tlast``,
       ``fh_tdata[0]`` to ``fh_tdata[63]``

The notch's west edge carries no pins.  The chip routes no signals over the
block, because M1 to M7 are the block's and M8 and M9 carry only power.

Clocks
------

.. list-table:: Clocks
   :header-rows: 1

   * - clock
     - functional period
     - shift period
     - setup uncertainty
     - hold uncertainty
     - source
   * - ``core_clk``
     - 1.000 ns
     - 10 ns
     - 30 ps
     - 10 ps
     - chip clock, west edge
   * - ``fh_clk``
     - 2.560 ns (390.625 MHz)
     - 10 ns
     - 75 ps
     - 10 ps
     - decoder clock, notch edge

The two clocks are asynchronous in functional mode.  The only crossing is the
ingress FIFO, whose Gray pointers pass through two-flop synchronizers, and
configuration and register reads travel in it too.  The constraints declare
no clock groups and no full false path between the clocks.  Every path from
one clock to the other (pointers, FIFO words and reset flags) is held to
one core period, 1.0 ns or 0.909 ns by grade, by ``set_max_delay
-ignore_clock_latency`` and has no hold check (``set_false_path -hold``).  A chip-level timing run that reads the block flat
must keep these bounds and must not group the two clocks, which would remove
them.

In shift mode both clocks are created at 10 ns with the same waveform, so the
shift constraints time paths between the domains as synchronous.  They assume
that the tester drives both clocks from one source with aligned edges.

.. list-table:: Mean clock arrival at the registers, routed block, func and shift alike
   :header-rows: 1

   * - clock
     - grade
     - SS
     - TT
     - FF
   * - ``core_clk``
     - 1.0 GHz
     - 389.3 ps
     - 277.2 ps
     - 213.0 ps
   * - ``core_clk``
     - 1.1 GHz
     - 396.3 ps
     - 279.1 ps
     - 212.3 ps
   * - ``fh_clk``
     - 1.0 GHz
     - 399.3 ps
     - 272.5 ps
     - 200.7 ps
   * - ``fh_clk``
     - 1.1 GHz
     - 414.2 ps
     - 282.9 ps
     - 208.3 ps

The skew among the core registers at SS is 58.3 ps in the 1.0 GHz grade and
55.4 ps in the 1.1 GHz grade, and the worst clock slew at a sink 48.3 and
47.6 ps (a macro's clock pin).  The figures are those of ``make
clock-report`` on the routed databases of Runs, run 38, with sign-off's
parasitics.

Resets
------

``core_rst_n`` and ``fh_rst_n`` are asynchronous and active low.  Each is
synchronized into the fronthaul domain, which closes the ingress port first,
and the core domain takes it from there.  Each reset must stay low for at
least 64 ns with both clocks running, alone or together with the other.  This
covers the synchronizers, the return of the core domain's reset to the
fronthaul domain, the FIFO flush and the return of the pointers through the
other domain's synchronizer.  With ``fh_clk`` stopped, neither reset reaches
the core domain.

What each port does during and after each reset is given in the interface
description (BWE interface), section Resets.  The neighbours must act
as follows.

.. list-table:: Neighbours around a reset
   :header-rows: 1

   * - reset
     - decoder
     - beamformer
     - configuration source
   * - ``fh_rst_n`` alone
     - is reset by the same pin, holds ``fh_tvalid`` low while it is low, as
       AXI4-Stream asks, and starts a packet with its first beat after the
       release.  A beat transferred after the fall reaches the FIFO.
     - not affected
     - sends again every beam ID that ``IDS_ACCEPTED``, read after the reset,
       does not count, every read that got no answer, and the writes sent
       after its last answered read
   * - ``core_rst_n`` alone
     - is not reset and goes on sending.  The block discards the rest of a
       packet that was open at the port.
     - must not count on a response to a request sampled during the reset
       or just before it.  Requests from the 4th ``core_clk`` edge after the
       4th ``fh_clk`` edge after the rise are answered, and the weight banks
       keep their contents.
     - sends again every beam ID that a read of ``IDS_WRITTEN`` made before
       the reset does not count and every read that got no answer, and
       writes ``GAIN`` and ``SLOT_ENABLE`` again, which are back at their
       reset values
   * - both
     - as for ``fh_rst_n``
     - as for ``core_rst_n``
     - as for ``core_rst_n``

Reads are answered in stream order, and ``IDS_ACCEPTED`` survives a fronthaul
reset, so these counts show which packets reached the parser.

In functional mode each path from a reset pin is held to 1.0 ns inside the
block and has no hold check.  In scan mode (``scan_mode`` = 1) the
synchronizers pass the reset pins straight to the registers, and the tester
controls the resets in capture.

Port timing
-----------

Input and output delays count from the mean arrival of the port's clock at
the block's registers, not from the clock pin.  The block's clock insertion
delay is thus outside the neighbour's budget, and the chip-level tree must
clock the neighbour's registers at that mean arrival, since any difference
comes out of the neighbour's share.  Minimum delays are 0, and a neighbour
clocked later than the mean arrival must fix the hold difference on its side.

.. list-table:: Functional budgets
   :header-rows: 1

   * - ports
     - clock
     - input delay, max
     - output delay, max
     - output load
   * - ``fh_tdata``, ``fh_tvalid``, ``fh_tlast``
     - ``fh_clk``
     - 900 ps
     -
     -
   * - ``fh_tready``
     - ``fh_clk``
     -
     - 900 ps
     - 4 fF
   * - ``bf_req_valid``, ``bf_req_addr``
     - ``core_clk``
     - 450 ps
     -
     -
   * - ``bf_rsp_valid``, ``bf_rsp_data``
     - ``core_clk``
     -
     - 450 ps
     - 8 fF
   * - ``st_tready``
     - ``core_clk``
     - 550 ps
     -
     -
   * - ``st_tdata``, ``st_tvalid``, ``st_tlast``
     - ``core_clk``
     -
     - 550 ps
     - 8 fF
   * - ``scan_en``, ``scan_mode``, ``scan_in[16:0]``, ``scan_out[16:0]``
     - ``core_clk``
     - 300 ps
     - 300 ps
     - 4 fF
   * - ``scan_in[19:17]``, ``scan_out[19:17]``
     - ``fh_clk``
     - 768 ps
     - 768 ps
     - 4 fF
   * - ``core_rst_n``, ``fh_rst_n``
     - asynchronous
     - 1.0 ns bound inside the block
     -
     -

Every input, the clocks included, is constrained as driven by
``BUFx2_ASAP7_75t_R``, which sets the input slew and delay for setup.  Every
input net also carries 4 fF.  The scan budgets are 30% of the period of the
chain's clock.  In shift mode every port has 3,000 ps in and out against the
clock of its domain, and ``scan_en`` and both reset pins have it against
both clocks.  The constraints are ``constraints/bwe_func.sdc`` and
``constraints/bwe_shift.sdc``.

Hold at the inputs does not rest on the chip's driver.  The layout repairs
input hold as if every data input were driven ideally, with a zero input
transition and the minimum input delay of 0, and the block's port hold check
times every data input both ways at SS, TT and FF in both modes.  The
shortest input paths run from the pin through the input buffer and at most
one gate into a port register placed next to the pin, and the port registers
are clocked up to 60 ps after the mean arrival that the budgets count from,
once the 5% early and late derates act on the 390 ps of insertion delay.
Before this repair such a path missed hold by up to 9.1 ps at SS with an
ideal input.

.. list-table:: Worst input hold, routed block, 1.0 GHz grade (Runs, run 38)
   :header-rows: 1

   * - corner
     - ideal input
     - ``BUFx2_ASAP7_75t_R`` driver
   * - SS
     - +25.4 ps (``scan_in[19]``)
     - +42.4 ps
   * - TT
     - +19.1 ps (``scan_in[19]``)
     - +30.5 ps
   * - FF
     - +11.6 ps (``scan_in[19]``)
     - +19.9 ps

In the 1.1 GHz grade the same check gives +21.7 ps at SS, +15.3 ps at TT and
+10.1 ps at FF with an ideal input, each at ``scan_in[18]``, and +39.2,
+27.1 and +18.7 ps with the driver.

Timing exceptions
-----------------

.. list-table:: Exceptions in the constraints
   :header-rows: 1

   * - exception
     - mode
     - reason
   * - ``set_max_delay 1000 -ignore_clock_latency`` between ``fh_clk`` and
       ``core_clk``, each direction
     - functional
     - the clocks are asynchronous, and only Gray pointers, FIFO words and
       reset flags cross.  Each path is held to one core period whatever the
       trees add.
   * - ``set_false_path -hold`` between the clocks, each direction
     - functional
     - asynchronous clocks have no hold relation.  The synchronizers and the
       qualified FIFO read take care of the crossing.
   * - ``set_max_delay 1000`` and ``set_false_path -hold`` from
       ``core_rst_n`` and ``fh_rst_n``
     - functional
     - the reset pins are asynchronous and enter each domain through a
       two-flop synchronizer.  In shift mode they are timed inputs.
   * - ``set_case_analysis 0`` on ``scan_en`` and ``scan_mode``
     - functional
     - test controls are held low in operation
   * - ``set_case_analysis 1`` on ``scan_mode``
     - shift
     - test mode is static during scan

Scan
----

.. list-table:: Test modes
   :header-rows: 1

   * - mode
     - ``scan_mode``
     - ``scan_en``
     - clocks
   * - functional
     - 0
     - 0
     - 1.000 ns and 2.560 ns
   * - shift
     - 1
     - 1
     - both 10 ns
   * - capture
     - 1
     - 0
     - both 10 ns

Every flop but the 13 reset flops (``bwe_reset_sync``, ``bwe_reset_order``) is
a scan flop.  There are 20 chains of at most 600 flops each, and chain ``n``
runs from ``scan_in[n]`` to ``scan_out[n]``.  A chain stays within one clock
domain and needs no lockup latch.  The constraints time chains 0 to 16 on
``core_clk`` and chains 17 to 19 on ``fh_clk``.  Chains are stitched by
location after placement, and the stitch step writes a chain report
(``scan_chains.txt``) that gives each chain's domain, length and first and
last flop.

ASAP7 scan flops have only an inverted output, so every flop inverts the bit
that it passes on, and a chain of odd length delivers the complement of what
was shifted in.  The clock gates take ``scan_en`` as their test enable, which
lets every gated register shift.  The chain report also lists every chain's
flops from ``scan_in`` on, with the inversion between ``scan_in`` and each
flop's state.

Scan test
~~~~~~~~~

The tester applies each pattern as the specification's Test section gives
it, at 10 ns on both clocks with ``scan_mode`` at 1.

#. Shift 410 cycles with ``scan_en`` at 1, pulsing both clocks in each cycle.
   Each cycle puts the pattern's next load bit on every ``scan_in`` pin and
   strobes every ``scan_out`` pin against the previous pattern's unload before
   the rising edges.
#. Capture: ``scan_en`` to 0 and ``scan_in`` to 0, the pattern's input
   values applied and held, the outputs strobed, the pattern's pulses of its
   capture clock with the other clock held low, and ``scan_en`` back to 1.
   A single-pulse capture takes three cycles.  A sequential capture pulses
   the clock three times, 10 ns apart, and takes five.
#. After the last pattern, one more shift of 410 cycles unloads it.

Only one clock is pulsed per capture because the domains are asynchronous.
A sequential capture writes a word of a macro at its first pulse, reads it at
the second and captures the read data at the third, so that the logic around
the macros is tested without a memory self-test.
The reset pins are inputs of the pattern like any other, and a pattern with
a reset pin at 0 checks the reset bypass of scan mode: the pulsed domain's
registers take their reset values and the other domain keeps its load.

The patterns are a hand-off view (``bwe_scan.patterns``), written by
``flow/scan_patterns.py`` from the signed-off netlist and the chain report.
The release build simulates every pattern on that netlist with the kit's
cell models and the macro models (``signoff/checks/scan_capture.py``) before
the view is written, and the views' check requires the view to be the file
that passed on the signed-off netlist.

.. list-table:: Pattern file (``bwe-scan-patterns 2``), one record a line
   :header-rows: 1

   * - record
     - meaning
   * - ``bwe-scan-patterns 2``
     - the format and its version, on the first line; lines from ``#`` on
       are comments
   * - ``design``, ``netlist``
     - the top module, and the SHA-256 checksum of the netlist that the
       expected values come from
   * - ``shift_period_ns``, ``shift_cycles``, ``patterns``
     - the test clock period, the shift cycles of a load, and the pattern
       count
   * - ``chain n clock length``
     - chain ``n`` runs from ``scan_in[n]`` to ``scan_out[n]`` on that clock
   * - ``constant port value``
     - an input held for the whole test (``scan_mode`` 1)
   * - ``input name``, ``output name``
     - the inputs set and the outputs strobed in a capture, one bit a line,
       in the order of the ``force`` and ``measure`` strings.  The clocks,
       ``scan_en``, ``scan_in`` and ``scan_out`` are not listed.
   * - ``pattern k kind clock pulses``
     - starts pattern ``k``.  The kind is ``flush``, ``reset``, ``random``,
       ``deterministic`` or ``sequential``, the clock is the capture clock,
       or ``none`` for the flush, which has no capture, and pulses is the
       number of capture pulses: 0 for the flush, 3 for a sequential
       pattern and 1 for the others.
   * - ``load n bits``
     - the bits for ``scan_in[n]``, the first one shifted in first
   * - ``force bits``, ``measure bits``
     - the input values of the capture, held for all its pulses, and the
       expected outputs strobed before its first clock pulse
   * - ``unload n bits``
     - the expected ``scan_out[n]`` before each shift edge of the next shift,
       the first one strobed first
   * - ``end``
     - ends the pattern

An ``X`` in ``measure`` or ``unload`` is not compared.  It stands where the
value depends on read data of a macro word that the capture has not written,
or on an unscanned reset synchronizer flop, and where a chain shorter than
410 flops has already emptied.

.. list-table:: Scan test of the two grades (Runs, run 38)
   :header-rows: 1

   * - item
     - 1.0 GHz grade, revision 04
     - 1.1 GHz grade, revision 05
   * - patterns
     - 3,034: the flush, 4 reset patterns, 1,024 random (seed 1), 1,332
       generated for faults that the random patterns miss, and 673
       sequential; 2,760 capture ``core_clk`` and 273 capture ``fh_clk``
     - 2,965: the flush, 4 reset patterns, 1,024 random (seed 1), 1,248
       generated, and 688 sequential; 2,692 capture ``core_clk`` and 272
       capture ``fh_clk``
   * - capture pulses
     - one in every capture but the sequential ones, which have three
     - the same
   * - test time at 100 MHz
     - 1,254,795 periods, 12.55 ms
     - 1,226,328 periods, 12.26 ms
   * - compared and masked bits
     - 24,452,840 compared and 498,612 masked
     - 23,877,118 compared and 506,878 masked
   * - stuck-at test coverage, specification 98% or more
     - 98.16% (95% interval 97.89 to 98.39)
     - 98.27% (95% interval 98.01 to 98.49)
   * - stuck-at fault coverage
     - 93.14% (95% interval 92.68 to 93.58)
     - 94.92% (95% interval 94.52 to 95.30)

Each grade's patterns are written from its own signed-off netlist, and
patterns of an earlier release fit neither.  The test time counts 410 shift
cycles a pattern and one more unload, three periods for a single-pulse
capture and five for a sequential one.  Both coverages come from a random
sample of 12,000 pin faults, of the 358,218 of revision 04 (seed 7) and of
the 353,640 of revision 05 (seed 8), by the convention of the
specification's Stuck-at coverage section.  Revision 04's faults include
those of the spare cells, which are untestable while the spares are tied.
Every macro is written and read back in at least 18 sequential patterns of
revision 04 and 15 of revision 05, so the logic around the macros is
tested.  The macros themselves have no memory self-test in this block, and
the scan test does not test their cells.

.. list-table:: Sequential patterns per macro (Runs, run 38)
   :header-rows: 1

   * - macros
     - patterns that write and read each, revision 04
     - revision 05
   * - ``u_scatter.u_grid_0``, ``u_grid_1`` (1R1W 128x64)
     - 19, 18
     - 32, 15
   * - ``u_transpose.u_buffer_0``, ``u_buffer_1`` (1R1W 128x64)
     - 32, 32
     - 34, 32
   * - ``u_weights.u_bank_0`` to ``u_bank_7`` (1RW 256x64), by pair
     - 125, 179, 205, 210
     - 178, 217, 128, 171

Power
-----

The block has one supply, VDD with VSS, fed from package bumps on a 50 um
grid whose first site is the die's south-west corner.  A site at
(50 i, 50 j) um carries VDD where i + j is even and VSS elsewhere.  A site
whose centre lies in the notch or on its edge has no bump.  Each bump has a
16 um pad, and a site on the die's edge feeds the block only through the part
of its pad inside the die.  ``flow/bump_sources.py`` writes the feed points on
the M9 straps under each pad (``signoff/bwe_bumps.toml``) and a table of the
sites from the floorplan.  The sites below hold for any die more than 200 and
less than 250 um wide and more than 100 and less than 150 um high, which
includes the estimate, and give 7 VDD and 6 VSS bumps.

.. list-table:: Bump sites
   :header-rows: 1
   :stub-columns: 1

   * - y
     - x = 0
     - x = 50 um
     - x = 100 um
     - x = 150 um
     - x = 200 um
   * - 100 um
     - VDD
     - VSS
     - VDD
     - notch
     - notch
   * - 50 um
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
   * - 0
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD

The straps of M8 (horizontal) and M9 (vertical) run under every bump row and
column, two of each rail within each pad, with three more pairs in every
50 um between them.  The block's VDD and VSS pins are its M9 straps.  M5 to
M7 carry sparse straps, and M1 and M2 the cell rails.  Signals use M1 to M7,
and M8 and M9 carry only power.  Because the straps are drawn from the die's
south-west corner, each instance must be placed in its own orientation (R0)
with that corner on a VDD site of the package's bump grid.

The static drop limit is 3% of the supply at 1.25 times peak power.  Peak
power is the mean power of the workload of back-to-back full-scale 32-beam
IDs with the beamformer reading every cycle, taken over the window of those
beam IDs alone, from the first header at the port to the bank write of the
last line.  Static drop is linear in current, so the limit equals 2.4% at
the workload's own peak power (16.8 mV of 0.70 V), which is the limit that
the block signs off against.  The limit covers the whole
path from the bump to the cells and is shared between the levels of the
hierarchy, whose drops add.  The chip-level grid therefore gets what the
block's measured drop leaves of the 2.4%.

.. list-table:: SRAM power for the drop analysis
   :header-rows: 1

   * - macro
     - count
     - power at 1 GHz
   * - ``fakeram_256x64`` (weight banks)
     - 8
     - 2.5 mW each
   * - ``fakeregfile_128x64`` (grid, transpose buffer)
     - 4
     - 3.0 mW each
   * - total
     - 12
     - 32 mW

The kit's macro Liberty also charges 1.345 pJ at each clock edge, about
2.7 mW per clock pin at 1 GHz.  The macros are therefore analysed with power
views that have no internal power tables, written at build time from the
kit's files by ``flow/sram_power_views.py``.  A chip-level analysis that reads
the kit's macro Liberty together with these figures counts the SRAM power
twice.

.. list-table:: Peak power and static drop of the routed block (Runs, run 38)
   :header-rows: 1

   * - item
     - 1.0 GHz grade, revision 04
     - 1.1 GHz grade, revision 05
   * - peak power over the beam IDs' window
     - 51.9 mW, of which 32.3 mW in the SRAMs and 3.3 mW in the clock tree
     - 56.9 mW, of which 35.5 mW in the SRAMs and 3.5 mW in the clock tree
   * - VDD drop
     - 9.9 mV (1.42%), worst at (12.3, 79.7) um beside the west transpose
       macro
     - 11.2 mV (1.61%), worst at (12.3, 113.1) um in the north-west corner
   * - VSS drop
     - 12.8 mV (1.83%), worst at (101.3, 101.0) um beside the pins of the
       east grid macro, next to the notch
     - 14.2 mV (2.03%), worst at the same node
   * - left for the chip's grid and package
     - 6.9 mV on VDD, 4.0 mV on VSS, of 16.8 mV
     - 5.6 mV on VDD, 2.6 mV on VSS, of 16.8 mV

The 1.1 GHz grade draws 5.0 mW more than the 1.0 GHz grade, and its drop
leaves the chip's grid less of the budget, most of all on VSS.  These are
estimates, because the SRAM views are typical only and the macro power is
the stated figure.  The maps ``ir_vdd.png`` and ``ir_vss.png`` of each
grade's views show where the drop lies.

Hand-off views
--------------

``make release`` builds both grades from a clean checkout, from synthesis
on, runs the whole sign-off of the two levels with its release bars and the
block's own checks, and then writes the views of revision 04 at 1.0 GHz
into ``build/bwe_r04/handoff`` and of revision 05 at 1.1 GHz into
``build/bwe_1100_r05/handoff`` (``make release-views LEVEL=NAME`` alone
writes one level's from an existing build).  Every view comes from the
database that sign-off judged (``build/flow/results/asap7/bwe/r04s``, with
the spare cells, and ``.../r05``), and ``MANIFEST.txt`` lists each file with
its SHA-256 checksum.  The folders hold the same files, and the abstract,
pin order, pin table and shift constraints are identical between them.  The
1.0 GHz grade adds the spare list (``spare_list.txt``).

.. list-table:: Views
   :header-rows: 1

   * - file
     - content
     - made by
   * - ``bwe.gds``
     - the routed block with the kit's cells.  The macro cells are empty,
       because the kit has no layout for them.
     - a copy of the GDS that sign-off read
   * - ``bwe.lef``
     - the bounding box as the macro size, the pins, VDD and VSS on M9, and
       obstructions over the L.  The notch is free.
     - ``flow/handoff_lef.tcl``
   * - ``bwe_ss.lib``, ``bwe_ff.lib``
     - timing models at the kit's SS (0.63 V, 100 C) and FF (0.77 V, 0 C)
       corners, each written in a session with only that corner's libraries
     - ``flow/handoff_corner.tcl``
   * - ``bwe_ss.spef``, ``bwe_ff.spef``
     - parasitics of the routed block, extracted with the kit's rules in the
       session of each corner (the kit has one RC set)
     - ``flow/handoff_corner.tcl``
   * - ``bwe.v``
     - the signed-off netlist, with its scan chains
     - ``flow/handoff_netlist.tcl``
   * - ``bwe.sdc``
     - the functional constraints as written by the timer on the final
       design, with the port delays resolved to numbers
     - ``flow/handoff_netlist.tcl``
   * - ``bwe_shift.sdc``
     - the shift constraints
     - a copy of ``constraints/bwe_shift.sdc``
   * - ``pin_order.txt``, ``bwe_pins.txt``
     - the pin order by edge, and every pin's layer and place
     - a copy of ``flow/pin_order.txt``, ``flow/handoff_pins.py``
   * - ``ir_vdd.png``, ``ir_vss.png``
     - static drop of each rail at peak power in mV, with the worst node,
       that rail's bumps, the macros and the notch, in um
     - ``flow/ir_picture.py`` from the sign-off IR run
   * - ``bwe_scan.patterns``
     - the scan patterns with their expected responses and masks (Scan test)
     - ``flow/scan_patterns.py``, from the signed-off netlist and the chain
       report
   * - ``spare_list.txt`` (1.0 GHz grade)
     - each spare and tie cell's instance, type, lower-left corner in um and
       cluster
     - ``flow/spare.tcl``, checked against the cluster plan by
       ``signoff/checks/spare_list.py``

The views' check (``make handoff-check``) reads each view back in a fresh
session.  It also requires the GDS to equal, byte for byte, the one that
sign-off read, the netlist to hold the same instances, masters and
connections as the signed-off DEF, and the worst setup and hold of each
corner session, timed with the specification's driver, to lie within 10 ps
of sign-off's figures at that corner.  The chain reports
(``build/flow/scan_chains_r04.txt`` and ``build/flow/scan_chains_r05.txt``)
give each chain's domain, length and end flops.

The timing models were written from constraints without
``set_driving_cell``, because the model would otherwise count the clock
pin's driver into every arc.  The top must time them with propagated clocks,
because the models carry the block's clock tree.  The models' SPEF comes
from the router's own extraction, which gives more wire capacitance than
sign-off's, so the SS model reads setup a few picoseconds worse than
sign-off does.  Hold in the models needs no driver.

Known limitations
-----------------

Both clocks must run during a reset.  The core domain takes either reset
from the fronthaul domain, so with ``fh_clk`` stopped a reset pin does not
reach the core registers, and the core domain's reset state does not return
to release the port.

A beamformer that reads one bank pair (one value of ``bf_req_addr[1:0]``) in
every cycle keeps the expander from writing to that pair.  The reads keep
their priority and latency, while writes to the pair wait and the expander's
throughput falls.  The throughput of one beam ID in at most 72 core cycles
with the beamformer reading every cycle holds only for reads in address
order, which visit the four pairs in turn.

The kit's macro timing views are typical only (0.7 V, 25 C), and the same
view is read at the SS and FF corners.  The constraints derate the macros by
10% early and late instead of the 5% on-chip variation of the other cells.
Every figure that rests on a macro's timing, such as the slack of the bank
read path into the response registers, is an estimate, at SS and at FF
alike.  The macros have no layout in the kit, and their content is checked by
neither DRC nor LVS at either level.

The kit's DRC deck ran on 65 of the die's 322 windows, the sample that
sign-off draws, and LVS traces metal and vias only, because the kit has no
device deck.

The scan patterns capture one clock domain at a time.  A stuck-at on a path
between the domains is captured by the receiving clock, but no pattern
launches with one clock and captures with the other, so delay faults across
the boundary are not tested.  The capture simulation checks function, not
timing at the test clock.  The macros have neither a bypass nor a memory
self-test.  Sequential patterns test the logic around them, but address,
enable and mask paths that only a fourth pulse could tell apart stay
untested (Runs, run 21), and the macros' own cells are not tested by this
block.

The worst hold slack inside the block is about 6 ps at FF in either grade
(section Speed grades).  A chip-level run that times the block flat, with
the top's clock tree ahead of it, can read register-to-register hold a few
picoseconds worse than the block alone, and must repair any miss on the
top's side of the clock pins.
