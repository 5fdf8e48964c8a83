# Nileblue-OLA

Nileblue-OLA is the overlap-add zone renderer of a mask inspection image processor, built as an ASAP7
hard macro for 1.125 GHz at SS. It predicts the aerial image of the database pattern one 80 x 80 pixel
zone at a time: a raster feeder broadcasts one column of `TAPS` pixels a cycle (`TAPS` = 6) to eight identical
hardened tiles, each tile convolves the zone with one separable complex kernel term, squares and weights
it, and the eight terms are summed, multiplied by an apodizing window and added into an overlap buffer
against the previous zone. Raster enters as a 48-bit stream, intensity leaves as a 64-bit stream, and an
AXI4-Lite port loads the kernel and window tables and queues zone descriptors. The tile is signed off;
the top is not.

![Placed top level](runs/ola_top_placed.png)

The specification is [doc/plan.rst](doc/plan.rst) with [doc/interface.rst](doc/interface.rst); the review
findings are in [doc/design_review.rst](doc/design_review.rst) and the integration notes in
[doc/integration.rst](doc/integration.rst).

## Targets and results

Each figure names the run in [runs/runs.csv](runs/runs.csv), or the command that made it. The tile is
routed and passes its whole sign-off run; the top is placed and globally routed, and has had no sign-off
run beyond the function checks. Figures that rest on the SRAMs' typical-only views are estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Tile sign-off | SIGNOFF PASS | SIGNOFF PASS, 26 checks | `signoff run signoff/ola_tile.toml --record`, figures in [runs/signoff.csv](runs/signoff.csv) (commit 77ff1b9) |
| Tile setup at SS, 889 ps, OCV | >= 0 | +42.8 ps | tile sign-off (routed, extracted) |
| Tile hold at FF | >= 0 | +8.6 ps | tile sign-off |
| Tile static IR drop | at most 1% | 0.37% | tile sign-off |
| Tile power at TT, workload | | 4.11 mW | tile sign-off |
| Tile DRC, LVS | clean | 0 judged markers, LVS pass | tile sign-off |
| Tile latency | at most 12 cycles | 10 cycles | RTL assertion in `ola_tile`, every bench run |
| Tile size | 27,000 cells planned | 15,304 cells synthesized, 15,934 routed at `TAPS` = 6 | tile-6, tile sign-off |
| Tile utilization | 58% at the start | 58.6% placed, 60.9% routed | tile-6, tile-7 |
| Top setup at SS, 889 ps, placed | WNS >= -45 ps at placement | -0.1 ps, TNS -0.1 ps | top-4, ideal clocks, the RTL of this commit |
| Top setup and hold at global route | >= 0 | -49.4 ps setup, -126.4 ps hold | top-4, not met |
| Worst zone | at most 7,000 cycles | 6,844 cycles | bench run workload (`signoff run signoff/ola_top.toml --only bench`, commit 9792363) |
| Reduction input to overlap write | at most 10 cycles | 9 cycles | RTL assertions in `ola_overlap`, every bench run |
| Outline | 1.2:1, tiles at 58% | 282.528 x 235.44 um (estimate until RTL freeze) | top-4 |
| SLVT share | at most 32% | 0% tile, 0.2% top (placed) | tile sign-off, top-4 |
| Coverage | 90% lines and branches | 100% and 100% | `signoff run signoff/ola_top.toml --only coverage` (commit 7d6e483, and again in the tile's sign-off) |
| Mutants | 26 of 30, 14 of 20 | top 30 and 17, tile 30 and 19 | [runs/mutants.rst](runs/mutants.rst), commit 9792363 |
| Scan shift | every chain flushes | 4 tile chains, 16 top chains pass | `make scan-sim-tile`, `make scan-sim-top` (top at its clock tree stage) |
| Reset, four-state | no control output unknown | pass | `python3 scripts/reset_sim.py --self-test` |
| Top IR drop, DRC, LVS, routing | per the limits | not run yet | |

## Status

Closed: the specification and review table, the bit-exact model and its cases, the full-size RTL at
`TAPS` = 6, the testbench (nine runs, all passing at both levels), the mutation check, the constraints by
mode, the tile and top placed on the designed floorplan, and the tile signed off (routed, GDS, whole
sign-off run with SIGNOFF PASS). Our own scan shift and four-state reset simulations pass.

Open: the top is not signed off. At global route (run top-4) its hold into the tiles failed, because the
tiles' clock pins arrive about 140 ps after the feeder's registers, and so did the path from `iout_ready`
to the output queue's clock gates. Run top-6 moved the tiles' clock pins to an earlier branch of the tree
(hold at global route -18.5 ps before repair) and tried an RTL fix for the `iout_ready` path, but its
placement missed by 154 ps on the `rst_n` net, and the RTL fix was taken back
([runs/top_route.rst](runs/top_route.rst)). The top has not been detail-routed. Flat timing over the hierarchy, `make signoff` from a clean
checkout, RTL freeze and the outline are not done. Four mutants survive, one of them equivalent and three not caught yet, listed in
[runs/mutants.rst](runs/mutants.rst). Open sign-off items are listed in [signoff/pending](signoff/pending).

## Test

The test command, which `.ci/run` calls, is

    make ci

It runs two lanes side by side: `signoff run --only lock,design,bench,mutants` at both levels, and the
model's own checks, the tile's flow through global placement with its gate (no unconstrained endpoint, no
constraint that matches nothing, no illegal macro, no unconnected supply) and the gate's self-test,
`signoff run --early` at both levels and the floorplan check script. A clean run took 13 minutes
([runs/ci.rst](runs/ci.rst)).

The back end is run by make targets a stage at a time (`tile-place`, `tile-cts`, `tile-grt`,
`tile-route`, `tile-gds`, `tile-routed-views`, `tile-signoff`, and the same for the top), and the own
checks by `make scan-sim-tile`, `make scan-sim-top` and `python3 scripts/reset_sim.py --self-test`.

## Tools

The project needs the `signoff` command (version 1.6d was used), which is the project's sign-off, and
OpenROAD, OpenSTA, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout and Python 3 with NumPy.
The ASAP7 platform of OpenROAD-flow-scripts is used where it lies (`$FLOW_HOME/platforms/asap7`).

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `sim/` | our model of `fakeregfile_128x64`, whose shipped model has the wrong ports |
| `tb/` | the top-level testbench |
| `model/` | the bit-exact Python model and the generator of `tests/cases/` |
| `constraints/` | SDC for each level, both modes |
| `flow/` | synthesis, floorplan, power grid, slice placement, scan and placement scripts |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `scripts/` | own checks that `signoff` does not make |
| `doc/` | specification, interface, review and integration notes |
| `runs/` | run table, run records and layout pictures |
