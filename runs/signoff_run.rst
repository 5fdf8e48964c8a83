Sign-off runs from a clean checkout
===================================

.. list-table::
   :header-rows: 1

   * - Run
     - What
     - Outcome
   * - signoff-1
     - ``make signoff`` on a clean clone of 6a8b21e
     - tile SIGNOFF PASS; the top stopped in its detailed route (below, at the end)
   * - signoff-2
     - ``make signoff`` on a clean clone of ca90180
     - stopped by hand at the top's global route to take in the delay cells (b7ea478)
   * - signoff-3
     - ``make signoff`` on a clean clone of b7ea478, resumed twice at later commits (below)
     - both levels routed and streamed; tile SIGNOFF PASS; top SIGNOFF FAIL; SIGN-OFF RUN FAIL
   * - signoff-4
     - ``signoff run`` of the top at a91b739 on signoff-3's routed top, finalized and streamed again
     - SIGNOFF FAIL, 20 checks pass; the misses are listed in ``signoff/pending``

Run signoff-3
-------------

``make signoff`` ran on a clean clone of commit b7ea478, with the requirements' folder beside it as CI
lays it out. It was resumed in the same clone, never cleaned, at three later commits, each of which
changed only files that no finished step had read, or only the final stage:

.. list-table::
   :header-rows: 1

   * - Time
     - Commit
     - Change
     - Steps it reran
   * - 05:48
     - b7ea478
     - start: the top's hold repair may take the delay cells HB1-4xp67
     - all
   * - 06:10
     - 43fdb15
     - ``patience = 3`` in the top's configuration, while the tile was building
     - none (nothing had read it)
   * - 07:01
     - 1e84513
     - the top's detailed router makes its first pass alone (it was set to eight); the run was stopped
       20 minutes into the router and restarted with the top's stages up to global route touched,
       since only the router reads the setting
     - top detailed route on; tile sign-off, hand-off and scan simulation
   * - 07:46
     - 7ca7f70
     - fillers of both flavours: the final stage had stopped with ``DPL-0050 No fillers found for
       SLVTN``; stages before it touched, since only the final stage reads the list. A final stage
       with the new list on the tile gave a byte-identical DEF
     - top final stage on; tile sign-off, hand-off and scan simulation

