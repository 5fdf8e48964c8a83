Nileblue-OLA plan
=================

Nileblue-OLA renders the predicted aerial image of a mask pattern one 80 x 80 pixel extended zone at a
time. Each zone is a 64 x 64 core with an 8-pixel blend margin on every side. The zone is convolved with
eight coherent kernel terms, each term's complex result is squared and weighted, the eight terms are
summed, the sum is multiplied by a separable apodizing window, and the result is added to the overlap
buffer where it meets the previous zone of the strip.

Each kernel term is separable, following the row-column decomposition described in the paper on an
efficient VLSI architecture for the 8 x 8 2-D DCT/IDCT (introduction, row-column decomposition methods). A column pass multiplies real pixels by complex taps, and a row pass multiplies the complex column
results by complex taps.

The block is an ASAP7 hard macro closed at 1.125 GHz (889 ps) at SS, 0.63 V, 100 C. It is built as two
levels: the tile ``ola_tile``, hardened once and placed eight times, and the top ``ola_top``, which holds
the feeder, the coefficient loader, the reduction, the window multiply, the overlap unit, the AXI4-Lite
port and all fourteen SRAMs.

Release 1.0 (tag ``v1.0``) is signed off. Release 1.1 adds a count of the pixel results that clipped at
the top's narrowings, read as register ``CLIPPED``, and counts a zone in ``ZONES`` once its last result
has been added as well as its last beat sent. It is made as a functional ECO on the routed 1.0 top, and
the tile does not change. ``ID[7:0]`` gives the revision, 0x01 in release 1.0 and 0x02 in release 1.1.
The plan holds for both releases except where it names one, and section Release 1.1 gives the
differences.

Parameters
----------

``TAPS`` is the number of taps per pass and sets the size of the tile. It is a localparam of package
``ola_pkg``, and the Python model reads it from there. The first synthesis of the tile gave 11,454,
13,610 and 15,682 cells at ``TAPS`` = 4, 5 and 6 (``runs/taps.rst``), so ``TAPS`` is 6, the value nearest
the planned 27,000 cells a tile. Everything below is written for any ``TAPS`` from 4 to 6.

