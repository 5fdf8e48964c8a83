# Nileblue-OLA

Nileblue-OLA is the overlap-add zone renderer of a mask inspection image processor, built as an ASAP7
hard macro for 1.125 GHz at SS. It predicts the aerial image of the database pattern one 80 x 80 pixel
zone at a time: a raster feeder broadcasts one column of `TAPS` pixels a cycle (`TAPS` = 6) to eight identical
hardened tiles, each tile convolves the zone with one separable complex kernel term, squares and weights
it, and the eight terms are summed, multiplied by an apodizing window and added into an overlap buffer
against the previous zone. Raster enters as a 48-bit stream, intensity leaves as a 64-bit stream, and an
AXI4-Lite port loads the kernel and window tables and queues zone descriptors. The planned size was corrected
from the first synthesis: 231,000 cells in all were estimated, and about 145,000 are measured at `TAPS` = 6,
with the function complete. The tile is signed off;
the top is not.

![Routed top level, run top-r3](runs/ola_top_routed.png)

The specification is [doc/plan.rst](doc/plan.rst) with [doc/interface.rst](doc/interface.rst); the review
findings are in [doc/design_review.rst](doc/design_review.rst) and the integration notes in
[doc/integration.rst](doc/integration.rst).

## Targets and results

Each figure names the run in [runs/runs.csv](runs/runs.csv), or the command that made it. The tile's
figures come from its database of sign-off run 3 (commit 6a8b21e and later, built again byte for byte in
run tile-r3), and the top's from run top-r3 at commit 70d30e8, judged by `signoff run` in the work tree
([runs/top_closure.rst](runs/top_closure.rst)). `make signoff` has not yet run in one piece from a clean
clone at a commit where both levels pass. Figures that rest on the SRAMs' typical-only views are
estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Tile sign-off | SIGNOFF PASS | SIGNOFF PASS, 27 checks (signoff-3); in tile-r3 all checks but gatesim pass, and gatesim passes alone with the reset rule of the checks (run gs_tile2) | signoff-3, tile-r3 |
| Tile setup at SS, 889 ps, OCV | >= 0 | +43.3 ps | tile-r3 |
| Tile hold at FF | >= 0 | +7.6 ps | tile-r3 |
| Tile static IR drop | at most 1% | 0.37% | tile-r3 |
| Tile power at TT, workload | | 4.11 mW | tile-r3 |
| Tile DRC, LVS | clean | 0 judged markers, LVS pass | tile-r3 |
| Tile latency | at most 12 cycles | 10 cycles | RTL assertion in `ola_tile`, every bench run |
| Tile size | at most 32,000 cells (twice the planned 15,300) | 15,304 cells synthesized, 15,928 routed at `TAPS` = 6 | tile-r3 |
| Tile views | arcs within 5 ps or 5% of sta | 366 arcs at SS and at FF, derates folded into the check arcs | `make tile-handoff-check` on tile-r3 |
| Top sign-off | SIGNOFF PASS | SIGNOFF FAIL, 21 checks pass | top-r3 |
| Top setup at SS, 889 ps, OCV | >= 0 | +36.6 ps | top-r3 |
| Top hold at FF | >= 0 | -0.2 ps, 1 of 12,096 endpoints (`scan_in[4]`) | top-r3 |
| Top detailed route | no violation, router unbounded | 0 after four passes (33 min at 8 threads) and after each ECO round | top-r3 |
| Top DRC, LVS | clean | 0 judged markers, LVS pass | top-r3 |
| Top clocks | port skew 44.45 ps, clock slew 60 ps at TT | 118 ps at `rst_pin_n_reg`; 184 ps on 193 pins | top-r3 |
| Top slew | 320 ps | 325 ps on one pin | top-r3 |
| Top static IR drop | at most 2% | 4.47% VDD, 4.39% VSS, worst at the line RAMs (estimate) | top-r3 |
| Top power at TT, workload | | 114.3 mW (estimate: SRAMs from typical views) | top-r3 |
| Flat timing over both levels | >= 0 | +12.9 ps setup at SS, +5.7 ps hold at FF, PASS in both modes | `make flat-timing` on top-r3 |
| Worst zone | at most 7,000 cycles | 6,845 cycles | bench run workload, every run since commit c824a18 |
| Reduction input to overlap write | at most 10 cycles | 9 cycles | RTL assertions in `ola_overlap`, every bench run |
| Outline | 1.2:1, tiles at 58% | 282.528 x 235.44 um | [doc/plan.rst](doc/plan.rst), section Floorplan |
| SLVT share | at most 32% | 0% tile, 1.5% top | tile-r3, top-r3 (ECO summary) |
| Top utilization | | 14.8% of the free core after the ECO | top-r3 |
| Coverage | 90% lines and branches | 100% and 100% at both levels | tile-r3 and top-r3 |
| Mutants | 26 of 30, 14 of 20 | top 30 and 18, tile 30 and 19 | CI at commit b55c4ba, [runs/mutants.rst](runs/mutants.rst) |
| Scan shift | every chain flushes | tile: 4 chains of 309; top: 16 chains, 15,074 flip-flops with the tiles | `make scan-sim-tile` (signoff-3), `make scan-sim-top` on top-r3 |
| Reset, four-state | no control output unknown | pass, 303 cycles | `make reset-sim` at commit bc957f3 |

