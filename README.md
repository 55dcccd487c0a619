# Pencader-BWE beamspace weight expander

The beamspace weight expander (BWE) turns a sparse beam description from the
fronthaul C-plane decoder into the 256 complex element weights of one slot of
a 16 x 16 antenna array.  A beam ID (slot, block exponent and up to 32 nonzero
beams) is dequantized and scattered into a zero-filled 16 x 16 grid, a
16-point inverse DFT is applied to every row and then to every column, and the
results are written to eight weight banks from which the beamformer reads 128
bits per request at a fixed latency of three cycles.  The block is a flat ASAP7
design with 12 SRAM macros, on an L-shaped outline whose north-east quarter
belongs to the decoder, with a power grid fed from the package bumps.  It
comes in two speed grades: 1.0 GHz and 1.1 GHz.  The 1.0 GHz grade carries
684 spare cells and is revision 03 of the function, made from revision 02 by
a change in metal and vias only; the 1.1 GHz grade is revision 02.

![routed layout, 1.0 GHz grade](runs/bwe_layout.png)

The picture above shows revision 02 at 1.0 GHz.  The 50 cells that ECO 1
added are shown among their neighbours in `runs/bwe_eco1_cells.png`.  The
1.1 GHz grade, laid out again in the same outline with the same pins,
macros and bumps, is below.

![routed layout, 1.1 GHz grade](runs/bwe_1100_layout.png)

The spare cells of the 1.0 GHz grade stand in 57 clusters (blue below); the
five that ECO 2 rewired for revision 03 are red, next to the parser.

![spare cells, and those used by revision 03](runs/bwe_eco2_spares.png)

The documents in `doc/` are the specification (Beamspace weight expander:
specification), the ports and registers (BWE interface), the integration notes
(Integration notes), the design review (Design review) and the release notes
(Release notes).  The runs and their records are in `runs/` (Runs).

## Release 1.5

Release 1.5 adds spare cells to the 1.0 GHz grade and makes revision 03 on
them in metal and vias only, as a fix after tapeout would be made.  Two new
sign-off levels carry it:

- `bwe_spare` (signoff/bwe_spare.toml): revision 02's signed-off layout at
  1.0 GHz (`bwe_eco1`) with 57 clusters of 12 spare cells and a tie cell,
  684 spares in all, placed into sites that fill and decap held
  (`flow/spare.tcl`).  No start cell moved, resized or went, and the function
  is revision 02's: equivalence with revision 02's synthesized netlist,
  revision 02's bench and gate simulation, the four-state run and revision
  02's 3,109 patterns on the new netlist all pass (Runs, run 32).
- `bwe_eco2` (signoff/bwe_eco2.toml): revision 03, whose `ID` reads
  0x4257_4503 and which counts a write to an address other than `GAIN`,
  `SLOT_ENABLE` and `ERRORS` as a type error (specification, Revision 03).
  ECO 2 rewired five spares of the cluster next to the parser and the D pins
  of two registers; 13 nets were routed again, no cell was added, removed,
  resized or moved, and the GDS differs from the spare base's in V1 to V5
  and M2 to M6 only (Runs, run 33).

`bwe`, `bwe_eco1` and `bwe_1100` stay as released in 1.4.  The plan was
reviewed before any patch or layout, and the review's 14 findings are in the
design review.  The landing checks now run as six steps side by side, in
30 min 43 s on an idle machine (Runs, run 35).

`make release` from a clean clone of 2737cd9 gave SIGNOFF PASS with the
release bars at `bwe`, `bwe_eco1`, `bwe_1100` and `bwe_spare`, and rebuilt
the first three levels' netlists and DEFs with release 1.4's checksums.  It
then failed in the spare base's own checks: under the parent make's jobs,
the comparison of its patterns with revision 02's ran before the pattern
file existed.  That is fixed (827db06); the steps the run did not reach
were run by hand in the same tree (Runs, run 35).
Revision 03's own checks passed there too; its sign-off with the release
bars had passed every check but the faults and record checks, and was still
in the faults check's bench builds when this was written, so SIGNOFF PASS
with the release bars is not shown for `bwe_eco2` and its views were not
written.
A clean `make release` that passes as one command has not been run for
release 1.5, so no release tag was set.


