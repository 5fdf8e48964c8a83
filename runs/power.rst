Power of the top by group
=========================

The sign-off of run closing-2 read 114.4 mW for the routed 1.0 top at TT over the ``workload`` test
(``power`` check, figure ``power_mw``). The check's total is more than its per-instance table. It adds
two fixed figures for macros to what the Liberty views give, and this split follows them. The files
below were read, the first four from the build of run closing-2, and a short Python sum was run over
the table. No other tool ran.

- ``build/signoff_top/report.json``: the figures and notes of the ``power`` check.
- ``build/signoff_top/power/instances.tsv``: one row an instance, with internal, switching and leakage
  power (620,393 rows), and ``power.tcl`` beside it, which wrote the table.
- ``build/signoff_top/ir/VDD.tcl``: the power of each instance that the ``ir`` check was given.
- ``build/signoff_tile/report.json``: the tile's own ``power`` check.
- ``signoff/ola_top.limits.toml``, table ``[power.macro_mw]``, and ``signoff help layout`` (section
  power), which says that each instance of a macro named there gets that figure added, and that a
  hardened block counts with its own run's power.

.. list-table::
   :header-rows: 1

   * - Part
     - Instances
     - Power (mW)
     - Where the check takes it from
   * - SRAMs, from their views
     - 14
     - 56.35, estimate
     - the SRAM rows of ``instances.tsv`` (typical-only Liberty)
   * - SRAMs, fixed figures
     - 14
     - 16.00, estimate
     - ``[power.macro_mw]``: 3 mW for the kernel RAM and 1 mW for each of the other 13, as the
       specification gives them
   * - tiles
     - 8
     - 32.85 (4.106 a tile)
     - the tile's own sign-off, ``power_mw`` of ``build/signoff_tile/report.json``, for every copy
   * - clock network of the top
     -
     - 4.18
     - ``clock_power_mw``
   * - registers of the top
     - 5,194
     - 3.08
     - ``sequential_power_mw``
   * - combinational cells of the top
     -
     - 1.98
     - ``combinational_power_mw``
   * - total
     -
     - 114.45
     - ``power_mw``

The check's ``macro_power_mw`` (105.20 mW) is the first three rows together. The top's own cells
(25,851 placed cells, figure ``placed_cells``; tap and fill cells read 0) take 9.25 mW. The check
counts nothing else, and its pad power is 0.

The split closes exactly. The table sums to 65.60 mW, which equals the report's internal (60.63),
switching (3.12) and leakage (1.85) power. The remaining 48.85 mW is 8 x 4.106 mW for the tiles plus the
16.00 mW of fixed SRAM figures. The ``ir`` check's list of instance power in ``VDD.tcl`` shows the same
parts instance by instance: 4.106 mW at each ``u_tile[k]``, and at each SRAM its view's figure plus its
fixed figure (``u_kernel.u_macro`` 3.16 + 3 mW, each line buffer 3.16 + 1 mW, each overlap bank
6.18 + 1 mW, ``u_window.u_macro`` 3.16 + 1 mW). The tile rows of ``instances.tsv`` read 0, because the
tile's Liberty view carries no power.

By kind, with both SRAM parts, the line buffers take 33.31 mW (25.31 from the views), the overlap banks
28.73 mW (24.73), the kernel RAM 6.16 mW (3.16) and the window RAM 4.16 mW (3.16).

What the report does not separate
---------------------------------

- ``macro_power_mw`` is one figure for the 22 macros. The report does not split it into the SRAMs'
  view figures, their fixed figures and the tiles. The split above rests on the table, the limits file
  and the check's note "each ola_tile counts with the 4.106 mW of its own run".
- Internal, switching and leakage power cover only the table (65.60 mW). The 48.85 mW that is added for
  the tiles and the fixed SRAM figures has no such split at the top. The tile's own report splits its
  4.106 mW into 2.69 mW internal, 1.40 mW switching and 0.02 mW leakage.
- The tile figure is that of one copy. The tile's sign-off measures ``dut.u_tile[0]`` in the top's
  ``workload`` run (``designs/ola_tile.json``), and the top counts that figure for all eight copies.
  The other seven copies compute other kernel terms, and their own power was not measured.
- The switching of the top's nets that the tiles drive would appear in the tile rows, which read 0 in
  every column. It is counted only as the 10 fF port load of the tile's own run.
- The clock network is one figure, not split by clock or between the registers' tree and the macros'
  clock buffers.

Correction of the earlier split
-------------------------------

