TAPS trial synthesis
====================

The tile was synthesized for ``TAPS`` = 4, 5 and 6 to choose the value that brings it nearest the
planned 27,000 cells. Each trial ran ``make TAPS=n tile-synth``, which synthesizes a copy of the
package with that value in ``build/ola_tile_tapsN`` (yosys with ``read_slang``, flat, ABC at 889 ps
against LVT SS, flip-flops on DFFHQN before the scan swap). The counts are Yosys ``stat`` of the
mapped netlist and include the buffers that ABC inserts.

.. list-table::
   :header-rows: 1

   * - TAPS
     - Cells
     - of which ABC buffers
     - Flip-flops
     - Cell area (um2)
   * - 4
     - 11,454
     - 660
     - 1,105
     - 1,609
   * - 5
     - 13,610
     - 764
     - 1,287
     - 1,911
   * - 6
     - 15,682
     - 889
     - 1,379
     - 2,200

These are from the tile RTL with the window head registers and with the duplicated window kept
apart (``KEEP_REGISTERS``). The very first synthesis, of the RTL before the window head was
added and with the duplicate window merged by Yosys, gave 11,322, 13,319 and 15,287 cells.

Every value falls well short of 27,000, and ``TAPS`` = 6 comes nearest, at 58% of the estimate.
The estimate assumed about 0.1 um2 a cell, while these netlists average 0.14 um2, so in area
``TAPS`` = 6 reaches 81% of the planned 2,700 um2. Each step of ``TAPS`` adds about 2,100 cells
and 300 um2. The package now sets ``TAPS`` = 6, and the tile outline was drawn again for it
(see the tile placement record).