Release 1.4 adds a 1.1 GHz speed grade of revision 02 (sign-off level
`bwe_1100`, signoff/bwe_1100.toml).  Its RTL, bench, function and `ID`
(0x4257_4502) are revision 02's, and it was implemented again from
synthesis to GDS for a 0.909 ns core clock, inside the 1.0 GHz grade's
outline, with its pin order, pin rectangles, macros and bump map.  Its
abstract is byte-identical to release 1.3's, so it drops into the chip in
place of the 1.0 GHz grade.  Synthesis bars the kit's full adder cell, whose
single drive strength left the radix-4 sums 42 ps short after placement
(Runs, runs 27 to 29).  The 1.0 GHz grade stays as released: `bwe` (the base
of release 1.2) and `bwe_eco1` (revision 02 by ECO 1) rebuild their final
netlists and DEFs byte for byte.

The release also answers a review of release 1.3.  A probe bound into the
register block counts the cycles in which an error event and a clear of its
counter meet, and the clear run fails unless each counter saw one (`make
clear-probe`).  Sign-off's design check fails a bench that reaches inside
the design, so the probe runs in a build of its own rather than in the
sign-off bench.  The landing checks run sign-off's early check at every
level.

Release 1.4 is commit 0ed9747 (tag `release-1.4`): `make release` from a
clean checkout of it gave SIGNOFF PASS with the release bars at `bwe`,
`bwe_eco1` and `bwe_1100`, passed every own check at each level, found the
grade's abstract equal to release 1.3's and wrote and checked the views of
both grades in 132 min 50 s (Runs, run 31).  Release 1.3 is commit 3de6d9a
(tag `release-1.3`), release 1.2 commit
024ecef (tag `release-1.2`), release 1.1 commit 7cc4311 (tag `release-1.1`)
and release 1.0 commit 4d92e1e (tag `release-1.0`).  The views of both
grades, their checksums and how each is made are listed in the release notes
(Release notes) and the integration notes (Integration notes, Hand-off
views).

## Targets and results

The 1.0 GHz column gives revision 02 from the sign-off of ECO 1's database
(run 24, SIGNOFF PASS, recorded in `runs/signoff.csv` under `bwe_eco1`) and
its scan test (run 25), repeated with the same figures and byte-identical
netlist, layout and patterns from a clean checkout of release 1.3's commit
3de6d9a (run 26); the release run of 1.4 repeated them (run 31).  The
1.1 GHz column gives the grade's sign-off, own checks and scan test (run 30,
scripts of commit 0d9d157), in which every sign-off check passed but the
record, which a level fails until its figures are first written.  A run with
`--record` then wrote them into `runs/signoff.csv` under `bwe_1100`, and a
clean checkout of the release commit 0ed9747 repeated the figures with a
byte-identical netlist and layout and SIGNOFF PASS with the release bars
(run 31).  The RTL of revision 01 is frozen at 565b7bc, and revision 02 is
that RTL with `eco/rtl.patch`.  Power and drop rest on
typical-only SRAM views and the stated macro power, so they are estimates.