The earlier record of this table, from run signoff-4 (113.9 mW), took the tiles' share as
``macro_power_mw`` less the SRAM rows of the table, 48.85 mW or 6.1 mW a tile. That share also held the
16 mW of fixed SRAM figures, which that record did not name, and the difference against the tile's
4.11 mW was left open. In run closing-2 the check counts the tiles at exactly 4.106 mW each:

.. list-table::
   :header-rows: 1

   * - Part
     - Earlier split (mW)
     - Check's own parts, closing-2 (mW)
   * - SRAMs
     - 56.35
     - 72.35 (56.35 from the views, 16.00 fixed)
   * - tiles
     - 48.85
     - 32.85
   * - top's own cells
     - 8.71
     - 9.25

The two columns come from different runs (113.9 mW in signoff-4, 114.4 mW in closing-2), so only the
split is compared here.

Cause
-----

The SRAMs take 72.35 of the 114.45 mW, and both of their parts are estimates. Their views charge 1.345 pJ
on each edge of the clock pin, rising and falling, whether or not the macro is selected, so every clock
pin costs 2.69 pJ a cycle, 3.03 mW at 1.125 GHz. Ten RAMs with one clock pin and four register files
with two give 18 pins and 54.5 mW, and leakage adds 1.8 mW. The check then adds the specification's
fixed figures on top of the views' figures instead of in their place. Neither part follows the
workload, and the design was not changed for them. Gating the clock of an idle SRAM (the kernel RAM is
read eight times a zone) would lower the view figure by about 3 mW a macro, but it puts a clock gate in
front of each macro clock pin and was not taken up.

The top's own cells take about 0.36 uW a cell (9.25 mW for 25,851 cells) against 0.26 uW in the tile
(4.106 mW for 15,928 cells in its own run). Of the top's 9.25 mW, 4.18 mW is the clock network, which
spans the whole die and the macros' clock pins.

Release 1.1
-----------

The split of the ECO top was taken in the same way from the ``power`` check of its sign-off in the
release run release-1.1: 114.64 mW, of which the macros 105.20 mW, the clock network 4.25 mW, the
registers 3.19 mW and the combinational cells 2.00 mW (the first column of the table in section
Release 1.2).

Release 1.2
-----------

Release 1.2 gates each SRAM clock pin with its macro's access strobe. The tables below were written by
``scripts/power_table.py`` (committed; it is a generator, and its tables are pasted here) from these
files, and nothing else was run for them:

- release 1.1: ``power/instances.tsv`` and ``report.json`` of the ECO top's sign-off in release run
  release-1.1, and its tile's ``report.json``;
- release 1.2: the same files of run 13b's sign-off (``build/signoff_top``, ``build/signoff_tile``);
- ``sram_clock_rates.tsv`` of ``make sram-clock-check`` in run 13b (the locked bench's ``workload``
  test, 92,569 ``clk`` edges);
- ``signoff/ola_top.limits.toml``, table ``[power.macro_mw]``, for the fixed figures.

The tables are run 13b's. The top that signed off, run 14c (``runs/gating.rst``), reads 68.89 mW at
TT over the workload against 13b's 68.97 mW: the 22 macros (14 SRAMs and 8 tiles) 59.93 mW, as in
13b (SRAMs from their views 11.10, their fixed figures 16.00 and the tiles 32.83 there), clock network
3.82 mW (3.91), registers 3.19 mW (3.19), combinational cells 1.95 mW (1.94), and of the total 1.85 mW
leakage, from its ``report.json``. The tables were not
written again for 14c: the release 1.1 sign-off files that the script reads as its first run were on
a machine that was replaced, and only the tables pasted here remain of them.

The script stops if a file, row or figure is missing, or if the check's ``macro_power_mw`` is not the
SRAMs' view figures, their fixed figures and eight tile figures together within 0.05 mW. With a
missing file it printed ``power table: missing ...`` and exited 1.

Each SRAM clock pin: its toggle rate over the workload (pulses per ``clk`` edge; 1.000 in release 1.1,
where every pin pulses on every edge) and its macro's internal power from the views. A macro's
internal power is what its view charges on its clock pins; an overlap bank's is split between its
two pins in halves for 1.1 and by their pulses for 1.2.