Each restart emptied ``build/signoff_run/*.txt`` while steps of the stopped run were still going, so
its ``summary.txt`` mixes both; the figures below are from the steps' own logs. The tile's steps
took 1,678 s to GDS, 75 s for the views, 2,190 s for sign-off (1,876 s when rerun), 70 s for the
hand-off and 110 s for the scan simulation. The top took 24 minutes from synthesis to global route,
28 minutes for the router's pass at 8 threads, 120 s for the final stage and the stream, 2,432 s
for its sign-off, 179 s for its hand-off and 1,407 s for its scan simulation; flat timing took
1,038 s.

Tile
~~~~

SIGNOFF PASS, 27 checks, with the same figures as signoff-1 (+43.3 ps setup at SS, +7.6 ps hold at
FF, 0.37% IR drop, 4.11 mW, 0 judged DRC markers, LVS pass). Its hand-off passed, and the scan
simulation flushed its four chains of 309 flip-flops.

Top flow
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold (ps)
     - Cells
   * - detailed placement (ideal clocks)
     - -6.1
     - -10.0
     - -44.2
     - 22,131
   * - clock tree, before repair
     - -62.4
     - -2,451.7
     - -87.2
     - 23,205
   * - clock tree, after repair
     - +10.5
     - 0
     - +6.4
     - 26,219
   * - global route, before repair
     - -106.5
     - -6,111.0
     - -32.4
     - 26,219
   * - global route, after repair
     - -42.6
     - -121.0
     - +0.9
     - 26,881
   * - final, extracted (f5f4767's final report on the same routed database)
     - -43.8
     - -636.4
     - -2.9
     - 26,881 and 656,263 fillers

Hold repair after the tree put 3,013 cells on 2,698 endpoints, where signoff-2's tree, without the
delay cells, took 6,085 BUFx2; at global route it put 17 on 543 endpoints. The worst setup path at
global route runs from ``u_feeder.next_loaded_reg`` to ``u_feeder.zones_issued[14]_reg`` through a
placement detour of 247 ps of slew on one wire. Global route had no overflow.

The router's one pass took 28 minutes and left 9,081 violations, the same count as a pass at
4 threads on the same global routes:

::

   [INFO DRT-0199]   Number of violations = 9081.
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6
   CutSpcTbl            0      0      0      0    106      0    120      0      8      0      3
   EOL                  0    384      0    127      0     45      0     10      0      0      0
   Metal Spacing        4    191      0    631      0    146      0     76      0      0      0
   Recheck              4   1529      0    997      0    281      0     45      0      1      0
   Short                0    746     58    375     11     77      6     85      1     15      0
   eolKeepOut           0   2298      0    424      0    220      0     54      0      3      0

Of them 7,087 lie in the east band, 1,590 in the west band, 270 in the spine, 124 in the channels
and 10 over the tiles. The densest 10 um squares are west of the kernel RAM (x 220 to 250 um,
y 10 to 70 um: up to 268 markers each) and around the overlap banks (x 240 to 270 um, y 140 to
160 um). The kernel RAM has 512 data pins at a 0.144 um pitch on its west edge, and the cells
placed against it filled up to 87% of the area with 2,000 signal pins in 100 um2 at global route of
signoff-1. With the delay cells the densest 100 um2 held 1,424 pins after the tree, and the
router's first pass left 9,081 violations where signoff-1's (on the older tile views) left 13,081;
the pin edges stayed crowded. A pass of
the router over the top takes about half an hour, and signoff-1's second and third passes ended
at 3,610 and 3,683; a whole sign-off run could not wait for more.

Test: bands along the pin edges
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A test in a scratch copy of commit 1e84513, not in the repository, rebuilt the top from the
floorplan at 4 threads with partial placement blockages (``create_blockage -max_density 40``) in a
14 um band west of the kernel RAM, the first overlap bank and the window RAM, and a 6 um band east
of each line buffer. They steered global placement and were removed before legalization, since the
legalizer takes any blockage as closed (``DPL-0004 Placed in rows check failed (1103)`` when they
stayed). Global route ended at -38.6 ps of setup and +9.4 ps of hold (signoff-3: -42.6 and +0.9),
and the router's first pass, in 56 minutes at 4 threads, left 7,853 violations against 9,081:
6,130 in the east band (7,087), 1,357 in the west band (1,590). The densest squares moved west of
the bands (x 210 to 230 um), so the east band's logic is crowded as a whole, not only at the pin
edges. The bands were not taken into the flow.

Top sign-off (7ca7f70)
~~~~~~~~~~~~~~~~~~~~~~

SIGNOFF FAIL, 16 checks passed. Beside the misses that signoff-4 still shows, it found four faults of
our own, each mended and judged again in signoff-4:

- ``lvs gds/cells`` and 74 ``drc`` rules on the cells' own layers: the four south-row tiles, placed
  FS, lay a tile's height below their places in the GDS (``u_tile[1] (ola_tile) is not at its place in
  the GDS``). The stream put a mirrored block's reference at its DEF corner with no shift. Commit
  f6cd722 moves each block to its DEF corner and fails if one matches none.
- ``structure drivers``, ``equiv outputs`` and ``rtl outputs``: ``assign s_axi_rdata[16] =
  scan_out[0];`` in the netlist that sign-off writes. The constant net that drives eight read-data
  bits and the line buffers' unused write bits kept the name ``scan_out[0]`` from before the chains
  were stitched, so the netlist shorted it to that port. The scan simulation's chain 0 failed for the
  same reason (``unknown value on scan_out in cycle 961``). Commit 178a17f renames such nets in the
  final stage, as the hand-off already did.
- ``grid pins``: ``global_connect`` skipped the two dont_touch ``rst_n`` port buffers
  (``ODB-0383``), whose supply pins were on no net. Commit a91b739 connects them.
- ``power``, ``ir`` and ``levels`` could not run: ``there is no file build/signoff_tile/report.json``,
  since the restart put the tile's sign-off beside the top's and a run empties its folder first.
  Commit 2707d68 runs the top's sign-off after both lanes.

It also showed two findings of the configuration, both allowed with their reasons in commit 178a17f:
the two low AXI address bits are not read (word offsets), and eight read-data bits are 0 in every
register. The RTL comparison matched the reduction's terms by name, which synthesis had stored as two
64-bit words (``u_reduce.term[0][16]_reg`` only in the final netlist); they are listed under
``[[retimed]]`` in a91b739. The tiles' ``scan_in`` pins, tied low in the RTL and driven by the chains,
are held low with ``scan_en`` for the comparison in 10bf515.

Run signoff-4
-------------

The top's routed database from signoff-3 went through the final stage and the stream again in the
work tree at a91b739 (the router's output untouched), and ``signoff run signoff/ola_top.toml`` judged
it whole at 8 threads in 44 minutes, with the tile's sign-off report of signoff-3:

::

   SIGNOFF FAIL ola_top (not signed off): 20 passed; failed: equiv, rtl, routing, ir, drc, lvs, slack,
   clocks, electrical, record; not applicable: frozen, antenna, rebuilt, faults
   figures: bench_zone_cycles=6845 synth_cells=22578 die_area_um2=66518 core_area_um2=65404
   cell_area_um2=4002.8 wire_length_um=3.0824e+05 power_mw=113.9 period_ns=0.889
   setup_slack_ns=-0.043795 hold_slack_ns=-0.000737 timed_endpoints=23284

``equiv`` and ``rtl`` failed there only on the tiles' ``scan_in`` pins (and on 60 multiplier registers
left undecided beside that difference). With the hold of commit 10bf515 on the same database,
``--only equiv`` passed (6 of 6) and ``--only rtl`` passed (7 of 7, 264 s). The remaining misses, each a
row in ``signoff/pending``:

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
     - Where, and the cause as far as read
   * - routing
     - 974 shorts, 30 rule items
     - the router's single pass; east band
   * - drc
     - 11 rules, 140 of 696 windows run
     - routing layers only (M3 to M5, V3 to V6), same cause
   * - lvs
     - 480 shorts
     - same cause, VDD and clock nets among them
   * - slack
     - -43.8 ps setup at SS (71 endpoints), -0.7 ps hold at FF
     - ``u_axi.aclk_toggle_reg`` to ``u_apodize.write_data[57]_reg``; ``u_feeder.zero_beat[0]_reg`` to
       ``u_line4.u_macro/addr_in[0]``
   * - clocks
     - port skew 46.9 ps for 44.45; clock slew at TT 103 ps for 60 (10 pins)
     - ``u_feeder.zones_issued[10]_reg``; ``u_loader``'s capture clocks, whose nets are among the shorts
   * - electrical
     - 78 pins over 0.32 ns of slew, up to 0.406 ns
     - scan inputs of ``u_loader``'s capture registers
   * - ir
     - 11.1% on VDD, 7.2% on VSS, for 2%
     - the intensity output buffers at the east edge (281.2, 136.4 um); see below
   * - record
     - no top row in ``runs/signoff.csv``
     - recorded once the routing is finished

Passed: lock, size, design, structure, grid, crossings, placement, bench, parasitics, corners,
coverage, exceptions, constrained, sdc, power (113.9 mW at TT over the workload, the tiles counted
with 4.11 mW each), macros, gatesim, mutants, levels and goals.

IR drop
~~~~~~~

The drop of signoff-4 (``build/signoff_top/ir/VDD.voltage.csv``) rises steadily from west to east
along three rows just above the overlap banks (y 135.27 to 136.35 um: 0.675 V at x 241 um, 0.622 V at
x 280 um), while the row at y 136.89 um stays above 0.690 V. The rows' rails carried no M2-M3 via
from x 240 um to the east edge: the core grid puts none inside the SRAM grid's 2 um halo, and the
rows were cut at 0.54 um from the macros. The same held below the banks (y 99.36 to 99.90 um), in
all 65 rows with a rail stretch of 47.9 um without a via. Commit 9713141 stops the rows, the taps
and both macro grids at one halo of 2 um; a floorplan at that commit has no rail stretch over
5.4 um, and ``scripts/check_floorplan.py`` now fails a stretch over two strap pitches (it fails
signoff-3's top). At commit c8b297a the top placed legally (run halo-1: +5.5 ps of setup with
ideal clocks, 22,129 cells) and passed ``check_floorplan.py``, the rail test included; it has not
been routed and judged at that commit.

Own scripts on the routed top
-----------------------------

.. list-table::
   :header-rows: 1

   * - Script
     - Database
     - Result
   * - ``make top-handoff``
     - signoff-3 (7ca7f70)
     - PASS, 179 s: GDS, LEF, netlist, SPEF, SDC, Liberty at SS and FF
   * - ``make scan-sim-top``
     - signoff-3 (7ca7f70)
     - FAIL: chain 0 unknown at ``scan_out`` (the shorted net above); 15 chains pass
   * - ``python3 scripts/scan_sim.py ola_top``
     - signoff-4's (a91b739)
     - SCAN PASS, 16 chains, 14,790 flip-flops, 2,042 cycles in 1,290 s
   * - ``make flat-timing``
     - signoff-3's hand-off
     - FAIL: -60.1 ps setup (TNS -3,638.5 ps) at SS from ``rst_n`` to ``u_overlap.iout_data[9]_reg``;
       -1.1 ps hold at FF in both modes from ``u_feeder.col_data[9]_reg`` to
       ``u_tile[0]/col_data_q[9]_reg``; shift at SS passes. Its self-test passed.
   * - ``make targets``
     - signoff-4's
     - FAIL on static IR drop (top and tile 11.5% on VDD, 7.5% on VSS, for 3%); SLVT 0.68% at the top,
       0.12% with the tiles; utilization 13.3% placed and 15.5% routed at the top; 12 um channels;
       nothing in the keep-out; every ICG's test enable on ``scan_en``
   * - ``make reset-sim``
     - RTL
     - PASS

The routed top is drawn in ``runs/ola_top_routed.png`` by ``scripts/layout_picture.py`` from the
router's database (``5_2_route.odb``, fillers not drawn). The cells crowd the kernel RAM's west edge
in a half disc.

Not run
-------

- No ECO stage on the routed top, and no second pass of its router.
- ``make signoff`` has not run in one piece from a clean clone to the end: signoff-3 was resumed at
  later commits, and signoff-4 judged the top in the work tree. Its time in one piece is estimated
  from signoff-3's steps at about two and a half hours.
- signoff-4 reused the tile's sign-off report from signoff-3, made on the same tile GDS (same
  checksum).

Run signoff-1
-------------

Run signoff-1 is ``make signoff`` on a clean clone of commit 6a8b21e (RTL frozen at c824a18), laid
out as CI lays it out. It built the tile from the RTL to GDS at 8 threads, then ran the
tile's sign-off, hand-off and scan simulation at 4 threads beside the top's flow, sign-off, hand-off
and scan simulation at 8, and last flat timing, the target checks and the four-state reset
simulation.

Tile (signoff-1)
~~~~~~~~~~~~~~~~

The tile passed every check:

::

   SIGNOFF PASS ola_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults
   figures: bench_zone_cycles=6845 synth_cells=15304 ... setup_slack_ns=0.0433 hold_slack_ns=0.007578

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup at SS, ``func``
     - +43.3 ps
   * - hold at FF
     - +7.6 ps
   * - shift mode, setup and hold
     - +2,690 ps and +7.6 ps
   * - clock skew, port skew
     - 32.9 ps, 10.9 ps
   * - cells placed, cell area
     - 15,928, 2,313 um2 (60.9% of the core)
   * - power at TT over the workload
     - 4.11 mW (clock 1.19 mW)
   * - static IR drop
     - 0.37% (2.6 mV)
   * - DRC
     - 0 judged, 9,839 stock markers
   * - coverage
     - 100% of lines and branches
   * - mutants
     - 100%, control 95%

Its hand-off wrote the GDS, LEF, netlist, SPEF, SDC and both Liberty views in 66 s, and the scan shift
simulation flushed its four chains of 309 flip-flops (1,235 in all).

Top (signoff-1)
~~~~~~~~~~~~~~~

The top's flow ran on the tile's routed views, with each SRAM's y on the M4 track grid and setup
repaired again after hold at global route (commits 6a8b21e and 4a74907).

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold (ps)
     - Cells
   * - detailed placement (ideal clocks)
     - 8.9
     - 0
     - -44.5
     - 22,130
   * - clock tree, after repair
     - 7.2
     - 0
     - 6.2
     - 29,418
   * - global route, before repair
     - -95.1
     - -5,672
     - -17.5
     - 29,418
   * - global route, after repair
     - -8.3
     - -8.3
     - 6.3
     - 31,163

Global route ended with no overflow (12.7% of the resources used). Detailed route no longer
reported an off-grid SRAM pin (DRT-0418) or a failed maze route (DRT-0255), but it started with far
more violations than the tile did:

::

   [INFO DRT-0199]   Number of violations = 13081.
   [INFO DRT-0195] Start 1st optimization iteration.
   [INFO DRT-0199]   Number of violations = 3610.
   [INFO DRT-0195] Start 2nd optimization iteration.
   [INFO DRT-0199]   Number of violations = 3683.

The tile's passes left 2,420, 286 and 0. At 8 threads the top's first pass took 32 minutes, the
second 39 and the third 26, so the run could not reach the top's GDS, sign-off, hand-off, scan
simulation, flat timing and target checks before these records were written. Where the violations lie was not
read, because the router writes its report only at the end.

Tile views without wires
~~~~~~~~~~~~~~~~~~~~~~~~

A review of the hand-off views against the flow's showed that ``flow/common/views.tcl`` timed the
routed tile without its extracted wires, since ``extract_parasitics`` alone does not annotate the
timer. The views that signoff-1 placed, routed and would have judged the top on were optimistic:

.. list-table::
   :header-rows: 1

   * - Figure of the slow view
     - Flow's view
     - With the extracted wires
   * - clock pin capacitance
     - 2.3 fF
     - 5.1 fF
   * - clock tree latency (``max_clock_tree_path``)
     - 169.6 ps
     - 202.6 ps
   * - clock to output, port arcs
     - 33 to 126 ps faster
     -

Commit 7f8bdf7 writes and reads back the SPEF before ``write_timing_model``, and the slow view then
equals the hand-off's. The top has to be built again on the new views.

Not run in signoff-1
~~~~~~~~~~~~~~~~~~~~

- The top's GDS, its whole sign-off run in both modes, its hand-off, its scan shift simulation,
  flat timing over both levels and ``make targets``: signoff-1 had not reached them.
- No ECO on a routed top.
- The time of a whole ``make signoff`` run is not known yet. Its tile steps took 1,972 s (flow to GDS),
  72 s (views), 2,403 s (sign-off), 66 s (hand-off) and 138 s (scan simulation).