| target | specification | 1.0 GHz grade, revision 02 (`bwe_eco1`) | 1.0 GHz grade, revision 03 (`bwe_eco2`) | 1.1 GHz grade (`bwe_1100`) | status |
|---|---|---|---|---|---|
| setup at SS, 5% OCV, 30 ps uncertainty | slack >= 0 at 1.000 ns or 0.909 ns | +28.3 ps func, +6.02 ns shift | +28.3 ps func, +6.02 ns shift | +23.6 ps func, +5.51 ns shift | met |
| setup at TT and FF, func | slack >= 0 | +219.3 ps, +274.5 ps | +219.8 ps, +274.0 ps | +140.9 ps, +187.1 ps | met |
| hold at SS, TT and FF, 10 ps uncertainty | slack >= 0 | +20.8, +10.5, +5.2 ps (both modes) | +20.8, +10.5, +5.2 ps (both modes) | +10.2, +9.7, +6.5 ps (both modes) | met |
| input hold with an ideal driver, min input delay 0 | slack >= 0 | +13.7 ps worst (FF, `fh_tdata[27]`) | +13.8 ps worst (FF, `fh_tdata[27]`) | +14.3 ps worst (FF, `fh_tlast`) | met |
| fronthaul clock 2.560 ns, 75 ps uncertainty | slack >= 0 | within the figures above | within the figures above | within the figures above | met |
| port budgets: ingress 900 ps, beamformer 450 ps, status 550 ps | as constrained | sdc and slack checks pass | sdc and slack checks pass | sdc and slack checks pass | met |
| throughput, beamformer idle | <= 64 cycles per beam ID | 64.00 | 64.00 | 63.98 | met |
| throughput, beamformer reading every cycle | <= 72 cycles per beam ID | 64.00 | 64.00 | 64.07 | met |
| beamformer read latency | fixed, <= 4 cycles | 3 cycles | 3 cycles | 3 cycles | met |
| die area (outline goal) | <= 30,816 um2 | 30,815.4 um2 (222.912 x 138.240 um) | the same outline | the same outline | met |
| abstract | the 1.0 GHz grade's size, pins, layers and rectangles | release 1.3's | byte-identical to release 1.3's, and so is the spare base's (`make lef-compare-spare`) | byte-identical to release 1.3's (`make lef-compare`) | met |
| SLVT share | <= 28% of cells | 6.15% | 6.05% | 4.63% | met |
| peak power at the workload | reported; the grid was sized for 90 mW at 1.0 GHz, 99 mW at 1.1 GHz | 47.2 mW | 47.2 mW | 51.8 mW | estimate |
| static IR drop at peak power | <= 2.4% per rail (3% at 1.25 times) | VDD 1.36%, VSS 1.44% (10.1 mV) | VSS 1.44% (10.1 mV) | VDD 1.57%, VSS 1.93% (13.5 mV) | met, estimate |
| utilization over the L | 54% at the frozen synthesis | 54.1% | revision 01's synthesis, with spares placed after routing | 56.6% at the grade's synthesis, same outline | met |
| outline | L, about 5:3 | aspect 1.61, notch from (111.456, 69.120) | the same | the same | frozen |
| scan chains | <= 600 flops, one clock domain each | 20 chains, longest 410, all shifted | 20 chains, longest 410, all shifted; 57 spare flops off the chains | 20 chains, longest 410, all shifted | met |
| signal layers | M1 to M7, M8 and M9 power only | routing check passes | routing check passes | routing check passes | met |
| DRC and LVS | nothing beyond a stock block | 0 judged markers, LVS pass | 0 judged markers, LVS pass | 0 judged markers, LVS pass | met |
| scan capture and reset in scan mode | every pattern passes on the final netlist | 3,109 patterns (507 sequential), 25.1 M bits, no mismatch (run 25) | 3,040 patterns (514 sequential), 24.6 M bits, no mismatch (run 34) | 2,923 patterns (498 sequential), 23.6 M bits, no mismatch | met |
| logic around the macros | every macro written and read back in capture | 21 to 129 sequential patterns per macro (run 25) | 32 write-and-read loads a macro (run 34) | 15 to 121 sequential patterns per macro | met |
| stuck-at test coverage, usual convention | >= 98% | 98.29% (95% interval 98.04 to 98.51), sample of 12,000, seed 3 (run 25) | 98.21% (95% interval 97.95 to 98.43), sample of 12,000, seed 6 (run 34) | 98.29% (98.04 to 98.51), sample of 12,000, seed 4 | met |
| stuck-at fault coverage | reported | 94.59% (94.17 to 94.98) (run 25) | 93.51% (93.05 to 93.94) (run 34) | 95.12% (94.72 to 95.49) | reported |
| cells | 32,501 after synthesis at 1.0 GHz (first estimate 45,000 to 50,000) | 32,501 synthesized (revision 01) and 50 added by ECO 1, 40,846 placed | revision 02's cells, 684 spares and 57 tie cells, 41,587 placed; revision 03 synthesized as the reference has 32,506 | 38,329 synthesized, 45,857 placed | reported |
| standard-cell area, wire length | reported | 6,433.9 um2, 348,961 um | 6,516.2 um2, 349,369 um | 6,887.5 um2, 329,018 um | reported |
| ECO 1 (revision 02) | goals set from the gate list: 50 cells added, 0 removed, resized or moved, 116 nets rerouted | 50, 0, 0, 0, 116 (run 24) | carried | not an ECO | met |
| faults on the ECO's cells | every testable fault detected | 329 of 329, 3 untestable (run 25) | 28 of 28 testable faults on the used cluster, 48 untestable (run 34) | not an ECO | met |
| spare cells | at least 1% of the placed cells, clusters at the pitch of a spare gate's reach, denser at the control units | none | 684 spares (1.55% of 44,099 placed cells with taps) in 57 clusters, every one within 2.6 um of its planned point (run 32) | none | met |
| ECO 2 (revision 03) | metal and vias only; goals from the gate and net lists: 0 cells added, removed, resized or moved, 13 nets rerouted | not an ECO | 0, 0, 0, 0, 13; base layers, M1 and V6 to M9 unchanged; V1 to V5 and M2 to M6 changed (run 33) | not an ECO | met |

