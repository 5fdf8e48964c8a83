# Nileblue-OLA

Nileblue-OLA is the overlap-add zone renderer of a mask inspection image processor, built as an ASAP7
hard macro for 1.125 GHz at SS. It predicts the aerial image of the database pattern one 80 x 80 pixel
zone at a time: a raster feeder broadcasts one column of `TAPS` pixels a cycle (`TAPS` = 6) to eight identical
hardened tiles, each tile convolves the zone with one separable complex kernel term, squares and weights
it, and the eight terms are summed, multiplied by an apodizing window and added into an overlap buffer
against the previous zone. Raster enters as a 48-bit stream, intensity leaves as a 64-bit stream, and an
AXI4-Lite port loads the kernel and window tables and queues zone descriptors. The planned size was corrected
from the first synthesis: 231,000 cells in all were estimated, and about 145,000 are measured at `TAPS` = 6,
with the function complete.

Release 1.2 (SRAM clock gating for power) is in progress on this branch and is not released or
tagged. Release 1.1's patches are folded into the mainline sources (`rtl/`, `tb/`, `model/`,
`tests/cases/`, `design.json`), so the RTL here is release 1.1's function, and each of the 18 SRAM
clock pins now has a clock gate of its own, enabled by its macro's access strobe ([doc/plan.rst](doc/plan.rst),
section Release 1.2). `make signoff` builds both levels from these sources. The ECO lane of release 1.1
(`eco/clip/`, the ECO stage and its own checks) has left the branch and stays buildable from the tag
`v1.1`. The table below is release 1.1's, made from that tag, until release 1.2 is signed off; the
runs of release 1.2 are in [runs/gating.rst](runs/gating.rst).

Where release 1.2 stands (figures of run 13b, [runs/gating.rst](runs/gating.rst), section Sign-off of
run 13b): the tile signs off (SIGNOFF PASS, setup +46.8 ps, hold +8.5 ps). The top routes clean through
its ECO stage and reads **68.97 mW** at TT over the workload against the goal of at most 80 mW (release
1.1: 114.64 mW; the SRAM clock pins fall from 54.54 to 9.28 mW, [runs/power.rst](runs/power.rst)), with
setup +5.2 ps, hold +3.0 ps, IR drop 0.62% and DRC clean. Its sign-off failed on two checks: port skew
(55.6 ps at a scan chain's first register, 44.45 ps allowed) and the figure record; flat timing missed
setup by 32.7 ps at a tile input driven with 946 ps of slew. Commit d337cdb answers both (the ECO
centers port registers and chain ends; the tile's views limit their inputs' slew), and the next
candidate, a clean build of it, has not ended yet. Until a top signs off, the tag `v1.2`, the release
run and the second build that R-17 asks for are not made.

The lock check (`signoff lock`) compares a project with the locked testbench and cases of release
1.1. Main passes it. At the tags `v1.0` and `v1.1`, whose `tb/` and `tests/cases/` are release 1.0's
(the 1.1 changes lived in `eco/clip/`), it fails on 21 of the 60 locked files (run on this machine on
2026-12-23), so a sign-off run at those tags now fails its `lock` check; their records were made
before the lock.

Release 1.1 adds the clipped-pixel count `CLIPPED` (0x0010) and raises `ID[7:0]` to 0x02. It is made
as a functional ECO on the routed 1.0 top with the tile untouched: at the tag, `make signoff` builds 1.0 from its
unchanged sources and then the ECO top `ola_top_clip` from the patches in `eco/clip/`
([runs/eco_clip.rst](runs/eco_clip.rst)). Release 1.1 is the commit tagged `v1.1`; its release run,
`make signoff` in one piece from a clean clone of that commit, is recorded in
[runs/release.rst](runs/release.rst) and compared there with the table below. Release 1.0 is commit
eeac00b, tagged `v1.0`; its figures are kept in [runs/release.rst](runs/release.rst), section Figures
of release 1.0.

![ECO top of release 1.1, ECO cells marked, run clip-5](runs/ola_top_clip_eco.png)

![Routed top level, run closing-2](runs/ola_top_routed.png)

The specification is [doc/plan.rst](doc/plan.rst) with [doc/interface.rst](doc/interface.rst); the review
findings are in [doc/design_review.rst](doc/design_review.rst) and the integration notes in
[doc/integration.rst](doc/integration.rst).

## Targets and results

The table gives the figures of release 1.1. The ECO top's figures come from run clip-5, which
signed off the ECO stage of this commit on the 1.0 top of candidate run rel11-d; the stage was made
again unchanged in run clip-repeat with the same final database ([runs/eco_clip.rst](runs/eco_clip.rst)).
The tile and the 1.0 top, which release 1.1 builds again from unchanged sources, have the figures of
run closing-2, release 1.0's run (`make signoff` in one piece from a clean clone of commit eeac00b,
7,320 s, [runs/top_closure.rst](runs/top_closure.rst), section Closing run), which rel11-d repeated.
The tile's final database keeps the SHA-256 in `runs/ola_tile_final.sha256`. Each figure names the run
in [runs/runs.csv](runs/runs.csv), or the command that made it. Figures that rest on the SRAMs'
typical-only views are estimates. The Limit column holds the specification's limits. Where the
specification sets none, an entry marked "own tolerance" or "own goal" is the project's own bar for
its check and is not a limit.