The planned size was corrected from that first synthesis. The first estimate was 231,000 cells in all
(27,000 a tile and some 15,000 for the top's own logic); measured at ``TAPS`` = 6 the design is about
145,000 (eight tiles of about 15,300 and the top's own cells). The function is complete at that size,
and nothing is added to reach the first estimate. The size limit of each level is a ceiling at twice
its planned size: 32,000 cells for the tile, 30,000 for the top's own cells.

.. list-table::
   :header-rows: 1

   * - Name
     - Value
     - Use
   * - ``TAPS``
     - 6
     - taps per pass
   * - ``HALF``
     - ``TAPS / 2`` (integer division)
     - taps before the centre
   * - ``LEAD``
     - ``TAPS - 1 - HALF``
     - rows or columns after the centre
   * - ``ZONE``
     - 80
     - pixels per row and rows per zone
   * - ``CORE``
     - 64
     - core pixels per row
   * - ``MARGIN``
     - 16
     - overlap columns between zones of a strip
   * - ``TERMS``
     - 8
     - kernel terms, one per tile
   * - ``TILE_LATENCY``
     - 10
     - tile input column to tile output term, in cycles (at most 12)

With ``TAPS`` = 6, ``HALF`` = 3 and ``LEAD`` = 2. With ``TAPS`` = 5, ``HALF`` = 2 and ``LEAD`` = 2. With
``TAPS`` = 4, ``HALF`` = 2 and ``LEAD`` = 1.

Arithmetic
----------

Every result below is bit-exact between the Python model (``model/ola_model.py``) and the RTL. Two
operators are used at every narrowing:

- ``rnd(v, s)`` rounds half up: ``floor((v + 2**(s-1)) / 2**s)``, an arithmetic shift right of
  ``v + 2**(s-1)`` by ``s`` bits.
- ``sat(v, lo, hi)`` clamps ``v`` to the range ``[lo, hi]``.

Pixels ``P(x, y)`` are 6-bit unsigned, with ``x`` the column and ``y`` the row of the zone, both 0 to 79.
A pixel outside the zone reads 0 (zero padding). Taps are complex, with 8-bit signed real and imaginary
parts. Weights are 8-bit unsigned (128 is unity). Window values are 12-bit unsigned (2048 is unity).

.. list-table::
   :header-rows: 1

   * - Step
     - Definition
     - Range
   * - column pass
     - ``A = sum(P(x, y-HALF+k) * c[k])`` over ``k`` = 0 to ``TAPS``-1, then ``C = sat(rnd(A, 4), -2048, 2047)`` on the real and imaginary parts alone
     - 12-bit signed complex
   * - row pass
     - ``B = sum(C(x-HALF+j, y) * r[j])`` over ``j`` = 0 to ``TAPS``-1, a complex product, then ``R = sat(rnd(B, 6), -32768, 32767)`` on each part
     - 16-bit signed complex
   * - square
     - ``Q = sat(rnd(Re(R)**2 + Im(R)**2, 14), 0, 65535)``
     - 16-bit unsigned
   * - term weight
     - ``W = sat(rnd(Q * w, 7), 0, 65535)``
     - 16-bit unsigned
   * - reduction
     - ``S = sat(rnd(W[0] + ... + W[7], 2), 0, 65535)``
     - 16-bit unsigned
   * - window product
     - ``G = sat(rnd(wx(x) * wy(y), 11), 0, 4095)``
     - 12-bit unsigned
   * - window multiply
     - ``V = sat(rnd(S * G, 11), 0, 65535)``
     - 16-bit unsigned
   * - overlap add
     - ``O = sat(V + H, 0, 65535)``, with ``H`` the held margin pixel
     - 16-bit unsigned

The complex product is ``(a + ib)(c + id) = (ac - bd) + i(ad + bc)``. The passes are correlations, so a
convolution kernel ``h`` is loaded as ``c[k] = h[TAPS - 1 - k]``, and the row taps likewise. Column results ``C(x, y)`` outside
``x`` = 0 to 79 are 0. Every saturation above can be reached with extreme pixels, taps, weights or window
values at ``TAPS`` = 5 and 6 (for example, all pixels 63 and every real tap -128 drive the column pass to
-2048 after rounding), and the testbench drives each of them. At ``TAPS`` = 4 the column pass, row pass and
square bounds cannot be reached.

Release 1.1 counts the pixel results for which the reduction, the window product, the window multiply
or the overlap add saturated (section Release 1.1). The tile's own saturations are not counted.

Data flow
---------

Raster enters as 48-bit beats of eight pixels, row-major, 10 beats a row and 80 rows a zone, with no gap
between zones. Intensity leaves as 64-bit beats of four 16-bit pixels, row-major.

A zone belongs to a strip of zones along the x direction, where zone n+1 starts 64 columns to the right of
zone n. Its descriptor says whether it is the first or the last zone of its strip. The output of a zone
depends on that position:

.. list-table::
   :header-rows: 1

   * - Columns
     - First zone of a strip
     - Other zones
     - Last zone of a strip
   * - 0 to 15
     - sent as ``V``
     - sent as ``V + H``
     - as the other zones (``V`` alone if it is also first)
   * - 16 to 63
     - sent as ``V``
     - sent as ``V``
     - sent as ``V``
   * - 64 to 79
     - held
     - held
     - sent as ``V``

So an ordinary zone sends 16 beats a row and the last zone of a strip sends 20. A zone that is both first
and last (a strip of one zone) sends all 80 columns with nothing added. The held pixels of zone n are the
``H`` of zone n+1, so ``H(x, y)`` of zone n+1 is ``V(64 + x, y)`` of zone n. All 80 rows are sent, so the
vertical margins leave the block unsummed and are blended outside it.

The first zone after ``rst_n`` treats its held margin as 0 in columns 0 to 15, as a first zone does,
because the overlap banks are not reset. A zone marked first discards whatever margin is held.

Pipeline and latency
--------------------

Column broadcast
~~~~~~~~~~~~~~~~

The feeder keeps, for each column ``x`` of the zone, the ``TAPS`` most recent pixels of that column in a
line-buffer word. When input row ``r`` arrives, the word of each column is read, shifted by one pixel with
the new pixel entering at the bottom, and written back. The shifted word is the column that output row
``y = r - LEAD`` needs, so it is also placed in the column staging and later broadcast. Rows ``r`` below
``LEAD`` produce no broadcast. After row 79 the last ``LEAD`` output rows are made by reading the words
again and shifting in one or two zero pixels, without a write.

A broadcast column carries ``col_data[6k+5:6k]`` = ``P(x, y-HALF+k)`` for ``k`` = 0 to ``TAPS``-1, so
bit 0 belongs to the top row. Each row of 80 columns is followed by ``TAPS``-1 zero columns, which flush
the row-pass window. One row takes ``79 + TAPS`` column slots and a zone ``80 x (79 + TAPS)`` (6,800 at
``TAPS`` = 6). ``col_row_start`` marks column 0 of every row, and ``col_zone_start`` marks column 0 of
row 0. Columns may be separated by idle cycles (``col_valid`` low) anywhere.

Tile
~~~~

The tile registers its inputs and its output. Column slot ``c`` of a row (0 to ``78 + TAPS``) completes
the row-pass window of output ``x = c - LEAD``, which is a term when ``x`` is 0 to 79. The window is a
shift register of ``TAPS`` column results that moves only on a valid column. The zone-start column clears
the window's older entries, so nothing from an earlier zone, a reset or a scan shift reaches the first
outputs of a row.

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
   * - T0
     - input registers (column, valid, row and zone markers, coefficient bus)
   * - T1
     - column pass products, reduced to four carry-save rows
   * - T2
     - column pass final add, the new column enters the window head unsaturated
   * - T3
     - saturation of the head, row pass partial products, reduced to nine rows
   * - T4, T5
     - row pass compression and final add, round and saturate
   * - T6, T7
     - square: partial products and compression, final add, round and saturate
   * - T8, T9
     - weight multiply in two stages, round and saturate into the output register

A column at the tile inputs in cycle k gives its term at ``term_valid`` and ``term_data`` in cycle
``k + TILE_LATENCY``. ``TILE_LATENCY`` is 10 and the limit is 12. The weight multiply is split over T8
and T9 (design review DR-9), so T9 is not a bare output register. Every tile is the same hardened block and every tile is fed
through the same number of registers, so all eight terms of a pixel reach the reduction in the same cycle.

Coefficients
~~~~~~~~~~~~

Each tile has shadow registers for its column taps, row taps and weight, loaded over the coefficient bus,
and active registers used by the datapath. The zone-start marker travels down the pipeline with the valid
bit, and each group is copied from its shadow when the marker reaches the stage that uses it. The
zone-start column takes its column taps straight from the shadow, the row taps are copied as the marker
enters T1 and the weight as it enters T6. So every column of a
zone, and every term computed from it, uses that zone's coefficients, even with zones back to back.

The coefficient loader writes a tile's shadows only after the previous zone-start marker has passed the
weight stage of every tile. The feeder issues a zone's first column only after the loader reports that the
last coefficient word has reached the last tile's shadow, with the bus registers counted.

Reduction to overlap write
~~~~~~~~~~~~~~~~~~~~~~~~~~

From the reduction's input registers to the overlap bank write takes at most 10 cycles. The design takes
nine: capture of the eight terms, three adder levels with the final rounding, two stages of window
multiply, the bank read with forwarding, and the add and write. The ninth is a register on the window RAM
output, because the macro's 218 ps clock-to-output left no time for the first multiply stage. The window
product ``G`` is formed ahead, in parallel with the reduction. In release 1.1 a clip flag travels beside
each pixel through these stages, and the nine cycles stay.

Throughput
~~~~~~~~~~

The datapath has no stall. The feeder issues a column only when the output queue has room for every pixel
in flight, so backpressure on the intensity port stops the feeder and nothing else. The output queue holds
16 beats. With the raster at full rate and ``iout_ready`` high, a zone takes ``80 x (79 + TAPS)`` cycles
plus a fill under 120 cycles, at most 7,000 cycles, for the first and last zone of a strip and for a strip
of one zone alike. The figure is measured by the testbench as the most cycles any zone took, counted from
the previous zone's last intensity beat to its own (for the first zone, from its first raster beat
accepted).

Memories
--------

All fourteen SRAMs sit at the top, each behind a wrapper.

.. list-table::
   :header-rows: 1

   * - Use
     - Count
     - Macro
     - Wrapper
     - Organization
   * - line buffers
     - 8
     - ``fakeram_32x46`` (one port)
     - ``ola_sram_line``
     - bank ``b`` holds columns ``x`` with ``x mod 8 = b``, word ``10 s + x div 8`` for word set ``s``
   * - kernel sets
     - 1
     - ``fakeram7_256x256`` (one port)
     - ``ola_sram_kernel``
     - word ``8 set + term``
   * - window tables
     - 1
     - ``fakeram_256x64`` (one port)
     - ``ola_sram_window``
     - word ``80 set + a`` holds ``wx(a)`` and ``wy(a)``, sets 0 to 2
   * - overlap banks
     - 4
     - ``fakeregfile_128x64`` (one read, one write port)
     - ``ola_sram_overlap``
     - bank ``g`` holds margin columns ``4g`` to ``4g+3``, word ``y``

Word layouts
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Memory
     - Bits
     - Field
   * - line buffer
     - ``[6k+5:6k]``, ``k`` = 0 to ``TAPS``-1
     - pixel of row ``y - HALF + k`` (the broadcast column)
   * - kernel
     - ``[16k+7:16k]``, ``[16k+15:16k+8]``
     - column tap ``c[k]``, real and imaginary
   * - kernel
     - ``[16(TAPS+j)+7:16(TAPS+j)]``, ``[16(TAPS+j)+15:16(TAPS+j)+8]``
     - row tap ``r[j]``, real and imaginary
   * - kernel
     - ``[32 TAPS+7:32 TAPS]``
     - weight ``w``
   * - window
     - ``[11:0]``
     - ``wx(a)``
   * - window
     - ``[43:32]``
     - ``wy(a)``
   * - overlap
     - ``[16i+15:16i]``, ``i`` = 0 to 3
     - held pixel of column ``4g + i``

Unlisted bits are ignored on read. The coefficient bus carries kernel word bits ``[32i+31:32i]`` as
``coef_index`` = ``i``, for ``i`` = 0 to ``TAPS``, so the weight is bits ``[7:0]`` of index ``TAPS``.

Line buffers
~~~~~~~~~~~~

The eight banks are accessed together at one address. A raster beat of row ``r`` takes two cycles of the
port (read, then write of the shifted word), and a zero-row read after row 79 takes one. Two word sets
alternate between zones, so the next zone's first ``LEAD`` rows load into one set while the current
zone's last ``LEAD`` output rows are read from the other. A word is never read before it is written in its
zone, because row 0 ignores the read data and shifts into zeros.

The column staging holds two groups of eight columns. A beat of row ``LEAD`` or later is taken only when a
group is free, and the next zone's rows from ``LEAD`` on wait until the current zone's zero rows are staged.
So within a zone the raster leads the broadcast by at most two beats plus the beat in the line-buffer
pipeline, and across a zone boundary by the next zone's first ``LEAD`` rows.

Overlap banks
~~~~~~~~~~~~~

The overlap buffer is an accumulator that clears on read. In columns 0 to 15 each pixel reads its word,
adds its lane to ``V`` and sends the sum, then writes the word back with that lane cleared. In columns 64
to 79 of a zone that is not last, each pixel reads its word, adds ``V`` to its lane with saturation and
writes the word back. Writes carry the whole word, so a pixel whose word has a write still in flight takes
the newest copy from the write-back stages. A read in the same cycle as a write of the same word returns the
old word, so two write-back stages are forwarded (the write in progress and the one before it). The last
zone of a strip still clears columns 0 to 15 and writes nothing else, so every bank is zero when the next
strip starts.

A zone that ignores its held margin (a first zone, or the first zone after ``rst_n``) takes the read word
as 0 in columns 0 to 15 only. Those columns leave every word of the row zero, so columns 64 to 79 use the
read data and the forwarding as usual. A read of a bank word that has never been written can return
anything, which only columns 0 to 15 of an ignoring zone see.

Kernel and window RAM access
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The engine has priority on both RAMs. An AXI memory write is taken into the ``clk`` domain and written in
the first cycle in which the engine does not read that RAM. The kernel RAM is read eight times a zone, in
consecutive cycles, so a kernel write waits at most 8 cycles for a slot. The window RAM is read for ``wx``
on every pixel and for ``wy`` once a row in a zero-column slot, 81 of ``79 + TAPS`` slots a row, so a
window write waits at most ``79 + TAPS`` cycles. Interface details are in the interface document.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Logic
   * - ``clk``
     - 889 ps
     - feeder, loader, tiles, reduction, window multiply, overlap
   * - ``aclk``
     - 1,778 ps
     - AXI4-Lite slave, registers, descriptor queue storage and write pointer, memory write staging

``aclk`` is divided from ``clk`` outside the block, and its rising edges coincide with rising edges of
``clk`` at the pins. The two are timed together, so every crossing is a synchronous path.

A strobe of one cycle in one domain would be lost or seen twice by the other, so every transfer is made
with levels and the phase of ``aclk``. A toggle flip-flop on ``aclk``, cleared by ``aresetn``, is sampled
by a ``clk`` flip-flop beside it, and ``aclk_phase`` (the two equal) marks the ``clk`` cycles that end at an ``aclk``
edge. The ``clk`` side takes an ``aclk`` signal once, in a cycle that ``aclk_phase`` marks, and holds a
signal toward the ``aclk`` side until an ``aclk`` edge has sampled it. The descriptor queue, the memory
write request and its acknowledge, and the core reset flag follow this rule.

Resets are active low and synchronous to their own clock, and each can be asserted alone. A clock gate in
front of flip-flops that reset is enabled while its reset is asserted. What each reset does is specified in
the interface document.

``rst_n`` reaches about 20,000 registers over the whole die, and from its pin there is too little of a
cycle to cross the die and fan out. It is registered beside its pin (``rst_pin_n``) and again beside each
``clk`` unit and each tile (``rst_feeder_n`` and the like), so every ``clk`` register enters and leaves
reset two cycles after the pin, all in the same cycle, and each reset path is a short one inside a
unit. Each port is closed by its own unit's stage, so no beat is taken while the logic behind the
port is in reset, and the ready and valid registers come out of reset low. The AXI slave sees the core
reset through a flag that the feeder sets from ``rst_pin_n`` as well as from its own stage, so that the
slave refuses core-side accesses from the first core-reset cycle on. ``aresetn`` reaches only the
AXI slave, beside its pins, and acts directly.

The ``aclk`` phase is derived beside each unit that uses it (``ola_aclk_phase`` in the feeder, the
coefficient loader and the window multiply), each from an ``aclk`` toggle of its own, cleared by
``aresetn``, and the unit's own reset stage, so that no phase path crosses the die. The copies have
the same inputs and reset timing, so they agree in every cycle from the first core reset on; a check
in the top level's RTL compares them, and compares the phase with the ``aclk`` level, in every
simulation.

The kernel RAM's write word and address are copied into ``clk`` registers when the core takes the
request, one cycle before the RAM write, as the window multiply already does for the window RAM. The
``aclk`` crossing then ends at those registers, and the RAM's write pins are driven from ``clk``
registers beside them.

The modes are ``func`` and ``shift``. In ``shift``, ``scan_en`` is 1 and both clocks run at 200 MHz. Every
flip-flop is a scan flip-flop, and scan chains never mix ``clk`` and ``aclk``. Clock gates are ICG cells
behind ``ola_clock_gate``, with the test enable driven by ``scan_en``. From release 1.2 each SRAM clock
pin has a gate of its own (section SRAM clock gating).

Floorplan
---------

The floorplan follows the data flow from west to east at both levels. The tile is sized from its
own area, and the die from the tile array, the 12 um channels and the 1.2:1 outline. Every macro
is placed by a script that finds it by name, and every pin group by its interface.

Tile
~~~~

At ``TAPS`` = 6 the tile synthesizes to 15,304 cells (2,136 um2, run tile-6 in ``runs/runs.csv``).
With every flip-flop swapped for a scan flip-flop and the taps inserted it takes 2,254 um2, so a core of
about 3,890 um2 gives 58%. The height comes from the top (below) and the width from the area. These
figures are from the trial netlist. The frozen RTL (commit c824a18) synthesizes to the same 15,304
cells and places at 58.6%, so the tile outline and the die below are the outline of the RTL freeze.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - tile outline
     - 37.584 x 105.84 um
   * - core
     - 36.72 x 104.76 um (0.432 um and 2 rows inside the outline), 3,847 um2
   * - cells after scan, with taps
     - 2,254 um2, 58.6% of the core
   * - grid
     - width a whole multiple of 0.432 um and height of 2.16 um, so that a mirrored copy stays on
       the tracks of the top

The pins are in bit order from the south, so that each bit meets its own row of the datapath:

.. list-table::
   :header-rows: 1

   * - Pins
     - Edge
     - Placement
   * - ``col_data``, ``coef_data``
     - west
     - spread over the full height in bit order, interleaved
   * - ``col_valid``, ``col_row_start``, ``col_zone_start``, ``coef_valid``, ``coef_index``,
       ``clk``, ``rst_n``, ``scan_en``
     - west
     - at mid height
   * - ``scan_in[c]``, ``scan_out[c]``
     - west
     - at the west end of chain c's quarter of the height
   * - ``term_data``, ``term_valid``
     - east
     - spread over the full height in bit order, ``term_valid`` at mid height

Before the other cells are placed, ``flow/ola_tile/slices.tcl`` places the registers of the
datapath in one column a pipeline stage, west to east, and fixes them for global placement. Bit b of
a w-bit register sits at height (b + 0.5) / w of the core, and the rows of a carry-save sum share
that height side by side. The column positions follow the logic between the stages:

.. list-table::
   :header-rows: 1

   * - Slice
     - Registers
     - Stage
     - West edge (of the core width)
   * - ``column_sum``
     - ``column_sum_re_q``, ``column_sum_im_q``
     - T1
     - 0.20
   * - ``window``
     - ``window_head_*_q``, ``window_re_q``, ``window_im_q``
     - T2
     - 0.32
   * - ``row_partial``
     - ``row_partial_re_q``, ``row_partial_im_q``
     - T3
     - 0.56
   * - ``row_sum``
     - ``row_sum_*_q``, ``row_carry_*_q``, ``row_low_*_q``, ``row_low_carry_*_q``
     - T4
     - 0.67
   * - ``row``
     - ``row_re_q``, ``row_im_q``
     - T5
     - 0.72
   * - ``square``
     - ``square_sum_q``, ``square_carry_q``
     - T6
     - 0.80
   * - ``square_result``
     - ``square_q``
     - T7
     - 0.86

A register's slice is its column, 2 um wider on each side, over the height of its bit with one
bit pitch to spare above and below. ``flow/ola_tile/slice_report.tcl`` checks every register
against its slice after detailed placement (and will after clock tree synthesis).

The tile's grid has M1 and M2 rails in every row and M5 and M6 straps at a 5.4 um pitch. The M6
straps are the tile's supply pins. The tile routes on M1 to M6.

Die
~~~

The die is derived from the tile array:

- The array is 4 x 37.584 + 3 x 12 = 186.336 um wide and 2 x 105.84 + 11.976 = 223.656 um high.
  The spine is 11.976 um, the nearest value under 12 um that keeps both rows on the M4 tracks.
- With 5.88 um above and below the array, the die is 235.44 um high, and at 1.2:1 it is
  282.528 um wide. That leaves 96.192 um beside the array: a west band of 25.056 um for the line
  buffers and the feeder, and an east band of 71.136 um.
- The east band holds the overlap banks in a row across the spine (42.4 um wide with their
  gaps), and west of them the overlap unit, the window multiply and the reduction's last level.
  With a tile 101.52 um high the band would be 54 um and leave them 10 um; at 105.84 um they get
  27 um.
- Vertically, north of the spine's centre (117.71 um) the 30 um keep-out, the window RAM (42 um)
  and half the overlap banks (16.8 um) take 93 um with the gaps. South of it, half the banks, a
  14 um gap and the kernel RAM (84 um) fill the 117.7 um.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - die
     - 282.528 x 235.44 um (1.2:1), core 1.08 um inside
   * - tile columns (west edge)
     - 25.056, 74.64, 124.224, 173.808 um
   * - tile rows (south edge)
     - 5.88 um (MX), 123.696 um (R0); spine from 111.72 to 123.696 um
   * - keep-out
     - x 252.528 to 282.528, y 205.44 to 235.44 um: placement blockage, no wires on M1 to M7

Tile 2c is in the north row and tile 2c+1 in the south row of column c, so the first level of the
reduction adds the two tiles of a column in the spine beside the column's east channel. The south
row is mirrored (MX), so both rows have bit 0 of their buses next to the spine.

.. list-table::
   :header-rows: 1

   * - Macros
     - Place
     - Orientation
     - Reason
   * - ``u_line0`` to ``u_line3``, ``u_line4`` to ``u_line7``
     - west band at x = 2.16 um, four above (from y 124.2 um) and four below (from y 99.9 um down)
       the spine at a 13.23 um pitch
     - MY
     - pins face the feeder and the array; the raster runs between the two groups
   * - ``u_overlap_bank0`` to ``u_overlap_bank3``
     - a row across the spine at the east edge (x from 238.518 um, y 100.71 um), 2.98 um apart
     - R0
     - pins face the overlap unit on their west
   * - ``u_kernel``
     - south of the overlap banks at the east edge (x 247.698 um, y 2.43 to 86.43 um)
     - R0
     - pins face the coefficient loader and the AXI slave on its west
   * - ``u_window``
     - under the keep-out (x 264.222 um, y 161.19 to 203.19 um)
     - R0
     - pins face the window multiply on its west

.. list-table::
   :header-rows: 1

   * - Pins
     - Edge
     - Placement
   * - ``rin_*``
     - west
     - within 5.5 um of the spine's centre
   * - ``iout_*``
     - east
     - within 6 um of the spine's centre, over the overlap banks on M5 and above
   * - ``s_axi_*``, ``aclk``, ``aresetn``
     - south
     - under the east band west of the kernel RAM, x 212.4 to 245.7 um
   * - ``clk``, ``rst_n``
     - south
     - at the middle of the south edge, equally far from the raster and intensity pins
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - north
     - x 30 to 110 um, the west half

The top's own cells have M1 and M2 rails and M5 and M6 straps as in the tile. M7 straps (0.544 um
at 10.8 um) cross the tiles and join their M6 pins, and M8 and M9 straps (1.6 um at 21.6 um) carry
the supply, with the M9 straps as the block's supply pins. The SRAMs' M4 bars join the M5 straps.
Top signals route up to M7, which is the only top layer over the tiles.

