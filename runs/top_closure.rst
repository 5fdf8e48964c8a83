Closing the top
===============

These runs followed the routed top of sign-off run 4, whose misses stand in ``signoff/pending``. The
tile in every run below is the one that sign-off run 3 built and signed off (the same GDS); its RTL and
its stages are unchanged, so it was not built again in the work tree.

Global route calibration (run grt-calibration)
----------------------------------------------

Sign-off run 3's global route had no overflow, yet its detailed router's first pass left 9,081
violations. We routed that run's placement (``5_1_grt.odb``) again with three sets of layer
adjustments, four threads, 35 s each:

.. list-table::
   :header-rows: 1

   * - Adjustment M2 / M3 / M4, others 0.25
     - Overflow
     - M2 demand
     - M3 demand
     - M6 / M7 used
   * - 0.25 / 0.25 / 0.25
     - 0
     - 94,519
     - 227,321
     - 2.7% / 3.3%
   * - 0.5 / 0.4 / 0.3
     - 0
     - 77,552
     - 188,791
     - 3.9% / 6.0%
   * - 0.65 / 0.5 / 0.35
     - 0
     - 60,551
     - 169,360
     - 5.1% / 7.8%

No setting shows overflow anywhere, so the global router's capacity does not predict what the detailed
router missed: three quarters of its violations were M2 and M3 end-of-line, spacing and short markers in
the east band's densest cells, where cells covered up to 87% of the rows. The lever is the placement
density, and the adjustments only move through routes off M2 and M3. The top now takes the last set,
which leaves 36% of the M2 demand and 25% of the M3 demand to M4 to M7, and a placement density of 0.40
with one free site beside every cell (``flow/ola_top/setup.tcl``).

ECO stage on the signed-off tile (run tile-eco)
-----------------------------------------------

The new ECO stage (``make tile-eco``, ``flow/common/route.tcl`` stage ``eco``) extracted the tile's
routed database and read it at both corners: ``SUMMARY stage 5_3_eco_before wns_ps 43.3 hold_ps 7.6``,
the figures of the tile's sign-off. ``RSZ-0098 No setup violations found``, ``RSZ-0033 No hold
violations found``, ``eco: 0 nets changed``, and the database passed through unchanged.

Top with the new RTL (run top-grt1)
-----------------------------------

The first build of the top at commit 043ebd8's RTL (reset stages, phase copies, kernel write word in
``clk`` registers) placed at +0.7 ps with 23,049 cells (13.6% of the free core). After the tree, hold
repair put 2,656 cells on 2,601 endpoints, 1,752 of them scan inputs and 2,036 of the cells in the east
band. Two faults of the new clock script showed:

- The port-register step moved 47 registers onto two leaf nets, whose buffers then came 170 ps late at
  FF, and global route ended at -85.7 ps of hold on the raster inputs (``RSZ-0064 Unable to repair all
  hold checks within margin``). A leaf now takes at most two more registers.
- Tile clock pins, hung on tree nets directly, arrived from 257 to 447 ps at SS for a target of 233 ps.
  Each tile now gets a clock buffer of its own beside its pin, whose input may hang on any tree net;
  on the same tree the eight tiles then arrived from 264 to 333 ps for a target of 283 ps.

Restitching the chains by clock leaf after the tree (a test on this run's tree) cut the leaf changes
between chain neighbours from 4,626 to 1,267, and hold repair from 2,656 cells to 1,597. It also took the
port buffers off the chains' ends, which left the tiles' ``scan_out`` pins driving the ports across the
die (-39.4 ps); the restitch now keeps each chain's ends.

Top with the clock and chain fixes (run top-grt2)
-------------------------------------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup
     - Hold
     - Cells
     - Note
   * - detailed placement
     - +9.1 ps
     - (ideal clocks)
     - 23,003
     - 13.6% of the free core
   * - after the tree, before repair
     - -37.8 ps
     - -77.4 ps
     - 23,678
     - restitch: 4,635 leaf changes to 1,270
   * - after the tree
     - -39.4 ps
     - +7.7 ps
     - 25,046
     - 1,368 hold cells on 997 endpoints; the setup misses are the chain ends above
   * - global route
     - +10.0 ps
     - +10.0 ps
     - 25,550
     - no overflow; M2 23%, M3 28%

Hold cells in the east band at global route fell from 3,307 (sign-off run 3) to 1,532, and none drives
a kernel RAM pin any more (256 did). The kernel RAM's clock arrived 48 ps and the overlap banks' 42 to
57 ps before the mean register arrival at FF. Four line RAMs and the window RAM found no early enough
tree net within reach and were hung on the nearest net, 5 to 17 ps after the mean; the window RAM's
write inputs still took 45 hold cells.

Pin edge placement (run edges, not adopted)
-------------------------------------------

A placement step put the loader's write word and its eight capture words, and the window multiply's
write word, in bit order at the height of their SRAM pins, fixed for global placement (1,920
registers). It placed at +8.0 ps with 22,722 cells, against +9.1 ps without, and at global route used
25.2% of M2 and 18.2% of M4 against 23.0% and 16.4% (its tree still had the restitch that dropped the
chains' port buffers, so its timing at global route is not comparable). The capture words of one bit go to eight different
multiplexers spread over the whole pin edge, so lining them up at their pin lengthens their outputs. It
was not taken into the flow.
