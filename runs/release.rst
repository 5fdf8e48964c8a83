Release 1.1
===========

Release 1.1 is not yet made: no commit is tagged ``v1.1``.

Run rel11-a, a ``make signoff`` from a clean clone of commit d2f1344 with an empty build folder,
started at 10:29 on 2026-12-22 as the candidate release run. On this machine its steps took about 1.8
times as long as run closing-2's (tile to GDS 1,445 s against 618, the tile's sign-off 1,838 s against
909, the top's first detailed routing pass 18.5 minutes), so the run, which would need about six hours
here, could not end within the working session, and it was stopped. What it finished:

- ``tile-gds``, ``tile-views``, ``tile-signoff`` (SIGNOFF PASS, 28 checks: setup +43.3 ps, hold
  +7.6 ps, 4.106 mW, the figures of run closing-2), ``tile-handoff`` and ``scan-sim-tile``, all PASS.
  The tile's final database has the SHA-256 in ``runs/ola_tile_final.sha256``, which ``make
  tile-sha-check`` now compares (it fails on a changed hash). The SHA-256 of release 1.0's tile was
  not written into the repository, so its equality with 1.0's rests on the equal figures alone.
- ``top-gds`` PASS in 9,287 s (4,481 s in run closing-2), with the same router counts as run
  closing-2 (5,403 violations after the first pass, 0 after each ECO round). The run was stopped at
  13:37, as the ECO (``clip-gds``) and the 1.0 top's sign-off lane began, so neither has a result.

Before this run, commit 2791c5d was started as a candidate and stopped after its tile steps, since a
CI run of it showed that ``ci-function-clip`` judged ``lock`` alone (the commas of its check list split
make's call); commit d2f1344 fixed that, and ``make ci-function-clip`` then passed (lock, design and
bench, 16 of 16 bench items, on a clean clone of d2f1344). ``make ci`` passed on a clean clone of
commit 778c678 (at 4 and 2 threads beside run rel11-a, 1,831 s).

Release 1.0
===========

Release 1.0 is commit eeac00b, tagged ``v1.0``.

The release run
---------------

``make signoff`` ran once from a clean clone of commit eeac00b, in one piece with an empty build
folder, from 22:50 to 00:52 on 2026-12-21/22 (7,320 s), and ended ``SIGN-OFF RUN PASS`` (run
closing-2; each step and its time in ``runs/top_closure.rst``, section Closing run). On that run's
build, ``signoff run CONFIG --release`` then ran at both levels (``--out`` of their own, tile at 4
threads, top at 8):

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Checks
   * - ``ola_tile``
     - SIGNOFF PASS, release
     - 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   * - ``ola_top``
     - SIGNOFF PASS, release
     - 30 passed (lock, size, structure, design, equiv, placement, crossings, grid, lvs, electrical,
       parasitics, slack, corners, bench, power, coverage, exceptions, clocks, constrained, sdc,
       routing, ir, macros, gatesim, drc, rtl, mutants, levels, goals, record); not applicable:
       frozen, antenna, rebuilt, faults

Both release reports list nothing as not run, and ``signoff/pending`` is empty. The figures of the
release runs equal those of the closing run's sign-off at both levels: the tile's setup +43.3 ps, hold
+7.6 ps, 0.37% IR and 4.11 mW; the top's setup +13.1 ps, hold +5.0 ps, port skew 40.7 ps, clock slew
37.2 ps, IR 1.20% and 1.40%, 114.4 mW.

On the same build, ``make tile-handoff-check`` (366 arcs at SS and FF), ``make top-handoff-check`` (267
LEF pins, 796 arcs at SS and FF, the SDC) and ``make handoff-check-self-test`` passed.

The README's table of targets names run closing-2 for every figure that this run makes, and each of
those was compared with its report (``build/signoff_top/report.json``, ``build/signoff_tile/report.json``,
``build/flat_timing``, ``build/targets/summary.txt``, the scan and reset logs in
``build/signoff_run/``). The rows that name another source (the tile's latency and the reduction's
cycles from RTL assertions, the outline from the plan, the mutants from a CI run) were not derived
again here; this run's mutation check passed at both levels.

What the release leaves open
----------------------------

- One mutant survives that the interface's bound cannot catch, and one is equivalent
  (``runs/mutants.rst``); both bars of the mutation check are met.
