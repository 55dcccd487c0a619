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

The specification is `doc/plan.rst`, the ports and registers are in
`doc/interface.rst`, integration notes are in `doc/integration.rst`, and the
design review is in `doc/design_review.rst`.  Runs and their records are in
`runs/`.

## Targets and results

Figures come from run 11 of `runs/`, the whole sign-off on the ECO layout
(SIGNOFF PASS, recorded in `runs/signoff.csv`), built from commit 9bfc6d6 of
the flow and the RTL frozen at 565b7bc.  Power and drop rest on typical-only
SRAM views and the stated macro power, so they are estimates.

| target | specification | measured | status |
|---|---|---|---|
| setup at SS, 5% OCV, 30 ps uncertainty, 1.000 ns | slack >= 0 | +69.0 ps func, +6.16 ns shift | met |
| hold at SS, TT and FF, 10 ps uncertainty | slack >= 0 | +6.1 ps worst (FF, both modes) | met |
| fronthaul clock 2.560 ns, 75 ps uncertainty | slack >= 0 | within the figures above | met |
| port budgets: ingress 900 ps, beamformer 450 ps, status 550 ps | as constrained | sdc and slack checks pass | met |
| throughput, beamformer idle | <= 64 cycles per beam ID | 64.00 | met |
| throughput, beamformer reading every cycle | <= 72 cycles per beam ID | 64.00 | met |
| beamformer read latency | fixed, <= 4 cycles | 3 cycles | met |
| SLVT share | <= 28% of cells | 9.47% (final netlist) | met |
| static IR drop at peak power | <= 2.4% per rail (3% at 1.25 times) | VDD 1.40%, VSS 1.57% (11.0 mV) | met, estimate |
| starting utilization over the L | 54% | 54.1% at the frozen synthesis | met |
| outline | L, about 5:3 | 222.912 x 138.240 um (1.61), notch from (111.456, 69.120) | frozen |
| scan chains | <= 600 flops, one clock domain each | 20 chains, longest 410, all shifted | met |
| signal layers | M1 to M7, M8 and M9 power only | routing check passes | met |
| DRC and LVS | nothing beyond a stock block | 0 judged markers, LVS pass | met |
| size | about 50,000 cells | 32,501 after synthesis at the planned width of 4 | below plan |

The design is below its planned size: at `ENGINE_WIDTH` = 4, the largest
width that the specification accepts, synthesis gives 32,501 cells against an
estimate of about 50,000.  Nothing was added or removed to change the count.

IR maps of both rails are in `runs/ir_vdd.png` and `runs/ir_vss.png`.

## Status

Signed off: the whole sign-off run on the ECO layout gave SIGNOFF PASS, and
the project's own checks (`make own-checks`) passed on the same layout.  A
`make signoff` from a clean checkout of commit c076519 rebuilt the same layout
and passed again, with every recorded figure within its bound (Runs, run 12).
The landing checks take about 17 minutes.  The
RTL is frozen at commit 565b7bc, and the outline with it.

Known weaknesses, none of which fails a check:

- One mutant of the write queue's grant logic survives the bench.  It changes
  only when single lines are written, which the specification leaves free
  (Runs, run 11).
- The hand-off timing models need a driver of at least `BUFx2_ASAP7_75t_R` on
  every input for hold (Integration notes, Hand-off views).
- DRC ran the flow's deck on a sample of 65 of 322 windows, and LVS traces
  metal and vias only, because the kit has no LVS deck.
- Scan capture and the reset bypass in scan mode are not simulated; the scan
  check covers shift only.

## Building and testing

The test command of the landing checks is

    make ci

which runs the reference model's checks, the sign-off command's lock, design,
bench and mutant checks, synthesis with the SLVT share check, the layout flow
through placement with the floorplan and scan check, equivalence of the placed
netlist with the RTL, and the sign-off command's early check on the placed
design.  `make signoff` rebuilds the design from a clean checkout to GDS and
runs every sign-off check and the project's own checks, and `make handoff`
writes the hand-off views.

Required tools: the sign-off command `signoff` (the project's sign-off; only
SIGNOFF PASS is signed off), OpenROAD with OpenROAD-flow-scripts in
`$FLOW_HOME` and its ASAP7 platform, Verilator, Yosys, KLayout and Python 3.
Synthesis, place and route, simulation and equivalence run on the tools that
`tools/README.rst` names, with their versions; everything that names them is in
`tools/`.  `build/` holds every generated file and is never committed.
