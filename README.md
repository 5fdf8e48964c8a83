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

This is release 1.2: each of the 18 SRAM clock pins has a clock gate of its own, enabled by its
macro's access strobe, so that a macro's clock pin pulses only on the edges where it is read or
written ([doc/plan.rst](doc/plan.rst), section Release 1.2). The function is release 1.1's (the
clipped-pixel count `CLIPPED`, `ID[7:0]` = 0x02), and release 1.1's patches are folded into the
mainline sources (`rtl/`, `tb/`, `model/`, `tests/cases/`, `design.json`). `make signoff` builds both
levels again from the RTL, with the outline, pins, macro placement, power grid, clocks, modes and port
budgets of release 1.0. Both levels sign off, and the top reads **68.89 mW** at TT over the
workload against the goal of at most 80 mW (release 1.1: 114.64 mW; the SRAM clock pins fall from
54.54 mW to about 9.3 mW, [runs/power.rst](runs/power.rst)).

Release 1.2 is the commit tagged `v1.2`. The table below gives the figures of run 14c, which signed
off both levels: the tile and the top up to its routed database (`5_2_route.odb`) of run 14a, `make
signoff` from a clean clone of commit 0a6110a, and the top's ECO and final stages of the tagged flow,
which split the two nets whose slew 14a's sign-off had found over the limit, and two more within its
margin. Run 14b, a second clean
build of 0a6110a at the same thread counts, gave the same databases as 14a at every stage of both
levels. The release run, `make signoff` in one piece from a clean
clone of the tagged commit, and a second clean build of it are recorded in
[runs/release.rst](runs/release.rst), section Release 1.2, and compared there with this table. The
runs of release 1.2 are in [runs/gating.rst](runs/gating.rst).

![Routed top level of release 1.2, the 18 SRAM clock gates marked, run 14c](runs/ola_top_gated.png)

The specification is [doc/plan.rst](doc/plan.rst) with [doc/interface.rst](doc/interface.rst); the review
findings are in [doc/design_review.rst](doc/design_review.rst) and the integration notes in
[doc/integration.rst](doc/integration.rst).

## Earlier releases

- Release 1.1, commit 36418ac, tag `v1.1`: the clipped-pixel count `CLIPPED` (0x0010) and `ID[7:0]` =
  0x02, made as a functional ECO on the routed 1.0 top with the tile untouched. Its release run and
  figures are in [runs/release.rst](runs/release.rst) (sections Release 1.1 and Figures of release
  1.1), and its ECO runs in [runs/eco_clip.rst](runs/eco_clip.rst). A rebuild of the tag gives release
  1.1 only when its tile comes out with release 1.0's SHA-256, which three of six clean builds did
  (section A rebuild of v1.1 whose tile misses).
- Release 1.0, commit eeac00b, tag `v1.0`: the first release. Its release run and figures are in
  [runs/release.rst](runs/release.rst) (sections Release 1.0 and Figures of release 1.0), and its
  closing runs in [runs/top_closure.rst](runs/top_closure.rst).

The lock check (`signoff lock`) compares a project with the locked testbench and cases of release
1.1. The tag `v1.2` passes it. At the tags `v1.0` and `v1.1`, whose `tb/` and `tests/cases/` are
release 1.0's (the 1.1 changes lived in `eco/clip/`), it fails on 21 of the 60 locked files (run on
this machine on 2026-12-23), so a sign-off run at those tags now fails its `lock` check; their records
were made before the lock.

## Targets and results

