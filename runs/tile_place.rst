Tile placement
==============

The tile was taken through ``make tile-place`` (synthesis, floorplan with scan flip-flops and
grid, slice placement, timing-driven global placement with chain stitching, repair, detailed
placement) at 4 threads, several times while its RTL was still changing. Timing is at SS with
OCV derates, uncertainty and scan flip-flops, with ideal clocks, in the functional mode
(``scan_en`` held low) unless noted.

.. list-table::
   :header-rows: 1

   * - Run
     - Outline (um)
     - Flip-flops
     - WNS (ps)
     - TNS (ps)
     - Utilization
     - What it decided
   * - 1
     - 38.016 x 97.2
     - 1,286
     - +12.6 (flow mode)
     - 0
     - 57.5%
     - the tile meets 889 ps at placement; the worst paths were ``scan_en`` to SE
   * - 2
     - 35.856 x 101.52
     - 1,295
     - +51.5
     - 0
     - 58.3%
     - outline taken from the top's east band
   * - 3
     - 35.856 x 101.52
     - 1,177
     - +78.9
     - 0
     - 56.7%
     - RTL without the duplicate window
   * - 4
     - 35.856 x 101.52
     - 1,177
     - +32.4
     - 0
     - 56.8%
     - ``scan_en`` given six cycles in the flow
   * - 5
     - 35.856 x 101.52
     - 1,177
     - +48.6
     - 0
     - 56.5%
     - input registers named after their ports; views for the top's run 2
   * - 6
     - 37.584 x 105.84
     - 1,235
     - +65.6
     - 0
     - 58.6%
     - ``TAPS`` = 6: 15,304 cells after synthesis, outline drawn again

Register names
--------------

The first netlists named some flip-flops after an alias of their register, for example
``entry_re[3]_reg`` for ``window_re_q[3]``, and the slice script found no ``window_re_q``. The
flow ran ``opt -purge`` before ``rename -wire``, and the purge keeps the alphabetically first of
two public names. Renaming before the purge fixed it, and every register now keeps its RTL name.

Duplicated window
-----------------

An earlier RTL kept the window twice to halve the load on each register. Yosys merged the
copies (120 flip-flops fewer). A ``keep`` attribute on the registers' cells held them apart; the
RTL has since dropped the copy, and the attribute with it.

scan_en
-------

With ``scan_en`` free in the flow and its 356 ps input budget, the worst paths of runs 1 to 3
were ``scan_en`` to the SE pins of 1,300 flip-flops, and at the top the same net started at
-1,119 ps. ``scan_en`` only changes between shift and capture under the 5 ns test clock, so the
flow now gives its paths six cycles. Sign-off holds it at 0 (func) and 1 (shift) by case analysis
and never sees the multicycle.

Chains
------

The floorplan check first failed every chain ("2 loads after 162 flip-flops"). Its trace followed
the functional buffers on a QN net to the ``term_data`` output as well as to the next SI. It now
counts only ``scan_out`` ports as the end of a chain, and all four chains pass (run 6):

::

   chain scan_in[0] scan_out[0] 308
   chain scan_in[1] scan_out[1] 309
   chain scan_in[2] scan_out[2] 309
   chain scan_in[3] scan_out[3] 309

Outline for TAPS = 6
--------------------

At ``TAPS`` = 6 the tile synthesizes to 15,304 cells (2,136 um2) with 1,235 flip-flops, and takes
2,254 um2 with scan flip-flops and taps. At the old height the top's east band would have shrunk
to 54 um, leaving 10 um for the logic west of the overlap banks, so the tile grew taller rather
than wider: 37.584 x 105.84 um, a core of 3,847 um2 at 58.6%.

Worst paths
-----------

In run 6 the worst paths run from ``square_sum_q`` to ``square_q`` (+65.6 ps), the 32-bit final
add of the square with its saturation, and then from ``col_zone_start_q`` to ``column_sum_*_q``
(+80 ps), where the zone start selects between the shadow and the active column taps for 96
multiplexers ahead of the column pass's carry-save tree. In run 4 the latter was the worst at
+32 ps. No SLVT cell is used. The slice report shows all 618 slice registers of run 6 inside their
slices.

Not run: clock tree synthesis, hold repair, routing. Hold is +10.7 ps at FF with ideal clocks.
