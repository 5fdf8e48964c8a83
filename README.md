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

Each figure names the run in [runs/runs.csv](runs/runs.csv), or the command that made it. The RTL is
frozen at commit c824a18. `make signoff` on a clean checkout (run signoff-1,
[runs/signoff_run.rst](runs/signoff_run.rst)) built the tile to GDS and passed its whole sign-off run,
and took the top through global route into detailed routing, where it still was when these records
were written. The top has had no sign-off run beyond the function checks. Figures that rest on the
SRAMs' typical-only views are estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Tile sign-off | SIGNOFF PASS | SIGNOFF PASS, 27 checks | `make signoff` at commit 6a8b21e (run signoff-1) |
| Tile setup at SS, 889 ps, OCV | >= 0 | +43.3 ps | signoff-1, tile sign-off (routed, extracted) |
| Tile hold at FF | >= 0 | +7.6 ps | signoff-1, tile sign-off |
| Tile static IR drop | at most 1% | 0.37% | signoff-1, tile sign-off |
| Tile power at TT, workload | | 4.11 mW | signoff-1, tile sign-off |
| Tile DRC, LVS | clean | 0 judged markers, LVS pass | signoff-1, tile sign-off |
| Tile latency | at most 12 cycles | 10 cycles | RTL assertion in `ola_tile`, every bench run |
| Tile size | 27,000 cells planned | 15,304 cells synthesized, 15,928 routed at `TAPS` = 6 | signoff-1 |
| Tile utilization | 58% at the start | 58.6% placed, 60.9% routed | signoff-1 |
| Top sign-off | SIGNOFF PASS | not run yet | |
| Top setup and hold at global route | >= 0 | -8.3 ps setup, +6.3 ps hold | signoff-1, flow's own timing with estimated wires |
| Top detailed route | no violation | 13,081, 3,610 and 3,683 after the first three passes | signoff-1, not finished |
| Top IR drop, DRC, LVS, power | per the limits | not run yet | |
| Flat timing over both levels | >= 0 | not run yet on a routed top | `make flat-timing` |
| Worst zone | at most 7,000 cycles | 6,845 cycles | bench run workload, commit c824a18 and later |
| Reduction input to overlap write | at most 10 cycles | 9 cycles | RTL assertions in `ola_overlap`, every bench run |
| Outline | 1.2:1, tiles at 58% | 282.528 x 235.44 um, fixed at the RTL freeze | [doc/plan.rst](doc/plan.rst), section Floorplan |
| SLVT share | at most 32% | 0% tile, 0.6% top at global route | signoff-1 (the top's `make targets` needs its final database) |
| Coverage | 90% lines and branches | 100% and 100% | signoff-1 tile sign-off, and in CI from the freeze on |
| Mutants | 26 of 30, 14 of 20 | top 30 and 18, tile 30 and 19 | CI at commit b55c4ba, [runs/mutants.rst](runs/mutants.rst) |
| Scan shift | every chain flushes | 4 tile chains of 309 flip-flops pass; top not run on its routed netlist | `make scan-sim-tile` (signoff-1) |
| Reset, four-state | no control output unknown | pass, 303 cycles | `make reset-sim` at commit 7f8bdf7 |

## Status

Closed: the specification and review table, the bit-exact model and its cases, the full-size RTL at
`TAPS` = 6, frozen at commit c824a18, the testbench (ten runs, all passing at both levels), the mutation
check, coverage in CI, the constraints by mode, the tile built from a clean checkout by `make signoff`
and signed off (routed, GDS, whole sign-off run with SIGNOFF PASS, hand-off views), and our own scan
shift and four-state reset simulations.

Open: the top is not signed off. In run signoff-1 it met timing at global route within 8.3 ps, but its
detailed routing had 13,081, 3,610 and 3,683 violations after its first three passes and had not finished when these records were written,
so the top has no GDS, no sign-off run, no hand-off and no flat timing from this run yet. The tile's
Liberty views that signoff-1 built the top on had no wire parasitics (the clock-to-output arcs up to
126 ps fast); commit 7f8bdf7 fixed the view script, so the top must be built again on the new views.
One mutant survives that the interface's bound cannot catch, and one is equivalent
([runs/mutants.rst](runs/mutants.rst)). Open sign-off items are listed in [signoff/pending](signoff/pending).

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
step logs to `build/signoff_run/`, and the run fails if any step failed. From a clean clone its tile
steps took 80 minutes, and the top's detailed route alone takes over an hour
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
| `sim/` | our model of `fakeregfile_128x64`, whose shipped model has the wrong ports |
| `tb/` | the top-level testbench |
| `model/` | the bit-exact Python model and the generator of `tests/cases/` |
| `constraints/` | SDC for each level, both modes |
| `flow/` | synthesis, floorplan, power grid, slice placement, scan and placement scripts |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `scripts/` | own checks that `signoff` does not make |
| `doc/` | specification, interface, review and integration notes |
| `runs/` | run table, run records and layout pictures |
