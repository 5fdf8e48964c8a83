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

The cause of the stop
---------------------

The 560 violations of run 12c's ECO (``5_3_eco_drc_1.rpt``) were 548 metal spacing violations on M1
and M2, 11 cut spacing and 1 short. The metal spacing ones lie between a clock net (``clknet_*``, a
gated ``byte_clk`` or a ``delaynet_*_clk``) and the ``VDD`` or ``VSS`` rail, each 18 nm wide: the
landing of a via on a clock pin, 18 nm from the rail. The tree gives 157 clock nets a non-default
rule, ``CTS_NDR_*``, with a spacing of 36 nm on M1 to M3 where the kit's rule is 18 nm (read from
``5_2_route.odb`` in an OpenROAD session). The session that routed these wires reported none of these
violations; read back from disk, the router counts them, and no later pass of it cleared them.

Run noop-rule repeated run noop-route, with every net taken back to the default rule before the
detailed route: the router's first pass over the unchanged ``5_2_route.odb`` ended with 0 violations
(6 threads, 10.5 minutes), and the DRC report was empty. The ECO route therefore takes every net back
to the default rule first (commit d559231). The clock wires that stay keep the spacing that they were
routed with; a wire routed again meets the kit's rules, which are those that sign-off's drc checks.

Runs 13a and 13b took run 12c's tile and top through ``5_2_route.odb`` (copied) and ran the top's ECO
stage again at 8 threads:

- Run 13a, with the default rule only: both rounds routed to 0 violations (952, 13, 7, 0 in the
  first; 735, 5, 0 in the second). Timed as sign-off times it, the top then had setup +6.8 ps at SS and
  hold -25.5 ps at FF, at ``u_tile[7]/coef_data[9]`` (and -20.1 ps at ``coef_data[12]``).
  ``repair_hold`` had left these two pins untouched in both rounds (RSZ-0064), with 680 ps of setup
  slack on them. The first round's route had also made the clock of ``u_tile[7]`` 23 ps later: the
  wire into ``clkbuf_0_clk`` (``net3878``) was routed again, from 19.8 fF to 27.5 fF, and its buffer's
  delay rose from 61.9 to 81.4 ps at FF.
- Run 13b added ``mend_hold``: an endpoint that ``repair_hold`` leaves below the margin gets an
  HB4xp67 delay cell in front of its own pin, up to three, while its setup slack stays above 200 ps.
  Round 1 put two there (``coef_data[9]`` and ``[12]``) and routed to 0 violations (1,191, 15, 11, 0).
  Its route moved other wires again, so that 1,065 endpoints were below the 5 ps hold margin in the
  session; round 2 mended them with 40 hold buffers, six resized cells and three delay cells, and routed
  to 0 violations (1,897, 14, 5, 0). A third round then stopped in ``repair_design`` with RSZ-0074 (a
  global route that reached 1 of 25 pins of ``net1108``), on a top whose session already met setup and
  hold. The stage now runs a later round only while the session misses setup or hold, so it ends
  after round 2, and the database of round 2 was saved by the stage's last steps (run by hand once,
  which gave the same SHA-256, 591e6b38..., as the round's own save).

Run 13b's ``5_3_eco.odb``, timed as sign-off times it: setup +5.2 ps at SS, hold +3.0 ps at FF (the
input ``s_axi_wvalid`` into ``u_axi.write_ready_reg``), in shift setup +2,520.3 ps and hold +3.0 ps.
26,900 cells, 8,557 buffers.

Sign-off of run 13b
-------------------

Run 13b was then judged by ``make signoff`` in its own build (the tile of run 12c, its top through
``5_2_route.odb`` and the ECO stage above; 19:28 to 20:37 on 2026-12-23, alongside a repeat of the ECO
stage, run 13r). Steps of the run (``build/signoff_run``):

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - tile-signoff
     - PASS: SIGNOFF PASS, 28 checks, setup +46.8 ps, hold +8.5 ps, 4.104 mW
   * - tile-handoff, scan-sim-tile
     - PASS (4 chains of 309)
   * - top-gds
     - PASS (final stage: setup +5.2 ps, hold +3.0 ps, timed as sign-off times them)
   * - top-handoff
     - PASS
   * - top-signoff
     - FAIL: 28 checks passed; ``clocks`` failed on port skew and ``record`` on the figures that the
       gating moved (power and cell area)
   * - flat-timing
     - FAIL: setup -32.7 ps in func at SS into ``u_tile[0]/coef_data_q[17]_reg``, hold -0.1 ps in shift
       at FF from ``s_axi_wvalid``; func at FF and shift at SS pass
   * - targets, reset-sim, stage-timing-check, sram-clock-check, sram-clock-report
     - PASS
   * - scan-sim-top
     - FAIL: the simulation's model of the ICGx4 gates had no pins; with that fixed (commit d337cdb) it
       passed on the same build: 16 chains, 15,145 flip-flops

