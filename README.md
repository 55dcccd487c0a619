# Pencader-BWE beamspace weight expander

The beamspace weight expander (BWE) turns a sparse beam description from the
fronthaul C-plane decoder into the 256 complex element weights of one slot of
a 16 x 16 antenna array.  A beam ID (slot, block exponent and up to 32 nonzero
beams) is dequantized and scattered into a zero-filled 16 x 16 grid, a
16-point inverse DFT is applied to every row and then to every column, and the
results are written to eight weight banks from which the beamformer reads 128
bits per request at a fixed latency of three cycles.  The block is a flat ASAP7
design at 1.0 GHz with 12 SRAM macros, on an L-shaped outline whose north-east
quarter belongs to the decoder, with a power grid fed from the package bumps.

![routed layout](runs/bwe_layout.png)

The picture shows revision 02.  The 50 cells that ECO 1 added are shown among
their neighbours in `runs/bwe_eco1_cells.png`.

The documents in `doc/` are the specification (Beamspace weight expander:
specification), the ports and registers (BWE interface), the integration notes
(Integration notes), the design review (Design review) and the release notes
(Release notes).  The runs and their records are in `runs/` (Runs).

## Release 1.3

This is release 1.3 of the block, revision 02, whose `ID` reads 0x4257_4502:
a write to `ERRORS` clears the error counters that it selects.  It was made
by ECO 1 on the signed-off database of release 1.2, which adds 50 gates and
routes the 116 nets whose pins changed, with no start cell moved (Runs, run
24).  The frozen RTL, testbench and scripts still rebuild release 1.2's
database, and the RTL, model and testbench changes are patches in `eco/`.
Sign-off judges two levels, `bwe` (signoff/bwe.toml, the base of release 1.2)
and `bwe_eco1` (signoff/bwe_eco1.toml, revision 02), and the hand-off views
come from the ECO's database.  Release 1.2 is commit 024ecef (tag
`release-1.2`), release 1.1 commit 7cc4311 (tag `release-1.1`) and release
1.0 commit 4d92e1e (tag `release-1.0`).  Release 1.3 is commit 3de6d9a (tag
`release-1.3`): `make release` from a clean checkout of it gave SIGNOFF PASS
with the release bars at both levels, passed every own check at both levels
and wrote and checked the views of revision 02 in 95 min 52 s (Runs, run
26).  The views, their checksums and how
each is made are listed in the release notes (Release notes) and the
integration notes (Integration notes, Hand-off views).

## Targets and results

Figures are those of revision 02, from the sign-off of ECO 1's database
(run 24, SIGNOFF PASS, recorded in `runs/signoff.csv` under `bwe_eco1`) and
its scan test (run 25), made with the scripts of commit ce9989d and repeated
with the same figures and byte-identical netlist, layout and patterns from a
clean checkout of the release commit 3de6d9a (run 26).  Every timing, power,
drop and layout figure equals release 1.2's (run 13) to the shown digits,
except the shift-mode setup slack (+6.03 ns before) and the placed cells,
which grow by the ECO's 50.  The RTL of revision 01 is frozen at 565b7bc, and
revision 02 is that RTL with `eco/rtl.patch`.  Power and drop rest on typical-only SRAM views and the
stated macro power, so they are estimates.

