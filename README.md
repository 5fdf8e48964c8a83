# Nileblue-OLA

Nileblue-OLA is the overlap-add zone renderer of a mask inspection image processor, built as an ASAP7
hard macro for 1.125 GHz at SS. It predicts the aerial image of the database pattern one 80 x 80 pixel
zone at a time: a raster feeder broadcasts one column of `TAPS` pixels a cycle (`TAPS` = 6) to eight identical
hardened tiles, each tile convolves the zone with one separable complex kernel term, squares and weights
it, and the eight terms are summed, multiplied by an apodizing window and added into an overlap buffer
against the previous zone. Raster enters as a 48-bit stream, intensity leaves as a 64-bit stream, and an
AXI4-Lite port loads the kernel and window tables and queues zone descriptors. The planned size was corrected
from the first synthesis: 231,000 cells in all were estimated, and about 145,000 are measured at `TAPS` = 6,
with the function complete. Release 1.1 adds the clipped-pixel count `CLIPPED` (0x0010) and raises `ID[7:0]` to 0x02, made as a
functional ECO on the routed 1.0 top with the tile untouched ([runs/eco_clip.rst](runs/eco_clip.rst)):
`make signoff` builds 1.0 from its unchanged sources and then the ECO top `ola_top_clip` from the
patches in `eco/clip/`. Release 1.1's run and its figures are recorded in
[runs/release.rst](runs/release.rst). Release 1.0 is commit eeac00b, tagged `v1.0`; its figures are
kept in [runs/release.rst](runs/release.rst), section Figures of release 1.0.

![Routed top level, run closing-2](runs/ola_top_routed.png)

The specification is [doc/plan.rst](doc/plan.rst) with [doc/interface.rst](doc/interface.rst); the review
findings are in [doc/design_review.rst](doc/design_review.rst) and the integration notes in
[doc/integration.rst](doc/integration.rst).

## Targets and results

The table below gives the figures of the 1.0 levels, which release 1.1 builds again unchanged; the ECO
top's figures are in [runs/eco_clip.rst](runs/eco_clip.rst) and [runs/release.rst](runs/release.rst).
Each figure names the run in [runs/runs.csv](runs/runs.csv), or the command that made it. The figures
of both levels come from run closing-2: `make signoff` in one piece from a clean clone of commit
eeac00b, 7,320 s, SIGN-OFF RUN PASS ([runs/top_closure.rst](runs/top_closure.rst), section Closing
run). The tile's database there has the SHA-256 of its earlier runs (signoff-3, tile-r3). Figures that
rest on the SRAMs' typical-only views are estimates. The Limit column holds the specification's limits.
Where the specification sets none, an entry marked "own tolerance" is the project's own bar for its
check and is not a limit.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Tile sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks | closing-2 |
| Tile setup at SS, 889 ps, OCV | >= 0 | +43.3 ps | closing-2 |
| Tile hold at FF | >= 0 | +7.6 ps | closing-2 |
| Tile static IR drop | at most 1% | 0.37% | closing-2 |
| Tile power at TT, workload | | 4.11 mW | closing-2 |
| Tile DRC, LVS | clean | 0 judged markers, LVS pass | closing-2 |
| Tile latency | at most 12 cycles | 10 cycles | RTL assertion in `ola_tile`, every bench run |
| Tile size | at most 32,000 cells (twice the planned 15,300) | 15,304 cells synthesized, 15,928 routed at `TAPS` = 6 | closing-2 |
| Tile views | own tolerance: arcs within 5 ps or 5% of sta | 366 arcs at SS and at FF, derates folded into the check arcs | `make tile-handoff-check` on closing-2 |
| Top sign-off | SIGNOFF PASS | SIGNOFF PASS, 30 checks | closing-2 |
| Top setup at SS, 889 ps, OCV | >= 0 | +13.1 ps | closing-2 |
| Top hold at FF | >= 0 | +5.0 ps | closing-2 |
| Top detailed route | no violation, router unbounded | 0 after four passes (5,403, 442, 154, 0) and after each of two ECO rounds | closing-2 |
| Top DRC, LVS | clean | 0 judged markers (258 rules), LVS pass | closing-2 |
| Top clocks | port skew 44.45 ps, clock slew 60 ps at TT | 40.7 ps at SS; 37.2 ps | closing-2 |
| Top slew | 320 ps | 286 ps | closing-2 |
| Top static IR drop | at most 2% | 1.20% VDD, 1.40% VSS, worst at overlap bank 3 (estimate) | closing-2 |
| Top power at TT, workload | | 114.4 mW (estimate: SRAMs from typical views) | closing-2 |
| Flat timing over both levels | >= 0 | +7.3 ps setup at SS, +5.0 ps hold at FF, PASS in both modes | `make flat-timing` in closing-2 |
| IR drop, top and tile | at most 3% | 1.57% VDD, 1.69% VSS | `make targets` in closing-2 |
| Worst zone | at most 7,000 cycles | 6,845 cycles | bench run workload, every run since commit c824a18 |
| Reduction input to overlap write | at most 10 cycles | 9 cycles | RTL assertions in `ola_overlap`, every bench run |
| Outline | 1.2:1, tiles at 58% | 282.528 x 235.44 um | [doc/plan.rst](doc/plan.rst), section Floorplan |
| SLVT share | at most 32% | 0% tile, 1.8% top | `make targets` in closing-2 |
| Top utilization | | 15.3% of the free core, routed | `make targets` in closing-2 |
| Coverage | 90% lines and branches | 100% and 100% at both levels | closing-2 |
| Mutants | 26 of 30, 14 of 20 | top 30 and 18, tile 30 and 19 | CI at commit b55c4ba, [runs/mutants.rst](runs/mutants.rst) |
| Scan shift | every chain flushes | tile: 4 chains of 309; top: 16 chains, 15,074 flip-flops with the tiles | `make scan-sim-tile`, `make scan-sim-top` in closing-2 |
| Reset, four-state | no control output unknown | pass, 303 cycles | `make reset-sim` in closing-2 |

