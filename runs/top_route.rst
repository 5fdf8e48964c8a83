Top clock tree and global route
===============================

The top was placed again with the routed tile's views (``make tile-routed-views``), then taken
through the clock tree and global routing at 4 threads with the tile's scripts
(``flow/common/cts.tcl``, ``flow/common/route.tcl``). It was stopped at global route: hold at
the tiles' inputs and setup at the overlap queue's clock gates fail there, and a routed top with
a whole sign-off run could not end before the deadline of the session.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - Cell area (um2)
   * - Detailed placement, ideal clocks
     - -0.1
     - -0.1
     - -44.3
     -
     - 3,673.5
   * - Tree built, before balance and repair
     - -125.0
     - -8,343
     - -4,121.2
     -
     - 3,877.6
   * - Tree with aclk balanced, before repair
     - -125.0
     - -1,826
     - -94.1
     -
     - 3,879.7
   * - After tree repair
     - -5.3
     - -11.9
     - +7.8
     -
     - 4,359.8
   * - Global route, before repair
     - -198.6
     - -13,710
     - -170.9
     - 0
     - 4,359.8
   * - Global route, after repair
     - -49.4
     - -880.4
     - -126.4
     - 0
     - 4,473.5

Figures are the flow's, with both corners loaded and ``scan_en`` free (six cycles).

Clock tree
----------

The SRAMs' clock pins (18, with the overlap banks' ``rclk`` and ``wclk``) are taken off before the
tree and put back on the leaf net of the nearest register of their clock after it, so they are not
clocked on the macro tree ahead of the registers.

After the tree the mean register arrival of ``clk`` was 484 ps at SS and that of ``aclk`` 289 ps,
although the SDC times the two as one 2:1 clock. The first hold report showed it at the kernel
RAM, which ``aclk`` registers write and ``clk`` clocks:

::

   u_axi.g_kernel_byte[3].byte_data[6]_reg (aclk) -> u_kernel.u_macro (clk)
     aclk network delay 260.2, clk network delay 534.9, hold -276.9

The repair stage now delays ``aclk`` at its root with BUFx12 until its mean register arrival is
within 15 ps of ``clk``'s (nine buffers, 194.7 ps to 2.8 ps). The same report had -4,121 ps of
hold from ``scan_en`` to the ``aclk`` registers: in the flow's SDC the hold multicycle of
``scan_en`` counted in ``clk`` cycles from a setup edge counted in ``aclk`` cycles. It now has
``-end``, which only the flow reads. Hold repair after the tree then inserted 5,276 buffers.

Global route
------------

Global route had no overflow after 14 extra iterations, with M3 the busiest layer at 23%. Setup
lost 190 ps from the estimates to the global routes, and repair took it back to -49.4 ps. Hold
repair inserted only 29 buffers (RSZ-0064), because the tree stage had already spent the 20% of
the instance count that ``-max_buffer_percent`` allows.

The failing paths fall in three groups.

- Hold into the tiles, at FF (-126.4 ps): the tiles are clocked on the macro tree at about
  417 ps, the feeder's registers at about 275 ps, and each tile input needs another 57 to 67 ps
  of hold from the tile's view. The worst are scan hops into the tiles:

  ::

     u_feeder.slot_col[3]_reg -> u_tile[0]/scan_in[0]       -126.4
     u_feeder.hold_data[42]_reg -> u_tile[1]/scan_in[1]     -119.4
     u_feeder.shift_pixels[31]_reg -> u_tile[1]              -111.8

- Setup at the overlap queue's clock gates, at SS (-49.4 ps, 16 endpoints): ``iout_ready`` has
  400 ps of input budget from the mean register arrival (628 ps), and five gates to the enable of
  ``u_overlap.g_queue[*].u_gate.u_icg``, whose clock arrives 255 ps before the mean:

  ::

     iout_ready (in)                                   1055.8
     _33495_/Y (OR3x1_ASAP7_75t_SL)                    1192.1
     u_overlap.g_queue[3].u_gate.u_icg/ENA             1238.5
     u_overlap.g_queue[3].u_gate.u_icg/CLK             1262.4
     library setup time                                 -46.3
     slack                                              -49.4

