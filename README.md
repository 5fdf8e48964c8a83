# Nileblue-OLA

Nileblue-OLA is the overlap-add zone renderer of a mask inspection image processor, built as an ASAP7
hard macro for 1.125 GHz at SS. It predicts the aerial image of the database pattern one 80 x 80 pixel
zone at a time: a raster feeder broadcasts one column of `TAPS` pixels a cycle (`TAPS` = 6) to eight identical
hardened tiles, each tile convolves the zone with one separable complex kernel term, squares and weights
it, and the eight terms are summed, multiplied by an apodizing window and added into an overlap buffer
against the previous zone. Raster enters as a 48-bit stream, intensity leaves as a 64-bit stream, and an
AXI4-Lite port loads the kernel and window tables and queues zone descriptors. The block is not signed off.

![Placed top level](runs/ola_top_placed.png)

The specification is [doc/plan.rst](doc/plan.rst) with [doc/interface.rst](doc/interface.rst); the review
findings are in [doc/design_review.rst](doc/design_review.rst) and the integration notes in
[doc/integration.rst](doc/integration.rst).

## Targets and results

Figures are from the trial netlist (placement with ideal clocks, no routing). Each names the run in
[runs/runs.csv](runs/runs.csv) or the command that made it. Figures that rest on the SRAMs' typical-only
views are estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Tile setup at SS, 889 ps, OCV, scan flip-flops | WNS >= 0 (placement goal -45 ps) | +65.6 ps, TNS 0 | tile-6, placed, ideal clock |
| Top setup at SS, 889 ps | WNS >= 0 (placement goal -45 ps) | -19.1 ps, TNS -39.7 ps | top-3, placed, ideal clock |
| Worst zone | at most 7,000 cycles | 6,844 cycles | `signoff run signoff/ola_top.toml --only bench`, run workload |
| Tile latency | at most 12 cycles | 10 cycles | RTL assertion in `ola_tile`, every bench run |
| Reduction input to overlap write | at most 10 cycles | 9 cycles | RTL assertions in `ola_overlap`, every bench run |
| Tile size | 27,000 cells planned | 15,682 cells at `TAPS` = 6 | taps6 (synthesis) |
| Tile utilization | 58% | 58.6% | tile-6 |
| Outline | 1.2:1 | 282.528 x 235.44 um (estimate until RTL freeze) | top-3 |
| SLVT share | at most 32% | 0% tile, 0.1% top | tile-6, top-3 |
| Hold at FF | >= 0 | not judged yet (no clock tree) | |
| IR drop, DRC, LVS, routing | per the limits | not run yet | |

## Status

Closed: the specification and review table, the bit-exact model and its cases, the full-size RTL at
`TAPS` = 6, the testbench (nine runs, all passing at both levels), the mutation check, the constraints by
mode, and the tile and top placed on the designed floorplan.

Open: clock trees, routing, GDS and the whole sign-off run at both levels; the hold, IR-drop, DRC and LVS
figures; scan shift simulation and the four-state reset simulation as project scripts; coverage in CI
from RTL freeze. The open sign-off items are listed in [signoff/pending](signoff/pending).

## Test

The test command, which `.ci/run` calls, is

    make ci

It runs the model's own checks, `signoff run --only lock,design,bench,mutants` at both levels, the tile's
flow through placement with its gate checks, `signoff run --early` at both levels, and the floorplan
check script.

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
