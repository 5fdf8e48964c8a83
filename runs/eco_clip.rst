Release 1.1 ECO: clipped-pixel count
=====================================

Release 1.1 adds ``CLIPPED`` as a functional ECO on the routed 1.0 top (run closing-2's database,
``build/ola_top/6_final.odb``). The patches in ``eco/clip/`` are applied to a copy of the sources, the
patched RTL is synthesized with the 1.0 settings, ``scripts/eco_cones.py`` compares the two netlists,
and ``flow/ola_top/eco_clip.tcl`` makes the change on the routed database in four stages: edit, detailed
route, repair and fill. All runs below used 8 threads. The tile was not touched.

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

Attempts so far
---------------

Four runs have been judged or stopped with a cause: clip-1 (the count in the add's cycle, -298.5 ps);
clip-2 (a far buffer copy, the ``CLIPPED`` add in the joining cycle, repair stopped on dont_touch,
-37.1 ps); clip-3 (an ECO clock buffer on a mid-tree net, -2.2 ps); clip-4 (a 1.0 launch leaf loaded by
two new registers and 1.0 wires changed by the ECO's routing, -13.6 ps). Each was a different cause,
and the best figure is clip-3's -2.2 ps. As the requirements' ECO paragraph asks after three attempts,
the miss is listed in ``signoff/pending`` (``ola_top_clip:slack``) with that figure, together with the
missing record rows (``ola_top_clip:record``).

Fixes that a fifth attempt would carry, none of them run yet:

- Choose a leaf by its registers' slack as well as by distance: no new register on a leaf whose 1.0
  registers launch a setup path, or capture a hold path, with less margin than a hang costs (about
  10 ps in clip-4), in either mode.
- Keep the wires of 1.0 nets that the ECO does not change: route the new nets with the 1.0 wires fixed,
  and compare every 1.0 net's extracted load before and after the ECO, so that a changed 1.0 wire is
  seen in the flow rather than at sign-off.