## Status

Release 1.1 is open and not tagged. Landed: the specification of `CLIPPED` and the ID revision (doc/interface.rst,
doc/plan.rst), the model, cases and bench patches, review rows ECO-1 to ECO-5, the ECO stage and its
checks, the hand-off SDC by mode (R-14), the power split (R-15) and the view checks' own tolerance
named as such (R-16). The ECO top now passes sign-off: run clip-5, on the 1.0 top that candidate run
rel11-d built from a clean clone, ended SIGNOFF PASS with setup +8.0 ps at SS and hold +5.2 ps at FF,
after four attempts that missed (best -2.2 ps), and its record rows are in `runs/signoff.csv`
([runs/eco_clip.rst](runs/eco_clip.rst)). Release 1.1 still needs one `make signoff` run in one piece
from a clean clone of the tagged commit, which has not been made with this ECO stage
([runs/release.rst](runs/release.rst)). The tile's flow does not repeat exactly: detailed placement's
mirroring after the tree differs from run to run, and `make tile-sha-check` fails a run whose tile is
not release 1.0's (runs rel11-b and rel11-c). The ECO's cells are marked in
[runs/ola_top_clip_eco.png](runs/ola_top_clip_eco.png) (run clip-5, `make clip-picture`).
The rest of this section is release 1.0's.

Closed: the specification and review table, the bit-exact model and its cases, the full-size RTL at
`TAPS` = 6, the testbench (ten runs, all passing at both levels, on RTL and on netlists from random
starts), the mutation check, coverage, the constraints by mode, both levels routed to GDS and signed
off in one `make signoff` run from a clean clone (run closing-2), the hand-off views of both levels,
which pass our view checks, and our own flat timing, scan shift and four-state reset simulations and
target checks. [signoff/pending](signoff/pending) is empty. The top's congestion map is in
[runs/ola_top_congestion.png](runs/ola_top_congestion.png).

Open: one mutant survives that the interface's bound cannot catch, and one is equivalent
([runs/mutants.rst](runs/mutants.rst)). The port skew at `rst_overlap_n_reg` is 40.7 ps of the 44.45 ps
allowed, the thinnest margin of the top. The SRAMs' figures rest on typical-only views.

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

rebuilds both levels of release 1.0 from the RTL to GDS, makes the release 1.1 ECO on the routed top
(`ola_top_clip`), and runs the sign-off command on all three, the hand-off,
the scan shift simulations, flat timing, the target checks and the four-state reset simulation. Each
step logs to `build/signoff_run/`, and the run fails if any step failed. With the router unbounded
and the ECO stage, run closing-2 took 7,320 s from a clean clone: 11 minutes for the tile to GDS,
75 for the top to GDS (about 30 minutes of detailed routing and 20 for each ECO round), 11 for the
top's scan simulation, 16 for the top's sign-off, which runs after both lanes, and 6 for flat timing.

The back end can also be run a stage at a time (`tile-place`, `tile-cts`, `tile-grt`, `tile-route`,
`tile-gds`, `tile-views`, `tile-signoff`, and the same for the top). `make tile-handoff` and
`make top-handoff` write each level's GDS, LEF, netlist, SPEF, SDC and Liberty views at SS and FF
(one OpenROAD session a corner, without input drivers, with the SDC's derates folded into the setup
and hold arcs) to `build/handoff/`, and `make tile-handoff-check`, `make top-handoff-check` and
`make handoff-check-self-test` check them against their databases. `make top-congestion` draws the
global router's congestion map of the top (it needs `xvfb-run`, Debian package xvfb).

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
