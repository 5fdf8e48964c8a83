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

This is release 1.2 with two faults at the reset boundaries mended in the top since its tag. The AXI
port refuses core-side accesses from the first core-reset cycle on, and `aresetn` drops a descriptor
that the feeder has taken for a zone that has not started, with its coefficient load. `rst_n` has the
40% input budget of the other inputs ([doc/design_review.rst](doc/design_review.rst), rows RB-1 to
RB-3). The tile is unchanged.

Release 1.2 gave each of the 18 SRAM clock pins a clock gate of its own, enabled by its
macro's access strobe, so that a macro's clock pin pulses only on the edges where it is read or
written ([doc/plan.rst](doc/plan.rst), section Release 1.2). The function is otherwise release 1.1's (the
clipped-pixel count `CLIPPED`, `ID[7:0]` = 0x02), and release 1.1's patches are folded into the
mainline sources (`rtl/`, `tb/`, `model/`, `tests/cases/`, `design.json`). `make signoff` builds both
levels again from the RTL, with the outline, pins, macro placement, power grid, clocks and modes of
release 1.0. Both levels sign off, and the top reads **68.97 mW** at TT over the
workload against the goal of at most 80 mW (release 1.1: 114.64 mW; the SRAM clock pins fall from
54.54 mW to about 9.3 mW, [runs/power.rst](runs/power.rst)).

The table below gives the figures of run 15b, `make signoff` in the checkout at commit 3d2ed16 on
2026-12-24 and 25. Its tile has release 1.2's databases and GDS byte for byte. Its top is built again
from the RTL: the stages up to the routed database (`5_2_route.odb`) come from run 15a, `make signoff`
of commit a559902, and the ECO and final stages from 3d2ed16, which keeps a gated port register on its
gate's branch (15a's ECO had moved one off it, and its sign-off failed equivalence there). The runs
are recorded in [runs/reset_bounds.rst](runs/reset_bounds.rst). Release 1.2's own figures (run 14c),
its release run and a second build of its tag are in [runs/release.rst](runs/release.rst), section
Release 1.2, and its runs in [runs/gating.rst](runs/gating.rst).

![Routed top level, the 18 SRAM clock gates marked, run 15b](runs/ola_top_15b.png)

The specification is [doc/plan.rst](doc/plan.rst) with [doc/interface.rst](doc/interface.rst); the review
findings are in [doc/design_review.rst](doc/design_review.rst) and the integration notes in
[doc/integration.rst](doc/integration.rst).

## Earlier releases

- Release 1.2, commit 7a722c5, tag `v1.2`: a clock gate in front of each SRAM clock pin, both levels
  built again from the RTL, 68.89 mW at TT. Its release run, the second build of the tag and its
  figures (run 14c) are in [runs/release.rst](runs/release.rst) (section Release 1.2), and its runs
  in [runs/gating.rst](runs/gating.rst).
- Release 1.1, commit 36418ac, tag `v1.1`: the clipped-pixel count `CLIPPED` (0x0010) and `ID[7:0]` =
  0x02, made as a functional ECO on the routed 1.0 top with the tile untouched. Its release run and
  figures are in [runs/release.rst](runs/release.rst) (sections Release 1.1 and Figures of release
  1.1), and its ECO runs in [runs/eco_clip.rst](runs/eco_clip.rst). A rebuild of the tag gives release
  1.1 only when its tile comes out with release 1.0's SHA-256, which three of six clean builds did
  (section A rebuild of v1.1 whose tile misses).
- Release 1.0, commit eeac00b, tag `v1.0`: the first release. Its release run and figures are in
  [runs/release.rst](runs/release.rst) (sections Release 1.0 and Figures of release 1.0), and its
  closing runs in [runs/top_closure.rst](runs/top_closure.rst).

The lock check (`signoff lock`) compares a project with the locked testbench and cases. The mainline
passes it. The locked testbench's run `reset_axi` now makes zone 1 wait for a new push after
`aresetn`, so the tag `v1.2` fails the check on `tb/ola_tb.sv` alone (run on this machine on
2026-12-25). At the tags `v1.0` and `v1.1`, whose `tb/` and `tests/cases/` are release 1.0's (the 1.1
changes lived in `eco/clip/`), it failed on 21 of the 60 locked files (2026-12-23). A sign-off run at
any of the three tags therefore fails its `lock` check now; their records were made before the
change of the lock.

## Targets and results

