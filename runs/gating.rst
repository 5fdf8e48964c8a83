Release 1.2: SRAM clock gating
==============================

Release 1.2 puts a clock gate in front of each of the 18 SRAM clock pins and builds both levels again
from the RTL. These are the runs made for it so far. Runs 12a and 12c were made on this machine, 12a
from a copy of the working tree and 12c from a clean clone of commit 050dd7f.

Function
--------

Release 1.1's patches were folded into the mainline sources (commit 458147d). ``signoff run --only
lock,design,bench,coverage,mutants`` on a clean clone of that commit passed at both levels: the lock,
the bench (16 items at the top, 7 at the tile), coverage 100% of lines and branches, mutants 29 of 30
and 19 of 20 at the top with the same two survivors as release 1.1.

With the gates in the RTL the same checks passed at the top on the working tree of commit 103b740
(run fn-gated): bench 16 of 16, coverage 100% and 100%, mutants 29 of 30 and 19 of 20. The survivors
are the ``aclk`` toggle sample (uncatchable at the interface) and ``in_bank == g`` stuck at 1 in
``overlap_ren`` (equivalent: every bank then reads, and only the addressed bank's data is used). The
gates make that mutant cost power, which no function check measures.

``make sram-clock-check`` simulates the locked bench's ``workload`` test in Verilator with a probe on
every SRAM clock pin. Over 92,569 ``clk`` edges each pin pulsed exactly on the edges whose strobe was
set, and the bench passed:

.. list-table::
   :header-rows: 1

   * - Clock pins
     - Strobe
     - Pulses (each pin)
     - Toggle rate
   * - ``u_kernel.u_macro/clk``
     - ``kernel_ce``
     - 192
     - 0.002
   * - ``u_window.u_macro/clk``
     - ``window_ce``
     - 78,000
     - 0.843
   * - ``u_line0`` to ``u_line7``, ``clk``
     - ``line_ce``
     - 19,440
     - 0.210
   * - ``u_overlap_bank0`` to ``3``, ``rclk``
     - ``overlap_ren[g]``
     - 6,080
     - 0.066
   * - ``u_overlap_bank0`` to ``3``, ``wclk``
     - ``overlap_wen[g]``
     - 6,080
     - 0.066

That is 282,352 pulses against 1,666,242 in release 1.1, where every pin pulses on every edge. The
check's self-test fails on a copy with an overlap write gate's enable tied high (86,488 pulses without
``overlap_wen[0]``, while the locked bench still passes), on a copy with the window gate's enable tied
low, and on a monitor without the ``u_line5`` probe. The check runs in Verilator, which has no unknown
values. In a four-state run of the reset bench with the same probes (run once, not kept as a check) the
strobes were unknown on the first three ``clk`` edges of reset, until the registered reset reached
them, so every gate passed an unknown pulse there, as release 1.1's macros saw unknown enables. From
the fourth edge every strobe was low. ``make reset-sim`` passed on the gated RTL in run 12c.

Flow
----

The tile of run 12a, built at 4 threads, and that of run 12c, built at 8 threads by ``make signoff``,
have the same SHA-256 at every stage (``6_final.odb`` 8287d1a7...). The top of both runs, at 8
threads, is equal at every stage through ``5_2_route.odb``. Both then stopped in the same place of the
ECO stage's detailed route:

::

   [ERROR DRT-1231] Pin u_axi.g_window_byte\[3\].byte_data\[3\]_reg/SE does not have access point

The ECO round had changed 172 nets, and this pin's net was not among them. A first fix (commit
0dae2fc) read the pins that the router names in its log, took their nets' wires off as well and
routed again. In run 12c that retry took ``net1198`` off and routed on, but the router then stayed at
560 violations from its second pass to its last, and the round saved a database with them. They were
spacing violations on M1 (306) and M2 (242) and cut spacing (11), on 154 nets, 133 of them clock root
nets (``clknet_0_clk``, ``clknet_0_aclk`` and the roots behind the registers' clock gates) whose
pins, masters and places the round had not changed. The same 560 were there in the first attempt,
before its stop. The full route of ``5_2_route.odb`` had ended with none.

The stage now follows the remedy that the flow's notes give for this stop: on DRT-1231 it takes every
signal and clock wire off, keeps the global routes as guides and routes the whole level again
(commit 085dcf7). Run 12c was taken back to ``5_2_route.odb`` and its ECO stage started again with
this change.

Where run 12c stopped
---------------------

The whole route did not help. After the stop at the same pin, every one of the 27,439 routed nets lost
its wires, and the router went from 6,013 violations to 1,065, 702 and then 560 on every later pass,
the same count on the same kinds of violation (306 on M1, 242 on M2, 1 on M3). So the violations do not
come from the wires that the ECO round kept. They come with the database that the round leaves, while
``5_2_route.odb`` of the same run routed to none. The round's second pass was running when the run was
stopped at 15:25 to land this work, so the top of release 1.2 has no ``5_3_eco.odb``, no GDS and no
sign-off yet.

What the round changes is small: 172 nets, 61 hold buffers and a few resized drivers (four drivers of
tile inputs went up a size, among the nets with violations). The clock root nets in the report kept
their pins, masters and places. Three causes were open:

- the detailed router's pin access in an ECO session on a database read back from disk, which failed
  at ``u_axi.g_window_byte[3].byte_data[3]_reg/SE`` (DRT-1231) while the full route of the same cells
  had found access;
- the non-default rule that the tree gives its root nets, which the violating nets all carry, against
  the M1 rails;
- the placement without mirroring after the tree, new in release 1.2, with cells that the round places
  beside unmirrored neighbours.

Run noop-route then took run 12c's ``5_2_route.odb`` as it stands, read it as the ECO stage does, ran
an empty incremental global route and routed it again in detail at 6 threads, with no edit at all.
The router found 548 violations after its first pass and 548 after its second, and then stopped with
DRT-1231 at the same pin, ``u_axi.g_window_byte[3].byte_data[3]_reg/SE``. So the violations and the
stop do not come from the ECO round's changes. Any detailed route on this routed database, read back
from disk, meets them, although the session that routed it ended with none. That leaves the router's
pin access on a database read back, alone or with the root nets' non-default rule or the unmirrored
placement, and the 548 of noop-route have not yet been compared net by net with the 560 of the ECO.

Tile sign-off of run 12c: SIGNOFF PASS, 28 checks, setup +46.8 ps at SS, hold +8.5 ps at FF,
4.104 mW, static IR drop 0.36%, 15,939 placed cells. The tile's final stage timed its database as
sign-off does, and each of its eight figures equals sign-off's (``stage-timing-check`` on run 12c).

CI
--

``bash .ci/run`` on a clean clone of 0dae2fc with an empty HOME gave CI PASS in 926 s, with the
SRAM clock check's self-test in the flow lane.