| Target | Limit | Measured | Run |
|---|---|---|---|
| ECO top sign-off | SIGNOFF PASS | SIGNOFF PASS, 31 checks (30 in the run that wrote the record rows) | clip-5 |
| ECO top setup at SS, 889 ps, OCV | >= 0 | +8.0 ps | clip-5 |
| ECO top hold at FF | >= 0 | +5.2 ps | clip-5 |
| ECO top clocks | port skew 44.45 ps, clock slew 60 ps at TT | 39.8 ps at SS; 37.2 ps | clip-5 |
| ECO top power at TT, workload | | 114.64 mW: SRAMs and tiles 105.20, clock 4.25, registers 3.19, logic 2.00 (estimate) | clip-5 |
| ECO top static IR drop | at most 2% | 1.20% VDD, 1.40% VSS (estimate) | clip-5 |
| ECO changes | own goals: at most 600 added, 150 removed, 0 moved, 150 resized, 1,500 nets routed again | 507 cells added, 99 removed, 0 moved, 28 resized (threshold swaps), 1,047 nets routed again | clip-5 |
| Frozen 1.0 top | ports, pins, outline, placement, clock tree as 1.0 | pass, with 99 placement and 74 clock-tree exceptions, each listed | clip-5, `make clip-frozen-check` |
| Tile untouched | final database has release 1.0's SHA-256 | equal | `make tile-sha-check` in clip-5 |
| ECO clock arrivals | | largest change of a 1.0 sink +13.0 ps, 268 sinks on touched clock nets | `make clip-clock-report` in clip-5 |
| Flat timing with the ECO top | >= 0 | +7.8 ps setup at SS, +5.2 ps hold at FF in func, +4.1 ps in shift | `make flat-timing-clip` in clip-5 |
| IR drop, ECO top and tile | at most 3% | 1.57% VDD, 1.69% VSS | `make targets-clip` in clip-5 |
| SLVT share, ECO top | at most 32% | 2.00% | `make targets-clip` in clip-5 |
| Coverage, patched RTL | 90% lines and branches | 100% and 100% | clip-5 |
| Mutants, patched RTL | 26 of 30, 14 of 20 | 29 and 19 ([runs/mutants.rst](runs/mutants.rst)) | clip-5 |
| Scan shift, ECO top | every chain flushes | 16 chains, 15,145 flip-flops with the tiles | `make scan-sim-clip` in clip-5 |
| Reset, four-state, ECO top | no control output unknown | pass, 303 cycles | `make reset-sim-clip` in clip-5 |
| `CLIPPED` and ID | bench tests with and without clipping | bench 16 of 16 on the patched RTL and netlist | clip-5 |
| Tile sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks | closing-2 |
| Tile setup at SS, 889 ps, OCV | >= 0 | +43.3 ps | closing-2 |
| Tile hold at FF | >= 0 | +7.6 ps | closing-2 |
| Tile static IR drop | at most 1% | 0.37% | closing-2 |
| Tile power at TT, workload | | 4.11 mW | closing-2 |
| Tile DRC, LVS | clean | 0 judged markers, LVS pass | closing-2 |
| Tile latency | at most 12 cycles | 10 cycles | RTL assertion in `ola_tile`, every bench run |
| Tile size | at most 32,000 cells (twice the planned 15,300) | 15,304 cells synthesized, 15,928 routed at `TAPS` = 6 | closing-2 |
| Tile views | own tolerance: arcs within 5 ps or 5% of sta | 366 arcs at SS and at FF, derates folded into the check arcs | `make tile-handoff-check` on closing-2 |
| 1.0 top sign-off | SIGNOFF PASS | SIGNOFF PASS, 30 checks | closing-2 |
| 1.0 top setup at SS, 889 ps, OCV | >= 0 | +13.1 ps | closing-2 |
| 1.0 top hold at FF | >= 0 | +5.0 ps | closing-2 |
| 1.0 top detailed route | no violation, router unbounded | 0 after four passes (5,403, 442, 154, 0) and after each of two ECO rounds | closing-2 |
| 1.0 top DRC, LVS | clean | 0 judged markers (258 rules), LVS pass | closing-2 |
| 1.0 top clocks | port skew 44.45 ps, clock slew 60 ps at TT | 40.7 ps at SS; 37.2 ps | closing-2 |
| 1.0 top slew | 320 ps | 286 ps | closing-2 |
| 1.0 top static IR drop | at most 2% | 1.20% VDD, 1.40% VSS, worst at overlap bank 3 (estimate) | closing-2 |
| 1.0 top power at TT, workload | | 114.4 mW (estimate: SRAMs from typical views) | closing-2 |
| Flat timing over both levels, 1.0 top | >= 0 | +7.3 ps setup at SS, +5.0 ps hold at FF, PASS in both modes | `make flat-timing` in closing-2 |
| IR drop, 1.0 top and tile | at most 3% | 1.57% VDD, 1.69% VSS | `make targets` in closing-2 |
| Worst zone | at most 7,000 cycles | 6,845 cycles | bench run workload, every run since commit c824a18 |
| Reduction input to overlap write | at most 10 cycles | 9 cycles | RTL assertions in `ola_overlap`, every bench run |
| Outline | 1.2:1, tiles at 58% | 282.528 x 235.44 um | [doc/plan.rst](doc/plan.rst), section Floorplan |
| SLVT share, tile and 1.0 top | at most 32% | 0% tile, 1.8% top | `make targets` in closing-2 |
| 1.0 top utilization | | 15.3% of the free core, routed | `make targets` in closing-2 |
| Coverage, 1.0 RTL | 90% lines and branches | 100% and 100% at both levels | closing-2 |
| Mutants, 1.0 RTL | 26 of 30, 14 of 20 | top 30 and 18, tile 30 and 19 | CI at commit b55c4ba, [runs/mutants.rst](runs/mutants.rst) |
| Scan shift, tile and 1.0 top | every chain flushes | tile: 4 chains of 309; top: 16 chains, 15,074 flip-flops with the tiles | `make scan-sim-tile`, `make scan-sim-top` in closing-2 |
| Reset, four-state, 1.0 top | no control output unknown | pass, 303 cycles | `make reset-sim` in closing-2 |

