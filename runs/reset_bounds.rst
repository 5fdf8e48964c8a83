Reset boundaries
================

Two faults at the edges of the resets were mended in the top's RTL (design review RB-1 and RB-2), and
``rst_n`` was given the input budget of the other inputs (RB-3). The tile did not change. These are
the runs made for the change, all on this machine on 2026-12-24.

Function
--------

The locked testbench's run ``reset_axi`` now waits for a new push before zone 1. ``signoff run --only
bench`` with that bench on the previous RTL (commit ec993f2) failed it alone::

   fail run/test=reset_axi,seed=7: BENCH FAIL: intensity beat of zone 1 before its descriptor was
   pushed (clk cycle 11979), after: aresetn 8 clk cycles after a window commit

On the mended RTL (commit a559902) ``signoff run --only lock,design,bench,coverage,mutants`` passed:
the lock, design, bench 16 of 16, coverage 99.56% of lines (897 of 901) and 99.37% of branches (315
of 317), mutants 29 of 30 and 19 of 20 with release 1.2's two survivors. The four lines not reached
were the feeder's two ways of marking a cancelled coefficient load (``load_stale``), so no bench
dropped a descriptor whose load was in flight. ``make queue-drop-sim`` was written for that.

Two own benches of ``ola_top`` read internal state by hierarchical name, and each has a self-test
that applies a patch from ``tests/cases/`` to a copy of the RTL and must see the bench fail:

.. list-table::
   :header-rows: 1

   * - Bench
     - Cases
     - On ec993f2
     - On a559902
     - Self-test
   * - ``make axi-reset-sim``
     - 90: ``DESC`` writes, kernel and window commits, reads of ``ZONES``, ``CLIPPED`` and ``STATUS``,
       handshake at edges t + 1 to t + 5 of core resets of one to three pin cycles, both ``aclk``
       phases
     - FAIL, 18 cases, each at edge t + 3: ``DESC`` answered OKAY and pushed, commits storing their
       staging lane, count reads answered OKAY, ``STATUS[9]`` read 0
     - PASS, 35 s
     - ``late_flag.patch`` (the slave takes the feeder's own flag): FAIL, 18 cases
   * - ``make queue-drop-sim``
     - 30: ``aresetn`` swept over the coefficient load of a popped descriptor (load waiting 5,
       accepted in the drop cycle 1, ``load_ready`` in the drop cycle 1, in flight 13, ``load_done``
       in the drop cycle 1, nothing taken 2, already loaded 7)
     - not run (written after the mend)
     - PASS, 27 s
     - ``no_cancel.patch`` (the feeder takes every ``load_done``): FAIL, 13 cases, the tiles holding
       the dropped descriptor's set

The count of a held zone in the interface (section Zone and clip counts) was measured with a monitor
outside the repository around the unchanged testbench: the largest gap from the edge that takes a held
zone's last beat to the edge on which ``ZONES`` counts it was 16 edges over the twelve bench runs and
20 stalls seeds with ``iout_ready`` forced high, and 24 over 40 backpressure seeds and 1,362 runs
with forced ``iout_ready`` patterns. The bound of 24 comes from the pipeline: a slot of the feeder
reaches the count in 22 edges, the last beat of column 63 leaves 22 edges after its slot at the
earliest, and credit can hold columns 64 to 79 of row 79 until the first beats of that row leave.

Run 15a
-------

``make signoff`` in the checkout at commit a559902, with an empty build folder, 2026-12-24 21:14 to
23:25 (the tile built by ``make tile-gds tile-views THREADS=8`` ahead of it). The tile's seven files
(``3_4_detail.odb`` to ``6_final.gds``) have release 1.2's SHA-256, and its sign-off passed (28
checks). The top's stages, as the flow reports them:

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup (ps)
     - Hold (ps)
     - Note
   * - ``3_4_detail``
     - +13.1
     - -13.7
     - 23,563 cells
   * - ``4_1_cts``
     - +9.4
     - +9.7
     - 0 port registers moved
   * - ``5_1_grt``
     - +10.3
     - +9.8
     - release 1.2: +10.3 and +8.4
   * - ``5_2_route``
     - not timed
     - not timed
     - 0 router violations
   * - ``5_3_eco``
     - +39.8
     - +5.0
     - timed as sign-off times it; two rounds, 8 nets split for slew

The top's sign-off failed ``equiv``, ``rtl`` and ``gatesim``, and passed the other 27 checks::

   fail registers: 1 of 5286 registers' next states differ from the synthesised netlist:
   u_overlap.g_queue[13].word[59]_reg
   fail final/test=backpressure,seed=3: BENCH FAIL: zone 0 row 16 pixels 48 to 51:
   got 0x0df5001300000000, expected 0x05f5001300000000