- Hold at the kernel RAM and the overlap banks, at FF (down to -38.4 ps), where the fakeram's
  50 ps hold meets the ``aclk`` writes and the overlap unit's write data.

Tiles off the tree (tried, not kept)
------------------------------------

A second run took the tiles' clock pins off the tree as well, hung them on the root net through
one BUFx12 amid the array, and was to delay each pin until its registers (224 ps behind the pin at
SS, from the tile's sign-off) met the top's mean arrival. Without the macro tree the register tree
of ``clk`` came out shorter, so ``aclk`` needed six root buffers (125 ps) instead of nine, and the
tiles' pins were already late enough at the estimates. Hold repair after the tree still inserted
4,907 buffers, so the tiles' inputs had caused few of them. At global route, though, that one
buffer drove 8 tiles over the whole array and the pins arrived at 506 ps at FF:

::

   u_feeder.col_data[12]_reg -> u_tile[1]/col_data[12]    hold -238.0 (before repair)
     clk network delay at the feeder 244.1, at u_tile[1]/clk 506.1, library hold time 57.0

Setup before repair was -225.8 ps and hold -238.0 ps, against -198.6 ps and -170.9 ps with the
tiles on the macro tree, so the run was stopped there and the script and databases went back to
the first run's.

Run 6: tiles on an earlier branch
---------------------------------

Run 6 took the top again from synthesis through global route at 8 threads, with the overlap
queue's new RTL (every beat enters the queue, the output register is ungated) and two changes to
the clock tree stage.

The hold failures of run 4 were at the tiles' inputs, at FF. The feeder's registers are clocked at
272 ps and the tile's clock pin at 405 ps on the macro tree, and the tile's view then asks 57 ps
of hold, which already holds the tile's own latency:

::

   u_feeder.slot_col[3]_reg -> u_tile[0]/scan_in[0]
     clk network delay 271.6 at the feeder, 404.9 at u_tile[0]/clk
     library hold time 57.1, slack -126.4

The tile's registers should be clocked with the top's, so the pin must arrive one tile latency
ahead of the top's mean register arrival (170 ps at SS, the view's ``max_clock_tree_path``). The
tree stage now takes the tiles' clock pins off before the tree, like the SRAMs'. The repair stage
then puts each one on the ``clk`` tree net whose BUFx12 driver arrives nearest that target,
counting 1 ps for every um of distance, with no two tiles on one net, so no net spans the array
as the single buffer of run 5 did. The target was 228 ps at SS:

::

   tile clock: u_tile[4]/clk on clknet_0_clk_regs, driver at 215.7 ps and 82.8 um
   tile clock: u_tile[0]/clk on clknet_3_1_0_clk_regs, driver at 319.4 ps and 66.0 um
   u_tile[0..7]/clk arrive at 209 to 390 ps at SS, 129 to 244 ps at FF

The tiles' pins now come 160 to 290 ps earlier at FF than on the macro tree. The spread of 180 ps
between tiles comes from the 56 to 98 um of wire to the nearest good driver, because the tiles
have few tree buffers near them.

Hold repair after the tree then stopped the stage with RSZ-0060 at 6,469 buffers, the 20% of
the instances that it was allowed. Before repair the worst hold was no longer at a tile but at
the kernel RAM (``u_axi`` byte registers to ``u_kernel.u_macro``, -106.0 ps, 50 ps of library
hold). The limit after the tree is now 30% and the stage inserted 7,125 buffers. Later calls
keep 20%, since each call counts only its own buffers: run 4's global-route repair ended with
RSZ-0064 (hold not met within the margin), not RSZ-0060.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - Cell area (um2)
   * - Run 4, detailed placement
     - -0.1
     - -0.1
     - -44.3
     -
     - 3,673.5
   * - Run 6, detailed placement
     - -154.2
     - -386.7
     - -44.2
     -
     - 3,750.9
   * - Run 4, after tree repair
     - -5.3
     - -11.9
     - +7.8
     -
     - 4,359.8
   * - Run 6, tree before repair
     - -158.7
     - -633.0
     - -106.0
     -
     - 3,949.0
   * - Run 6, after tree repair
     - -135.0
     - -325.1
     - +7.7
     -
     - 4,468.7
   * - Run 4, global route
     - -49.4
     - -880.4
     - -126.4
     - 0
     - 4,473.5
   * - Run 6, global route, before repair
     - -397.7
     - -35,194
     - -18.5
     - 0
     - 4,468.7