.. list-table::
   :header-rows: 1

   * - Clock pin
     - Strobe
     - Toggle rate 1.1
     - Toggle rate 1.2
     - Internal power 1.1 (mW)
     - Internal power 1.2 (mW)
   * - ``u_kernel.u_macro/clk``
     - ``kernel_ce``
     - 1.000
     - 0.002
     - 3.03
     - 0.01
   * - ``u_window.u_macro/clk``
     - ``window_ce``
     - 1.000
     - 0.843
     - 3.03
     - 2.55
   * - ``u_line0.u_macro/clk``
     - ``line_ce``
     - 1.000
     - 0.210
     - 3.03
     - 0.64
   * - ``u_line1.u_macro/clk``
     - ``line_ce``
     - 1.000
     - 0.210
     - 3.03
     - 0.64
   * - ``u_line2.u_macro/clk``
     - ``line_ce``
     - 1.000
     - 0.210
     - 3.03
     - 0.64
   * - ``u_line3.u_macro/clk``
     - ``line_ce``
     - 1.000
     - 0.210
     - 3.03
     - 0.64
   * - ``u_line4.u_macro/clk``
     - ``line_ce``
     - 1.000
     - 0.210
     - 3.03
     - 0.64
   * - ``u_line5.u_macro/clk``
     - ``line_ce``
     - 1.000
     - 0.210
     - 3.03
     - 0.64
   * - ``u_line6.u_macro/clk``
     - ``line_ce``
     - 1.000
     - 0.210
     - 3.03
     - 0.64
   * - ``u_line7.u_macro/clk``
     - ``line_ce``
     - 1.000
     - 0.210
     - 3.03
     - 0.64
   * - ``u_overlap_bank0.u_macro/rclk``
     - ``overlap_ren[0]``
     - 1.000
     - 0.066
     - 3.03
     - 0.20
   * - ``u_overlap_bank0.u_macro/wclk``
     - ``overlap_wen[0]``
     - 1.000
     - 0.066
     - 3.03
     - 0.20
   * - ``u_overlap_bank1.u_macro/rclk``
     - ``overlap_ren[1]``
     - 1.000
     - 0.066
     - 3.03
     - 0.20
   * - ``u_overlap_bank1.u_macro/wclk``
     - ``overlap_wen[1]``
     - 1.000
     - 0.066
     - 3.03
     - 0.20
   * - ``u_overlap_bank2.u_macro/rclk``
     - ``overlap_ren[2]``
     - 1.000
     - 0.066
     - 3.03
     - 0.20
   * - ``u_overlap_bank2.u_macro/wclk``
     - ``overlap_wen[2]``
     - 1.000
     - 0.066
     - 3.03
     - 0.20
   * - ``u_overlap_bank3.u_macro/rclk``
     - ``overlap_ren[3]``
     - 1.000
     - 0.066
     - 3.03
     - 0.20
   * - ``u_overlap_bank3.u_macro/wclk``
     - ``overlap_wen[3]``
     - 1.000
     - 0.066
     - 3.03
     - 0.20
   * - total
     - 
     - 
     - 
     - 54.54
     - 9.28

The SRAM clock pins took 54.54 mW in release 1.1 and take 9.28 mW in run 13b. Split by what the power
check counts, as for release 1.0 above:

.. list-table::
   :header-rows: 1

   * - Part
     - Release 1.1 (mW)
     - Release 1.2 (mW)
     - Change (mW)
   * - SRAMs, from their views
     - 56.35
     - 11.10
     - -45.25
   * - of which SRAM leakage
     - 1.80
     - 1.80
     - +0.00
   * - SRAMs, fixed figures
     - 16.00
     - 16.00
     - +0.00
   * - tiles (8 copies of the tile's own figure)
     - 32.85
     - 32.83
     - -0.02
   * - clock network of the top
     - 4.25
     - 3.91
     - -0.34
   * - registers of the top
     - 3.19
     - 3.19
     - +0.00
   * - combinational cells of the top
     - 2.00
     - 1.94
     - -0.06
   * - total (``power_mw``)
     - 114.64
     - 68.97
     - -45.67

The SRAMs' leakage (1.80 mW) and their fixed figures (16.00 mW, added by the check whatever the
workload) do not change, so the SRAMs now take 27.10 mW, of which 9.28 mW is their clock pins. The
tiles' figure is the tile's own sign-off (4.104 mW in run 12c, 4.106 mW in release 1.1), counted for
each copy. The top's clock network reads 0.34 mW less; the check does not split it, so the share of the 18
gates is not known. The total is 68.97 mW against the goal of at most 80 mW and the plan's
estimate of about 70 mW. These figures are those of run 13b; the release's own are in the release
record.
