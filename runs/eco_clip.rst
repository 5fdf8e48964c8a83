Release 1.1 ECO: clipped-pixel count
=====================================

Release 1.1 adds ``CLIPPED`` as a functional ECO on the routed 1.0 top (run closing-2's database,
``build/ola_top/6_final.odb``). The patches in ``eco/clip/`` are applied to a copy of the sources, the
patched RTL is synthesized with the 1.0 settings, ``scripts/eco_cones.py`` compares the two netlists,
and ``flow/ola_top/eco_clip.tcl`` makes the change on the routed database in four stages: edit, detailed
route, repair and fill. Since run clip-5 the repair stage ends by choosing threshold swaps, and the fill
stage makes them first. All ECO runs below used 8 threads. The tile was not touched.

Cones
-----

The cone comparison pairs the registers of both netlists by name and, where synthesis renamed them,
by the function of their data input: 113 registers were renamed (112 of ``u_reduce.term`` and one
generated name), none removed. A register's cone is copied when its next-state function differs; its
cone stops at registers, ports, macro pins and nets of the 1.0 netlist with the same function, which are
reused. Unchanged sinks are shown equal over random and exhaustive patterns, and the sign-off's
``equiv`` check proves the result.

In run clip-3 (the patch that this release carries) the comparison found 71 registers added and
341 cone cells to copy; the counts of each run are given in its section below.

Runs
----

Run clip-1 (first RTL patch)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The edit copied 469 cells and 52 registers, swept 99 gates, and the router took 761 nets to 0
violations in four passes (37 minutes). Extracted, the top read -298.5 ps of setup at SS::

    Startpoint: u_overlap.add_held[8]_reg
    Endpoint: u_overlap.clipped[15]_reg
      543.5  u_overlap.add_held[8]_reg/QN
     1534.6  data arrival time
     -298.5  slack (VIOLATED)

The first patch counted a result in the cycle of the overlap add: the add's carry, the zone count and
the ``CLIPPED`` add in one cycle. The repair stage also stopped at its first call::

    [ERROR RSZ-3006] Failed to insert buffer before loads for net _13511_

It had marked every 1.0 cell dont_touch, and repair_design cannot buffer a net with a dont_touch load.
Fix: the clip flag and the zone's end are registered after the add (``result_clipped``,
``result_end``).

Run clip-2 (flag registered after the add)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

314 cells and 54 registers copied, 99 gates swept, 572 nets routed to 0 violations. The extraction read
-44.4 ps of hold and -37.1 ps of setup::

    u_reduce.sum_clip_reg   -37.1 ps  _28618_/Y  ->  place2972 (BUFx3, 11 loads)  ->  40 ps of wire
    u_overlap.clipped[3]_reg  -35.5 ps  16-bit ripple add and load of CLIPPED in one cycle
    u_overlap.iout_data[39]_reg  -19.4 ps  input budget counted from a register 40 ps later than in 1.0

Hold repair, with the 1.0 cells still dont_touch, stopped on a scan input::

    [ERROR RSZ-3009] insert_buffer failed on drvr_pin 'u_loader.g_capture\[5\].word\[156\]_reg/QN'.

Causes and fixes:

- The edit had moved the flag register's input to the nearest buffered copy of the saturation select,
  a repair buffer with eleven loads, and placed the register midway to its loads. Only nets buffered
  into trees of more than 32 sinks (resets, enables) now move to a nearer copy, and a new register
  stands by the driver of its data input.
- ``CLIPPED`` plus the zone's total is registered a cycle ahead (``clipped_sum``), and the zone joins
  by a plain load.
- The flow reads the SDC before the parasitics, so its mean clock arrival, and the register that the
  port budgets count from, are taken without wires. The repair stage now reads the extraction first, as
  sign-off does; the -19.4 ps was not seen by sign-off.
- Repair now runs without dont_touch, with no buffer removal, gate cloning, pin swap or Vt swap, and every
  1.0 cell that it sizes is sized back to its 1.0 master, so only new cells mend the new paths.