Scan
~~~~

Every flip-flop is an SDFH scan flip-flop from the floorplan on, and the chains are stitched by
location after global placement. The tile has four chains of 308 or 309, one for each quarter of
its height, running east and back west. At the top, chain 15 holds the 445 aclk flip-flops, and
chains 0 to 14 share the 4,749 clk flip-flops and the tiles' 32 chains, about 978 flip-flops a
chain. Once the top's clock tree is built, each chain's flip-flops between its two ends are grouped
by the leaf net at their clock pins and stitched again, so that few shift paths cross between leaves.
These counts are those of release 1.0. The release 1.1 ECO adds its flip-flops to the chains nearest
them.

Clock trees
~~~~~~~~~~~

Each level's clock structure is written in ``flow/ola_tile/clock.tcl`` and ``flow/ola_top/clock.tcl``.
The tile has one tree over all its registers. At the top, ``clk`` has one tree over the top's
registers, and the macros are hung on it afterwards, each through a clock buffer of its own: a
tile's clock pin where the tree arrives the tile's insertion (170 ps at SS) before the mean register
arrival, and each SRAM clock gate where the tree, with the gate's own delay, brings its SRAM pin 55 ps
before the mean at FF, so that the SRAMs' 50 ps input hold is met by the clock. A gate with no early
enough tree net within 40 um is hung on the nearest tree net instead. The SRAM pins stay on their gates'
outputs throughout: the flow takes the gates' clock pins off the net before the tree, moves each gate
beside its pin, and hangs the gate. ``aclk`` has its own tree, balanced to the mean arrival of ``clk``
within 15 ps.

