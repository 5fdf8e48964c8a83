Closing the top
===============

These runs followed the routed top of sign-off run 4, whose misses stand in ``signoff/pending``. The
tile in every run below has the database that sign-off run 3 built and signed off. In run tile-r3 it
was built again on a new machine, at 8 threads and once more at 3, and both final databases had the
same SHA-256 as the first.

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

Routed top with the toggle copies (run top-r3)
----------------------------------------------

The top was built again on a new machine at commit 70d30e8, whose only change to the function is
an ``aclk`` toggle of its own beside each phase copy. Detailed routing ran unbounded from a global
route without overflow and converged in 33 minutes at 8 threads.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup
     - Hold
     - Cells
     - Note
   * - detailed placement
     - +6.1 ps
     - (ideal clocks)
     - 22,815
     -
   * - after the tree
     - +12.7 ps
     - -5.8 ps
     - 25,025
     - 1,457 hold cells on 1,086 endpoints
   * - global route
     - +10.3 ps
     - +10.1 ps
     - 25,612
     - no overflow, M2 23.8%, M3 28.8%
   * - detailed route
     -
     -
     -
     - 5,656, 441, 194 and 0 violations after the four passes
   * - ECO, before repair (extracted)
     - +33.3 ps
     - -5.9 ps
     - 25,612
     - worst hold ``g_tile_reset[7].stage_n_reg/SI``; 33 slew misses within the 10% margin
   * - ECO round 1
     - +33.8 ps
     - -2.6 ps
     - 25,634
     - 13 hold cells, 9 buffers and 11 resized cells on 73 nets, routed again
   * - ECO round 2
     - +33.8 ps
     - +5.7 ps
     - 25,635
     - one hold cell on ``u_loader.write_data[185]_reg/D``
   * - sign-off
     - +36.6 ps
     - -0.2 ps
     - 25,635
     - SIGNOFF FAIL, 21 checks pass

The worst setup path of run top-grt2, the shared toggle into ``u_apodize.write_data``, is gone: the
extracted worst setup before the ECO went from -45.4 ps to +33.3 ps.

The ECO's first detailed route in run top-grt2 had been stopped at 293,024 violations at 30% of its
first pass. The cause was the extraction in the same session, which rewrites the session's wires
without the router's patches: the router then found every stacked via without its end caps. The tile's
ECO stage had saved such wires without routing at all, and the tile's sign-off read 13,073 markers of
``V1.M2.EN.2`` and a lost M2 wire in its GDS (``gds/wires``). The ECO stage now extracts a saved stage
in an OpenROAD session of its own and reads the SPEF. With it the tile's drc, lvs and routing passed
again, and each ECO round of the top routed in about 25 minutes with up to 769 violations after the
first pass and none at the end.

The sign-off run read these misses (``signoff run`` at the top, 21 checks passing, 114.3 mW):

- Hold -0.2 ps at FF from ``scan_in[4]`` to ``u_reduce.term[3][13]_reg/SI``. The ECO had held that
  path at +5.7 ps or more. The port budgets count from the register nearest the mean clock arrival,
  which sign-off picks with extracted wires and one corner loaded, and the flow with both corners, so
  the two count from different registers. The registers that an input reaches now get 10 ps more
  hold uncertainty in the flow (481 registers on this run's tree).
- Slew 325 ps for 320 ps at SS on ``place3524/Y``, a BUFx3 that drives ``col_data[27]`` of the four
  south tiles. With only extracted parasitics in the session, ``repair_design`` finds such misses but
  changes nothing (``EST-0027``, 17 nets "repaired" without a move). The ECO now sizes up each driver
  within 10% of the limit in its family. On this run's database that took ``place3524`` to BUFx6f
  and its slew to 159 ps.
- Port skew 118 ps at SS for 44.45 ps at ``rst_pin_n_reg``, the register beside the ``rst_n`` pin,
  which the port-register step did not count as one. It now does, and a port register with no leaf
  near the mean within reach gets a clock buffer of its own.
- Clock slew up to 184 ps at TT for 60 ps on 193 register clock pins, on the trees of the loader's
  eight gated capture words, whose leaf buffers drove registers up to 45 um away. A smaller cluster
  diameter for the tree builder left those trees as they were (a tree-stage test). Buffering every
  clock wire over 25 um after the tree took the worst estimated clock slew at SS from 102 ps to 49 ps
  with 356 buffers on 137 nets, and the mean register arrival from 445 ps to 597 ps at SS.
- Static IR drop 4.47% on VDD and 4.39% on VSS for 2%. The worst node of each SRAM is one node inside
  the macro, and the line RAMs in the west band are the eight worst (4.3 to 4.5%). Standard cells
  reach 2.45% on VDD and 2.49% on VSS in the west band at x = 22.5 um, between the line RAMs and the
  tiles: 98 cell nodes on VDD and 391 on VSS are over 2%. The west band's grid carries the line RAMs'
  estimated 25.3 mW (typical-only views). The fix is not made yet.

The scan shift simulation of this database (``make scan-sim-top``) passed all 16 chains with 15,074
flip-flops, which matches the plan's counts (5,194 in the top and 1,235 in each tile), and the
four-state reset simulation passed 303 cycles.

Clock and port fixes (runs cts-diameter, top-r4 and top-r5)
------------------------------------------------------------

For the clock slew on the loader's capture trees, a tree-stage test with a cluster diameter of 20 um
left those trees as they were (worst estimated clock slew at SS 102 ps, as before) and made the reset
stages' leaves worse, so it was not taken. Run top-r4 then buffered every clock wire over 25 um after
the tree and again after the macro and port clock pins were hung. The worst estimated clock slew fell
to 49 ps, but the buffers added about 150 ps of insertion (mean register arrival 597 ps against 445 ps
at SS), hold before repair fell to -284.0 ps, and global route ended at -53.5 ps of setup and -35.0 ps
of hold on the ``clk`` to ``aclk`` crossing of the descriptor queue. The buffering was taken out again.
The capture trees need buffering of their own leaf nets alone, which is not written yet.

Run top-r4's first tree also showed that the reset register's own clock buffer could be hung on a
leaf of a gated clock, since the list of tree drivers held the gated trees' buffers. Such buffers are
now left out of the list. The port registers without a near leaf are hung 20 ps before the mean, so
that their buffer stays.

Run top-r5 built the top again from run top-r3's placement with the port-register clock buffer, the
port hold margin and the ECO's slew sizing, and without the wire buffering. Global route ended at
+10.2 ps of setup and +10.0 ps of hold with 25,749 cells, and the router converged in four passes
(5,741, 415, 122 and 0 violations, 34 minutes). The ECO read +37.2 ps of setup and -13.2 ps of hold
before repair, counted with the flow's extra 10 ps at 481 port registers and at the tiles, sized up
21 drivers and repaired 11 hold endpoints, 105 nets in all. The end of the session cut its routing,
so the run has no sign-off figures. The port-register step also gave 49 registers a buffer of their
own, the raster inputs' hold registers among them, which sat 25 to 44 ps from the mean: its window
should move closer to sign-off's 44.45 ps.

A third attempt at the capture trees' clock slew splits only the leaves behind a clock gate: a
register further than 15 um from its leaf buffer moves to a new buffer for each 15 um square (261
buffers on run top-r3's tree). Its tree-stage test stopped in the next step, where the port registers
without a near leaf are hung, with ``ODB-0440 Attempt to connect iterm
rst_overlap_n_reg_clock_buffer/A to a null net``, so it was not committed and its timing is not
judged yet.