Figures of runs 14a and 14c ([runs/gating.rst](runs/gating.rst), sections Candidate run 14a and
second build 14b, and Run 14c) as the last column names them; each run is in [runs/runs.csv](runs/runs.csv). Figures that rest
on the SRAMs' typical-only views are estimates. The Limit column holds the specification's limits.
Where the specification sets none, an entry marked "own tolerance" or "own goal" is the project's own
bar for its check and is not a limit.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Top sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks | 14c |
| Top setup at SS, 889 ps, OCV | >= 0 | +41.1 ps | 14c |
| Top hold at FF | >= 0 | +5.5 ps | 14c |
| Top power at TT, workload | own goal: at most 80 mW | **68.89 mW**: 14 SRAMs and 8 tiles 59.93 (the SRAM clock pins about 9.3, [runs/power.rst](runs/power.rst)), clock network 3.82, registers 3.19, logic 1.95 (estimate: SRAMs from typical views) | 14c |
| Top clocks | port skew 44.45 ps, clock slew 60 ps at TT | 30.2 ps at SS; 32.2 ps | 14c |
| Top slew and capacitance | 320 ps, 23.04 fF | worst 286.4 ps; worst 12.76 fF | 14c |
| Top detailed route | no violation | 0 after the route and after the ECO's route | 14a, 14c |
| Top DRC, LVS | clean | 0 judged markers, LVS pass | 14c |
| Top static IR drop | at most 2% | 0.52% VDD, 0.59% VSS% (estimate) | 14c |
| Top size | | 23,552 cells synthesized, 27,312 placed | 14c |
| SRAM clock pins | each pin on its own gate (PG-3) | 18 of 18 on their own ICGx4 gate; slew 62.1 to 65.6 ps at SS, 29.9 to 32.9 ps at FF | `make sram-clock-report` on 14c |
| SRAM clock pulses | each pin pulses only on edges whose strobe was set | 282,352 pulses over 92,569 `clk` edges of the workload, 16.9% of ungated | `make sram-clock-check` in 14a |
| Flat timing over both levels | >= 0 | +18.8 ps setup at SS, +5.5 ps hold at FF, PASS in both modes | `make flat-timing` on 14c |
| IR drop, top and tile | at most 3% | 0.88% VDD, 0.89% VSS | `make targets` on 14c |
| SLVT share, top and tiles | at most 32% | 1.55% of the top, 0.27% with 8 tiles, 0% in the tile | `make targets` on 14c |
| Scan shift, top | every chain flushes | 16 chains, 15,145 flip-flops with the tiles | `make scan-sim-top` on 14c |
| Reset, four-state | no control output unknown | pass, 303 cycles | `make reset-sim` on 14c |
| Stage reports against sign-off (R-18) | own tolerance: within 2 ps | each final figure within 0.1 ps of sign-off's | `make stage-timing-check` on 14c |
| Repeat build (R-17) | same databases | 14 of 14 stage databases and GDS files equal in 14a against 14b; release run against the second build of the tag: 10 of 14 equal, the top's four databases from the global route on differ in 74 bytes with equal GDS and DEF | `final.sha256`, [runs/release.rst](runs/release.rst) |
| Tile sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks | 14a |
| Tile setup at SS, 889 ps, OCV | >= 0 | +46.8 ps | 14a |
| Tile hold at FF | >= 0 | +8.5 ps | 14a |
| Tile static IR drop | at most 1% | 0.36% | 14a |
| Tile power at TT, workload | | 4.10 mW | 14a |
| Tile DRC, LVS | clean | 0 judged markers, LVS pass | 14a |
| Tile size | at most 32,000 cells (twice the planned 15,300) | 15,304 cells synthesized, 15,939 placed at `TAPS` = 6 | 14a |
| Tile latency | at most 12 cycles | 10 cycles | RTL assertion in `ola_tile`, every bench run |
| Tile views | own tolerance: arcs within 5 ps or 5% of sta | pass at SS and at FF, inputs limited to 320 ps | `make tile-handoff-check` in 14a |
| Top views | own tolerance: arcs within 5 ps or 5% of sta | 796 arcs at SS and at FF | `make top-handoff-check` on 14c |
| Scan shift, tile | every chain flushes | 4 chains of 309 | `make scan-sim-tile` in 14a |
| Worst zone | at most 7,000 cycles | 6,845 cycles | bench run workload, sign-off's `bench` in 14a and 14c |
| Coverage | 90% lines and branches | 100% and 100% at both levels | 14a, 14c |
| Mutants | 26 of 30, 14 of 20 | top 29 of 30 and 19 of 20, tile 30 and 19 ([runs/mutants.rst](runs/mutants.rst)) | 14a, 14c |
| Lock | testbench and cases equal the lock | pass at both levels | sign-off's `lock` in 14a and 14c |
| Outline | 1.2:1, tiles at 58% | 282.528 x 235.44 um, tile placed at 58.61% | [doc/plan.rst](doc/plan.rst), section Floorplan; `make targets` |

## Status

Release 1.2 is closed at the tag `v1.2`: the clock gates in the RTL with their drive (PG-1), the tree
that hangs the gates' clock pins in the macros' place (PG-3), the SRAM paths judged by their slack in
the new database (PG-2), the bench's runs without the ECO's copy of the cases (PG-4), a flow without
the mirroring after the tree, which repeated in runs 14a and 14b (R-17, see Open below), and stage
reports timed as sign-off times them (R-18), each with its run in
[doc/design_review.rst](doc/design_review.rst). [signoff/pending](signoff/pending) is
empty.

The release run of the tag `v1.2`, `make signoff` in one piece from a clean clone, ended SIGN-OFF
RUN PASS in 7,675 s with the figures of the table above ([runs/release.rst](runs/release.rst), section
Release 1.2).

Open: R-17 is not fully met. A second clean build of the tag gave the release run's tile, and the
same top layout (GDS, DEF and global-route guides equal), but the top's databases from the global
route on differ from the release run's in 74 bytes, where some records are written in another
order. Probes place the source in the global-route stage's setup and hold repair on an overloaded
machine; the command and the records were not found (section Second build of
[runs/release.rst](runs/release.rst)). One mutant survives that the interface's bound cannot catch, and one is equivalent
([runs/mutants.rst](runs/mutants.rst)). The SRAMs' figures rest on typical-only views. Ten of the 18
SRAM clock pins come after the registers' mean arrival at FF (up to 29.8 ps, the window RAM), against
the flow's aim of 55 ps before it; their paths pass on slack ([runs/gating.rst](runs/gating.rst),
section Run 14c).

The RTL's function is release 1.1's. Its 1.0 part was frozen at commit c824a18 (outline 282.528 x
235.44 um); later RTL changes came from reports and reviews: the reset stages and phase copies
(design review DR-16 to DR-21), an `aclk` toggle for each phase copy, the checks' reset rule for
gate-level runs, `CLIPPED` and the ID revision (release 1.1) and the SRAM clock gates (release 1.2).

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
run fails if any step failed. Run 14a took 6,770 s from a clean clone (release 1.0's run closing-2,
7,320 s). At the tag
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