Units
-----

.. list-table::
   :header-rows: 1

   * - Module
     - Clock
     - Function
   * - ``ola_top``
     - clk, aclk
     - top level, the reset stages beside each unit and tile, instances
   * - ``ola_axi``
     - aclk
     - AXI4-Lite slave, registers, descriptor queue write side, memory write staging
   * - ``ola_feeder``
     - clk
     - raster input, line buffers, column staging and broadcast, credit, zone sequencing, queue read side, core reset flag
   * - ``ola_coef_loader``
     - clk
     - kernel RAM port and its write word, eight kernel words a zone onto the coefficient bus
   * - ``ola_tile``
     - clk
     - column pass, window, row pass, square, weight
   * - ``ola_reduce``
     - clk
     - adder tree over the eight terms and term position counters; in release 1.1 the clip flag of ``S``
   * - ``ola_apodize``
     - clk
     - window RAM port, window product, window multiply, zone attribute queue; in release 1.1 the clip
       flags of ``G`` and ``V``
   * - ``ola_overlap``
     - clk
     - overlap read-add-write with forwarding, beat assembly, output queue, credit return, ``ZONES``; in
       release 1.1 the clip flag of ``O`` and ``CLIPPED``
   * - ``ola_aclk_phase``
     - clk
     - ``aclk`` toggle, its ``clk`` sample, the ``aclk`` phase and the core reset flag, one copy in each of
       the feeder, the loader and the window multiply
   * - ``ola_sram_*``, ``ola_clock_gate``
     -
     - wrappers for the SRAM macros and the ICG cell

