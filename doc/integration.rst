Nileblue-OLA integration notes
==============================

The macro is one of four render engines of the processor, one per sensor channel. Each instance needs its
own raster source, intensity sink and AXI4-Lite port, and the four share nothing inside the macro.

Clocks
------

- ``clk`` runs at 1.125 GHz. ``aclk`` is ``clk`` divided by two outside the macro, with its rising edges on
  rising edges of ``clk``.
- The two rising edges must arrive at the macro's pins within 30 ps of each other, in either direction.
  The macro's own timing charges that skew to every path between the clocks, so the chip checks only the
  pin skew, at every corner, after its clock tree is built.
- The port budgets count from the mean clock arrival at the macro's port registers. The Liberty views give
  the clock pin to port arcs at SS and FF.

Resets
------

- ``rst_n`` and ``aresetn`` are synchronous and active low. Each must be synchronized to its own clock
  outside the macro, and each can be asserted alone. ``rst_n`` reaches a register beside its pin, with
  15% of the period as its input budget, so the synchronizer stands beside the macro.
- The ``clk`` logic follows ``rst_n`` two cycles late in both directions: for a pin low in cycles t to
  p - 1, the core is in reset in cycles t + 2 to p + 1. ``rin_ready`` and ``iout_valid`` are low in those
  cycles and in p + 2, and ``rin_ready`` rises in p + 3 or p + 4. A raster beat taken in t or t + 1 is
  dropped with the rest, so the raster source restarts its zone from row 0 after the reset.
- Apply both resets at power-up. The ``aclk`` phase that each ``clk`` unit derives is unknown until
  ``aresetn`` has cleared the ``aclk`` toggle.
- After ``rst_n`` the first zone ignores the held margin, as a first zone of a strip does. Software should
  start a new strip after a core reset.
- After ``aresetn`` the descriptor queue is empty. A zone that had started, and the one whose descriptor the
  core had already taken, complete.

Software sequence
-----------------

1. Write the kernel sets and window sets through the AXI4-Lite port, every lane of each word, highest lane
   last.
2. Push one descriptor a zone to ``DESC``, keeping ``STATUS[3:0]`` below 8.
3. Send the raster of each zone, 800 beats, and take 16 or 20 intensity beats a row.
4. Rewrite a kernel or window set only when no queued or running zone uses it. ``ZONES`` counts completed
  zones.

Test
----

- In ``shift`` mode ``scan_en`` is 1 and both clocks run at 200 MHz or slower. The sixteen scan chains never
  mix ``clk`` and ``aclk`` flip-flops.
- ``scan_en`` also holds every clock gate open.

Physical
--------

- The outline is 282.528 x 235.44 um, fixed at the RTL freeze (commit c824a18).
- A 30 x 30 um area at the northeast corner is kept free of cells and of the macro's routing for the chip's
  process and temperature monitor.
- Raster pins are on the west edge, intensity pins on the east edge and the AXI4-Lite pins on the south
  edge. The scan pins are on the west half of the north edge.
- Signals route up to M7. M8 and M9 carry the macro's power grid, which the chip grid joins from above.
- Of the 3% static IR drop budget, 2% is the top level's and 1% the tile's. The figures in the plan count
  3 mW for the kernel RAM and 1 mW for each other SRAM, which are estimates.