The top's sign-off figures: setup +5.2 ps at SS (``u_overlap.add_value[4]_reg`` into overlap bank 3's
``wdata_in[35]``), hold +3.0 ps at FF, 0 router violations, DRC 0 judged markers (258 rules), static
IR drop 0.52% on VDD and 0.62% on VSS, 23,552 cells synthesized, 26,900 placed, and **68.97 mW** at TT
over the workload against the goal of at most 80 mW. ``make stage-timing-check`` found each of the
top's eight final figures equal to sign-off's (R-18), and ``make sram-clock-report`` found each of the
18 SRAM clock pins driven by its own ICGx4 gate; its table is the section SRAM clock pins below.

What failed, and what the next candidate changes:

- Port skew. ``u_apodize.sum[14]_reg`` came 55.6 ps after the registers' mean at SS (44.45 ps are
  allowed) and 45.7 ps at FF. It is the first register of a scan chain, which sign-off counts among
  the 142 port registers, and the tree stage, which moves port registers more than 35 ps from the mean
  to a nearer leaf, counted neither chain ends nor the routed wire: at the tree its estimate was within
  the window. The ECO stage now runs that move on the extracted parasitics with the chain ends counted
  (commit d337cdb). Tried on 13b's database it moved four registers, ``sum[14]`` to a leaf 21 ps after
  the mean.
- Flat setup. The view of the tile had scalar setup arcs and no slew limit on its inputs, and the
  top drove 517 tile inputs with more than 200 ps of slew at SS, up to 946 ps at
  ``u_tile[0]/coef_data[17]``, whose net also carried three hold cells. The top read +34.6 ps of setup
  there, flat timing -32.7 ps. The tile's views now give each data input the kit's 320 ps limit, so that
  the top's repair and sign-off's slew check hold those nets to it (commit d337cdb). This changes the
  tile's views, so the top is built again from its floorplan.