Release 1.1
-----------

A clipped pixel and a bright one both leave the block near 65,535, so software cannot tell from the
intensity whether a zone clipped. Release 1.1 counts the clipped pixel results of every zone in
``CLIPPED`` (0x0010). The interface document (section Registers, Zone and clip counts) gives what is
seen at the port. This section gives how it is made and built.

Clip flags
~~~~~~~~~~

Each narrowing of the top already ends in a saturating mux, whose select is the overflow bit of the
rounded value. That select is registered as a flag in the stage that registers the value, and the flag
travels beside the pixel through the reduction, window and overlap pipelines:

.. list-table::
   :header-rows: 1

   * - Unit
     - Value
     - Flag register
     - Set from
   * - ``ola_reduce``
     - ``sum_data`` (``S``)
     - ``sum_clip``
     - ``rounded[16]``
   * - ``ola_apodize``
     - ``gain`` (``G``)
     - ``gain_clip``
     - ``gain_rounded[12]``
   * - ``ola_apodize``
     - ``sum``
     - ``sum_clip_held``
     - ``sum_clip``
   * - ``ola_apodize``
     - ``product_high``, ``product_low``
     - ``product_clip``
     - ``sum_clip_held`` or ``gain_clip``
   * - ``ola_apodize``
     - ``pixel_data`` (``V``)
     - ``pixel_clip``
     - ``product_clip`` or ``product_rounded[16]``
   * - ``ola_overlap``
     - ``add_value``
     - ``add_clip``
     - ``pixel_clip``