Figures of run 15b ([runs/reset_bounds.rst](runs/reset_bounds.rst), section Run 15b) unless the
last column names another run; each run is in [runs/runs.csv](runs/runs.csv). Figures that rest
on the SRAMs' typical-only views are estimates. The Limit column holds the specification's limits.
Where the specification sets none, an entry marked "own tolerance" or "own goal" is the project's own
bar for its check and is not a limit.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Top sign-off | SIGNOFF PASS | SIGNOFF PASS, 30 checks with the record | 15b |
| Top setup at SS, 889 ps, OCV | >= 0 | +40.4 ps | 15b |
| Top hold at FF | >= 0 | +5.0 ps | 15b |
| Top power at TT, workload | own goal: at most 80 mW | **68.97 mW**: 14 SRAMs and 8 tiles 59.93 (the SRAM clock pins about 9.3, [runs/power.rst](runs/power.rst)), clock network 3.87, registers 3.18, logic 1.99 (estimate: SRAMs from typical views) | 15b |
| Top clocks | port skew 44.45 ps, clock slew 60 ps at TT | 42.2 ps at SS (`u_overlap.g_queue[13].word[59]_reg`, a gated register that the flow does not move); 34.3 ps | 15b |
| Top slew and capacitance | 320 ps, 23.04 fF | worst 287.2 ps; worst 12.16 fF | 15b |
| Top detailed route | no violation | 0 after the route and after each ECO round | 15a, 15b |
| Top DRC, LVS | clean | 0 judged markers, LVS pass | 15b |
| Top static IR drop | at most 2% | 0.52% VDD, 0.60% VSS (estimate) | 15b |
| Top size | | 23,695 cells synthesized, 27,297 placed | 15b |
| AXI accesses at a core reset | refused at edges t + 3 to p + 2, served at t + 2 and before | 90 of 90 cases; the self-test's late flag fails 18 | `make axi-reset-sim`, `make axi-reset-self-test` |
| Descriptor drop at `aresetn` | the next zone uses the descriptor pushed after the reset | 30 of 30 cases, each kind of load state reached; the self-test without the cancel fails 13 | `make queue-drop-sim`, `make queue-drop-self-test` |
| SRAM clock pins | each pin on its own gate (PG-3) | 18 of 18 on their own ICGx4 gate; slew 62.1 to 65.6 ps at SS, 29.9 to 33.6 ps at FF | `make sram-clock-report` in 15b |
| SRAM clock pulses | each pin pulses only on edges whose strobe was set | 282,352 pulses over 92,569 `clk` edges of the workload, 16.9% of ungated | `make sram-clock-check` in 15b |
| Flat timing over both levels | >= 0 | +35.5 ps setup at SS, +5.0 ps hold at FF, PASS in both modes | `make flat-timing` in 15b |
| IR drop, top and tile | at most 3% | 0.88% VDD, 0.90% VSS | `make targets` in 15b |
| SLVT share, top and tiles | at most 32% | 1.51% of the top, 0.27% with 8 tiles, 0% in the tile | `make targets` in 15b |
| Scan shift, top | every chain flushes | 16 chains, 15,148 flip-flops with the tiles | `make scan-sim-top` in 15b |
| Reset, four-state | no control output unknown | pass, 303 cycles | `make reset-sim` in 15b |
| Stage reports against sign-off (R-18) | own tolerance: within 2 ps | each final figure within 0.1 ps of sign-off's | `make stage-timing-check` in 15b |
| Repeat build (R-17) | same databases | not repeated for this build; release 1.2: 10 of 14 equal against a second build of the tag, the top's four databases from the global route on differing in 74 bytes with equal GDS and DEF ([runs/release.rst](runs/release.rst)) | release-1.2, release-1.2b |
| Tile sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks | 15b |
| Tile setup at SS, 889 ps, OCV | >= 0 | +46.8 ps | 15b |
| Tile hold at FF | >= 0 | +8.5 ps | 15b |
| Tile static IR drop | at most 1% | 0.36% | 15b |
| Tile power at TT, workload | | 4.10 mW | 15b |
| Tile DRC, LVS | clean | 0 judged markers, LVS pass | 15b |
| Tile size | at most 32,000 cells (twice the planned 15,300) | 15,304 cells synthesized, 15,939 placed at `TAPS` = 6 | 15b |
| Tile latency | at most 12 cycles | 10 cycles | RTL assertion in `ola_tile`, every bench run |
| Tile views | own tolerance: arcs within 5 ps or 5% of sta | pass at SS and at FF, inputs limited to 320 ps | `make tile-handoff-check` in 15b |
| Top views | own tolerance: arcs within 5 ps or 5% of sta | 796 arcs at SS and at FF | `make top-handoff-check` in 15b |
| Scan shift, tile | every chain flushes | 4 chains of 309 | `make scan-sim-tile` in 15b |
| Worst zone | at most 7,000 cycles | 6,845 cycles | bench run workload, sign-off's `bench` in 15b |
| Coverage | 90% lines and branches | top 99.56% and 99.37% (the four lines not reached mark a cancelled load, which `make queue-drop-sim` drives), tile 100% and 100% | 15b |
| Mutants | 26 of 30, 14 of 20 | top 29 of 30 and 19 of 20, tile 30 and 19 ([runs/mutants.rst](runs/mutants.rst)) | 15b |
| Lock | testbench and cases equal the lock | pass at both levels | sign-off's `lock` in 15b |
| Outline | 1.2:1, tiles at 58% | 282.528 x 235.44 um, tile placed at 58.61% | [doc/plan.rst](doc/plan.rst), section Floorplan; `make targets` |

## Status