Run clip-3 (``clipped_sum`` registered a cycle ahead)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

341 cone cells and 71 registers copied, 99 gates swept, two clock buffers of the ECO's own and 78
repair buffers; the router took 648 nets to 0 violations. Its sign-off (``signoff run
signoff/ola_top_clip.toml``, 8 threads) passed every check but two:

- ``slack``: -2.2 ps of setup at SS from ``u_loader.send_tile[1]`` to ``u_loader.coef_data[17]``, a 1.0
  path. The ECO's buffer ``clip_clkbuf_2`` hung on the mid-tree net ``clknet_4_1__leaf_clk_regs`` and
  made the loader's leaves 19 to 30 ps later; the sinks of one leaf came 16 ps later from a 25 um hang.
- ``frozen``: the table excepted the fillers that the ECO replaced, which the check does not count as
  changes, and it fails on an exception that matches nothing.

Its figures: 492 cells added, 99 removed, 0 resized, 0 moved, 1,062 nets routed again; port skew
40.6 ps at SS, clock slew 37.2 ps, hold +5.2 ps at FF, IR 1.40%, 114.65 mW. The clock report
(351 sinks on touched nets, 278 of them of 1.0) gave +30.1 ps as the largest change of arrival.

Fixes for run clip-4: a register hangs only on the nearest leaf pin within 10 um, an ECO clock buffer
is placed beside the sibling leaf buffer that shares its driver, and fillers are left out of the
[frozen] table.

Run clip-4
~~~~~~~~~~

Run clip-4 is the ECO step of run rel11-d (``runs/release.rst``), on the 1.0 top that rel11-d built
again from a clean clone of commit abcec4a (its 1.0 sign-off: SIGNOFF PASS, setup +13.1 ps, hold
+5.0 ps, as in run closing-2). ``clip-gds`` took 5,825 s at 8 threads.

- Cones: 71 registers added, 113 renamed, 177 changed sinks, 341 cone cells (as in clip-3).
- Edit: 412 cells added and 99 gates swept; the new cells were legalized at most 4.0 um from where the
  edit put them. 35 new registers hang on 1.0 leaves of their neighbours' depth, 0.3 to 3.1 um from the
  leaf's nearest pin, at most two a leaf; the other 36 got three clock buffers of their own
  (``clip_clkbuf_1`` on ``net4352`` for 18 registers at depth 10, ``clip_clkbuf_2`` on
  ``clknet_4_1__leaf_clk_regs`` for 8 and ``clip_clkbuf_3`` on ``clknet_4_12__leaf_clk_regs`` for 10, at
  depth 9), each placed at its sibling leaf buffer.
- Route: 640 nets, 0 violations after six passes (2,530, 374, 361, 39, 1, 0), 34 minutes.
- Repair, round 1: on the extraction, setup was -17.5 ps at ``u_overlap.zones_done[15]`` (the copied
  16-bit count, new cells alone) and hold -74.2 ps at ``u_overlap.finished_clips[11]``. repair_design
  added 21 buffers on 17 nets, repair_timing sized 6 cells (all of 1.0, so all sized back) and
  repair_hold added 65 buffers; 274 nets were routed again. Extracted: -28.3 ps at
  ``zones_done[15]``, -1.4 ps at ``u_loader.coef_data[17]``, -1.2 ps at ``u_feeder.hold_data[0]``.
- Repair, round 2: 6 buffers, 7 cells sized (3 of 1.0, sized back), 1 hold buffer, 50 nets routed
  again. Extracted: -13.6 ps at ``u_loader.coef_data[17]``; the count path met.

Sign-off (``clip-signoff`` in run rel11-d, 8 threads, 1,330 s) ended ``SIGNOFF FAIL ola_top_clip: 29
passed; failed: slack, record``:

