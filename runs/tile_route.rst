Tile clock tree, routing and GDS
================================

The placed tile of run 6 (``build/ola_tile/3_4_detail.odb``) was taken through the clock tree,
global and detailed routing, fill and GDS at 4 threads, and its views were written again from the
routed database for the top. The stages are make targets, each restarting from the database of
the one before:

.. list-table::
   :header-rows: 1

   * - Target
     - Database
     - Run time
   * - ``make tile-cts``
     - ``4_1_cts.odb``
     - 1.7 min
   * - ``make tile-grt``
     - ``5_1_grt.odb``
     - 1.3 min
   * - ``make tile-route``
     - ``5_2_route.odb``
     - 36.6 min
   * - ``make tile-gds``
     - ``6_final.odb``, ``6_final.gds``
     - 0.9 min
   * - ``make tile-routed-views``
     - ``ola_tile.lef``, ``ola_tile_{slow,typical,fast}.lib``
     - 1.3 min

Flow figures are from OpenROAD with both corners loaded (SS for setup, FF for hold), the flow's
SDC with ``scan_en`` free and six cycles on its paths, OCV derates and uncertainty.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Overflow
     - Router violations
     - Cell area (um2)
   * - Detailed placement, ideal clocks
     - +65.6
     - +10.7
     -
     -
     - 2,254.7
   * - Tree built, before repair
     - +56.5
     - -14.6
     -
     -
     - 2,305.3
   * - After tree repair
     - +57.1
     - +8.8
     -
     -
     - 2,340.6
   * - Global route, before repair
     - +33.4
     - +8.1
     - 0
     -
     - 2,340.6
   * - Global route, after repair
     - +32.9
     - +10.0
     - 0
     -
     - 2,341.5
   * - Detailed route
     -
     -
     -
     - 0
     - 2,341.5

Clock tree
----------

The tree is built from BUFx12 alone, with clock wires estimated on M5 (19 ohm/um) instead of the
platform's 51 ohm/um. It has 166 clock nets, and the latency at the registers is about 260 ps at
SS, of which 65 ps are two delay buffers that the builder put at the root to balance the eleven
clock gates' branches:

::

   clk (in)                              34.4
   delaybuf_3_clk/Y (BUFx12)             74.3
   delaybuf_4_clk/Y (BUFx12)            100.4
   clkbuf_regs_0_clk/Y (BUFx12)         124.9
   clkbuf_0_clk_regs/Y (BUFx12)         155.9
   clkbuf_2_0_0_clk_regs/Y (BUFx12)     205.6
   clkbuf_leaf_4_clk_regs/Y (BUFx12)    258.3
   col_zone_start_q_reg/CLK             260.1

Hold after the tree was -14.6 ps on 297 endpoints with the 10 ps margin, and repair inserted 484
hold buffers. Every one of the 618 slice registers is still inside its slice after the tree
(``SLICES PASS``), since they are placed FIRM.

The SDC is read a second time after the tree, so that the port budgets count from the mean
register arrival. In the session that built the tree this crashed OpenSTA in ``set_load``
(``delaysInvalidFromFanin``), and it did again in a new session after ``estimate_parasitics``.
The flow therefore saves the tree as ``4_0_tree.odb`` and reads the SDC in a new session ahead of
any parasitics, so the mean arrival that picks the reference register is taken without wire
parasitics.

Routing
-------

Global route with the platform's adjustment of 0.25 on M2 to M6 had no overflow. M3 was the
busiest layer at 64%, M2 at 33%, M5 at 21% and M4 at 7%. ASAP7 has no antenna rules, so
``repair_antennas`` found nothing to do. Setup lost 24 ps from placement estimates to global
routes and was still 33 ps positive, so detailed routing was started.

The detailed router took three passes: 2,420 violations after the first, 286 after the second and
none after the third. It spent most of its 31 minutes in the first two.

Fill and GDS
------------

Fill uses FILLER and FILLERxp5 after routing, since they carry only the rails. The GDS is streamed
by KLayout (``flow/common/stream.py``) from the routed DEF, with the layer map of the platform's
technology file, every cell read in as a ghost and filled from the LVT and SLVT cell GDS. A cell
left without layout stops the stream.

Sign-off
--------

``signoff run signoff/ola_tile.toml --out build/signoff_tile -j 4`` ran every check in both
modes in 33 minutes. All 26 checks that apply passed, and the verdict was FAIL on ``record`` alone,
because ``runs/signoff.csv`` had no row for the tile yet:

::

   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for ola_tile: run once with --record, and commit it
   SIGNOFF FAIL ola_tile (not signed off): 26 passed; failed: record; not applicable: frozen,
   macros, antenna, rebuilt, levels, goals, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - Sign-off
   * - Setup WNS, func, SS / TT / FF
     - +42.8 / +276.4 / +350.0 ps
   * - Hold WNS, func, SS / TT / FF
     - +23.6 / +14.3 / +8.6 ps
   * - Setup WNS, shift, SS
     - +2.69 ns
   * - Clock latency, skew, slew
     - 224 ps, 30.7 ps, 27.8 ps
   * - Port skew
     - 9.8 ps
   * - Power (TT, bench workload)
     - 4.107 mW, of which clock 1.185 mW
   * - IR drop
     - 0.37% (2.56 mV), fed over the 20 M6 pin shapes of each net
   * - DRC
     - 0 judged, 9,756 markers in 13 rules that stock blocks break too; 36 of 44 windows
   * - Router violations, opens, shorts
     - 0
   * - Cells, cell area, utilization
     - 15,934, 2,313.2 um2, 60.9%
   * - Die
     - 37.584 x 105.84 um (3,977.9 um2)
   * - Wire length, vias
     - 86,610 um (M3 49,899 um), 157,488

A second run with ``--record`` (``build/signoff/ola_tile``) wrote the figures to
``runs/signoff.csv`` and ended ``SIGNOFF PASS ola_tile: 26 passed``, with the same figures.

Setup at SS came out 10 ps better than at global route. Hold at FF is 8.6 ps, 1.4 ps short of
the flow's margin, and flat timing at the top can take 4 to 6 ps of it, which was not checked.

Open points
-----------

- The flow's final summary reads the filler cells as cells (70,366 and 100% utilization), and its
  extracted timing (+152.6 ps setup, -2.7 ps hold) applies one extraction to two loaded corners.
  Sign-off's figures below replace it.
- ``cts.tcl`` was changed for the top's SRAM clock pins while the tile was being routed. The tile
  has no SRAM, so the change does nothing there, and its databases were touched rather than built
  again.
- The layout picture (``runs/ola_tile_routed.png``, drawn by ``scripts/layout_picture.py``) shows
  cells only, since that script maps no routing layers.
