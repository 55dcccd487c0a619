Design review
=============

The plan was reviewed twice against the customer's requirement, by reading
only, before the RTL was written.  Each row below is a case that the reviews
showed to fail, its severity, what was changed, and the test or run that
covers it.  A later reading of the signed-off block's constraints, flow
scripts, records and specification found the cases in the third table, and
the scan test of release 1.1 added the checks in the fourth.  ECO 1
(revision 02) was reviewed in the same way before its patch was written, by
working its meeting cases through the RTL cycle by cycle, with a simulation
of the planned RTL beside a model of the planned gates and a proof of the
gate decode.  Its table follows the scan test's.  A review of release 1.3
found the cases of the table after it, which release 1.4 fixes beside its
1.1 GHz speed grade.  The plan of release 1.5 (spare cells and revision 03)
was reviewed before any patch or layout of it, by a reader who had no part
in the plan and was given only the specification, the interface and the
plan.  The reader worked the cases through them with a cycle model of the
parser's events, the counters, the clear and the five planned gates (817,344
packet sequences of three packets with start counts 0, 5, 254 and 255, no
mismatch; 6,480 cases with a stalled FIFO head for each of three ways of
qualifying the tapped nets).  Its findings are the last table.  Test names are runs of the top-level testbench
(``+test=NAME``) or make targets.

.. list-table:: First review
   :header-rows: 1
   :widths: 30 8 40 22

   * - failing case
     - severity
     - fix
     - covered by
   * - Each transpose word holds columns c and c + 8, so a one-transform column
       engine combines butterflies of two columns with the wrong twiddles
     - high
     - ``bwe_idft16`` computes two transforms interleaved cycle by cycle, with
       a 2 x 16-point reorder between its stages
     - ``impulse`` (one beam at each of the 256 indices) and ``random``,
       bit-exact against the reference model
   * - Throughput averaged from the first beam ID hides pipeline fill, so 66
       cycles per ID reads as 63.8
     - medium
     - the figures are measured in steady state, after the first IDs, over at
       least 28 more, and the count of IDs used is printed
     - ``workload`` and ``throughput``; the planted fault
       ``tests/faults/handover_idle.patch`` (one idle cycle per hand-over)
       fails the bench
   * - The written-map of the last grid row is cleared when the buffer goes
       back to the scatter, before the last read is masked
     - low
     - the four flags are sampled when the read is issued and travel with it
     - ``impulse`` (back-to-back IDs with beams only at 0xFF and 0xF3)
   * - A core reset in the middle of a packet leaves the rest of the packet to
       be parsed as a header
     - high
     - the fronthaul side tracks packet boundaries, is cleared only by
       ``fh_rst_n`` and discards the rest of a cut packet; the parser ends
       every packet at ``fh_tlast``
     - ``core_reset`` (a reset after each of beats 1 to 17); the planted fault
       ``tests/faults/no_discard.patch`` fails the bench
   * - A one-sided FIFO flush lets the core read a half-updated Gray pointer
     - high
     - the write side clears its pointer only once the core side's reset has
       returned to the fronthaul domain, and stays cleared until the core
       side has left reset (from revision 04; before, each reset entered
       both domains through its own synchronizer)
     - ``fh_reset``, ``core_reset``, ``both_resets`` at many phases of the
       other clock
   * - Ports take a transfer after reset asserts, and the first answered
       beamformer request after reset moves with the phase
     - medium
     - ``fh_tready`` comes from a fronthaul flop that the synchronized resets
       clear, and from revision 04 the core side takes a reset only after the
       port has closed; the interface names the edges at the slowest
       synchronizer case
     - reset runs, with an access in the first cycle after each reset ends;
       ``+reset_order``, 64 core resets at stepped phases of both clocks
   * - SRAM power is counted twice (Liberty's internal power and the stated
       macro power), about 75 mW instead of 32 mW
     - high
     - macros are analysed with power views without internal power tables,
       made at build time
     - sign-off power and IR runs, SRAM share of the power report
   * - With the first bump 25 um inside the die, the east arm hangs on one VDD
       bump
     - high
     - bump sites start at the die's south-west corner on a 50 um grid, the
       sources are generated from the frozen outline, and the east arm gets
       extra M8 and M9 straps
     - grid-only IR run on the floorplan, then the sign-off IR check
   * - FIFO words and reset flags cross between the clocks without a bound
     - medium
     - every path between the clocks is bounded by ``set_max_delay
       -ignore_clock_latency`` of 1.0 ns with ``set_false_path -hold``, by
       clock pair
     - sign-off timing and crossings in ``func``
   * - A synchronous reset behind a closed clock gate never acts
     - medium
     - gates whose registers have a synchronous reset take the reset into
       their enable
     - ``make fourstate`` (netlist from X, no traffic before the reset);
       ``core_reset`` followed by a read of every register
   * - Plan figures that did not add up (112.5 mW, response register place,
       logic area)
     - low
     - figures corrected; the outline is recomputed from the first synthesis
     - ``make pnr-check`` (bump sites) and ``make ports`` (port-to-register
       distances)

