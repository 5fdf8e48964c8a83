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

![Routed top level, run signoff-3](runs/ola_top_routed.png)

The specification is [doc/plan.rst](doc/plan.rst) with [doc/interface.rst](doc/interface.rst); the review
findings are in [doc/design_review.rst](doc/design_review.rst) and the integration notes in
[doc/integration.rst](doc/integration.rst).

## Targets and results

Each figure names the run in [runs/runs.csv](runs/runs.csv), or the command that made it. The RTL is
frozen at commit c824a18. `make signoff` on a clean checkout (run signoff-3, resumed at later commits,
[runs/signoff_run.rst](runs/signoff_run.rst)) built both levels to GDS, passed the tile's whole
sign-off run, and judged the top, which fails. Run signoff-4 judged the same routed top again after
the faults of our own that signoff-3 found were mended; its misses stand in
[signoff/pending](signoff/pending). Figures that rest on the SRAMs' typical-only views are estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Tile sign-off | SIGNOFF PASS | SIGNOFF PASS, 27 checks | `make signoff` (runs signoff-1 and signoff-3) |
| Tile setup at SS, 889 ps, OCV | >= 0 | +43.3 ps | signoff-3, tile sign-off (routed, extracted) |
| Tile hold at FF | >= 0 | +7.6 ps | signoff-3, tile sign-off |
| Tile static IR drop | at most 1% | 0.37% | signoff-3, tile sign-off |
| Tile power at TT, workload | | 4.11 mW | signoff-3, tile sign-off |
| Tile DRC, LVS | clean | 0 judged markers, LVS pass | signoff-3, tile sign-off |
| Tile latency | at most 12 cycles | 10 cycles | RTL assertion in `ola_tile`, every bench run |
| Tile size | at most 32,000 cells (twice the planned 15,300) | 15,304 cells synthesized, 15,928 routed at `TAPS` = 6 | signoff-3 |
| Tile utilization | 58% at the start | 58.6% placed, 60.9% routed | signoff-3, `make targets` |
| Top sign-off | SIGNOFF PASS | SIGNOFF FAIL, 20 checks pass; equiv and rtl pass at 10bf515 | signoff-4 |
| Top setup at SS, 889 ps, OCV | >= 0 | -43.8 ps, 71 endpoints | signoff-4 |
| Top hold at FF | >= 0 | -0.7 ps, 1 endpoint | signoff-4 |
| Top detailed route | no violation | 9,081 after the router's one pass; 974 shorts read by sign-off | signoff-3, signoff-4 |
| Top DRC, LVS | clean | 11 routing rules; 480 shorts | signoff-4 |
| Top static IR drop | at most 2% | 11.1% VDD, 7.2% VSS (rows inside the SRAM grids' halo; floorplan mended since, not rebuilt) | signoff-4 |
| Top power at TT, workload | | 113.9 mW, tiles at 4.11 mW each | signoff-4 |
| Flat timing over both levels | >= 0 | -60.1 ps setup at SS, -1.1 ps hold at FF | `make flat-timing`, signoff-3 |
| Worst zone | at most 7,000 cycles | 6,845 cycles | bench run workload, commit c824a18 and later |
| Reduction input to overlap write | at most 10 cycles | 9 cycles | RTL assertions in `ola_overlap`, every bench run |
| Outline | 1.2:1, tiles at 58% | 282.528 x 235.44 um, fixed at the RTL freeze | [doc/plan.rst](doc/plan.rst), section Floorplan |
| SLVT share | at most 32% | 0% tile, 0.68% top, 0.12% with the tiles | `make targets` on signoff-4's databases |
| Top utilization | | 13.3% placed, 15.5% routed (of the free core) | `make targets` on signoff-4's databases |
| Coverage | 90% lines and branches | 100% and 100% at both levels | signoff-3 and signoff-4, and in CI from the freeze on |
| Mutants | 26 of 30, 14 of 20 | top 30 and 18, tile 30 and 19 | CI at commit b55c4ba, [runs/mutants.rst](runs/mutants.rst) |
| Scan shift | every chain flushes | tile: 4 chains of 309; top: 16 chains, 14,790 flip-flops with the tiles | `make scan-sim-tile` (signoff-3), `scripts/scan_sim.py ola_top` on signoff-4's database |
| Reset, four-state | no control output unknown | pass, 303 cycles | `make reset-sim` at commit 7f8bdf7 |

## Status

Closed: the specification and review table, the bit-exact model and its cases, the full-size RTL at
`TAPS` = 6, frozen at commit c824a18, the testbench (ten runs, all passing at both levels), the mutation
check, coverage in CI, the constraints by mode, the tile built from a clean checkout by `make signoff`
and signed off (routed, GDS, whole sign-off run with SIGNOFF PASS, hand-off views), and our own scan
shift and four-state reset simulations. The top is built to GDS, handed off, and judged by the
sign-off command, the scan shift simulation (which passes), flat timing and the target checks.

Open: the top is not signed off. Run signoff-3 built it to GDS from a clean clone, with its detailed
router limited to one pass so that the run ends: that pass left 9,081 violations, most at the pin
edges of the kernel RAM and the overlap banks, where the cells crowd. Routing, DRC and LVS fail on
them (run signoff-4). Setup misses by 43.8 ps and hold by 0.7 ps, one port register's clock skew and
ten clock pins' slew at TT are over their limits, and the static IR drop is 11.1% on rows whose
rails had no via inside the overlap banks' grid halo; the floorplan now stops rows at that halo,
but the top has not been rebuilt since. Flat timing misses by 60.1 ps at SS. There is no ECO stage on the
routed top. Each miss is a row in [signoff/pending](signoff/pending). One mutant survives that the
interface's bound cannot catch, and one is equivalent ([runs/mutants.rst](runs/mutants.rst)).

The RTL is frozen at commit c824a18 (outline 282.528 x 235.44 um). A later RTL change needs a reason
from a report, a review or a failing test.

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
step logs to `build/signoff_run/`, and the run fails if any step failed. Its steps in run signoff-3
add up to about two and a half hours at 8 threads: 30 minutes for the tile to GDS, 55 for the top to
GDS, 25 for the top's scan simulation and 40 for the top's sign-off, which runs after both lanes
([runs/signoff_run.rst](runs/signoff_run.rst)).

The back end can also be run a stage at a time (`tile-place`, `tile-cts`, `tile-grt`, `tile-route`,
`tile-gds`, `tile-views`, `tile-signoff`, and the same for the top). `make tile-handoff` and
`make top-handoff` write each level's GDS, LEF, netlist, SPEF, SDC and Liberty views at SS and FF
(one OpenROAD session a corner, without input drivers) to `build/handoff/`.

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
| `flow/` | synthesis, floorplan, power grid, slice placement, scan and placement scripts |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `scripts/` | own checks that `signoff` does not make |
| `doc/` | specification, interface, review and integration notes |
| `runs/` | run table, run records and layout pictures |