- ``slack``: -13.6 ps of setup at SS, from ``u_loader.send_tile[0]`` to ``u_loader.coef_data[17]``, a
  1.0 path (1 of 12,238 endpoints). ``make flat-timing-clip`` found the same path and figure.
- ``record``: ``runs/signoff.csv`` has no rows for ``ola_top_clip``; they were expected to be shared
  with ``ola_top``, which the command does not do.
- ``frozen`` passed its 7 items: the table's 99 placement and 74 clock-tree exceptions each matched.
  ``make clip-frozen-check`` found the committed table equal to the one the run's list of changes gives.
- ``goals`` passed: 508 cells added (at most 600), 99 removed (150), 0 moved, 0 resized, 1,055 nets
  routed again (1,500).
- ``clocks`` passed: port skew 40.6 ps at SS (44.45 allowed), clock slew 37.2 ps. Hold +5.2 ps at FF.
  IR drop 1.40% (9.78 mV). Power 114.64 mW. Mutants 29 of 30 and 19 of 20, coverage 100% and 100%,
  bench 16 of 16 items; equiv, lvs, drc, gatesim and the rest passed.
- ``make clip-clock-report``: 297 sinks on the touched clock nets, 223 of them of 1.0; the largest change
  of a 1.0 sink's arrival is +13.8 ps, at ``u_loader.load_done_reg``.

Cause of the miss. The path's cells are those of 1.0, where it had +13.1 ps as the top's worst path in
the final timing report of run rel11-d's 1.0 top (whose sign-off also gave +13.1 ps). Against 1.0 it lost 27.7 ps:

- Launch +9.9 ps: ``send_tile[0]`` sits on ``clknet_leaf_189_clk_regs``, on which the edit hung two new
  registers. The leaf's load rose from 5.5 to 6.8 fF, and the slew at its buffer's input from 68.2 to
  82.6 ps, with 5 ps more on the wire from ``clkbuf_4_9__f_clk_regs``, a net that the ECO did not route.
- Data +17.8 ps, most of it on ``net6547`` (``wire6573`` to ``_30868_``): its load rose from 14.2 to
  18.5 fF and its wire delay from 30.3 to 41.5 ps. The ECO did not route that net: its pins did not
  change. Sign-off counts 1,055 nets routed again, while the ECO's stages routed at most 964 (640, 274
  and 50), so the router changed the wires of at least 91 nets of 1.0 while it routed the new ones, or
  new wires ran beside them.

Both parts of the cause lie in what the ECO changes around 1.0 paths, not in the new logic: the
count path that round 1 left at -28.3 ps met once round 2 sized new cells.