.. list-table:: Second review
   :header-rows: 1
   :widths: 30 8 40 22

   * - failing case
     - severity
     - fix
     - covered by
   * - ``fh_tready`` dropped by an asynchronous reset path mid-cycle, so the
       decoder and the block disagree on a beat
     - high
     - ``fh_tready`` is a fronthaul flop; the packet tracker sees every
       handshake at the port, including the one at the edge where a reset
       acts
     - ``core_reset`` at many phases of ``fh_clk``
   * - An asynchronous reset assertion reaches synchronously reset flops at
       different times and can write a bank or keep half of a configuration
       write
     - high
     - both edges of each reset are synchronized, so every register sees the
       reset at one edge; SRAM controls come from registered state only
     - reset runs at many phases; gate-level simulation
   * - Beams of a beam ID dropped by a fronthaul reset stay in the grid and
       join the next ID
     - high
     - a dropped ID cancels its beams in the dequantizer and scatter and
       clears the written-map of the fill buffer
     - ``fh_reset`` (the next ID uses other indices)
   * - The inverse DFT's gain and rounding were not defined
     - high
     - the specification gives the dequantization, both radix-4 stages, the
       twiddle format, every rounding point and the gain register
     - model checks; ``impulse``, ``random``, ``registers`` (every gain)
   * - Complete beam IDs still in the FIFO are lost by a fronthaul reset
       although the plan said they finish
     - medium
     - a packet is received when the parser has read its ``fh_tlast``;
       packets still in the FIFO are lost and must be sent again
     - ``fh_reset``
   * - The 28% SLVT limit was in no limit or check
     - medium
     - an own check counts SLVT cells in every netlist of the flow and fails
       above 28%
     - ``make vt-share`` in CI and in ``make signoff``

.. list-table:: Signed-off block
   :header-rows: 1
   :widths: 30 8 40 22

   * - failing case
     - severity
     - fix
     - covered by
   * - Input hold rested on the chip's driver: with an ideal input,
       ``fh_tdata`` missed hold by up to 9.1 ps at SS and 6.6 ps at FF
     - high
     - the layout repairs input hold with an ideal driver and a zero input
       transition (``BWE_IDEAL_HOLD`` in the flow), and the worst input holds
       by +13.7 ps at FF
     - ``make port-hold`` (own check, every data input at SS, TT and FF, both
       modes, ideal and with the driver); Runs, run 13
   * - A third write grant in one cycle, which breaks the write queue's rule of
       at most two lines a cycle, was invisible at the ports, so a mutant of
       the grant logic survived
     - medium
     - the bank model records each bank's enables and row at every edge, and
       the testbench checks the rule in every cycle: at most two pairs
       written, never the pair being read, and both banks of a pair in the
       same cycle with the same row
     - every run of the testbench; sign-off mutants check (Runs, run 13)
   * - The hand-off views were written from the routed base, not from the ECO
       layout that sign-off judged
     - high
     - every view comes from the ECO database, and the views' check requires
       the GDS to equal sign-off's, the netlist to match the signed-off DEF
       and each corner's slack to agree with sign-off's within 10 ps
     - ``make handoff-check``; Runs, run 14
   * - The IR maps had no scale, axes, bumps or notch, so they could not be
       read without the run behind them
     - low
     - ``flow/ir_picture.py`` draws each rail in mV with its worst node, bumps,
       macros and notch in um
     - ``make ir-pictures`` (with a self-test of bad inputs)