The ``iout_ready`` paths to the queue's clock gates are gone. Run 6 fails setup elsewhere:

::

   rst_n -> rin_ready                               -135.0 (after the tree)
   rst_n -> iout_valid                              -130.1
   rst_n -> u_overlap.credit_pixel_reg               -54.3

Placement put ``rst_n`` to ``rin_ready`` through seven repeaters of the reset trunk (310 ps) before
the AND gate at the port, where run 4 had met it. The port-to-port budget is 374 ps. Repair
could not split the gating load off the trunk. A buffer of its own from the ``rst_n`` input to
the two AND gates, or a placement that keeps them by the pin, was not tried.

Global route reached no overflow after 18 extra iterations (7 min 26 s, M3 the busiest layer at
24%), against 14 in run 4. Before repair, hold was -18.5 ps against -170.9 ps in run 4. No
path from the feeder into a tile is among the five worst any longer. The worst hold at a tile
is from the ``rst_n`` port:

::

   scan_in[2] -> u_feeder.hold_data[42]_reg         -18.5
   rst_n -> u_tile[7]/rst_n                          -16.4
     clk network delay 254.5 at the reference register, 260.1 at u_tile[7]/clk
     library hold time 72.2

Setup before repair was -397.7 ps, and every one of the 20 worst paths starts at ``rst_n``
(``u_overlap.credit_pixel_reg``, ``u_overlap.zones_done[*]``, ``u_loader.coef_valid[*]``,
``rin_ready`` at -309.4, ``iout_valid`` at -300.3). The reset trunk's repeaters lost about 250 ps
to the global routes.

The stage then stopped inside setup repair, at its first incremental reroute:

::

   0* | ... | -375.526 | -8678.5 | -30955.2 | 376 | u_overlap.zones_done\[10\]_reg/D
   [ERROR GRT-0229] Vertical edge usage exceeds the maximum allowed. (214, 171) usage=65535 limit=3400

No ``5_1_grt.odb`` was written, so the repaired figures are missing. A second try without the
incremental router (repair on the global routes, then a full global route) needed about 20
minutes and was not started, because it could not end before the session's deadline.

Not run in run 6: global-route repair, detailed route, fill, GDS, sign-off. The tile was not
rebuilt. Its routed views in ``build/ola_tile`` were used as they were.

Next steps
----------

- The ``rst_n`` paths fail setup from placement on. The gating of ``rin_ready`` and
  ``iout_valid`` needs its own buffer from the input, apart from the reset trunk, and the trunk
  needs repeaters sized for the global routes.
- Global-route repair needs a way past GRT-0229, for example repair on the global routes
  without the incremental router, then a full global route.
- The tiles' clock pins arrive 180 ps apart, because the drivers near them are far from the
  target. Tree buffers placed beside each tile's clock pin would bring them together.