The plan's size was corrected from the built design: at `ENGINE_WIDTH` = 4,
the largest width that the specification accepts, synthesis gives 32,501
cells against the first estimate of 45,000 to 50,000, with nothing added or
removed (specification, section Size).  The 1.1 GHz grade's synthesis has
5,998 more cells than revision 02 synthesized at 1.0 GHz (32,331): 499 for
the faster clock and 5,499 because the sums are built without the full
adder cell.  Peak power is 47.2 and 51.8 mW against the 90
and 99 mW that sized the grid.

IR maps of both rails are in `runs/ir_vdd.png` and `runs/ir_vss.png` for the
1.0 GHz grade and in `runs/ir_1100_vdd.png` and `runs/ir_1100_vss.png` for the
1.1 GHz grade.

## Status

Closed in release 1.5: spare cells in the 1.0 GHz grade, with their count,
mix and spread derived in the specification; revision 03 as a change in
metal and vias only on them, with its frozen layers held by sign-off and
its changed masks listed from the GDS; its bench, faults and patterns; the
landing checks as parallel steps.

Closed in release 1.4: the 1.1 GHz speed grade of revision 02, signed off
in its own layout with the 1.0 GHz grade's abstract; a probe that proves an
error event and a clear of its counter meet in the clear run, with a
self-test on a clear one cycle late; sign-off's early check at every level
in the landing checks; clock insertion, skew and slew at each corner in
each mode.

Closed in release 1.3: revision 02, with the clear of the error counters,
made by ECO 1 on release 1.2's database and signed off at both levels; the
patterns of revision 02, with every fault on the ECO's cells a target, and a
coverage sample of 12,000 faults whose 95% interval reaches no lower than
98.04%; a self-test of the hand-off check that first requires the unbroken
views to pass.

Closed in release 1.2: the logic around the macros tested by sequential
patterns that write and read every macro; stuck-at test coverage by the usual
convention, with release 1.1's patterns at 90.23% on the same sample (run
20); a check that plants sequential, shift-path and write-masked faults in
netlist copies (run 22); a self-test case for the pattern view in the
hand-off check.

Closed in release 1.1: scan capture in both clock domains and the reset
bypass of scan mode, simulated on the final netlist; the scan patterns as a
hand-off view that must be the file that passed; a preflight check that names
a missing tool or package before the first stage.

Closed in release 1.0: the outline goal in the specification's limits;
input hold at the pins without reliance on the chip's driver; the write
queue's grant rule checked at the weight banks; the corrected plan size;
hand-off views from the signed-off database, with a check that proves it;
readable IR maps.

Open, none of which fails a check:

- The macros have no bypass and no memory self-test, and the scan test does
  not test their cells.  Around them, 54 of the 12,000 sampled faults on
  address, enable, mask and data paths and 46 on read data paths stay ATPG
  untestable, and 72 reach a compared bit only as an unknown value.  A fourth capture pulse or
  a scan-mode bypass would be needed for most of them.
- Test coverage meets 98% by 0.29 points in both grades, whose 95%
  intervals reach down to 98.04%.  The first pattern set of revision 02 read
  98.22% with an interval down to 97.97% on another sample (Runs, run 25).
  In the 1.1 GHz grade 51 sampled faults on macro inputs and 35 on macro
  outputs stay ATPG untestable, and 82 reach a compared bit only as X.
- No pattern launches with one clock and captures with the other, so delay
  faults across the domains are not tested; stuck-at faults on those paths
  are (258 sampled, none missed).
- DRC ran the kit's deck on a sample of 65 of 322 windows, and LVS traces
  metal and vias only, because the kit has no LVS deck.