.. list-table:: Scan test
   :header-rows: 1
   :widths: 30 8 40 22

   * - failing case
     - severity
     - fix
     - covered by
   * - Scan capture had never run, so neither the capture paths nor the clock
       gates' enables in capture were known to work
     - high
     - patterns whose expected values come from the netlist with each flop
       set directly, applied to the final netlist through the chains in the
       simulator with the kit's cell models; every clock gate is seen on and
       off in capture
     - ``make scan-capture``, with a self-test that a flipped expected bit
       and a tied scan multiplexer input fail; Runs, run 15
   * - The reset bypass of scan mode had never run
     - high
     - reset patterns hold ``core_rst_n`` or ``fh_rst_n`` low and pulse one
       clock; the pulsed domain's reset registers take their reset values and
       the other domain keeps its load
     - ``make scan-capture``, with a self-test that a cut bypass fails;
       Runs, run 15
   * - No stuck-at coverage was known, and none was asked for
     - medium
     - the specification asks for 98% stuck-at test coverage, and a check
       measures it on a random fault sample with each missed fault
       classified by SAT
     - ``make scan-coverage``, with a self-test that too few patterns fail;
       Runs, runs 15 and 17
   * - The patterns were no hand-off view
     - medium
     - the pattern file is a view, and the views' check requires it to be the
       file that passed the capture simulation on the signed-off netlist
     - ``make handoff-check``; it failed on a pattern file that had not
       passed (Runs, run 15)
   * - A missing package stopped the build after 24 minutes, at the last own
       check
     - low
     - every command, kit and package is checked before the first stage
     - ``make preflight`` in ``make ci``, ``make signoff`` and ``make
       release``, with a self-test on a path without one command and a
       Python without matplotlib
   * - The coverage check counted nine shift-path faults as redundant and
       five faults with an unknown compared bit as untestable, because it
       credited shifting only through four flush cycles with ``scan_in`` at 0
     - medium
     - the check also simulates the first shift edge of every unload, the
       flush cycles carry the flush at ``scan_in``, and a fault with an
       unknown compared bit counts as not detected
     - ``make scan-coverage``, which first checks that the good circuit's
       shift moves every chain one flop on; Runs, run 17
   * - No faulty circuit had run in the simulator, so the fault simulator's
       detections and the coverage check's classes rested on the project's
       own model alone
     - medium
     - sampled faults are planted in netlist copies: each detected one must
       fail first at the predicted pattern, each redundant or macro-input one
       must pass every pattern
     - ``make scan-fault-check``, with a self-test that a wrong claim fails;
       Runs, run 19
   * - The chain report gave no flop order, so patterns could not be mapped
       to flops without tracing the chains under test
     - low
     - the stitch step lists every chain's flops with their inversion
     - the shift check reads the order and matches it to the report's ends;
       Runs, run 15
   * - Test coverage left faults around the macros out of its denominator,
       although a write and a read-back detects many of them, so 98.76% read
       high; by the usual convention release 1.1's patterns reach 90.23%
     - high
     - only faults that no pattern can detect leave the denominator (tie
       cell, ``scan_mode``, unused, redundant, write masked), and faults that
       reach only macro inputs or need a known macro output stay in it as
       ATPG untestable
     - ``make scan-coverage``, whose self-test refuses a tally with
       macro-input faults counted as untestable; Runs, run 20
   * - No capture wrote or read a macro, so the logic around the macros was
       tested only where one capture reached it
     - high
     - sequential patterns pulse ``core_clk`` three times to write a word,
       read it back and capture it, with expected values from a functional
       model of the macros; every macro is written and read in 21 or more
       patterns
     - ``make scan-capture`` on every pattern, with a self-test that a
       flipped expected read bit and a netlist with one write data bit tied
       fail; Runs, runs 21 and 23
   * - A fault on a write data multiplexer that only acts while the bank is
       not written would have counted against coverage, though no test can
       see it
     - low
     - SAT proves such faults write masked over every state, ``scan_en``
       value and macro output
     - ``make scan-coverage``; two write-masked faults planted in netlist
       copies pass every pattern (Runs, runs 20 and 22)
   * - The planted-fault check covered no sequential and no shift-path
       detection
     - medium
     - it also plants faults that only sequential patterns detect, faults
       that the first shift edge of an unload detects, and write-masked
       faults
     - ``make scan-fault-check``, with a self-test that a wrong claim fails;
       Runs, run 22
   * - The hand-off check's failure on a pattern view that did not pass the
       capture simulation was shown once by hand
     - low
     - the check's self-test breaks the pattern view in a copy and requires
       ``patterns/capture`` to fail, and counts the case as missed without a
       capture record
     - ``make handoff-self-test``; Runs, run 23
   * - The Test section said that paths between the clock domains are not
       captured
     - low
     - the section states that a stuck-at on such a path is captured by the
       receiving clock and that only a launch and capture across the domains
       within one pattern is absent; the coverage check counts the sampled
       faults on such paths by class
     - ``make scan-coverage``: 45 sampled faults, 39 detected and 6
       redundant; Runs, run 20

