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

Next steps
----------

- The tiles' clock pins need their own buffered branch, built by the tree builder
  (``clock_tree_synthesis -clk_nets`` on the net that feeds them) and then delayed to the top's
  mean arrival less the tile's latency, rather than one buffer for all eight.
- Hold repair after the tree reached the 20% buffer limit (5,276 buffers), so global-route hold
  repair had nothing left. Traced from each hold buffer at global route to the first cell that is
  not one, they end at scan inputs of flip-flops (1,775 sinks), at other logic (1,073), at SRAM
  inputs (447, mostly the kernel RAM's ``wd_in``) and at flip-flop D pins (89). Ordering the
  scan chains by leaf cluster of the tree was not tried.
- The clock-gate enable from ``iout_ready`` needs a register ahead of the gate, or a smaller
  ``iout_ready`` budget. Both are outside the flow.
- Detailed routing, fill, GDS and the top's sign-off run were not started.