The ECO's ``center_port_registers`` had moved that register, 42.5 ps after the mean arrival at SS, to
an ungated leaf (``clknet_leaf_108_clk_regs``), so it took data on every edge where its entry's clock
gate (``u_overlap.g_queue[13].u_gate``) would have held it. The proc chose its target among ungated
leaves but did not ask whether the register itself was gated. Commit 3d2ed16 leaves a gated register
on its branch (3,159 of the routed top's 5,268 registers are gated). The tree stage had moved no port
register, so its result does not change, and the top was built again from ``5_2_route.odb``.

Run 15b
-------

``make signoff`` again in the same checkout at commit 3d2ed16, 2026-12-24 23:25 to 2026-12-25 00:45
(4,784 s). Make rebuilt the top from ``5_3_eco.odb`` on, and every step ran again; the tile and the
top's stages up to ``5_2_route.odb`` are run 15a's. ``SIGN-OFF RUN PASS``, 18 of 18 steps.

The ECO moved four ungated port registers this time and left ``u_overlap.g_queue[13].word[59]_reg``
on its gate. Two rounds, with 8 nets split for slew in the first and one in the second, routed to 0
violations each. Timed as sign-off times it, ``5_3_eco.odb`` has setup +40.4 ps and hold +5.0 ps.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Time (s)
   * - tile-signoff
     - SIGNOFF PASS, 28 checks, setup +46.8 ps, hold +8.5 ps, 4.104 mW, IR drop 0.36%
     - 1,732
   * - tile-handoff, tile-handoff-check, scan-sim-tile
     - PASS (366 arcs at SS and at FF; 4 chains, 1,235 flip-flops)
     - 108, 52, 61
   * - top-gds
     - PASS
     - 2,144
   * - top-signoff
     - SIGNOFF PASS, 30 checks with the record: setup +40.4 ps, hold +5.0 ps, **68.97 mW**, port skew
       42.2 ps (the gated register above) of 44.45, clock slew 34.3 ps, worst slew 287.2 ps, IR drop
       0.52% and 0.60%, DRC 0 judged markers, LVS pass, equivalence and gate simulation pass, coverage
       99.56% and 99.37%, mutants 29 of 30 and 19 of 20, 27,297 placed cells
     - 1,669
   * - top-handoff, top-handoff-check
     - PASS (796 arcs at SS and at FF)
     - 219, 94
   * - flat-timing
     - PASS: setup +35.5 ps in func at SS, hold +5.0 ps in func and in shift at FF
     - 441
   * - targets, reset-sim, stage-timing-check
     - PASS (13 lines, IR drop of top and tile 0.88% and 0.90%, SLVT 1.51%; 303 cycles; each final
       figure within 0.1 ps of sign-off's)
     - 28, 3, 0
   * - sram-clock-check, sram-clock-report
     - PASS (282,352 pulses over 92,569 ``clk`` edges, 16.9% of ungated; 18 pins, each on its own gate,
       slew 62.1 to 65.6 ps at SS and 29.9 to 33.6 ps at FF, seven after the registers' mean at FF by
       up to 15.8 ps)
     - 84, 101
   * - scan-sim-top
     - PASS: 16 chains, 15,148 flip-flops
     - 1,022
   * - final-hashes
     - PASS (14 files)
     - 1

Against release 1.2 (run 14c), setup moved from +41.1 to +40.4 ps, hold from +5.5 to +5.0 ps and
power from 68.89 to 68.97 mW, and ``record`` passed against ``runs/signoff.csv`` without renewing
it. The port skew rose from 30.2 to 42.2 ps, because the gated queue register is no longer moved.
The tile's seven files equal release 1.2's, and the top's differ from the tag's, as the RTL changed.
No second build of this state was made, so R-17 was not checked for it.

Excerpts kept in ``runs/reset_bounds/``: the run's ``summary.txt`` and ``final.sha256``, and the last
lines of both sign-off logs. ``runs/ola_top_15b.png`` draws run 15b's final top with the 18 ICGx4
gates marked.

CI
--

``bash .ci/run`` on a clean clone of 3d2ed16 with an empty HOME gave CI PASS in 948 s, with
``axi-reset-sim``, ``axi-reset-self-test``, ``queue-drop-sim`` and ``queue-drop-self-test`` in the flow
lane (32, 32, 20 and 22 s).
