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
comes in two speed grades: 1.0 GHz, revision 04 of the function, with 852
spare cells, and 1.1 GHz, revision 05.  The two differ in one register rule
of revision 03 and in the core clock.

![routed layout, 1.0 GHz grade](runs/bwe_r04_layout.png)

The picture above shows revision 04 at 1.0 GHz, and the one below revision 05
at 1.1 GHz, laid out in the same outline with the same pins, macros and
bumps.

![routed layout, 1.1 GHz grade](runs/bwe_1100_r05_layout.png)

The spare cells of the 1.0 GHz grade stand in 71 clusters, denser around the
parser, the register block, the write queue and the bank arbiter.

![spare cells of the 1.0 GHz grade](runs/bwe_r04_spares.png)

The documents in `doc/` are the specification (Beamspace weight expander:
specification), the ports and registers (BWE interface), the integration notes
(Integration notes), the design review (Design review) and the release notes
(Release notes).  The runs and their records are in `runs/` (Runs).

## Release 1.6

Release 1.6 closes the ingress port before a reset reaches the logic behind
it.  Each reset pin is synchronized into the fronthaul domain, which lowers
`fh_tready`; one edge later the rest of the fronthaul side takes the reset,
and the core domain takes it from there through its own synchronizer.  The
core domain's reset returns to the fronthaul domain, where it clears the
FIFO's write pointer and holds the port closed until the core side has left
reset (specification, Resets).  Before, the core side took a reset up to
two fronthaul periods before the port closed.

- Revision 04 (`ID` 0x4257_4504) is revision 03 with the new order, and is
  the 1.0 GHz grade (sign-off level `bwe_r04`, signoff/bwe_r04.toml).
  Revision 05 (`ID` 0x4257_4505) is revision 02 with it, and is the 1.1 GHz
  grade (`bwe_1100_r05`, signoff/bwe_1100_r05.toml).  The RTL of each is the
  frozen RTL with the patches of `eco/`, `eco2/` (revision 04 only) and
  `rev04/` or `rev05/`.
- The edge counts at the ports around a reset changed (BWE interface,
  Resets), and both clocks must run during a reset.
- Both grades were laid out again from synthesis with the 1.1 GHz grade's
  settings of release 1.4, inside the frozen outline with the same pin
  order, pin rectangles, macros and bump map, and both abstracts equal
  release 1.3's.  The 1.0 GHz grade got its spare cells again, 852 in 71
  clusters, placed after routing as in release 1.5 (Runs, run 37).
- The bench tests the order from the ports alone, with 64 core resets at
  stepped phases of both clocks while beats go in back to back.  The test
  fails on revisions 03 and 02, with 151 and 158 beats transferred while
  the core side is in reset, and passes on revisions 04 and 05 (Runs,
  run 36).
- Peak power is now measured over the beam IDs of the workload run alone,
  from the first header of its back-to-back full-scale beam IDs to the bank
  write of their last line, with the beamformer reading every cycle.  Until
  release 1.5 it was the whole run's average, about a quarter of which has
  no beam ID in flight, and read 9.8% low (Runs, run 39).

The levels of releases 1.2 to 1.5 (`bwe`, `bwe_eco1`, `bwe_spare`,
`bwe_eco2`, `bwe_1100`) and the scripts of their ECOs and metal change
(`flow/eco.tcl`, `flow/eco1.tcl`, `flow/eco2.tcl`, `flow/spare_clusters.txt`)
stay in the tree, but `make signoff`, `make release` and the landing checks
no longer build them; the RTL patches of `eco/` and `eco2/` stay in use.
They run at commit ab3b47d, the last commit of release 1.5.  Release 1.5
has no tag, since its clean release run did not pass as one command.
Release 1.4 is commit 0ed9747 (tag `release-1.4`), release 1.3 commit
3de6d9a (tag `release-1.3`), release 1.2 commit 024ecef (tag
`release-1.2`), release 1.1 commit 7cc4311 (tag `release-1.1`) and release
1.0 commit 4d92e1e (tag `release-1.0`).

Both levels passed sign-off in the working tree with `--record`, which
wrote their figures into `runs/signoff.csv` (SIGNOFF PASS, 29 checks
passed at each; Runs, run 38), and passed every own check and the scan
test.  With the release bars, `bwe_1100_r05` passed (SIGNOFF PASS, 30 checks), and
its views passed the hand-off check and its self-test; the run of `bwe_r04`
with the release bars had not ended when this was written, and its views
were not written.  `make release` has not run from a clean checkout for
this release, so no release tag is set.