- The SRAMs are fakeram abstracts with typical-only views, so the power and IR figures are estimates.
- The top's port skew is 40.7 ps of the 44.45 ps allowed, at ``rst_overlap_n_reg``.

Figures of release 1.0
----------------------

The README gave these figures for release 1.0 until release 1.1 work began. They come from run
closing-2 unless the last column names another run or command. Figures that rest on the SRAMs' typical-only
views are estimates.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Measured
     - Run
   * - Tile sign-off
     - SIGNOFF PASS
     - SIGNOFF PASS, 28 checks
     - closing-2
   * - Tile setup at SS, 889 ps, OCV
     - >= 0
     - +43.3 ps
     - closing-2
   * - Tile hold at FF
     - >= 0
     - +7.6 ps
     - closing-2
   * - Tile static IR drop
     - at most 1%
     - 0.37%
     - closing-2
   * - Tile power at TT, workload
     -
     - 4.11 mW
     - closing-2
   * - Tile DRC, LVS
     - clean
     - 0 judged markers, LVS pass
     - closing-2
   * - Tile latency
     - at most 12 cycles
     - 10 cycles
     - RTL assertion in ``ola_tile``, every bench run
   * - Tile size
     - at most 32,000 cells (twice the planned 15,300)
     - 15,304 cells synthesized, 15,928 routed at ``TAPS`` = 6
     - closing-2
   * - Tile views
     - own tolerance: arcs within 5 ps or 5% of sta
     - 366 arcs at SS and at FF, derates folded into the check arcs
     - ``make tile-handoff-check`` on closing-2
   * - Top sign-off
     - SIGNOFF PASS
     - SIGNOFF PASS, 30 checks
     - closing-2
   * - Top setup at SS, 889 ps, OCV
     - >= 0
     - +13.1 ps
     - closing-2
   * - Top hold at FF
     - >= 0
     - +5.0 ps
     - closing-2
   * - Top detailed route
     - no violation, router unbounded
     - 0 after four passes (5,403, 442, 154, 0) and after each of two ECO rounds
     - closing-2
   * - Top DRC, LVS
     - clean
     - 0 judged markers (258 rules), LVS pass
     - closing-2
   * - Top clocks
     - port skew 44.45 ps, clock slew 60 ps at TT
     - 40.7 ps at SS; 37.2 ps
     - closing-2
   * - Top slew
     - 320 ps
     - 286 ps
     - closing-2
   * - Top static IR drop
     - at most 2%
     - 1.20% VDD, 1.40% VSS, worst at overlap bank 3 (estimate)
     - closing-2
   * - Top power at TT, workload
     -
     - 114.4 mW (estimate: SRAMs from typical views)
     - closing-2
   * - Flat timing over both levels
     - >= 0
     - +7.3 ps setup at SS, +5.0 ps hold at FF, PASS in both modes
     - ``make flat-timing`` in closing-2
   * - IR drop, top and tile
     - at most 3%
     - 1.57% VDD, 1.69% VSS
     - ``make targets`` in closing-2
   * - Worst zone
     - at most 7,000 cycles
     - 6,845 cycles
     - bench run workload, every run since commit c824a18
   * - Reduction input to overlap write
     - at most 10 cycles
     - 9 cycles
     - RTL assertions in ``ola_overlap``, every bench run
   * - Outline
     - 1.2:1, tiles at 58%
     - 282.528 x 235.44 um
     - ``doc/plan.rst``, section Floorplan
   * - SLVT share
     - at most 32%
     - 0% tile, 1.8% top
     - ``make targets`` in closing-2
   * - Top utilization
     -
     - 15.3% of the free core, routed
     - ``make targets`` in closing-2
   * - Coverage
     - 90% lines and branches
     - 100% and 100% at both levels
     - closing-2
   * - Mutants
     - 26 of 30, 14 of 20
     - top 30 and 18, tile 30 and 19
     - CI at commit b55c4ba, ``runs/mutants.rst``
   * - Scan shift
     - every chain flushes
     - tile: 4 chains of 309; top: 16 chains, 15,074 flip-flops with the tiles
     - ``make scan-sim-tile``, ``make scan-sim-top`` in closing-2
   * - Reset, four-state
     - no control output unknown
     - pass, 303 cycles
     - ``make reset-sim`` in closing-2
