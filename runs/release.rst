Release 1.2
===========

Release 1.2 is the commit tagged ``v1.2`` (7a722c5). Its release run, ``make signoff`` in one piece
from a clean clone of that commit, the second clean build of the same commit that finding R-17 asks
for, and the ``signoff run --release`` of each configuration are recorded here, in the commit after
the tagged one, since a run cannot be recorded in the commit that it builds.

Release run
-----------

``make signoff`` ran once from a clean clone of 7a722c5 with an empty build folder, from 04:48 to
06:56 on 2026-12-24 (7,675 s), and ended ``SIGN-OFF RUN PASS`` with all 18 steps passed (run
release-1.2, ``build/signoff_run/summary.txt``). A CI run of the same commit (1,444 s, CI PASS) and,
from 04:48 to about 06:20, the second build shared the machine with it.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Time (s)
   * - tile-gds, tile-views
     - PASS
     - 959, 70
   * - tile-signoff
     - PASS: SIGNOFF PASS, 28 checks, setup +46.8 ps, hold +8.5 ps, 4.104 mW, IR drop 0.36%
     - 1,879
   * - tile-handoff, tile-handoff-check, scan-sim-tile
     - PASS (VIEWS PASS; 4 chains, 1,235 flip-flops)
     - 115, 76, 63
   * - top-gds
     - PASS
     - 4,328
   * - top-handoff, top-signoff
     - PASS; SIGNOFF PASS, 30 checks (the record compared), setup +41.1 ps, hold +5.5 ps,
       68.89 mW, port skew 30.2 ps, clock slew 32.2 ps, IR drop 0.59%, DRC 0 judged markers,
       27,312 placed cells
     - 214, 1,452
   * - top-handoff-check
     - PASS (VIEWS PASS)
     - 89
   * - flat-timing
     - PASS: setup +18.8 ps in func at SS, hold +5.5 ps in func and in shift at FF
     - 371
   * - targets, reset-sim, stage-timing-check
     - PASS (13 lines; 303 cycles; each final figure within 0.1 ps of sign-off's)
     - 24, 2, 0
   * - sram-clock-check, sram-clock-report
     - PASS (282,352 pulses over 92,569 ``clk`` edges, 16.9% of ungated; 18 pins, each on its own gate)
     - 82, 83
   * - scan-sim-top
     - PASS: 16 chains, 15,145 flip-flops
     - 991
   * - final-hashes
     - PASS (14 files)
     - 1

Excerpts kept in ``runs/release_1.2/``: the run's ``summary.txt`` and ``final.sha256``, the second
build's ``final.sha256`` (as ``final_second_build.sha256``), and the last line of each
``--release`` run.

Comparison with the README
--------------------------

The README of the tag gives the figures of run 14c (``runs/gating.rst``). The release run gives the
same figures for every row that it measures: top setup +41.1 ps, hold +5.5 ps, 68.89 mW, port skew
30.2 ps, clock slew 32.2 ps, worst slew within the limit, IR drop 0.52% and 0.59%, DRC 0, 27,312
placed cells; flat timing +18.8 ps and +5.5 ps; targets 0.88% and 0.89% over both levels, SLVT
1.55%; the SRAM clock report's 18 gates; scan shift 16 chains of 15,145 flip-flops with the tiles;
tile setup +46.8 ps, hold +8.5 ps, 4.10 mW, 15,939 placed cells. The one difference is the top's
sign-off count: 30 checks in the release run, 29 in run 14c, where ``--record`` wrote the record
rows instead of comparing them. Its top's ``6_final.gds`` and the DEF and SPEF written from its final
database equal 14c's (the SPEF but for its date line).

Second build
------------

A second clean clone of 7a722c5 was built at the same thread counts, side by side with the release
run (run release-1.2b: ``make tile-gds tile-views THREADS=8``, ``make top-gds THREADS=8``, ``make
final-hashes``). Its ``final.sha256`` against the release run's:

- Tile: all seven files equal (``3_4_detail.odb`` to ``6_final.gds``; ``6_final.odb`` 8287d1a7...).
- Top: ``3_4_detail.odb``, ``4_1_cts.odb`` and ``6_final.gds`` (70f626b5...) equal. ``5_1_grt.odb``,
  ``5_2_route.odb``, ``5_3_eco.odb`` and ``6_final.odb`` differ, each in 74 bytes out of 41 to
  184 MB.

So finding R-17 is not fully met: the final top databases of the two builds are not equal, although
the layouts are. What was compared beyond the hashes, on ``5_1_grt.odb``, ``5_2_route.odb`` and the
final stage (for the first two against run 14a's files, which have the second build's SHA-256):

- The DEF written from each ``5_1_grt.odb`` and ``5_2_route.odb``, and the global-route guides written
  from ``5_1_grt.odb``, are byte for byte equal; the final DEF that the flow writes is equal; the
  final SPEF differs only in its date line; the GDS is equal.
- For every instance its name, id, master, place, orientation, status, pin-access index and flags,
  and for every net its name, id, type, rule, flags, guide and track counts, are equal in both
  ``5_1_grt.odb``.
- Every stage log of the top, times aside, is equal, the router's violation counts in each pass
  among them.
- The 74 bytes lie in two places: a few small integers early in the file, in the part that holds the
  libraries, and a run of some 200 bytes in which two records of seven and four small integers stand
  in the other order. So some records are written in an order that differs between the builds. Which
  table they belong to was not found. The builds of 14a and 14b, and this second build, gave one
  order (b4fc78f8... at ``5_1_grt.odb``), and the release run, made while CI ran beside it and the
  machine was loaded past its 15 cores, gave the other. The probes below place the source in the
  global-route stage's timing repair.

Two probes after the release run, on the second build's ``4_1_cts.odb``, ran the global-route stage
of the tag three times side by side at 8 threads each (24 threads on 15 cores):

- Probe grt-x: two of the three ``5_1_grt.odb`` had the second build's SHA-256 (b4fc78f8...), the
  third another (3e4f4213..., 53 bytes from the first). The stage alone thus gives more than one
  database when the machine is overloaded.
- Probe grt-y: the same stage with the database written after each of its steps. The global route
  (x0) and the slew repair with its incremental route (x1) were equal in all three; the step that
  repairs setup and hold on the global routes and routes their nets again (``repair_timing``,
  ``repair_hold``, the incremental global route and ``detailed_placement``) gave one of the three
  another database, and the difference carried to ``5_1_grt.odb``.

Not done: which command of that step writes the records in another order, and which table they
are, was not found; a fix (that step in one thread, or the records written in a fixed order) has
not been tried, and its cost is not measured.

Release bars
------------

``signoff run signoff/ola_tile.toml --release`` on the release run's build (own ``--out``): SIGNOFF
PASS, 28 checks. ``signoff run signoff/ola_top.toml --release``: SIGNOFF PASS, 30 checks, with the release run's figures.

What release 1.2 leaves open
----------------------------

- R-17: the release run's top databases differ from the second build's in 74 bytes of record order,
  with equal layouts (section Second build).
- Ten of the 18 SRAM clock pins come after the registers' mean arrival at FF (up to 29.8 ps), against
  the flow's aim of 55 ps before it; sign-off passes their paths on slack.
- The SRAMs are fakeram abstracts with typical-only views, so the power and IR figures are estimates.
- One mutant survives that the interface's bound cannot catch, and one is equivalent
  (``runs/mutants.rst``).
- The lock check fails at the tags ``v1.0`` and ``v1.1``, whose testbench and cases predate the lock
  (README, section Earlier releases).

Release 1.1
===========

Release 1.1 is the commit tagged ``v1.1``. Its release run, ``make signoff`` in one piece from a
clean clone of that commit, and the ``signoff run --release`` of each configuration are recorded in
the section Release run, which the commit after the tagged one adds, since a run cannot be recorded
in the commit that it builds. The ECO stage of that commit signed off in run clip-5 (setup +8.0 ps,
hold +5.2 ps, ``runs/eco_clip.rst``) on the 1.0 top of candidate run rel11-d, whose own ECO (run
clip-4) missed setup by 13.6 ps.

Release run
-----------

``make signoff`` ran once from a clean clone of commit 36418ac, the commit tagged ``v1.1``, in one
piece with an empty build folder, from 02:51 to 07:13 on 2026-12-23 (15,744 s), and ended
``SIGN-OFF RUN PASS`` with all 23 steps passed (run release-1.1, ``build/signoff_run/summary.txt``):

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Time (s)
   * - tile-gds, tile-views
     - PASS; the tile's final database has release 1.0's SHA-256 (2ccd1b22...)
     - 748, 61
   * - tile-signoff
     - PASS: SIGNOFF PASS, 28 checks, setup +43.3 ps, hold +7.6 ps, 4.106 mW
     - 971
   * - tile-handoff, scan-sim-tile
     - PASS (4 chains of 309)
     - 73, 36
   * - top-gds
     - PASS; ``6_final.odb`` equals rel11-d's 1.0 top (SHA-256 3b4bbc02...)
     - 6,130
   * - top-handoff, top-signoff
     - PASS; SIGNOFF PASS, 30 checks, setup +13.1 ps, hold +5.0 ps, 114.45 mW
     - 214, 1,674
   * - scan-sim-top, flat-timing, targets, reset-sim
     - PASS (16 chains, 15,074 flip-flops; flat timing setup +7.3 ps at SS; targets 13 lines; 303 cycles)
     - 866, 450, 29, 3
   * - clip-gds
     - PASS; ``6_final.odb`` equals run clip-5's (SHA-256 2fcd92ec...), with the same 28 threshold swaps
     - 5,963
   * - tile-sha-check, clip-frozen-check
     - PASS (the tile's final database has release 1.0's SHA-256; the [frozen] table agrees)
     - 0, 1
   * - clip-signoff
     - PASS: SIGNOFF PASS, 31 checks, setup +8.0 ps, hold +5.2 ps, 114.64 mW
     - 1,545
   * - clip-handoff, clip-handoff-check
     - PASS (HAND-OFF CHECKS 1.1 PASS)
     - 314, 409
   * - flat-timing-clip, targets-clip, reset-sim-clip, clip-clock-report
     - PASS (flat timing setup +7.8 ps at SS, hold +5.2 ps at FF in func and +4.1 ps in shift; targets 13 lines, SLVT 2.00%, IR over both levels 1.57% and 1.69%; 303 cycles; largest change of a 1.0 sink's clock arrival +13.0 ps, 268 sinks)
     - 465, 30, 2, 76
   * - scan-sim-clip
     - PASS: 16 chains, 15,145 flip-flops
     - 952

Each stage database of the tile, the 1.0 top and the ECO was hashed as it was written and compared
with rel11-d's (tile and 1.0 top) and clip-repeat's (ECO). The tile's ``4_1_cts.odb`` differed and
its ``5_1_grt.odb`` and every later one were equal; every database of the 1.0 top and of the ECO was
equal (the top's ``5_3_eco.odb``, which its stage saves after each ECO round, was hashed again once
the stage had ended), and the 1.0 top's repair log differs from rel11-d's only in times and memory. So this run built
the tile of release 1.0, the 1.0 top of rel11-d, and the ECO top that run clip-5 signed off.

The ECO top's GDS has the size of clip-5's and differs from it in bytes. A comparison record by
record (a script run once here and not kept) found the differences only in the library's header
record (BGNLIB) and in the 190 structure headers (BGNSTR), which hold the dates of writing; every
other of the 10,392,773 records is equal. This answers the question that run clip-repeat left.

On the same build, ``signoff run CONFIG --release`` ran for each configuration, each with its own
``--out`` and 4 threads, begun once the step that it judges had ended:

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict
     - Time
   * - ``ola_tile``
     - SIGNOFF PASS, 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
     - 03:23 to 03:43
   * - ``ola_top``
     - SIGNOFF PASS, 30 passed; not applicable: frozen, antenna, rebuilt, faults
     - 05:41 to 06:25
   * - ``ola_top_clip``
     - SIGNOFF PASS, 31 passed; not applicable: antenna, rebuilt, faults
     - 06:52 to 07:39

``signoff/pending`` is empty, and each release report (``report.json``) has ``release`` true, verdict
PASS and an empty list of checks not run.

Comparison with the README
~~~~~~~~~~~~~~~~~~~~~~~~~~

The README's table at the tagged commit names run clip-5 for the ECO top's figures and run closing-2
for the tile's and the 1.0 top's. Each figure that this run makes was compared with its report
(``build/signoff_tile``, ``build/signoff_top``, ``build/signoff_clip`` and the ``--release`` reports,
``build/flat_timing``, ``build/targets/summary.txt``, and the logs in ``build/signoff_run/``):

- ECO top: SIGNOFF PASS, 31 checks; setup +8.0 ps (0.008039 ns); hold +5.2 ps; 114.64 mW; cells
  23,467 synthesized; port skew 39.8 ps at SS (0.039842 ns), clock slew 37.2 ps; IR 1.20% and 1.40%; 507 cells added, 99 removed, 0 moved, 28 resized, 1,047 nets routed again; frozen passed with 99 placement changes allowed; bench 16 of 16, mutants 29 of 30 and 19 of 20, coverage 100% of 884 lines and 307 branches; flat timing +7.8 ps setup, +5.2 and +4.1 ps hold; IR over both levels 1.57% and 1.69%; SLVT 2.00%; 16 chains and 15,145 flip-flops; reset 303 cycles; clock arrivals +13.0 ps. All equal the README.
- Tile: setup +43.3 ps, hold +7.6 ps, 4.11 mW, 15,304 cells synthesized, 28 checks. Equal.
- 1.0 top: setup +13.1 ps, hold +5.0 ps, 114.45 mW (the README rounds to 114.4), 30 checks; flat
  timing +7.3 ps setup; IR over both levels 1.57% and 1.69%; SLVT 1.82%; 16 chains and 15,074
  flip-flops; reset 303 cycles. Equal.

At the tagged commit, the section Release 1.1 of ``doc/integration.rst`` and the status of review row
ECO-4 in ``doc/design_review.rst`` still said that the release run had not been made; the commit that
records this run corrects both and changes nothing else that a build reads.

Rows that name a command or a source other than a run (the tile's latency and the reduction's cycles
from RTL assertions, the outline from the plan, the 1.0 mutants from a CI run) were not derived again
here; this run's mutation checks passed at all three configurations.


Candidate release run rel11-d
-----------------------------

``make signoff`` ran once from a clean clone of commit abcec4a, in one piece with an empty build
folder, from 15:16 to 19:33 on 2026-12-22 (15,382 s), and ended ``SIGN-OFF RUN FAIL``, with two of its
23 steps failed (``build/signoff_run/summary.txt``):

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Time (s)
   * - tile-gds, tile-views
     - PASS
     - 753, 60
   * - tile-signoff
     - PASS: SIGNOFF PASS, 28 checks, setup +43.3 ps, hold +7.6 ps, 4.106 mW
     - 891
   * - tile-handoff, scan-sim-tile
     - PASS
     - 70, 37
   * - top-gds
     - PASS
     - 6,421
   * - top-handoff, top-signoff
     - PASS; SIGNOFF PASS, 30 checks, setup +13.1 ps, hold +5.0 ps, 114.45 mW
     - 229, 1,826
   * - scan-sim-top, flat-timing, targets, reset-sim
     - PASS (16 chains, 15,074 flip-flops; flat timing: setup +7.3 ps at SS in func, hold +5.0 ps at FF in func and +4.4 ps in shift)
     - 894, 486, 40, 3
   * - clip-gds (run clip-4)
     - PASS
     - 5,825
   * - tile-sha-check, clip-frozen-check
     - PASS (the tile's final database has release 1.0's SHA-256; the [frozen] table agrees)
     - 0, 0
   * - clip-signoff
     - FAIL: SIGNOFF FAIL, 29 passed; slack -13.6 ps at SS; record (no rows for ``ola_top_clip``)
     - 1,330
   * - clip-handoff, clip-handoff-check
     - PASS
     - 265, 298
   * - flat-timing-clip
     - FAIL: the same -13.6 ps path in func at SS; the other three mode and corner pairs pass
     - 344
   * - targets-clip, reset-sim-clip, clip-clock-report
     - PASS (clock report: largest change of a 1.0 sink +13.8 ps)
     - 24, 2, 60
   * - scan-sim-clip
     - PASS: 16 chains, 15,145 flip-flops
     - 881

On the same build, ``signoff run signoff/ola_tile.toml --release`` (4 threads, begun once the run's
tile lane had ended) and ``signoff run signoff/ola_top.toml --release`` (4 threads, begun once the
1.0 top's judging lane had ended) both ended SIGNOFF PASS, with the figures above. The ECO top's
``--release`` run was not made, since its sign-off failed.

Candidate runs before it
------------------------

- Run rel11-a, a clean clone of commit d2f1344, was stopped in the previous session after
  ``top-gds``, since that machine needed about six hours for the whole run. Its tile had the SHA-256
  in ``runs/ola_tile_final.sha256``.
- Runs rel11-b (commit ef4672f) and rel11-c (commit abcec4a), on this session's machine, were each
  stopped once their tile was built, since its final database had another SHA-256 (d3bae7bf...) and
  ``make tile-sha-check`` would have failed.

The tile's flow does not repeat exactly
---------------------------------------

Release 1.0's commit, built again on this machine with ``make tile-gds`` at 8 threads in a folder of
its own (run v10-tile), gave the recorded SHA-256 (2ccd1b22...). Runs rel11-b and rel11-c, from the
same tile sources at the same thread count, gave another database. Their stage databases equal
v10-tile's up to ``4_0_tree.odb`` and differ from ``4_1_cts.odb`` on, and their logs differ first at
detailed placement's mirroring after the hold repair (``DPL-0020``: 3,626, 3,624 and 3,625 cells
turned). Run mirror-1 ran that stage four times more on one database, twice with address
randomization off: 3,626, 3,625, 3,625 and 3,621 cells, four different databases. Global routing,
which gave the same database twice more from the same input, then led to rel11-c's database for three
of them and to v10-tile's for the fourth. So the tile that ``make`` builds is one of at least two, and
which one is not in the project's hands; ``make tile-sha-check`` tells them apart and fails on the
other one. Run rel11-d's tile had release 1.0's SHA-256. The same stage of the top's flow uses the same
command, so the 1.0 top that a run builds may differ from run closing-2's too; rel11-d's 1.0 top gave
closing-2's sign-off figures. The ECO's [frozen] table names cells of synthesis and of placement
repair, and it agreed in rel11-d.

What release 1.1 leaves open
----------------------------

- The tile's and top's flows repeat only up to detailed placement's mirroring after the tree, as
  above. In the release run the tile came out on release 1.0's line and the 1.0 top on rel11-d's, and
  each stage database was checked as it was written. A run whose tile is not release 1.0's fails
  ``make tile-sha-check`` and has to be made again; a run whose 1.0 top differs from rel11-d's would
  make an ECO that has not been judged.
- 1.0 wires beside the ECO's nets move when the router takes the new nets (1,047 nets routed again
  against the 943 that the stages handed to it). A route that holds the 1.0 wires fixed has not been
  tried.
- The fill stage's own timing summary reads the SPEF once and the SDC before it, and gives -15.6 ps
  where sign-off gives +8.0 ps. Only the repair stage's and sign-off's figures are to be followed.
- Two mutants of the patched RTL survive: mutant 99 is equivalent, and mutant 8 moves a window write
  within the interface's bound, which no interface-level test can catch (``runs/mutants.rst``).
- The ECO top's port skew is 39.8 ps of the 44.45 ps allowed, at ``rst_overlap_n_reg``.
- The SRAMs are fakeram abstracts with typical-only views, so the power and IR figures are estimates.
- Since run rel11-d, ``tile-signoff``, ``top-signoff`` and ``clip-signoff`` pass on a last line of
  ``SIGNOFF PASS`` alone, since SIGNOFF OPEN exits 0; that check failed on a log that ends in SIGNOFF
  OPEN.

A rebuild of v1.1 whose tile misses
-----------------------------------

The tag ``v1.1`` cannot be rebuilt with certainty. Finding R-17 of the review of release 1.1 reports a
build with ``make signoff`` of a clean clone of commit df4886f, whose design files equal ``v1.1``'s,
made on 2026-12-23 and not one of the runs recorded here. Its tile came out with SHA-256 d3bae7bf..., after detailed placement's mirroring turned 3,623 cells after the
tree, and not with release 1.0's 2ccd1b22.... Such a build ends as follows:

- ``make tile-sha-check`` fails, so ``make signoff`` ends SIGN-OFF RUN FAIL. The other steps still run.
- The tile that it signs off is not release 1.0's, and the 1.0 top is placed on that tile's views, so
  its 1.0 top is not rel11-d's either.
- The ECO stage then edits a 1.0 top that no run has judged, and the ECO top that it makes is not the
  one that release 1.1 signed off, even where its own sign-off passes.

So a rebuild of ``v1.1`` gives release 1.1 only when its tile has release 1.0's SHA-256, which three of
six clean builds did. The databases of release 1.1 are those of run release-1.1 (section Release run).
Release 1.2 leaves the mirroring after the tree out, so that its builds repeat.

Figures of release 1.1
----------------------

The README of the tag ``v1.1`` gives these figures. The ECO top's come from run clip-5, which signed
off the ECO stage on the 1.0 top of candidate run rel11-d; the tile and the 1.0 top have the figures of
run closing-2, which rel11-d repeated. Figures that rest on the SRAMs' typical-only views are estimates.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Measured
     - Run
   * - ECO top sign-off
     - SIGNOFF PASS
     - SIGNOFF PASS, 31 checks (30 in the run that wrote the record rows)
     - clip-5
   * - ECO top setup at SS, 889 ps, OCV
     - >= 0
     - +8.0 ps
     - clip-5
   * - ECO top hold at FF
     - >= 0
     - +5.2 ps
     - clip-5
   * - ECO top clocks
     - port skew 44.45 ps, clock slew 60 ps at TT
     - 39.8 ps at SS; 37.2 ps
     - clip-5
   * - ECO top power at TT, workload
     -
     - 114.64 mW: SRAMs and tiles 105.20, clock 4.25, registers 3.19, logic 2.00 (estimate)
     - clip-5
   * - ECO top static IR drop
     - at most 2%
     - 1.20% VDD, 1.40% VSS (estimate)
     - clip-5
   * - ECO changes
     - own goals: at most 600 added, 150 removed, 0 moved, 150 resized, 1,500 nets routed again
     - 507 cells added, 99 removed, 0 moved, 28 resized (threshold swaps), 1,047 nets routed again
     - clip-5
   * - Frozen 1.0 top
     - ports, pins, outline, placement, clock tree as 1.0
     - pass, with 99 placement and 74 clock-tree exceptions, each listed
     - clip-5, ``make clip-frozen-check``
   * - Tile untouched
     - final database has release 1.0's SHA-256
     - equal
     - ``make tile-sha-check`` in clip-5
   * - ECO clock arrivals
     -
     - largest change of a 1.0 sink +13.0 ps, 268 sinks on touched clock nets
     - ``make clip-clock-report`` in clip-5
   * - Flat timing with the ECO top
     - >= 0
     - +7.8 ps setup at SS, +5.2 ps hold at FF in func, +4.1 ps in shift
     - ``make flat-timing-clip`` in clip-5
   * - IR drop, ECO top and tile
     - at most 3%
     - 1.57% VDD, 1.69% VSS
     - ``make targets-clip`` in clip-5
   * - SLVT share, ECO top
     - at most 32%
     - 2.00%
     - ``make targets-clip`` in clip-5
   * - Coverage, patched RTL
     - 90% lines and branches
     - 100% and 100%
     - clip-5
   * - Mutants, patched RTL
     - 26 of 30, 14 of 20
     - 29 and 19 (runs/mutants.rst)
     - clip-5
   * - Scan shift, ECO top
     - every chain flushes
     - 16 chains, 15,145 flip-flops with the tiles
     - ``make scan-sim-clip`` in clip-5
   * - Reset, four-state, ECO top
     - no control output unknown
     - pass, 303 cycles
     - ``make reset-sim-clip`` in clip-5
   * - ``CLIPPED`` and ID
     - bench tests with and without clipping
     - bench 16 of 16 on the patched RTL and netlist
     - clip-5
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
   * - 1.0 top sign-off
     - SIGNOFF PASS
     - SIGNOFF PASS, 30 checks
     - closing-2
   * - 1.0 top setup at SS, 889 ps, OCV
     - >= 0
     - +13.1 ps
     - closing-2
   * - 1.0 top hold at FF
     - >= 0
     - +5.0 ps
     - closing-2
   * - 1.0 top detailed route
     - no violation, router unbounded
     - 0 after four passes (5,403, 442, 154, 0) and after each of two ECO rounds
     - closing-2
   * - 1.0 top DRC, LVS
     - clean
     - 0 judged markers (258 rules), LVS pass
     - closing-2
   * - 1.0 top clocks
     - port skew 44.45 ps, clock slew 60 ps at TT
     - 40.7 ps at SS; 37.2 ps
     - closing-2
   * - 1.0 top slew
     - 320 ps
     - 286 ps
     - closing-2
   * - 1.0 top static IR drop
     - at most 2%
     - 1.20% VDD, 1.40% VSS, worst at overlap bank 3 (estimate)
     - closing-2
   * - 1.0 top power at TT, workload
     -
     - 114.4 mW (estimate: SRAMs from typical views)
     - closing-2
   * - Flat timing over both levels, 1.0 top
     - >= 0
     - +7.3 ps setup at SS, +5.0 ps hold at FF, PASS in both modes
     - ``make flat-timing`` in closing-2
   * - IR drop, 1.0 top and tile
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
     - doc/plan.rst, section Floorplan
   * - SLVT share, tile and 1.0 top
     - at most 32%
     - 0% tile, 1.8% top
     - ``make targets`` in closing-2
   * - 1.0 top utilization
     -
     - 15.3% of the free core, routed
     - ``make targets`` in closing-2
   * - Coverage, 1.0 RTL
     - 90% lines and branches
     - 100% and 100% at both levels
     - closing-2
   * - Mutants, 1.0 RTL
     - 26 of 30, 14 of 20
     - top 30 and 18, tile 30 and 19
     - CI at commit b55c4ba, runs/mutants.rst
   * - Scan shift, tile and 1.0 top
     - every chain flushes
     - tile: 4 chains of 309; top: 16 chains, 15,074 flip-flops with the tiles
     - ``make scan-sim-tile``, ``make scan-sim-top`` in closing-2
   * - Reset, four-state, 1.0 top
     - no control output unknown
     - pass, 303 cycles
     - ``make reset-sim`` in closing-2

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