## Targets and results

Both columns come from the sign-off of the level (Runs, run 38, recorded in
`runs/signoff.csv`) and its own checks and scan test.  Power and drop rest on
typical-only SRAM views and the stated macro power, so they are estimates.

| target | specification | 1.0 GHz grade, revision 04 (`bwe_r04`) | 1.1 GHz grade, revision 05 (`bwe_1100_r05`) | status |
|---|---|---|---|---|
| setup at SS, 5% OCV, 30 ps uncertainty | slack >= 0 at 1.000 ns or 0.909 ns | +51.0 ps func, +5.36 ns shift | +17.1 ps func, +5.79 ns shift | met |
| setup at TT and FF, func | slack >= 0 | +212.5 ps, +270.1 ps | +142.5 ps, +191.8 ps | met |
| hold at SS, TT and FF, 10 ps uncertainty | slack >= 0 | +20.7, +12.8, +6.2 ps (both modes) | +19.0, +12.9, +5.7 ps (both modes) | met |
| input hold with an ideal driver, min input delay 0 | slack >= 0 | +11.6 ps worst (FF, `scan_in[19]`) | +10.1 ps worst (FF, `scan_in[18]`) | met |
| fronthaul clock 2.560 ns, 75 ps uncertainty | slack >= 0 | within the figures above | within the figures above | met |
| port budgets: ingress 900 ps, beamformer 450 ps, status 550 ps | as constrained | sdc and slack checks pass | sdc and slack checks pass | met |
| throughput, beamformer idle | <= 64 cycles per beam ID | 64.00 | 63.98 | met |
| throughput, beamformer reading every cycle | <= 72 cycles per beam ID | 64.00 | 63.98 | met |
| beamformer read latency | fixed, <= 4 cycles | 3 cycles | 3 cycles | met |
| no transfer at the ingress while the logic behind it is in reset | none | 0 of the beats of 64 core resets; latest 7.674 ns after a fall, 1.012 ns before the core side may take the reset (run 36) | 0; latest 7.636 ns, 0.912 ns before (run 36) | met |
| die area (outline goal) | <= 30,816 um2 | 30,815.4 um2 (222.912 x 138.240 um) | the same outline | met |
| abstract | the frozen size, pins, layers and rectangles | byte-identical to release 1.3's (`make lef-compare`) | byte-identical to release 1.3's | met |
| SLVT share | <= 28% of cells | 4.60% | 3.47% | met |
| peak power: back-to-back full-scale beam IDs, beamformer reading every cycle | reported; the grid was sized for 90 mW at 1.0 GHz, 99 mW at 1.1 GHz | 51.9 mW, of which 32.3 mW SRAM and 3.3 mW clock | 56.9 mW, of which 35.5 mW SRAM and 3.5 mW clock | estimate |
| static IR drop at peak power | <= 2.4% per rail (3% at 1.25 times) | VDD 1.42% (9.9 mV), VSS 1.83% (12.8 mV) | VDD 1.61% (11.2 mV), VSS 2.03% (14.2 mV) | met, estimate |
| utilization over the L | 54% at the frozen synthesis | 57.1% at the grade's synthesis, same outline | 57.3% at the grade's synthesis, same outline | met |
| outline | L, about 5:3 | aspect 1.61, notch from (111.456, 69.120) | the same | frozen |
| scan chains | <= 600 flops, one clock domain each | 20 chains, longest 410, all shifted; 71 spare flops off the chains | 20 chains, longest 410, all shifted | met |
| signal layers | M1 to M7, M8 and M9 power only | routing check passes | routing check passes | met |
| DRC and LVS | nothing beyond a stock block | 0 judged markers, LVS pass | 0 judged markers, LVS pass | met |
| scan capture and reset in scan mode | every pattern passes on the final netlist | 3,034 patterns (673 sequential), 24.5 M bits, no mismatch | 2,965 patterns (688 sequential), 23.9 M bits, no mismatch | met |
| stuck-at test coverage, usual convention | >= 98% | 98.16% (95% interval 97.89 to 98.39), sample of 12,000, seed 7 | 98.27% (98.01 to 98.49), sample of 12,000, seed 8 | met |
| stuck-at fault coverage | reported | 93.14% (92.68 to 93.58) | 94.92% (94.52 to 95.30) | reported |
| cells | 32,501 after synthesis at 1.0 GHz (first estimate 45,000 to 50,000) | 37,965 synthesized, 46,271 placed with the spares | 38,313 synthesized, 45,514 placed | reported |
| standard-cell area, wire length | reported | 6,961.5 um2, 326,984 um | 6,870.7 um2, 327,670 um | reported |
| spare cells | at least 1% of the placed cells, clusters at the pitch of a spare gate's reach, denser at the control units | 852 spares (1.75% of 48,601 placed cells with taps) in 71 clusters, every one within 3.4 um of its planned point (run 37) | none | met |