Run vt-1 (threshold swap on clip-4's database)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The repair log of clip-4 shows where its last 13.6 ps went. Round 2's repair_timing met every endpoint
at +5.7 ps, and three of the seven cells that it sized were of 1.0::

    final |  0 |  7 |  0 |  0 |  0 | +0.0% |  5.674 | -5437.6 |  0.0 |  0 | u_loader.coef_data\[17\]_reg/D
    eco: round 2, 3 cells of 1.0 sized back, 50 nets changed

Sizing them back undid the fix, and the route that followed left the path at -13.6 ps. A 1.0 cell can
instead keep its place and wires and take its SLVT twin: the kit's LVT and SLVT LEFs are equal for all
212 cells apart from the threshold implant layer.

Run vt-1 tried that on clip-4's final database and extraction (4 threads). repair_timing with only the
Vt swap move and the 5 ps setup margin, with the 310 cells that have less than 10 ps of hold slack at
an output held by dont_touch, chose 48 cells, all of 1.0. repair_timing drops the wires of the nets at
each cell that it swaps (123 nets lost their wires in that session), so the swaps were made again by
swapMaster on the saved database in a fresh session, which left every wire in place and read the same
SPEF:

.. list-table::
   :header-rows: 1

   * - vt-1
     - Setup at SS
     - Hold at FF
   * - clip-4, flow's timing
     - -13.6 ps
     - +5.2 ps
   * - with the 48 swaps, flow's timing
     - +7.7 ps
     - +5.2 ps
   * - with the 48 swaps, ``signoff --only slack,frozen,goals,clocks,electrical``
     - +18.9 ps
     - +5.2 ps

In that sign-off run ``frozen`` passed its 7 items (a swap is not a move), and ``clocks`` (port skew
40.6 ps) and ``electrical`` passed. ``goals`` failed on ``cells_resized`` (48 against the 0 that it
then allowed) and on figures of checks that were left out. The goal now allows 150.

Run clip-5 (leaf margin and threshold swap)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run clip-5 carries two changes, on run rel11-d's 1.0 top (the database that clip-4 started from):

- Edit: a new register hangs on a leaf only if every 1.0 register there has at least 15 ps of setup
  slack on the paths that it launches and of hold slack on those that it captures, taken before the
  edit. Two hung registers cost clip-4's launch 9.9 ps.
- Repair: after the two rounds, repair_timing with only the Vt swap move chooses the swaps on the
  last extraction, with cells that have less than 10 ps of hold slack at an output held, and the fill
  stage makes them by swapMaster on the saved database. That stage stops if a swap changes a footprint
  or the number of routed nets. The check fired once on a bad input: with the swaps made by
  repair_timing itself in a trial session, 123 nets lost their wires and the stage stopped there.

``make clip-gds`` (8 threads) ran the edit and the detailed route, whose session then stopped after it
had saved ``5_2_route.odb``: the script had been edited while the run read it. The run went on from
that saved database, with the edit's script unchanged, so the repair and fill stages are those that
make runs. Figures:

- Edit: 412 cells added and 99 gates swept, as in clip-4. 29 new registers hang on leaves, and 42
  on the ECO's three clock buffers (22 on ``net4352`` at depth 10, 8 on ``clknet_4_1__leaf_clk_regs``
  and 12 on ``clknet_4_12__leaf_clk_regs`` at depth 9). The margin turned the registers of
  ``u_overlap.clipped`` and ``clipped_sum`` away from one or two leaves in reach each.
- Route: 637 nets, 0 violations after five passes (2,230, 361, 344, 24, 0), 27 minutes.
- Repair, round 1: -51.5 ps of setup and -74.8 ps of hold on the extraction. repair_design added 28
  buffers, repair_timing sized 6 cells and repair_hold added 63 buffers; 7 cells of 1.0 were sized
  back and 300 nets routed again. Extracted: -3.7 ps, hold +5.2 ps.
- Repair, round 2: 1 buffer, 7 cells sized (4 of 1.0, sized back), 6 nets routed again. Extracted:
  -3.3 ps.
- Threshold swap: 27 endpoints were short of the 5 ps margin, the worst ``u_overlap.iout_data[11]``
  at -3.3 ps. With 254 cells held for hold, 28 cells of 1.0 were swapped to SLVT (21 ``OA21x2``, one
  ``AOI21x1`` and six buffers, listed in ``reports/eco_swaps.txt``), and repair's estimate was +5.2 ps.

Run clip-repeat made the stage again with the committed script, uninterrupted, into a folder of its
own on the same 1.0 top (8 threads, about 1 h 45 min). Its synthesis, cones, routed database,
``5_3_eco.odb``, list of swaps and ``6_final.odb`` are equal to clip-5's, so the signed-off database is
the one that the committed script builds from that 1.0 top. The two GDS files differ in bytes, and
that was not looked into.

After the run, one line was added to the repair stage: it deletes the list of swaps when it starts,
so that a stage that fails cannot leave an older list for the fill stage. It changes no result.

The fill stage's own report reads the SPEF once and the SDC before it, and gave -15.6 ps where
sign-off gives +8.0 ps (clip-4: -20.0 against -13.6). The repair stage reads them as sign-off does,
and its figures are the ones to follow.

