Power of the top by group and by unit
=====================================

Sign-off run 4 read 113.9 mW for the routed top at TT over the ``workload`` test (``power`` check,
``figures.power_mw``). It is split here with the check's own per-instance table
(``power/instances.tsv`` of that run, 692,036 rows, read by a short Python sum; no other tool ran).
The tiles appear there as macros with no figure of their own, so their share is the check's
``macro_power_mw`` (105.2 mW) less the SRAMs.

.. list-table::
   :header-rows: 1

   * - Group
     - Instances
     - Power
   * - SRAMs
     - 14
     - 56.35 mW
   * - tiles
     - 8
     - 48.85 mW (6.1 mW a tile)
   * - clock buffers of the top
     - 839
     - 3.58 mW
   * - registers of the top
     - 4,910
     - 3.11 mW
   * - combinational cells of the top
     - 21,069
     - 2.00 mW
   * - clock gates of the top
     - 63
     - 0.02 mW

By unit, the named cells give the line buffers 25.3 mW (eight SRAMs), the overlap banks 24.7 mW (four
register files), the window and kernel RAMs 3.2 mW each, the clock tree 3.7 mW, and the logic of the
feeder 1.1 mW, the overlap unit 0.8 mW, the window multiply 0.6 mW, the reduction 0.4 mW, the loader
0.1 mW and the AXI slave 0.1 mW. Synthesized gates without a unit name take 1.9 mW.

Cause
-----

The top's own 27,000 cells take 8.7 mW, about 0.32 uW a cell against 0.26 uW in a tile (4.11 mW for
15,928 cells in the tile's own run). What makes the top large is the SRAMs. Their views charge 1.345 pJ
on each edge of the clock pin, rising and falling, whether or not the macro is selected, so every clock
pin costs 2.69 pJ a cycle, 3.03 mW at 1.125 GHz. Ten RAMs with one clock pin and four register files
with two give 18 pins and 54.5 mW, and leakage 1.8 mW more. The figure is an estimate from typical-only
views that have no enable condition on their clock power. It is not a fault of the design, and nothing
was changed for it. Gating the clock of an idle SRAM (the kernel RAM is read eight times a zone) would
lower the estimate by about 3 mW a macro, but it puts a clock gate in front of each macro clock pin and
was not taken up.

The tiles read 6.1 mW each at the top against 4.11 mW in their own run. The two runs use different
workloads and views, and the difference has not been traced.
