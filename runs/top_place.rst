Top placement
=============

The top was taken through ``make top-place`` at 4 threads: synthesis with the tile as a black
box, floorplan with the tiles and SRAMs placed by script, grid and taps, timing-driven global
placement with chain stitching, repair and detailed placement. The tiles are timed by Liberty
views written from the placed tile (``make tile-views``, one session a corner, no input drivers),
so their clock latency is ideal and every figure that rests on them is an estimate. Clocks are
ideal, and the SRAMs carry the 10% derate of a typical-only view.

.. list-table::
   :header-rows: 1

   * - Run
     - ``rst_n`` budget
     - WNS (ps)
     - TNS (ps)
     - Failing endpoints
     - Hold (ps)
   * - 1
     - 356 ps (40%)
     - -248.2
     - -6,748
     - 267 after repair
     - -14.1
   * - 2
     - 133 ps (15%)
     - -26.2
     - -34.4
     - 3
     - -14.1
   * - 3
     - 133 ps (15%)
     - -19.1
     - -39.7
     - 4
     - -14.4

Reset budget
------------

In run 1 every failing path started at ``rst_n``:

::

   rst_n -> rin_ready                       -248.2
   rst_n -> iout_valid                      -206.5
   rst_n -> u_loader.coef_valid[2]_reg      -156.5
   rst_n -> u_overlap.read_index[3]_reg     -117.2

The interface holds ``rin_ready`` and ``iout_valid`` low while ``rst_n`` is low, so the RTL gates
both with ``rst_n`` directly, and ``rst_n`` also reaches every reset flip-flop of the die and the
eight tiles. With 356 ps in, 355 or 400 ps out and 27 ps of uncertainty, the path from the south
edge to the west or east edge had 151 ps (106 ps to ``iout_valid``) for about 250 um. No budget
of ``rst_n`` is specified, so the SDC now gives the chip 15% of the period for it, from a reset
synchronizer beside the block, and the pin moved to the middle of the south edge, equally far from
both. That left ``rst_n`` to ``iout_valid`` at -0.8 ps.

Worst paths
-----------

Run 3 is the top at ``TAPS`` = 6 on the die of 282.528 x 235.44 um, with the views of the tile's
run 6. Run 2 had the ``TAPS`` = 5 tiles on a die of 272.16 x 226.8 um.

::

   iout_ready -> u_overlap.zones_done[14]_reg   -19.1
   rst_n -> iout_valid                            -9.8
   iout_ready -> u_overlap.zones_done[15]_reg    -7.0
   iout_ready -> u_overlap.zones_done[12]_reg    -3.8
   u_apodize.gain[4]_reg -> u_apodize.product_low[20]_reg   +11.2

``zones_done`` counts up at the last beat of a zone, and its 16-bit increment sits behind the
``iout_ready`` handshake, which arrives 400 ps into the cycle. ABC does not see the port budget and
built the increment as a ripple of OR3 cells, which repair could not rebuild. Forming
``zones_done + 1`` from the register alone and selecting it with the handshake would leave one
multiplexer behind the port.

``rst_n`` to ``iout_valid`` crosses from the middle of the south edge to the east edge at the
spine's height, about 255 um, in the 329 ps that the budgets leave.

Hold is -14.4 ps from the AXI staging registers to the kernel RAM's write data, whose Liberty
asks 50 ps of hold. Hold is repaired after the clock tree, which is not built yet.

Run 3 placed 22,410 cells and 8,872 tap and end cells, with 4,909 scan flip-flops, 64 clock gates
and 30 SLVT cells (0.1%). The cells take 3,706 um2, 13% of the area left by the tiles and SRAMs,
which is low because the die follows the tile array and the 1.2:1 outline. The floorplan check
passes: macro orientations, pin sides, the keep-out (no instance, no wire below M8), routing
layers, and 16 chains holding all 4,909 flip-flops and the tiles' 32 chains. The early sign-off
run passes lock, placement, sdc, constrained and exceptions in both modes.

Not run: clock tree synthesis, hold repair, routing, IR drop.
