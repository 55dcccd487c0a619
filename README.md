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

The documents in `doc/` are the specification (Beamspace weight expander:
specification), the ports and registers (BWE interface), the integration notes
(Integration notes), the design review (Design review) and the release notes
(Release notes).  The runs and their records are in `runs/` (Runs).

## Release 1.2

This is release 1.2 of the block, at commit 024ecef (tag `release-1.2`).  It
tests the logic around the SRAM macros and states stuck-at coverage by the
usual convention: only faults that no pattern can detect leave the test
coverage's denominator.  Sequential patterns pulse `core_clk` three times to
write a macro word, read it back and capture the read data.  RTL,
constraints and layout are those of release 1.1 and 1.0, so the layout
figures below still hold.  `make release` from a clean checkout of 024ecef
rebuilt the block, gave SIGNOFF PASS with the release bars (`signoff run
--release`, nothing open) and every recorded figure of run 13 again, passed
the own checks with the new scan test, and wrote and checked the hand-off
views with the new patterns, in 51 min 54 s beside other runs (Runs, run
23).  Release 1.1 is commit 7cc4311 (tag `release-1.1`) and release 1.0
commit 4d92e1e (tag `release-1.0`).  The views, their checksums and how each is made are listed
in the release notes (Release notes) and the integration notes (Integration
notes, Hand-off views).

## Targets and results

Figures come from run 13 (Runs), the whole sign-off of the layout with
input hold repaired for an ideal driver (SIGNOFF PASS, recorded in
`runs/signoff.csv`), repeated with the same figures from clean checkouts of
the release commits in runs 14, 16, 18 and 23.  The scan test figures come
from run 21 and were repeated in run 23.  The RTL is frozen at 565b7bc.
Power and drop rest on typical-only SRAM views and the stated macro power, so
they are estimates.

| target | specification | measured | status |
|---|---|---|---|
| setup at SS, 5% OCV, 30 ps uncertainty, 1.000 ns | slack >= 0 | +28.3 ps func, +6.03 ns shift | met |
| hold at SS, TT and FF, 10 ps uncertainty | slack >= 0 | +5.2 ps worst (FF, both modes) | met |
| input hold with an ideal driver, min input delay 0 | slack >= 0 | +13.7 ps worst (FF, `fh_tdata[27]`) | met |
| fronthaul clock 2.560 ns, 75 ps uncertainty | slack >= 0 | within the figures above | met |
| port budgets: ingress 900 ps, beamformer 450 ps, status 550 ps | as constrained | sdc and slack checks pass | met |
| throughput, beamformer idle | <= 64 cycles per beam ID | 64.00 | met |
| throughput, beamformer reading every cycle | <= 72 cycles per beam ID | 64.00 | met |
| beamformer read latency | fixed, <= 4 cycles | 3 cycles | met |
| die area (outline goal) | <= 30,816 um2 | 30,815.4 um2 (222.912 x 138.240 um) | met |
| SLVT share | <= 28% of cells | 6.16% (final netlist) | met |
| static IR drop at peak power | <= 2.4% per rail (3% at 1.25 times) | VDD 1.36%, VSS 1.44% (10.1 mV) | met, estimate |
| starting utilization over the L | 54% | 54.1% at the frozen synthesis | met |
| outline | L, about 5:3 | aspect 1.61, notch from (111.456, 69.120) | frozen |
| scan chains | <= 600 flops, one clock domain each | 20 chains, longest 410, all shifted | met |
| signal layers | M1 to M7, M8 and M9 power only | routing check passes | met |
| DRC and LVS | nothing beyond a stock block | 0 judged markers, LVS pass | met |
| scan capture and reset in scan mode | every pattern passes on the final netlist | 3,121 patterns (529 sequential), 25.2 M bits compared, no mismatch (runs 21 and 23, commit 024ecef) | met |
| logic around the macros | every macro written and read back in capture | 21 to 146 sequential patterns per macro (runs 21 and 23, commit 024ecef) | met |
| stuck-at test coverage, usual convention | >= 98% | 98.16% (95% interval 97.53 to 98.62), sample of 2,500 (runs 21 and 23, commit 024ecef) | met |
| stuck-at fault coverage | reported | 93.64% (92.61 to 94.53) (runs 21 and 23, commit 024ecef) | reported |
| size, corrected plan | 32,501 cells after synthesis (first estimate 45,000 to 50,000) | 32,501 synthesized, 40,796 placed | met |

The plan's size was corrected from the built design: at `ENGINE_WIDTH` = 4,
the largest width that the specification accepts, synthesis gives 32,501
cells against the first estimate of 45,000 to 50,000, with nothing added or
removed (specification, section Size).  Peak power is 47.2 mW against the
90 mW that sized the grid.

IR maps of both rails are in `runs/ir_vdd.png` and `runs/ir_vss.png`.

## Status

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
  not test their cells.  Around them, 14 sampled faults on address, enable,
  mask and data paths and 10 on read data paths stay ATPG untestable, and 11
  reach a compared bit only as an unknown value.  A fourth capture pulse or
  a scan-mode bypass would be needed for most of them.
- Test coverage meets 98% by 0.16 points, and its 95% interval reaches down
  to 97.53%.
- No pattern launches with one clock and captures with the other, so delay
  faults across the domains are not tested; stuck-at faults on those paths
  are (45 sampled, none missed).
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
sequential pattern a macro), and the
sign-off command's early check on the placed design.  `make signoff` rebuilds the design from a clean checkout to GDS and
runs every sign-off check and the project's own checks, `make handoff`
writes the hand-off views, and `make release` does both, with the sign-off's
release bars.  From a clean checkout on this machine the landing checks took
11 to 13 minutes and `make release` 52 minutes beside other runs (Runs,
runs 18 and 23).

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