## Status

Release 1.1 (`CLIPPED`, ID revision 0x02) is closed at this commit: the specification of `CLIPPED`
and the ID revision (doc/interface.rst, doc/plan.rst), the model, cases and bench patches, review rows
ECO-1 to ECO-5 with their tests and runs, the ECO stage and its own checks, the hand-off SDC by mode
(R-14), the power split (R-15) and the view checks' own tolerance named as such (R-16). The ECO top
passed sign-off in run clip-5 after four attempts that missed (best -2.2 ps); every attempt is
recorded with its cause in [runs/eco_clip.rst](runs/eco_clip.rst). [signoff/pending](signoff/pending)
is empty. The release run is recorded in [runs/release.rst](runs/release.rst).

Open in release 1.1: the tile's flow does not repeat exactly (detailed placement's mirroring after
the tree differs from run to run), so a release run must check that its tile is release 1.0's
(`make tile-sha-check`, which failed runs rel11-b and rel11-c). 1.0 wires beside the ECO's nets move
when the router takes the new nets (1,047 nets routed again against the 943 that the stages handed to the router), and a route that
holds the 1.0 wires fixed has not been tried. The fill stage's own timing summary reads the SPEF once
and the SDC before it and gives -15.6 ps where sign-off gives +8.0 ps; only the repair stage's and
sign-off's figures are to be followed. Two mutants of the patched RTL survive: one equivalent and one
that the interface's bound cannot catch ([runs/mutants.rst](runs/mutants.rst)).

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
self-test, `signoff run --early` at both levels, the floorplan check script and the SRAM clock check's
self-test. A clean run of commit 0dae2fc took 926 s ([runs/gating.rst](runs/gating.rst)).

    make signoff