.. list-table:: ECO 1, the clear of the error counters
   :header-rows: 1
   :widths: 30 8 40 22

   * - failing case
     - severity
     - fix
     - covered by
   * - The plan gated both changed ``ID`` bits of ``st_tdata`` with an AND.
       A read of ``ID`` would then return 0x4257_4500, since bit 1 goes from
       0 to 1
     - low
     - bit 0 takes an AND with the inverted read term and bit 1 an OR with
       it, and the term keeps the core reset so that bit 1 stays 0 in reset
     - ``registers`` and the clear checks of ``errors`` with ``+clear`` (the
       new ``ID``); equivalence of the ECO's netlist with the patched RTL
   * - The interface's row for a read of ``ERRORS`` right behind a clearing
       write also spoke of packets between the two, which cannot occur
     - low
     - the row is split into a read right behind the write and a read with
       packets between
     - the clear checks of ``errors`` with ``+clear`` (a read right behind the
       write, and one after an error packet that follows it)
   * - The pattern file of release 1.2 carries the old netlist's checksum,
       and captures that load a write to ``ERRORS`` or a read of ``ID``
       expect the old values on the ECO's netlist
     - low
     - the patterns, the coverage figures and the hand-off pattern view are
       regenerated for the ECO's netlist
     - ``make signoff-eco1``: capture simulation and coverage of revision 02

.. list-table:: Review of release 1.3
   :header-rows: 1
   :widths: 30 8 40 22

   * - failing case
     - severity
     - fix
     - covered by
   * - The bench cannot tell whether an error event and a clear of its
       counter meet in one cycle; a change of the parser's timing would turn
       those cases into ordinary ones unnoticed
     - medium
     - a probe bound into the register block counts the meetings of each
       counter, and the clear run fails unless all four saw one.  The
       sign-off bench may not reach inside the design, so the probe runs in a
       build of its own
     - ``make clear-probe`` (2, 2, 3 and 3 meetings); ``make
       clear-probe-self-test`` (a clear one cycle late fails)
   * - The landing checks ran sign-off's early check only at the base level
     - low
     - CI runs the early check of ``bwe`` on its placed DEF, of ``bwe_eco1`` on
       the synthesized netlist of revision 02 and of ``bwe_1100`` on its
       placed DEF, and the lock and design checks of ``bwe_1100``.  The
       bench of revision 02 runs once, for both of its levels
     - ``make ci``
   * - At a 0.909 ns period the bench's 1 ps time step rounds each half
       period, so the throughput run read 64.07 cycles per beam ID against
       64 and failed
     - low
     - revision 02's bench runs at a 100 fs time step
     - ``throughput`` at ``bwe_1100`` (Runs, run 30)