At the add stage a result is clipped when ``add_valid`` is high and ``add_clip`` or ``total[16]`` (the
select of ``O``) is set. ``total[16]`` can be set only where a held word is added. ``add_held`` is 0 in
columns 16 to 63, in the sent columns 64 to 79 of a last zone and in the ignored columns of a first zone,
and the held columns add into a lane that columns 0 to 15 of the same row have cleared. A flag only ORs
selects that the stage already has and feeds only flag registers, so no latency changes and no stage
gains an input to its critical cone. The tile is not touched, and its saturations are not counted.

Zone count and clipped count
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.0 counts a zone in ``zones_done`` from ``zone_sent``, the cycle after its last beat left.
In a zone that is not last, the held results of row 79 reach the add stage after that beat, so a count
taken there would miss their clips. Release 1.1 marks the zone's last result (row 79, column 79, held or
sent) with ``in_end``, carried as ``read_end`` and ``add_end``.

The clip flag of a result is registered after the add as ``result_clipped``, beside ``result_end`` for
the zone's last result, because the add's carry (``total[16]``) is already the longest path of that
stage: counted in the same cycle, the add, the zone count and the ``CLIPPED`` add took the ECO's first
routed database to -298.5 ps at SS (run clip-1). ``zone_clips`` (13 bits, for up to 6,400 results)
counts ``result_clipped``. On the edge after ``result_end`` the zone's total moves to
``finished_clips``, ``results_waiting`` is set, and ``zone_clips`` starts again for the next zone.
``clipped_sum`` registers ``clipped`` plus ``finished_clips`` in every cycle, and ``results_ready``
follows ``results_waiting`` a cycle later, once ``clipped_sum`` holds the zone's total. The zone is
counted (``zone_counted``) once ``results_ready`` is set and ``zone_sent`` is high, or
``beats_waiting`` if the last beat left earlier. On that edge ``zones_done`` steps by one and
``clipped`` loads ``clipped_sum``. With the add in the joining cycle, the 16-bit carry chain and the
register's load missed setup by 35.5 ps (run clip-2). Results of the next zone keep counting in
``zone_clips`` meanwhile, so they never join ``clipped`` ahead of their own zone. ``finished_clips``
holds at most one total: the feeder's credit lets no more than 16 beats wait in the output queue, so a
zone is counted long before the next zone's last result is added. The core reset clears
``zone_clips``, ``finished_clips``, ``clipped``, both flags, both waiting flags and ``results_ready``
with ``zones_done``.
``STATUS[8]`` compares ``zones_done`` with the zones started, so it follows the new count.