The plan's size was corrected from the built design: at `ENGINE_WIDTH` = 4,
the largest width that the specification accepts, synthesis of revision 01
gave 32,501 cells against the first estimate of 45,000 to 50,000, with
nothing added or removed (specification, section Size).  Both grades of
release 1.6 are synthesized without the full adder cell, which adds about
5,500 cells for the sums.  Peak power is 51.9 and 56.9 mW against the 90
and 99 mW that sized the grid.

IR maps of both rails are in `runs/ir_r04_vdd.png` and `runs/ir_r04_vss.png`
for the 1.0 GHz grade and in `runs/ir_r05_vdd.png` and `runs/ir_r05_vss.png`
for the 1.1 GHz grade.

## Status

Closed in release 1.6: no beat is transferred at the ingress while the
logic behind it is in reset, in both grades, with a test from the ports that
fails on the old order; both grades laid out again and signed off, the
1.0 GHz grade with its spare cells; peak power and drop over the beam IDs
alone; the documents' account of what a reset loses and of the edge counts.

Closed in release 1.5: spare cells in the 1.0 GHz grade, with their count,
mix and spread derived in the specification; revision 03 as a change in
metal and vias only on them; the landing checks as parallel steps.

Closed in release 1.4: the 1.1 GHz speed grade, in its own layout with the
1.0 GHz grade's abstract; a probe that proves an error event and a clear of
its counter meet in the clear run; clock insertion, skew and slew at each
corner in each mode.

Closed in releases 1.0 to 1.3: revision 02 with the clear of the error
counters; scan capture in both clock domains and the reset bypass of scan
mode on the final netlist; sequential patterns that write and read every
macro; stuck-at test coverage by the usual convention; the scan patterns as
a hand-off view that must be the file that passed; hand-off views from the
signed-off database; the outline goal; input hold without reliance on the
chip's driver; readable IR maps; a preflight check of every tool.

Open, none of which fails a check:

- The macros have no bypass and no memory self-test, and the scan test does
  not test their cells.  Around them some sampled faults on address,
  enable, mask and data paths stay ATPG untestable, and others reach a
  compared bit only as an unknown value (98 of 12,000 at 1.0 GHz, 79 at
  1.1 GHz).  A fourth capture pulse or a scan-mode bypass would be needed
  for most of them.
- The 1.0 GHz grade's test coverage (98.16%) meets 98%, but the lower bound
  of its 95% interval (97.89%) does not.
- No pattern launches with one clock and captures with the other, so delay
  faults across the domains are not tested.
- DRC ran the kit's deck on a sample of the die's windows, and LVS traces
  metal and vias only, because the kit has no LVS deck.
- The worst hold inside the block is +6.2 ps at FF in the 1.0 GHz grade and
  +5.7 ps in the 1.1 GHz grade; flat chip-level timing may read it a few
  picoseconds worse (Integration notes, Known limitations).
- The 1.1 GHz grade's setup slack is +17.1 ps, 1.9% of its period, and its
  VSS drop of 14.2 mV leaves 2.6 mV of the 16.8 mV budget to the chip's grid
  and package.
- Both clocks must run during a reset: the core domain takes either reset
  from the fronthaul domain, so with `fh_clk` stopped a reset does not reach
  the core registers.
- The bench's decoder drives no beat at the first three `fh_clk` edges of a
  fronthaul reset, as a decoder reset with the block does; until revision 03
  it drove random beats there, which the old order dropped.  A beat
  transferred there now reaches the FIFO.
- The reset-order test sees the core side's reset through `bf_rsp_valid`
  alone; the parser's and the FIFO's reset are not seen at a port apart
  from it.  The simulation has no synchronizer delay, so only the fast
  synchronizer case is run; the slowest case is covered by the bench's
  windows, not exercised.
- The clear probe runs in a build of its own, because the sign-off bench
  may not bind into the design.  A late clear fails only the probe's run
  (`make clear-probe-self-test`), not sign-off's bench.
- The scan model's exemption of spare flops (a tie cell on the clock pin)
  has no self-test with a live clock; the clock report's and the scan shift
  check's have.
