Placed pictures
===============

The two pictures here are drawn by ``make tile-picture`` and ``make top-picture``, which write
``build/<level>/layout.png``. OpenROAD writes a DEF of the detailed-placement database, and KLayout
draws it with the kit's LEF views, and with the tile's abstract LEF at the top, 800 pixels on the
longer side. Routing, the clock tree and the power grid are not drawn.

.. list-table::
   :header-rows: 1

   * - Picture
     - Database
     - Run
   * - ``ola_tile_placed.png``
     - ``build/ola_tile/3_4_detail.odb``
     - tile-6 (``TAPS`` = 6, 37.584 x 105.84 um, 58.6%)
   * - ``ola_top_placed.png``
     - ``build/ola_top/3_4_detail.odb``
     - closing-2 (282.528 x 235.44 um)
   * - ``ola_top_routed.png``
     - ``build/ola_top/5_2_route.odb`` (after the router, before fill)
     - closing-2, drawn by ``scripts/layout_picture.py`` with the tile's LEF, as ``make top-picture``
       draws the placed one
   * - ``ola_top_congestion.png``
     - ``build/ola_top/5_1_grt.odb``, routed globally again
     - closing-2, drawn by ``make top-congestion`` (``scripts/congestion_picture.py``)

.. list-table::
   :header-rows: 1

   * - Colour
     - Object
   * - pale blue
     - standard cells
   * - orange
     - pre-placed standard cells other than taps, which are the tile's slice registers
   * - dark grey
     - SRAM macros
   * - teal
     - hardened tiles, drawn from their abstract
   * - red hatching
     - the placement and routing keep-out in the top's northeast corner

In the tile the slice registers stand in seven columns from west to east: the column-pass sums, the
window, the row-pass partial sums, the row sums, the row results, the square's sums and the square.
The top shows the four by two tile array around the spine, the line-buffer banks in the west band,
the overlap banks at the east end of the spine, the window RAM below the keep-out and the kernel RAM
in the southeast corner.

In the routed top of run closing-2 the east band's cells spread over the band at a placement density
of 0.40, where those of sign-off run 3 crowded the kernel RAM's west edge in a half disc. The
congestion map shows the global router's demand against capacity in each gcell: white 0%, yellow 50%,
red 100% and black over 100%. No gcell overflows; the macros are grey, and the keep-out reads 100% as
fully blocked.