``ola_axi`` decodes the registers on address bits [4:2]. ``REG_ZONES`` and ``REG_CLIPPED`` are named
cases, because ``ZONES`` was the decoder's default branch in release 1.0, and the default now answers
DECERR for 0x0014 to 0x001C. ``write_regs`` covers 0x0000 to 0x0010, so a write of ``CLIPPED`` gets
SLVERR as every RO register does. ``ID_VALUE`` carries revision 0x02.

Building release 1.1
~~~~~~~~~~~~~~~~~~~~

Release 1.1 was built as a functional ECO on the routed 1.0 top, with the tile untouched. The changes to
the RTL, model, testbench and cases were patches applied to a copy of the released sources, and a
scripted stage copied the fan-in cones of the changed registers into the 1.0 database. That lane, its
own sign-off configuration with a ``[frozen]`` table against the 1.0 top and its own checks stay at the
tag ``v1.1``, which still builds release 1.1. From release 1.2 the patches are part of the mainline
sources, and both levels are built from them.

Release 1.2
-----------

Release 1.1 draws 114.64 mW at TT over the workload, and 54.5 mW of it is the SRAMs' 18 clock pins. The
SRAM views charge 2.69 pJ on every clock edge, whether or not the macro is selected, which is 3.03 mW a
pin at 1.125 GHz. Most macros are idle most of the time, so release 1.2 stops each SRAM clock pin in
the cycles in which its macro is not accessed. Function, interface and ``ID`` are release 1.1's, and
every output is bit- and cycle-exact to 1.1.

SRAM clock gating
~~~~~~~~~~~~~~~~~

