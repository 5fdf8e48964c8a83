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

Run clip-4 has not ended. Its first start, from run closing-2's database, reached detailed routing
and was stopped by the shutdown of its machine; its edit stage had added 412 cells, swept 99 gates,
hung 35 registers on leaves and given the other 36 three clock buffers of their own (18, 8 and 10
registers). Its second start is the ECO step of run rel11-a (``runs/release.rst``), which did not
reach it within the session. Its sign-off, clock report and frozen check have not run.

Attempts so far
---------------

Three runs have been judged or stopped with a cause (clip-1: the count in the add's cycle; clip-2: a
far buffer copy, the ``CLIPPED`` add in the joining cycle and repair stopped on dont_touch; clip-3: an
ECO clock buffer on a mid-tree net). Each changed a different cause, and clip-3 came within 2.2 ps of
setup with every other timing and clock check passing, so the miss is not yet taken as one that the
frozen placement cannot close; run clip-4 is the next.