- Run 4's hold buffers at global route, traced to the first cell that is not one, ended at scan
  inputs of flip-flops (1,775 sinks), at other logic (1,073), at SRAM inputs (447, mostly the
  kernel RAM's ``wd_in``) and at flip-flop D pins (89). Ordering the scan chains by leaf cluster
  of the tree was not tried.
- Detailed routing, fill, GDS and the top's sign-off run were not started.

RTL after run 6
---------------

The output queue change of commit a1b5ecd, which run 6 placed, was taken back in commit 3b85e6a, so the
RTL is again the one that run 4 placed at -0.1 ps. The change is still the fix for the path from
``iout_ready`` to the queue's clock gates, and comes back once the ``rst_n`` net is distributed so that
the port gating of ``rin_ready`` and ``iout_valid`` no longer hangs at the end of the synchronous reset
trunk.

Run 7: a gating buffer of its own, repair outside the incremental router
------------------------------------------------------------------------

Run 7 placed the RTL of commit c824a18, in which every beat enters the overlap queue again and the
output register is ungated. The flow gave ``rin_ready`` and ``iout_valid`` a BUFx4 of their own from
the ``rst_n`` input, placed beside the input buffer, and ran the global-route repair outside the
incremental router, which had stopped run 6 with GRT-0229.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold (ps)
   * - detailed placement (ideal clocks)
     - -5.2
     - -5.2
     - -44.2
   * - clock tree, after repair
     - 12.5
     - 0
     - 7.7
   * - global route, before repair
     - -434.1
     - -32,656
     - -18.5

The tree stage added 7,125 hold buffers. ``aclk`` got six root buffers, and the tiles' clock pins
arrived between 209 and 390 ps at SS. Global route reached no overflow after 18 extra iterations
and passed the point where run 6 had stopped. Setup repair then stayed at -394.3 ps on
``u_overlap.zones_done`` from ``rst_n``, and the stage was stopped.

The cause lay in the reset trunk. Synthesis had buffered ``rst_n`` into groups of loads from all
over the die, so the placed trunk ran (142, 1), (121, 55), (71, 55), (22, 84), (120, 83),
(221, 84), (163, 93), (71, 93), (69, 66), (168, 65), (219, 64), (223, 62) in um, and the path
from the port to ``zones_done`` took 1.1 ns on the global routes.

Run 8: synthesis buffers taken out
----------------------------------

Run 8 removed the synthesized buffers (1,834) ahead of global placement, so that repair buffered
the reset nets where their loads are. Placement repair went from -138.9 to +13.0 ps, but detailed
placement ended at -65.6 ps on ``rst_n`` to ``iout_valid`` (a port-to-port budget of 329 ps) and
-14.4 ps on ``rst_n`` to ``rin_ready``. The gating buffer had been legalized at (122, 54) and not
at the pin, and repair had taken out the port's input buffer, so the port drove 35 fF (81 ps).
Hold at the kernel RAM was -44.4 ps with ideal clocks. The run was stopped after placement.

The flow now places both buffers on the ``rst_n`` port net at the pin, as a BUFx12f, and keeps
them and the net from repair (``split_port_gating`` in the placement script).

Run 9: port buffers at the pin, first detailed route
----------------------------------------------------

Run 9 kept both buffers on the ``rst_n`` port net at the pin and out of repair. The reset paths
now met timing from placement on.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold (ps)
   * - detailed placement (ideal clocks)
     - 9.6
     - 0
     - -44.4
   * - clock tree, after repair
     - 11.3
     - 0
     - 7.7
   * - global route, before repair
     - -119.3
     - -6,224
     - -32.2
   * - global route, after setup and hold repair
     - -189.8
     - -391.8
     - 8.3
   * - the same, setup repaired again
     - -53.7
     - -53.7
     - 8.3

Before repair, the worst paths ran from ``rst_n`` into ``u_overlap.iout_data`` through one long
trunk wire (130 ps of wire delay at a 391 ps slew), which setup repair mended (+10.1 ps). Hold repair
then added 1,093 buffers, and after its reroute the ``aclk`` writes into the kernel RAM missed setup
by 189.8 ps through sixteen hold buffers, some of them BUFx2 on 25 fF wires:

::

   u_axi.g_kernel_byte[11].byte_data[7]_reg (aclk) -> u_kernel.u_macro/wd_in[95] (clk)
     hold11045/Y  26.6 fF  slew 179.2  ...  hold4008/Y  24.3 fF  slew 122.0
     data arrival 1422.5, required 1232.8, slack -189.8

A setup repair on the saved database brought it to +10.1 ps with hold at +8.3 ps, so the stage now
repairs setup once more after hold. Rerun with that step, the stage ended at -53.7 ps on the same
writes, because the last reroute lengthened an inverter's net again (307 ps slew).

Detailed route then stopped at 20% of its first pass:

::

   [WARNING DRT-0418] Term u_line0.u_macro/rd_out[0] has no pins on routing grid
   [ERROR DRT-0255] Maze Route cannot find path of net _09293_ in worker of routeBox
   ( 7980 63840 ) ( 11970 67830 ).

DRT-0418 listed every M4 pin of the kernel RAM and of line buffers 0, 3, 5 and 7, and the eleven
DRT-0255 failures lay at line buffers and their neighbours. Every SRAM pin has its lower edge on a
multiple of 0.048 um in its LEF, but the macros' y had been rounded to the 0.27 um rows. The
floorplan now puts each SRAM's y on a whole number of M4 tracks, which centres every pin on a track.