## Status

Closed: the specification and review table, the bit-exact model and its cases, the full-size RTL at
`TAPS` = 6, the testbench (ten runs, all passing at both levels, on RTL and on netlists from random
starts), the mutation check, coverage, the constraints by mode, the tile (routed, GDS, sign-off,
hand-off views that pass our view checks), and our own scan shift and four-state reset simulations.
The top routes to completion with the router unbounded, and its ECO stage closes setup and DRC, LVS
and routing pass.

Open: the top is not signed off. Run top-r3 misses hold by 0.2 ps at one scan input, the port skew of
`rst_pin_n_reg`, the clock slew on the loader's gated capture trees and at two reduction registers, the
slew of one pin and the static IR drop. The flow now carries a fix for each: the flow's hold margin at
the port registers, the port-register step that counts `rst_n` and gives far registers shared buffers,
a buffer for each group of far clock sinks (test cts-far-sinks, after two failed attempts in runs
cts-diameter and top-r4), the ECO's slew sizing, and a denser grid over the line RAMs and the overlap
banks with M8 every 10.8 um (run ir-grid: 1.20% VDD and 1.40% VSS on run top-r3's database). They are
judged by the closing `make signoff` run, and [signoff/pending](signoff/pending) is empty for it. The
hand-off views of both levels pass our view checks and their self-test, and flat timing passes on run
top-r3.
One mutant survives that the interface's bound cannot catch, and one is equivalent
([runs/mutants.rst](runs/mutants.rst)).

The RTL's function is frozen at commit c824a18 (outline 282.528 x 235.44 um). Later RTL changes came
from reports and reviews: the reset stages and phase copies (design review DR-16 to DR-21), an `aclk`
toggle for each phase copy, and the checks' reset rule for gate-level runs.

## Test

The test command, which `.ci/run` calls, is

    make ci

It runs two lanes side by side: `signoff run --only lock,design,bench,coverage,mutants` at both levels,
and the model's own checks, the tile's flow through global placement with its gate (no unconstrained
endpoint, no constraint that matches nothing, no illegal macro, no unconnected supply) and the gate's
self-test, `signoff run --early` at both levels and the floorplan check script. A clean run took 22
minutes ([runs/ci.rst](runs/ci.rst)).

    make signoff

rebuilds both levels from the RTL to GDS and runs the sign-off command at both levels, the hand-off,
the scan shift simulations, flat timing, the target checks and the four-state reset simulation. Each
step logs to `build/signoff_run/`, and the run fails if any step failed. With the router unbounded
and the ECO stage, the steps of runs tile-r3 and top-r3 add up to about three and a half hours at
8 threads: 30 minutes for the tile to GDS, about 2 hours for the top to GDS (33 minutes of detailed
routing and about 25 for each ECO round), 20 for the top's scan simulation and 25 for the top's
sign-off, which runs after both lanes.

The back end can also be run a stage at a time (`tile-place`, `tile-cts`, `tile-grt`, `tile-route`,
`tile-gds`, `tile-views`, `tile-signoff`, and the same for the top). `make tile-handoff` and
`make top-handoff` write each level's GDS, LEF, netlist, SPEF, SDC and Liberty views at SS and FF
(one OpenROAD session a corner, without input drivers, with the SDC's derates folded into the setup
and hold arcs) to `build/handoff/`, and `make tile-handoff-check`, `make top-handoff-check` and
`make handoff-check-self-test` check them against their databases.

## Tools

The project needs the `signoff` command (version 1.6d was used), which is the project's sign-off, and
OpenROAD, OpenSTA, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout and Python 3 with NumPy.
The ASAP7 platform of OpenROAD-flow-scripts is used where it lies (`$FLOW_HOME/platforms/asap7`).

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `sim/` | simulation models of the SRAMs (`fakeram_32x46`, `fakeram7_256x256`, `fakeram_256x64`, and `fakeregfile_128x64`, whose shipped model has the wrong ports) and of the clock gate cell `ICGx1_ASAP7_75t_L` |
| `tb/` | the top-level testbench |
| `model/` | the bit-exact Python model and the generator of `tests/cases/` |
| `constraints/` | SDC for each level, both modes |
| `flow/` | synthesis, floorplan, power grid, slice placement, scan, placement, clock tree, routing, ECO, view and hand-off scripts, by level (`flow/ola_tile`, `flow/ola_top`) and shared (`flow/common`) |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `scripts/` | own checks that `signoff` does not make, and the timing views' derate fold |
| `doc/` | specification, interface, review and integration notes |
| `runs/` | run table, run records and layout pictures |