Sign-off (``signoff run signoff/ola_top_clip.toml --record``, 8 threads, 1,500 s, with the two pending
rows taken out) ended ``SIGNOFF PASS ola_top_clip: 30 passed; not applicable: antenna, rebuilt,
faults, record``, and wrote the record rows:

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0 top (rel11-d)
     - clip-4
     - clip-5
   * - Setup at SS
     - +13.1 ps
     - -13.6 ps
     - +8.0 ps
   * - Hold at FF
     - +5.0 ps
     - +5.2 ps
     - +5.2 ps
   * - Port skew at SS
     - 40.7 ps
     - 40.6 ps
     - 39.8 ps
   * - Clock slew
     - 37.2 ps
     - 37.2 ps
     - 37.2 ps
   * - Power
     - 114.45 mW
     - 114.64 mW
     - 114.64 mW
   * - Cells added, removed, moved, resized
     -
     - 508, 99, 0, 0
     - 507, 99, 0, 28
   * - Nets routed again
     -
     - 1,055
     - 1,047

``frozen`` passed its 7 items with the 99 placement and 74 clock-tree exceptions, and ``make
clip-frozen-check`` found the committed table equal to the run's list of changes. Bench 16 of 16,
mutants 29 of 30 and 19 of 20, coverage, equiv, rtl, gatesim, lvs and drc passed. A second run
without ``--record`` (``--out build/signoff_clip_check``, 4 threads, 2,960 s) ended ``SIGNOFF PASS
ola_top_clip: 31 passed; not applicable: antenna, rebuilt, faults``, with ``record`` comparing the
new rows, and the same figures.

The ECO's own checks passed on the clip-5 database (make, 8 threads, the steps of ``make signoff``'s
ECO lane but ``clip-signoff``):

- ``tile-sha-check``: the tile's final database has release 1.0's SHA-256.
- ``clip-handoff``, ``clip-handoff-check``: HAND-OFF CHECKS 1.1 PASS (796 arcs of the top's views at
  SS and at FF, the pins, the mode SDCs in plain sta, and the self-test).
- ``flat-timing-clip``: PASS in both modes at both corners, setup +7.8 ps at SS (``iout_ready`` to
  ``u_overlap.iout_data[11]``), hold +5.2 ps at FF in func and +4.1 ps in shift.
- ``targets-clip``: TARGETS PASS, 13 lines (SLVT 2.00% of the top's cells, IR over both levels
  1.57% and 1.69%).
- ``reset-sim-clip``: RESET PASS, 303 cycles. ``scan-sim-clip`` (4 threads, beside the sign-off):
  SCAN PASS, 16 chains, 15,145 flip-flops.
- ``clip-clock-report``: 268 sinks on the touched clock nets, 194 of them of 1.0. The largest change of
  a 1.0 sink's arrival is +13.0 ps, at ``clkbuf_leaf_212_clk_regs/A``, a leaf buffer beside one of
  the ECO's clock buffers.
- ``clip-picture``: ``runs/ola_top_clip_eco.png``.

Attempts so far
---------------

Five runs have been judged: clip-1 (the count in the add's cycle, -298.5 ps); clip-2 (a far buffer
copy, the ``CLIPPED`` add in the joining cycle, repair stopped on dont_touch, -37.1 ps); clip-3 (an
ECO clock buffer on a mid-tree net, -2.2 ps); clip-4 (a 1.0 launch leaf loaded by two new registers,
and the size-back of 1.0 cells undoing repair's fix, -13.6 ps); clip-5 (leaf margin and threshold
swap, +8.0 ps, SIGNOFF PASS). The two rows that ``signoff/pending`` held after clip-4
(``ola_top_clip:slack`` and ``ola_top_clip:record``) are removed.

The 1.0 wires near the ECO's nets still move when the router takes the new nets: sign-off counts
1,047 nets routed again, against 943 that the ECO's stages handed to the router (637, 300 and 6).
The threshold swap absorbs what that costs on 1.0 paths, and a route that keeps the 1.0 wires fixed
has not been tried.