Each SRAM clock pin has a clock gate of its own inside the SRAM's wrapper, which drives that pin alone.
The gate's enable is the macro's own access strobe for the coming edge, which already meets the macro's
setup at that edge. Its test enable is ``scan_en``, so the SRAM clocks run in ``shift`` as in 1.1.

.. list-table::
   :header-rows: 1

   * - Wrapper
     - Macro pin
     - Gate
     - Enable
   * - ``u_kernel``
     - ``clk``
     - ``u_clock_gate``
     - ``kernel_ce``
   * - ``u_window``
     - ``clk``
     - ``u_clock_gate``
     - ``window_ce``
   * - ``u_line0`` to ``u_line7``
     - ``clk``
     - ``u_clock_gate``
     - ``line_ce``
   * - ``u_overlap_bank0`` to ``u_overlap_bank3``
     - ``rclk``
     - ``u_read_gate``
     - ``overlap_ren[g]``
   * - ``u_overlap_bank0`` to ``u_overlap_bank3``
     - ``wclk``
     - ``u_write_gate``
     - ``overlap_wen[g]``

A macro clock pin is 25 fF. The ICGx1 that gates registers would drive it with 141 ps of delay and
291 ps of slew at SS, outside the macro views' clock-slew axis, so ``ola_clock_gate`` takes a ``DRIVE``
parameter and the SRAM gates use ICGx4 (about 55 ps and 77 ps at SS, 50 ps of slew at TT). The
registers' gates keep ICGx1. In the tile the wrapper's instance is now named ``u_gate.g_cell.u_icg``
where it was ``u_gate.u_icg``; the tile's own RTL does not change.

In a cycle with its gate off a macro sees no edge and its outputs hold, where the 1.1 macro saw an edge
with its strobe low and its model gave unknown read data. The design uses an SRAM's output only in the
cycle after a read of it, so the difference is never seen at the ports. In reset every strobe is low,
so every gate is off from the first edge after reset.

Each gate's enable must meet the gate's clock, which reaches the gate one gate delay before the SRAM
pin. The strobes are formed from registers in the cycle before their edge, and the enable paths are
judged by their slack in sign-off and in the SRAM clock report.

Power
~~~~~

The strobes' duty over the workload's cycles sets the SRAM clock power. The goal is ``power_mw`` of at
most 80 mW at TT over the workload, in ``signoff/ola_top.toml``. The toggle rate and power of every
SRAM clock pin, before and after, are given in the power record.

Building release 1.2
~~~~~~~~~~~~~~~~~~~~

Both levels are built again from the RTL, with the outline, pin placement, macro placement, power grid,
clocks, modes and port budgets of release 1.0. Changes to the flow:

- At the top, the tree's rule for the SRAMs now applies to the gates, as given in section Clock trees.
- Detailed placement's mirroring after the tree is left out. On one database at one thread count it
  turned a different number of cells from run to run (3,621 to 3,626 in the tile), so two builds of one
  commit gave different databases. Placement's own mirroring, before the tree, repeats and stays.
- The GDS is written without dates, so that two builds of one layout give equal files.
- The stages that time extracted parasitics report figures timed as sign-off times them: one session
  for each mode and corner, the committed SDC alone, the corner's SPEF read after it. The repair
  sessions' own figures, which carry the flow's margins, are kept with a ``flow_`` prefix. Each final
  figure must lie within 2 ps of sign-off's on the same database (``make stage-timing-check``).
- The ECO stage takes every net back to the default routing rule before its detailed route. Read back
  from disk, the routed top showed the router 548 spacing violations of the tree's non-default rule
  (36 nm where the kit asks 18 nm) between the rails and the via landings on clock pins, which the
  session that routed them had not reported and which no later pass cleared. With the default rule the
  same route of the unchanged database ended with none.
- An endpoint that the ECO's hold repair leaves below its margin gets delay cells in front of its own
  pin. The ECO has up to three rounds, since each round's route moves some wires that it did not
  change, the clock's among them.
- The ECO stage moves each port register, the scan chains' first and last registers among them,
  whose clock arrives more than 35 ps from the registers' mean on the extracted parasitics, to a
  leaf nearer the mean. Run 13b's sign-off read a chain's first register 55.6 ps after the mean,
  where the port skew allows 44.45 ps.
- The tile's views give each data input a ``max_transition`` of 320 ps, the kit's limit, so that the
  top's repair and sign-off's slew check hold the nets into the tiles to it. Without it the top drove
  a tile input at 946 ps, and flat timing missed setup by 32.7 ps where the top read +34.6 ps
  (run 13b).
- Where the clock stage gives a pin a clock uncertainty of its own (the tiles' clock pins, and the
  registers that the SDC gives a setup or a hold margin), the pin keeps the SDC's value on the other
  side. Without that, a register with only a setup margin of its own had no hold uncertainty in the
  flow, which read +6.6 ps of hold where sign-off read -0.03 ps (run cand13).
- The ECO stage splits a net whose load pins come within 10% of the kit's 320 ps slew at either
  corner on the extracted parasitics, with a buffer halfway between its driver and those loads. Its
  slew comes from its wire, which sizing the driver does not change: run 14a's sign-off found 24 pins
  over the limit at FF on two nets that the global routes had timed below it.