- The worst hold inside the block is +5.2 ps at FF in the 1.0 GHz grade and
  +6.5 ps in the 1.1 GHz grade; flat chip-level timing may read it a few
  picoseconds worse (Integration notes, Known limitations).  Both are shift
  paths between neighbouring flops of a chain, which hold repair leaves at
  its 5 ps margin.
- The 1.1 GHz grade's setup slack is +23.6 ps, 2.6% of its period, and its
  VSS drop of 13.5 mV leaves 3.3 mV of the 16.8 mV budget to the chip's grid
  and package (Integration notes, Power).
- Release 1.5's clean `make release` failed in the spare base's own checks
  on an ordering fault of the make, since fixed; the rest was run by hand
  in the same tree, and the fixed release target has not run end to end
  (Runs, run 35).
- The landing checks take about 31 minutes on an idle machine, within the
  45 minutes aimed at for this release but over the first 20; revision 03's
  bench build sets the time (Building and testing).
- The test coverage of the spare base (98.10%) and of revision 03 (98.21%)
  meets 98%, but the lower bounds of their 95% intervals (97.83% and 97.95%)
  do not.
- ECO 2's router rewrites the whole wire of each net whose pins change, so
  removing the old wire of the output of the ECO 1 gate in front of
  `st_tdata[0]` changed M5, V5 and M6; holding those layers would need the
  held nets turned into special wires and the new wiring spliced in.
- The spare base's goal of rerouted nets was raised from 57 to 100 after its
  first layout, because the router moved 43 neighbour nets to reach the new
  cells' pins (Runs, run 32).
- The clock report, the scan shift check and the scan model take a flop
  whose clock pin a tie cell drives as a spare.  The self-tests of the first
  two fail a spare flop whose clock pin was moved onto a live net (added
  after release 1.5's run, run in the working tree at every level); the
  scan model's exemption has no such self-test.
- The 1.1 GHz grade's own checks and the check of its abstract were
  committed after its trial layouts (Runs, runs 27 to 29) and before the
  layout that sign-off judged, which was made again from empty result
  folders once they were in (run 30).  The grade's configuration names no
  goal beyond the specification's.
- The clear probe runs in a build of its own, because the sign-off bench
  may not bind into the design.  The sign-off bench's clear run prints that
  it does not count the meetings, and a late clear fails only the probe's
  run (`make clear-probe-self-test`), not sign-off's bench.
- The FIFO's reset margin holds only at the stated clock ratios (four core
  periods under two fronthaul periods: 4.0 or 3.64 ns against 5.12 ns), and
  power and drop are estimates on typical-only SRAM views.

## Building and testing

The test command of the landing checks is

    make ci

which runs the steps below side by side.  Every script of the build writes
under `./build`, so each step but the first runs in its own copy of the
tracked files, with a build folder of its own, under `$TMPDIR/bwe-ci`
(`CI_DIR` names another folder).  The first runs in the checkout itself,
where sign-off's lock check finds the locked files, and runs that check for
every configuration (`signoff lock`).  Each step is a make target
`ci-step-NAME` that passes alone in a fresh tree.

| step | checks |
|---|---|
| `base-bench` | sign-off's lock, design, bench, coverage and mutant checks on the RTL |
| `base-flow` | the preflight check that every command, kit and package of the build is present (`make preflight`), the reference model's checks, synthesis with the SLVT share check, the layout flow through placement with the floorplan check, port register distances, the grid-only drop, equivalence of the placed netlist with the RTL, scan shift, a short scan capture test of the placed netlist (a few patterns a domain and one sequential pattern a macro), sign-off's early check on the placed design and the self-tests of the project's own checks |
| `eco1` | revision 02 (`make eco-ci`): the patched model's checks, the ECO configuration's lock, design and bench checks on the patched copy, the clear probe and its self-test, and the early check on the synthesized netlist |
| `g1100` | the 1.1 GHz grade (`make ci-1100`): lock and design checks, synthesis and the layout flow through placement, the floorplan check, the grid-only drop and the early check on the placed design |
| `spare` | the spare base: lock and design checks, and the early check on revision 02's synthesized netlist |
| `eco2` | revision 03: the patched model's checks, lock, design and bench checks on the patched copy, and the early check on its synthesized netlist |