rebuilds both levels from the RTL to GDS and runs the sign-off command on both, the hand-off and its
checks at both levels, the scan shift simulations, flat timing, the target checks, the four-state reset
simulation, the SRAM clock check and report, and the stage timing check, and ends with the SHA-256 of every stage database and
GDS of both levels (`build/signoff_run/final.sha256`). Each step logs to `build/signoff_run/`, and the
run fails if any step failed. Release 1.0's run closing-2 took 7,320 s from a clean clone. At the tag
`v1.1`, which also makes the release 1.1 ECO, candidate run rel11-d took 15,382 s
([runs/release.rst](runs/release.rst)).

The back end can also be run a stage at a time (`tile-place`, `tile-cts`, `tile-grt`, `tile-route`,
`tile-gds`, `tile-views`, `tile-signoff`, and the same for the top). `make tile-handoff` and
`make top-handoff` write each level's GDS, LEF, netlist, SPEF, SDC and Liberty views at SS and FF
(one OpenROAD session a corner, without input drivers, with the SDC's derates folded into the setup
and hold arcs) to `build/handoff/`, and `make tile-handoff-check`, `make top-handoff-check` and
`make handoff-check-self-test` check them against their databases. `scripts/power_table.py` writes the SRAM clock pins' and the parts' power tables of
[runs/power.rst](runs/power.rst) from two sign-off runs and the SRAM clock check's rates. `make top-congestion` draws the
global router's congestion map of the top (it needs `xvfb-run`, Debian package xvfb).

## Tools

The project needs the `signoff` command (version 1.6d was used), which is the project's sign-off, and
OpenROAD, OpenSTA, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout and Python 3 with NumPy.
The ASAP7 platform of OpenROAD-flow-scripts is used where it lies (`$FLOW_HOME/platforms/asap7`).

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `sim/` | simulation models of the SRAMs (`fakeram_32x46`, `fakeram7_256x256`, `fakeram_256x64`, and `fakeregfile_128x64`, whose shipped model has the wrong ports) and of the clock gate cells `ICGx1_ASAP7_75t_L` and `ICGx4_ASAP7_75t_L`, and the probes of the SRAM clock check |
| `tb/` | the top-level testbench |
| `model/` | the bit-exact Python model and the generator of `tests/cases/` |
| `constraints/` | SDC for each level, both modes |
| `flow/` | synthesis, floorplan, power grid, slice placement, scan, placement, clock tree, routing, ECO, view and hand-off scripts, by level (`flow/ola_tile`, `flow/ola_top`) and shared (`flow/common`) |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `scripts/` | own checks that `signoff` does not make, and the timing views' derate fold |
| `doc/` | specification, interface, review and integration notes |
| `runs/` | run table, run records and layout pictures |