.. list-table:: Review of the plan of release 1.5
   :header-rows: 1
   :widths: 30 8 40 22

   * - failing case
     - severity
     - fix
     - covered by
   * - The five gates give the rule only if each tapped decode is the
       write-header term and its address, and that term is 1 once per
       executed header and 0 in reset; a decode held over several cycles
       would count a stalled good write as bad
     - high
     - the specification states the Boolean of each tapped net and that a
       write header never waits; the ECO finds the nets by structure from
       named cells and fails if they are not unique
     - ``equiv`` and ``rtl`` at ``bwe_eco2`` against revision 03's RTL;
       bench cases with writes behind a held status beat
   * - Nothing ties the hand-wired gates of ECO 2 to revision 03's RTL
     - high
     - ``bwe_eco2``'s configuration compares its final netlist with revision
       03's RTL, synthesized (``equiv``), and with the RTL (``rtl``), and
       runs the bench on the final netlist (``gatesim``)
     - SIGNOFF PASS at ``bwe_eco2``
   * - The pitch derivation covers only the wire that a spare drives, and
       the spare count was not given
     - medium
     - the specification adds the input wire and the slower slew inside a
       chain, and gives the count (57 clusters, 684 spares, 1.67%)
     - ``flow/spare_clusters.txt``; ECO 2's timing report on extracted
       wires (Runs)
   * - ECO 2's source nets may run far from the cluster, and two of them
       also feed the configuration clock gate and the clear
     - medium
     - the cluster is chosen by least distance to the register and the four
       drivers, and ECO 2's run reports slack through every used spare and
       at every endpoint after extraction; a spare buffer near the sources
       is the fallback
     - ``slack`` at ``bwe_eco2``; ECO 2's run record
   * - The consecutive-cycle cases happen only behind a FIFO backlog, which
       a bench may never build
     - medium
     - the bench holds a status beat (``st_tready`` low) so that the
       following headers queue and reach the parser in consecutive cycles
     - revision 03's bench cases
   * - Fill and decap cells that make room for spares could be counted as
       removed or moved start cells
     - medium
     - the specification treats fill and decap as non-logic cells, removed
       and placed again; the goals count logic cells; the run record gives
       the decap removed
     - ``frozen`` and ``goals`` at ``bwe_spare``
   * - ECO 2's net count may miss neighbours that the router rips up, and
       the changed layers are not known before routing
     - medium
     - the goal of 13 nets fails on any other rerouted net; the changed-mask
       view lists the layers that really differ (V1 to V5 and M2 to M6, since
       the router rewrites each changed net's whole wire), sign-off holds V6
       to M9 and the changed-mask check every base layer and M1
     - ``frozen`` and ``goals`` at ``bwe_eco2`` (13 nets, Runs, run 33); the
       changed-mask view
   * - A synchronous reset folded into the old event net would leave the bad
       write ungated at a reset
     - medium
     - the write-header term already holds ``~reset``, which the
       specification states
     - ``equiv`` at ``bwe_eco2``; reset runs of the bench
   * - The note on spare flops left out the shared clock leaf, the X in
       capture, the missing reset and the frozen clock tree
     - medium
     - the integration notes give each of these
     - integration notes, Spare cells
   * - The bench plan missed good writes that must not count, a write of
       0xF to 0x07 at a nonzero count, two bad writes back to back, the
       reverse order, 254 and 255 with two events, and the meeting with a
       clear that leaves bit 3 clear
     - medium
     - revision 03's bench covers each, and two more scratch designs (one
       counts good writes, one lets 0x07 clear) must fail it
     - revision 03's bench and its fault runs
   * - The register map showed only 0x4257_4502, and revision 03's text said
       reset values were unchanged
     - low
     - the map gives ``ID`` for each revision and grade
     - four-state run with 0x4257_4503 at ``bwe_eco2``
   * - The ECO 1 AND gate in front of ``st_tdata[0]`` drives nothing after
       ECO 2, so its faults become untestable
     - low
     - counted as untestable by the usual convention and listed in the
       coverage report of revision 03
     - scan coverage at ``bwe_eco2``
   * - A metal change needs every spare pin reachable from V1 and M2
     - low
     - the spares' tie nets are routed by the router from M2 up, and ECO 2's
       changed-mask view must show M1 unchanged
     - the changed-mask view; ``antenna`` at ``bwe_eco2``
   * - The grades were described as interchangeable
     - low
     - the specification says that the 1.1 GHz grade stays revision 02
     - specification, Revisions