The three levels of revision 02 share one RTL and bench, so that bench runs
once, in `eco1`, and revision 03's once, in `eco2`.  The grade's grid-only
drop reads the bump map, which is written from the base's floorplan, so
`g1100` synthesizes and floorplans the base first.  The steps are listed in
`CI_STEPS` in `ci.mk`.

`make ci` waits for every step, then prints each step's result and wall time
and the last 40 lines of the log of each step that failed.  It fails if any
step failed, a step that could not be copied or started included.  The logs
(`NAME.log`) and the copies are kept until the next run.  Each sign-off run
of a step uses 3 cores (`CI_SIGNOFF_JOBS`) instead of the 8 of
`SIGNOFF_JOBS`.  Synthesis keeps its 4 threads and the layout stages
their 8.  `make ci-serial` runs the same steps one after another in the
working tree, with `SIGNOFF_JOBS`.

`make signoff` rebuilds the design from a clean checkout to GDS and signs
off the base.  It then runs ECO 1, the spare insertion and ECO 2 on it one
after the other, and runs the sign-off and the project's own checks of the
four other levels two at a time: revision 02 and the 1.1 GHz grade (with its
synthesis and layout) beside the base's own checks, then the spare base and
revision 03.  A third sign-off in its fault runs, which build many benches
at once, ran the machine out of memory.  Last it compares the abstracts of the 1.1 GHz grade, the spare
base and revision 03 with release 1.3's.  `make release` does this with the
sign-off's release bars and then writes and checks the hand-off views of
`bwe_eco1`, `bwe_1100`, `bwe_spare` and `bwe_eco2`.

On a clean clone of 2737cd9, alone on the machine and with an empty home
folder, `.ci/run` passed in 30 min 43 s, of which `make ci` took 1,838 s and
the package check the rest (Runs, run 35).  The steps, side by side, took:

| step | wall time |
|---|---|
| `base-bench` | 633 s |
| `base-flow` | 551 s |
| `eco1` | 948 s |
| `g1100` | 472 s |
| `spare` | 146 s |
| `eco2` | 1,837 s |

`eco2` sets the time, nearly all of it in building revision 03's patched
bench with 3 jobs; the other five steps had ended after 948 s.  That is
within the 45 minutes aimed at, and over the 20 minutes aimed at before.

In release 1.4, with four steps run one after another on a clean clone
of 0ed9747, alone on the machine and with an empty home folder, the landing
checks (`.ci/run`) passed in 1,792 s (Runs, run 31).  Most of it is sign-off's bench: revision 02's
lock, design and bench checks took 670 s, nearly all in building the patched
bench, and the base's lock, design, bench, coverage and mutant checks 351 s.
The base's layout flow through placement took 138 s, the early checks 104 s
(`bwe`), 49 s (`bwe_eco1`) and 95 s (`bwe_1100`), the grade's synthesis,
placement, floorplan check and grid-only drop 171 s, and the checks'
self-tests 67 s.  `make release` took
132 min 50 s (Runs, run 31).

The project's own checks, run by `make own-checks` after sign-off, cover what
the sign-off command does not measure: the SLVT share, port register
distances, scan shift through every chain, a four-state reset run of the
final netlist, clock insertion, skew and slew at each corner in each mode,
the IR maps, hold from every data input
with an ideal driver (`make port-hold`), and the scan test: the patterns
(`make scan-patterns`), their capture simulation on the final netlist with
the reset and sequential patterns (`make scan-capture`) and stuck-at coverage
(`make scan-coverage`).  Each has a self-test on a bad input.  `make
scan-fault-check`, which is not part of the release because it takes
22 minutes, plants sampled faults in netlist copies and runs them in the
simulator against the fault simulator's and the coverage check's verdicts
(Runs, run 22).

Required tools: the sign-off command `signoff` (the project's sign-off; only
SIGNOFF PASS is signed off), OpenROAD with OpenROAD-flow-scripts in
`$FLOW_HOME` and its ASAP7 platform, Verilator, Yosys, KLayout, g++,
Python 3.11 with `venv`, the distribution's `python3-matplotlib` for the IR
pictures (`.ci/run` installs it), and the SAT solver package `python-sat`
from PyPI, which `make preflight` installs into `build/venv-scan`.
Synthesis, place and route, simulation and equivalence run on the tools that
`tools/README.rst` names, with their versions; everything that names them is in
`tools/`.  `build/` holds every generated file and is never committed.