The reset boundaries are mended in the RTL of the top and signed off in run 15b: the AXI port's flag
(RB-1), the descriptor drop at `aresetn` (RB-2) and the budget of `rst_n` (RB-3), each with its test
in [doc/design_review.rst](doc/design_review.rst). The locked testbench equals the lock, and its run
`reset_axi` fails on the previous RTL and passes here. [signoff/pending](signoff/pending) is empty.
Run 15b was made in a working checkout, not from a clean clone, and this state of the mainline is not
tagged.

Release 1.2 is closed at the tag `v1.2`: the clock gates in the RTL with their drive (PG-1), the tree
that hangs the gates' clock pins in the macros' place (PG-3), the SRAM paths judged by their slack
(PG-2), the bench's runs without the ECO's copy of the cases (PG-4), a flow without the mirroring after
the tree (R-17, see Open below), and stage reports timed as sign-off times them (R-18). Its release
run, `make signoff` in one piece from a clean clone of the tag, ended SIGN-OFF RUN PASS in 7,675 s
([runs/release.rst](runs/release.rst), section Release 1.2).

Open:

- R-17 is not fully met. A second clean build of the tag `v1.2` gave the release run's tile, and the
  same top layout (GDS, DEF and global-route guides equal), but the top's databases from the global
  route on differ from the release run's in 74 bytes, where some records are written in another
  order. Probes place the source in the global-route stage's setup and hold repair on an overloaded
  machine, and the command and the records were not found (section Second build of
  [runs/release.rst](runs/release.rst)). Run 15b's tile repeated release 1.2's seven files, and its
  top was not built twice.
- The port skew at SS is 42.2 ps of the 44.45 allowed, at `u_overlap.g_queue[13].word[59]_reg`.
  The flow centres only ungated port registers, and this one sits behind its queue entry's clock gate.
- The own benches `make axi-reset-sim` and `make queue-drop-sim` read internal state and are not
  sign-off benches, so the sign-off's coverage and mutants do not count them. The four lines that
  only the queue-drop bench reaches are the ones that sign-off's coverage lists.
- One mutant survives that the interface's bound cannot catch, and one is equivalent
  ([runs/mutants.rst](runs/mutants.rst)). The SRAMs' figures rest on typical-only views. Seven of
  the 18 SRAM clock pins come after the registers' mean arrival at FF (up to 15.8 ps, the window
  RAM), against the flow's aim of 55 ps before it, and their paths pass on slack.

The RTL's function is release 1.1's with the reset boundaries mended. Its 1.0 part was frozen at
commit c824a18 (outline 282.528 x 235.44 um); later RTL changes came from reports and reviews: the
reset stages and phase copies (design review DR-16 to DR-21), an `aclk` toggle for each phase copy,
the checks' reset rule for gate-level runs, `CLIPPED` and the ID revision (release 1.1), the SRAM
clock gates (release 1.2) and the reset boundaries (RB-1, RB-2).

## Test

The test command, which `.ci/run` calls, is

    make ci

It runs two lanes side by side: `signoff run --only lock,design,bench,coverage,mutants` at both levels,
and the model's own checks, the tile's flow through global placement with its gate (no unconstrained
endpoint, no constraint that matches nothing, no illegal macro, no unconnected supply) and the gate's
self-test, `signoff run --early` at both levels, the floorplan check script, the SRAM clock check's
self-test, and the benches of AXI accesses at a core reset (`make axi-reset-sim`) and of the
descriptor drop at `aresetn` (`make queue-drop-sim`), each with its self-test, which applies a patch
from `tests/cases/` to a copy of the RTL and must see the bench fail. A clean run of commit 3d2ed16 took 948 s ([runs/reset_bounds.rst](runs/reset_bounds.rst)).

    make signoff

rebuilds both levels from the RTL to GDS and runs the sign-off command on both, the hand-off and its
checks at both levels, the scan shift simulations, flat timing, the target checks, the four-state reset
simulation, the SRAM clock check and report, and the stage timing check, and ends with the SHA-256 of every stage database and
GDS of both levels (`build/signoff_run/final.sha256`). Each step logs to `build/signoff_run/`, and the
run fails if any step failed. Run 14a took 6,770 s from a clean clone (release 1.0's run closing-2,
7,320 s), and run 15b, with the tile and the top's stages up to the route already built, 4,784 s. At the tag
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
| `tb/` | the top-level testbench (locked), the four-state reset bench, and the own benches of AXI accesses at a core reset and of the descriptor drop at `aresetn` |
| `model/` | the bit-exact Python model and the generator of `tests/cases/` |
| `constraints/` | SDC for each level, both modes |
| `flow/` | synthesis, floorplan, power grid, slice placement, scan, placement, clock tree, routing, ECO, view and hand-off scripts, by level (`flow/ola_tile`, `flow/ola_top`) and shared (`flow/common`) |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `scripts/` | own checks that `signoff` does not make, and the timing views' derate fold |
| `doc/` | specification, interface, review and integration notes |
| `runs/` | run table, run records and layout pictures |