- Flat hold in shift at FF (-0.1 ps at the input ``s_axi_wvalid``, +3.0 ps in the top's own sign-off):
  the ECO stops once its session meets setup and hold without margin, so port inputs can end a few
  picoseconds above zero. Not changed yet; the next candidate shows whether it stays.
- Record: ``runs/signoff.csv`` holds release 1.0's figures. It is renewed with ``--record`` from the
  candidate that signs off.

Run 13c took run 13b's build back to ``5_2_route.odb`` and ran the ECO stage of commit d337cdb (the
tile's views unchanged, since the top was not built again): round 1 moved ``u_apodize.sum[14]_reg``
from 504.0 ps to a leaf at 423.5 ps (mean 430.1 ps at SS on ``5_2_route.odb``'s parasitics), round 2
moved ``u_overlap.credit_beat_reg`` from 401.0 to 444.4 ps (mean 444.6 ps), and both rounds routed to
0 violations. Timed as sign-off times it: setup +6.4 ps, hold +2.6 ps. ``signoff run --only
clocks,slack,electrical`` on its final database passed: port skew 29.0 ps at SS (at
``u_overlap.read_index[1]_reg``), 26.4 ps at FF, clock slew 36.3 ps at TT. The rest of sign-off was not
run on 13c, whose tile views are the old ones.

Run 13r repeated the ECO stage of commit d559231 on run 13b's ``5_2_route.odb`` in a folder of its own
at 8 threads: its ``5_3_eco.odb`` has the SHA-256 of 13b's (591e6b38...), so the ECO stage, two detailed
routes included, repeats at a fixed thread count.

Tile sign-off of run 12c: SIGNOFF PASS, 28 checks, setup +46.8 ps at SS, hold +8.5 ps at FF,
4.104 mW, static IR drop 0.36%, 15,939 placed cells. The tile's final stage timed its database as
sign-off does, and each of its eight figures equals sign-off's (``stage-timing-check`` on run 12c).

Clean build cand13 and run cand13b
----------------------------------

Run cand13 was ``make signoff`` from a clean clone of commit d337cdb (8 threads, 2026-12-23). The tile
signed off (SIGNOFF PASS, 1,582 s for its sign-off run) and ``make tile-handoff-check`` passed. The
top's sign-off failed on two checks only: hold, -0.03 ps from the input ``s_axi_wvalid`` into
``u_axi.write_ready_reg``, and the record, whose rows were release 1.0's (power 68.906 mW, cell area
4,216.4 um2, setup +40.4 ps and wire length 309,650 um against them). Port skew was 30.2 ps, the
electrical checks passed with the tile's inputs now held to the slew limit (worst 286 ps), static IR
drop 0.59% and DRC 0 judged markers. Flat timing: setup +15.6 ps in func at SS (PASS, against
-32.7 ps in 13b), hold -0.0 ps in func at FF and -2.2 ps in shift at FF (FAIL). ``reset-sim``,
``stage-timing-check``, ``sram-clock-check`` and ``sram-clock-report`` passed.

The cause of the hold miss was the flow's own clock uncertainty: the clock stage gives some pins an
uncertainty of their own (the tiles' clock pins, and the registers that the SDC gives a setup or a hold
margin), and each such pin lost the SDC's value on the other side. ``u_axi.write_ready_reg`` kept no
hold uncertainty in the flow, which read +6.6 ps where sign-off read -0.03 ps. Commit 745452e keeps the
other side on every such pin. This changes the top from its tree stage on.

Run cand13b took cand13's top back to ``4_1_cts.odb`` and built it again with the flow of commit
745452e (same tile, 8 threads): 0 router violations after detailed route, one ECO round (59 nets), and
on ``5_3_eco.odb``, timed as sign-off times it, setup +41.1 ps and hold +4.3 ps. It reached GDS, and
its sign-off was not run before the session ended. Both builds were lost with the machine, and the
figures above are those that the session recorded; the next candidate, run 14a, is a clean build of
the commit after 745452e.

Candidate run 14a and second build 14b
--------------------------------------

Run 14a was ``make signoff`` from a clean clone of commit 0a6110a (the flow of 745452e; build folder
empty, 2026-12-24, 02:00 to 03:53, 6,770 s). Run 14b was a second clean build of the same commit at
the same thread counts, side by side with it (``make tile-gds tile-views THREADS=8``, ``make top-gds
THREADS=8``, ``make final-hashes``). Their ``final.sha256`` files are equal: all 14 stage databases
and GDS files of both levels, ``3_4_detail.odb`` to ``6_final.gds``, have the same SHA-256 (R-17).
The top's stages also repeat run cand13b's figures of the day before (``5_1_grt``: setup 10.3 ps, hold
8.4 ps in the flow; ``5_3_eco``: +41.1 ps and +4.3 ps timed as sign-off times them).

Steps of run 14a (``build/signoff_run/summary.txt``): every step passed but ``top-signoff``.

- Tile: SIGNOFF PASS, 28 checks, setup +46.8 ps, hold +8.5 ps, 4.104 mW, IR drop 0.36%, 15,939 placed
  cells; hand-off and its check, and scan shift (4 chains of 309), pass.
- Top: SIGNOFF FAIL, 28 checks passed, ``electrical`` and ``record`` failed. Setup +41.1 ps, hold
  +4.3 ps, port skew 30.2 ps, clock slew 32.2 ps, **68.89 mW**, IR drop 0.59%, DRC 0 judged markers,
  0 router violations, 27,308 placed cells. ``electrical``: 4 pins over the 320 ps slew limit at SS
  (worst ``place3605/A``, 329.5 ps), 3 at TT and 24 at FF (worst ``load_slew1142/A``, 336.0 ps), on two
  nets. ``record``: ``runs/signoff.csv`` still held release 1.0's figures.
- Flat timing PASS: setup +20.6 ps in func at SS, hold +4.3 ps in func and +5.5 ps in shift at FF.
- ``top-handoff-check``, ``targets``, ``reset-sim`` (303 cycles), ``stage-timing-check`` (each final
  figure equal to sign-off's), ``sram-clock-check`` (282,352 pulses over 92,569 ``clk`` edges, 16.9% of
  ungated), ``sram-clock-report`` and ``scan-sim-top`` (16 chains, 15,145 flip-flops) pass.

The two nets: ``net3608`` from ``place3611`` (BUFx5, 13 ps at its own output) runs 66 um south and
53 um east, and reaches ``place3605/A`` through 107 ps of wire; ``net7239`` from ``wire7265``
(BUFx16f) carries ``scan_en`` to 21 ``u_loader`` registers and a buffer 60 um away. Their slew is the
wire's, so the ECO's driver sizing, which reads the driver's own output slew, did not see them, and
repair_design had timed them on global routes below the limit. ``signoff run --record`` on the same
database (own ``--out``) failed ``electrical`` alone.

Run 14c
-------

Run 14c took run 14a's top back to ``5_2_route.odb`` and ran the ECO and final stages of commit
8f64127 (the ECO splits a net whose load pins come within 10% of the 320 ps slew limit at either
corner, with a buffer halfway to those loads; 8 threads, tile of 14a unchanged). Before its repair
the ECO found four nets: ``net3608`` (5 loads, up to 345.2 ps on ``5_2_route.odb``'s parasitics),
``net7239`` (22 loads, 327.4 ps), and ``_05115_`` and ``net7240`` (one load each at 320.0 ps). One round
changed 64 nets, which routed to 0 violations (317, 7, 6, 0), and no net was left for a second round.
Timed as sign-off times it, ``5_3_eco.odb`` has setup +41.1 ps and hold +5.5 ps.

``signoff run signoff/ola_top.toml --record`` on its final database: **SIGNOFF PASS**, 29 checks,
the record written to ``runs/signoff.csv``. Setup +41.1 ps, hold +5.5 ps, worst slew 286.4 ps at SS
(``place3028/A``) and 283.0 ps at FF, worst capacitance 12.76 fF of 23.04, port skew 30.2 ps, clock
slew 32.2 ps, **68.89 mW** at TT over the workload (SRAMs from their views 59.93 mW, clock network
3.82 mW), IR drop 0.52% on VDD and 0.59% on VSS, DRC 0 judged markers, LVS pass, 27,312 placed cells.
Own steps on the same build: ``top-handoff`` and ``top-handoff-check`` (796 arcs at SS and FF),
``flat-timing`` (setup +18.8 ps in func at SS, hold +5.5 ps in func and in shift at FF), ``targets``
(IR drop of top and tile 0.88% and 0.89%, SLVT 1.55%), ``stage-timing-check`` (each final figure within
0.1 ps of sign-off's), ``sram-clock-report``, ``scan-sim-top`` (16 chains, 15,145 flip-flops) and
``reset-sim`` (303 cycles) all passed. ``targets`` first failed there because the scratch folder held
no ``3_4_detail.odb``; with 14a's file, which the ECO does not change, linked in, it passed.

``make sram-clock-report`` on run 14c's final top, in ps (columns as in the section SRAM clock pins):

::

   pin                               arr SS slew SS  arr FF slew FF lead FF  ENA su  ENA hd  driver
   u_kernel.u_macro/clk               346.2    64.4   211.2    32.1    42.1   370.1   104.6  u_kernel.u_clock_gate.g_cell.u_icg (ICGx4_ASAP7_75t_L)
   u_line0.u_macro/clk                434.7    63.0   261.8    30.7    -8.5   257.6   160.1  u_line0.u_clock_gate.g_cell.u_icg (ICGx4_ASAP7_75t_L)
   u_line1.u_macro/clk                442.6    63.1   270.2    30.8   -16.9   255.7   158.5  u_line1.u_clock_gate.g_cell.u_icg (ICGx4_ASAP7_75t_L)
   u_line2.u_macro/clk                302.8    62.7   188.2    30.2    65.1   117.6   225.3  u_line2.u_clock_gate.g_cell.u_icg (ICGx4_ASAP7_75t_L)
   u_line3.u_macro/clk                301.8    62.7   187.0    30.2    66.3   114.5   228.0  u_line3.u_clock_gate.g_cell.u_icg (ICGx4_ASAP7_75t_L)
   u_line4.u_macro/clk                393.2    62.7   236.3    30.3    17.0   226.0   177.8  u_line4.u_clock_gate.g_cell.u_icg (ICGx4_ASAP7_75t_L)
   u_line5.u_macro/clk                427.1    62.6   258.0    30.2    -4.7   247.9   161.7  u_line5.u_clock_gate.g_cell.u_icg (ICGx4_ASAP7_75t_L)
   u_line6.u_macro/clk                428.4    62.5   259.5    30.2    -6.2   242.9   165.6  u_line6.u_clock_gate.g_cell.u_icg (ICGx4_ASAP7_75t_L)
   u_line7.u_macro/clk                373.2    62.8   254.6    30.4    -1.3   163.5   159.9  u_line7.u_clock_gate.g_cell.u_icg (ICGx4_ASAP7_75t_L)
   u_overlap_bank0.u_macro/rclk       385.7    62.5   234.8    30.2    18.5   449.7    93.9  u_overlap_bank0.u_read_gate.g_cell.u_icg (ICGx4_ASAP7_75t_L)
   u_overlap_bank0.u_macro/wclk       386.2    63.3   235.4    31.0    17.9   448.0    74.0  u_overlap_bank0.u_write_gate.g_cell.u_icg (ICGx4_ASAP7_75t_L)
   u_overlap_bank1.u_macro/rclk       390.4    64.9   239.2    32.6    14.1   409.0   108.4  u_overlap_bank1.u_read_gate.g_cell.u_icg (ICGx4_ASAP7_75t_L)
   u_overlap_bank1.u_macro/wclk       390.2    64.4   239.1    31.9    14.2   428.2   114.7  u_overlap_bank1.u_write_gate.g_cell.u_icg (ICGx4_ASAP7_75t_L)
   u_overlap_bank2.u_macro/rclk       434.0    64.9   267.2    32.6   -13.9   401.3    73.3  u_overlap_bank2.u_read_gate.g_cell.u_icg (ICGx4_ASAP7_75t_L)
   u_overlap_bank2.u_macro/wclk       433.9    64.7   267.1    32.2   -13.8   381.8   126.4  u_overlap_bank2.u_write_gate.g_cell.u_icg (ICGx4_ASAP7_75t_L)
   u_overlap_bank3.u_macro/rclk       435.3    65.6   268.3    32.9   -15.0   361.7   105.8  u_overlap_bank3.u_read_gate.g_cell.u_icg (ICGx4_ASAP7_75t_L)
   u_overlap_bank3.u_macro/wclk       434.5    64.1   267.8    31.7   -14.5   328.9   118.0  u_overlap_bank3.u_write_gate.g_cell.u_icg (ICGx4_ASAP7_75t_L)
   u_window.u_macro/clk               468.8    62.1   283.1    29.9   -29.8   380.6   128.9  u_window.u_clock_gate.g_cell.u_icg (ICGx4_ASAP7_75t_L)

Every pin is driven by its own ICGx4 gate (PG-3), with 62.1 to 65.6 ps of slew at SS and 29.9 to
32.9 ps at FF (PG-1). Eight pins lead the registers' mean at FF (line banks 2 and 3 by 65 and 66 ps,
the kernel RAM by 42.1 ps), and ten come after it, up to 29.8 ps (the window RAM). Sign-off's setup and
hold include the SRAM paths and pass (PG-2), and the enables have at least 114.5 ps of setup and
73.3 ps of hold.

``runs/ola_top_gated.png`` now draws run 14c's final top, with the 18 ICGx4 gates marked as before.

SRAM clock pins
---------------

``make sram-clock-report`` on run 13b's final top (``6_final.odb`` and its SPEF), in ps: each pin's
arrival and slew at SS and FF, its lead before the registers' mean arrival at FF (positive when the pin
comes first), and its gate's enable slack, setup at SS and hold at FF:

::

   pin                               arr SS slew SS  arr FF slew FF lead FF  ENA su  ENA hd  driver
   u_kernel.u_macro/clk               398.0    65.1   250.9    32.8    33.8   384.5   104.0  u_kernel.u_clock_gate.g_cell.u_icg (ICGx4_ASAP7_75t_L)
   u_line0.u_macro/clk                464.2    63.0   278.4    30.7     6.3   318.0   116.2  u_line0.u_clock_gate.g_cell.u_icg (ICGx4_ASAP7_75t_L)
   u_line1.u_macro/clk                471.5    63.2   286.0    30.8    -1.3   239.7   145.7  u_line1.u_clock_gate.g_cell.u_icg (ICGx4_ASAP7_75t_L)
   u_line2.u_macro/clk                365.3    62.5   230.6    30.1    54.1   140.1   190.0  u_line2.u_clock_gate.g_cell.u_icg (ICGx4_ASAP7_75t_L)
   u_line3.u_macro/clk                364.2    62.6   229.5    30.2    55.2   137.1   192.6  u_line3.u_clock_gate.g_cell.u_icg (ICGx4_ASAP7_75t_L)
   u_line4.u_macro/clk                422.2    63.1   252.2    30.5    32.5   215.8   168.3  u_line4.u_clock_gate.g_cell.u_icg (ICGx4_ASAP7_75t_L)
   u_line5.u_macro/clk                486.8    63.4   298.4    31.0   -13.7   247.3   139.8  u_line5.u_clock_gate.g_cell.u_icg (ICGx4_ASAP7_75t_L)
   u_line6.u_macro/clk                499.0    64.3   309.8    31.7   -25.1   245.2   134.6  u_line6.u_clock_gate.g_cell.u_icg (ICGx4_ASAP7_75t_L)
   u_line7.u_macro/clk                430.5    62.8   295.0    30.4   -10.3   179.3   127.4  u_line7.u_clock_gate.g_cell.u_icg (ICGx4_ASAP7_75t_L)
   u_overlap_bank0.u_macro/rclk       422.8    62.7   267.3    30.4    17.4   340.4    97.6  u_overlap_bank0.u_read_gate.g_cell.u_icg (ICGx4_ASAP7_75t_L)
   u_overlap_bank0.u_macro/wclk       423.3    63.3   267.8    31.0    16.9   522.6    47.9  u_overlap_bank0.u_write_gate.g_cell.u_icg (ICGx4_ASAP7_75t_L)
   u_overlap_bank1.u_macro/rclk       395.4    64.8   253.2    32.4    31.5   405.0   104.1  u_overlap_bank1.u_read_gate.g_cell.u_icg (ICGx4_ASAP7_75t_L)
   u_overlap_bank1.u_macro/wclk       395.2    64.5   253.1    31.9    31.6   455.9    79.7  u_overlap_bank1.u_write_gate.g_cell.u_icg (ICGx4_ASAP7_75t_L)
   u_overlap_bank2.u_macro/rclk       396.2    64.9   254.1    32.6    30.6   374.7   115.5  u_overlap_bank2.u_read_gate.g_cell.u_icg (ICGx4_ASAP7_75t_L)
   u_overlap_bank2.u_macro/wclk       396.1    64.7   254.1    32.3    30.6   340.5   122.0  u_overlap_bank2.u_write_gate.g_cell.u_icg (ICGx4_ASAP7_75t_L)
   u_overlap_bank3.u_macro/rclk       459.9    65.4   291.2    32.8    -6.5   367.7   108.6  u_overlap_bank3.u_read_gate.g_cell.u_icg (ICGx4_ASAP7_75t_L)
   u_overlap_bank3.u_macro/wclk       429.8    65.0   273.7    32.1    11.0   292.0   128.2  u_overlap_bank3.u_write_gate.g_cell.u_icg (ICGx4_ASAP7_75t_L)
   u_window.u_macro/clk               484.7    62.2   284.3    30.1     0.4   446.7    83.3  u_window.u_clock_gate.g_cell.u_icg (ICGx4_ASAP7_75t_L)

Every pin is driven by its own ICGx4 gate (PG-3), and the slews lie between 62 and 66 ps at SS and 30
and 33 ps at FF (PG-1). The flow asks each SRAM pin to lead the registers' mean by 55 ps at FF; only
line bank 3 does (55.2 ps; line bank 2 leads by 54.1 ps), the window RAM leads by 0.4 ps, and five
pins come after the mean (line banks 1, 5, 6 and 7 by 1.3 to 25.1 ps, overlap bank 3's ``rclk`` by
6.5 ps). The SRAM paths are judged by their slack (PG-2): sign-off's
setup (+5.2 ps, into overlap bank 3) and hold (+3.0 ps) both include them, and both pass. The enables
have at least 137 ps of setup and 48 ps of hold.

CI
--

``bash .ci/run`` on a clean clone of 0dae2fc with an empty HOME gave CI PASS in 926 s, with the
SRAM clock check's self-test in the flow lane.

Picture
-------

``runs/ola_top_gated.png`` drew run 13b's final top (``6_final.odb``) until run 14c replaced it, with ``scripts/layout_picture.py``
and the 18 ICGx4 gates marked in magenta (``--mark``, a list of the instances of ICGx4 read from the
database): one beside the clock pin of each line bank (west), of the window RAM (northeast) and of the
kernel RAM (southeast), and two beside each overlap bank (east), whose read and write gates lie within a
few microns of each other and show as one mark.