- The peak power of releases 1.0 to 1.5 was the whole workload run's
  average and read 9.8% low; their levels, measured again over the window
  at commit ab3b47d, stay under the drop limit (Runs, run 39), but their
  release notes keep the old figures as released.
- Power and drop are estimates on typical-only SRAM views and the stated
  macro power.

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
| `r04-bench` | revision 04 (`make ci-bench LEVEL=bwe_r04`): its patches apply, the patched model's checks, sign-off's lock, design, bench, coverage and mutant checks on the patched copy, the clear probe and its self-test |
| `r04-flow` | the preflight check that every command, kit and package of the build is present (`make preflight`), synthesis with the SLVT share check, the layout flow through placement with the floorplan check and its self-test, port register distances, the grid-only drop, equivalence of the placed netlist with the RTL, scan shift, a short scan capture test of the placed netlist (a few patterns a domain and one sequential pattern a macro), sign-off's early check on the placed design and the self-tests of the project's own checks |
| `r05-bench` | the same as `r04-bench` for revision 05 (`LEVEL=bwe_1100_r05`) |
| `r05-flow` | the same as `r04-flow` for the 1.1 GHz grade |

The steps are listed in `CI_STEPS` in `ci.mk`.  `make ci` waits for every
step, then prints each step's result and wall time and the last 40 lines of
the log of each step that failed.  It fails if any step failed, a step that
could not be copied or started included.  The logs (`NAME.log`) and the
copies are kept until the next run.  Each sign-off run of a step uses 3
cores (`CI_SIGNOFF_JOBS`) instead of the 8 of `SIGNOFF_JOBS`.  Synthesis
keeps its 4 threads and the layout stages their 6.  `make ci-serial` runs
the same steps one after another in the working tree, with `SIGNOFF_JOBS`.

On a clean clone of e322fd8 with an empty home folder, `.ci/run` passed in
3,975 s of `make ci`, while the two levels' sign-off runs of 6 jobs each
shared the machine (Runs, run 38): `r04-bench` 3,974 s, `r05-bench`
2,005 s, `r04-flow` 345 s and `r05-flow` 354 s.  The bench steps set the
time, most of it in the twelve bench runs and their build, which the
sign-off runs slowed; the same bench checks took 1,082 s (revision 04) and
544 s (revision 05) with 3 jobs on a quieter machine.  The landing checks
have not been timed alone on an idle machine for this release, and are
over the 45 minutes aimed at in that run.

`make signoff` builds both levels from a clean checkout side by side, each
from synthesis to GDS (`signoff-r04-run`, `signoff-r05-run`), the 1.0 GHz
grade with its spare cells, and runs each level's sign-off and its own
checks.  `make release` does this with the sign-off's release bars and then
writes and checks the hand-off views of `bwe_r04` and `bwe_1100_r05`.  A
level's figures go into `runs/signoff.csv` only with `signoff run ...
--record`, which the landing checks cannot do.

The project's own checks, run by `make own-checks LEVEL=...` after sign-off,
cover what the sign-off command does not measure: the SLVT share, port
register distances, scan shift through every chain, a four-state reset run
of the final netlist, clock insertion, skew and slew at each corner in each
mode, the IR maps, hold from every data input with an ideal driver (`make
port-hold`), the floorplan, the clear probe, the abstract against release
1.3's (`make lef-compare`), the spare list at `bwe_r04`, and the scan test:
the patterns (`make scan-patterns`), their capture simulation on the final
netlist with the reset and sequential patterns (`make scan-capture`) and
stuck-at coverage (`make scan-coverage`).  Each has a self-test on a bad
input.  `make scan-fault-check`, which is not part of the release, plants
sampled faults in netlist copies and runs them in the simulator against the
fault simulator's and the coverage check's verdicts (Runs, run 22); it
passed at both levels of release 1.6, with its self-test (Runs, run 38).

Required tools: the sign-off command `signoff` (the project's sign-off; only
SIGNOFF PASS is signed off), OpenROAD with OpenROAD-flow-scripts in
`$FLOW_HOME` and its ASAP7 platform, Verilator, Yosys, KLayout, g++,
Python 3.11 with `venv`, the distribution's `python3-matplotlib` for the IR
pictures (`.ci/run` installs it), and the SAT solver package `python-sat`
from PyPI, which `make preflight` installs into `build/venv-scan`.
Synthesis, place and route, simulation and equivalence run on the tools that
`tools/README.rst` names, with their versions; everything that names them is in
`tools/`.  `build/` holds every generated file and is never committed.