| target | specification | measured | status |
|---|---|---|---|
| setup at SS, 5% OCV, 30 ps uncertainty, 1.000 ns | slack >= 0 | +28.3 ps func, +6.02 ns shift | met |
| hold at SS, TT and FF, 10 ps uncertainty | slack >= 0 | +5.2 ps worst (FF, both modes) | met |
| input hold with an ideal driver, min input delay 0 | slack >= 0 | +13.7 ps worst (FF, `fh_tdata[27]`) | met |
| fronthaul clock 2.560 ns, 75 ps uncertainty | slack >= 0 | within the figures above | met |
| port budgets: ingress 900 ps, beamformer 450 ps, status 550 ps | as constrained | sdc and slack checks pass | met |
| throughput, beamformer idle | <= 64 cycles per beam ID | 64.00 | met |
| throughput, beamformer reading every cycle | <= 72 cycles per beam ID | 64.00 | met |
| beamformer read latency | fixed, <= 4 cycles | 3 cycles | met |
| die area (outline goal) | <= 30,816 um2 | 30,815.4 um2 (222.912 x 138.240 um) | met |
| SLVT share | <= 28% of cells | 6.15% (final netlist) | met |
| static IR drop at peak power | <= 2.4% per rail (3% at 1.25 times) | VDD 1.36%, VSS 1.44% (10.1 mV) | met, estimate |
| starting utilization over the L | 54% | 54.1% at the frozen synthesis | met |
| outline | L, about 5:3 | aspect 1.61, notch from (111.456, 69.120) | frozen |
| scan chains | <= 600 flops, one clock domain each | 20 chains, longest 410, all shifted | met |
| signal layers | M1 to M7, M8 and M9 power only | routing check passes | met |
| DRC and LVS | nothing beyond a stock block | 0 judged markers, LVS pass | met |
| scan capture and reset in scan mode | every pattern passes on the final netlist | 3,109 patterns (507 sequential), 25.1 M bits compared, no mismatch (run 25) | met |
| logic around the macros | every macro written and read back in capture | 21 to 129 sequential patterns per macro (run 25) | met |
| stuck-at test coverage, usual convention | >= 98% | 98.29% (95% interval 98.04 to 98.51), sample of 12,000, seed 3 (run 25) | met |
| stuck-at fault coverage | reported | 94.59% (94.17 to 94.98) (run 25) | reported |
| size, corrected plan | 32,501 cells after synthesis (first estimate 45,000 to 50,000) | 32,501 synthesized, 40,846 placed (40,796 in revision 01) | met |
| ECO 1 (revision 02) | goals set from the gate list: 50 cells added, 0 removed, resized or moved, 116 nets rerouted | 50, 0, 0, 0, 116 (run 24) | met |
| faults on the ECO's cells | every testable fault detected | 329 of 329, 3 untestable (run 25) | met |

The plan's size was corrected from the built design: at `ENGINE_WIDTH` = 4,
the largest width that the specification accepts, synthesis gives 32,501
cells against the first estimate of 45,000 to 50,000, with nothing added or
removed (specification, section Size).  Peak power is 47.2 mW against the
90 mW that sized the grid.

IR maps of both rails are in `runs/ir_vdd.png` and `runs/ir_vss.png`.

## Status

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
- Test coverage meets 98% by 0.29 points.  The first pattern set of revision
  02 read 98.22% with an interval down to 97.97% on another sample (Runs,
  run 25).
- No pattern launches with one clock and captures with the other, so delay
  faults across the domains are not tested; stuck-at faults on those paths
  are (258 sampled, none missed).
- DRC ran the kit's deck on a sample of 65 of 322 windows, and LVS traces
  metal and vias only, because the kit has no LVS deck.
- The worst hold inside the block is +5.2 ps at FF; flat chip-level timing
  may read it a few picoseconds worse (Integration notes, Known limitations).
- The FIFO's reset margin holds only at the stated clock ratio, and power and
  drop are estimates on typical-only SRAM views.

## Building and testing

The test command of the landing checks is

    make ci

which first checks that every command, kit and package of the build is
present (`make preflight`), then runs the reference model's checks, the
sign-off command's lock, design, bench and mutant checks, synthesis with the
SLVT share check, the layout flow through placement with the floorplan and
scan check, equivalence of the placed netlist with the RTL, a short scan
capture test of the placed netlist (a few patterns a domain and one
sequential pattern a macro), the
sign-off command's early check on the placed design, and, for revision 02,
the patched model's checks and the ECO configuration's lock, design and
bench checks on the patched copy (`make eco-ci`).  `make signoff` rebuilds
the design from a clean checkout to GDS, runs ECO 1 on it, and runs every
sign-off check and the project's own checks at both levels.  `make release`
does this with the sign-off's release bars and then writes and checks the
hand-off views of revision 02.  From a clean checkout on this machine the
landing checks took 23 to 28 minutes beside other runs, over the 20 minutes
aimed at, and `make release` took 96 minutes (Runs, run 26).

The project's own checks, run by `make own-checks` after sign-off, cover what
the sign-off command does not measure: the SLVT share, port register
distances, scan shift through every chain, a four-state reset run of the
final netlist, clock insertion, the IR maps, hold from every data input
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
