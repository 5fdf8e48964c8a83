Nileblue-OLA integration notes
==============================

The macro is one of four render engines of the processor, one per sensor channel. Each instance needs its
own raster source, intensity sink and AXI4-Lite port, and the four share nothing inside the macro. The
macro is ``ola_top``, which holds eight copies of the hardened tile ``ola_tile`` and the fourteen SRAMs.
Its outline is 282.528 x 235.44 um, fixed at the RTL freeze (commit c824a18).

Hand-off views
--------------

``make top-handoff`` writes the views from the routed top's final database, and ``make tile-handoff``
writes the tile's in the same way. The hand-off holds:

- GDS of the routed top, streamed together with the tile's GDS. The SRAMs have no layout in it.
- LEF, an abstract of the routed top with its occupied layers bloated. It is the reference for pin
  positions, supply pins and obstructions. The figures below come from the floorplan scripts.
- Liberty at SS and FF, written in one OpenROAD session a corner. The views are written without input
  drivers, because write_timing_model adds a driver's delay to every arc, and with the clock source
  latency taken out. write_timing_model also leaves out the SDC's OCV derates, so the share
  that the derates add to each setup and hold check is measured in sta and folded into that arc. The delay arcs
  carry no derate, and the chip's own timing derates them as cell delays.
- Netlist, once without the physical-only cells and once with supply pins.
- SPEF of the routed top. One set of extraction rules serves every corner, so the hand-off keeps one.
- SDC for each mode (``ola_top_func.sdc``, ``ola_top_shift.sdc``): plain SDC in ps and fF, written by
  the session's own ``write_sdc`` after the clock tree as sign-off reads the constraints, with
  propagated clocks and each port delay against a named reference register. It needs no tool of ours.
  ``make clip-handoff-check`` reads each file with plain ``sta`` and compares its clocks, port delays
  and worst slacks with what sign-off read, within our own tolerance of 3 ps. With the kit's own
  Liberty files, OpenSTA drops a conditional falling arc of the ICG cell when ``scan_en`` is held at 1,
  and the tile's shift hold then reads 7.5 ps apart from sign-off, which reads its own copies
  of those files.

The top's netlist holds the tile as a macro. Flat timing or a netlist simulation of the whole block
also needs the tile's netlist and SPEF, as our own flat timing does. The tile's hand-off also contains
its slice placement script.

Pins
----

Each group is spread evenly over its span, in the order below from the south or west end, with every pin
on a track of its layer. The supply pins are the M9 straps (see Power).

======  =====  ==================  ======================================================================
Edge    Layer  Span (um)           Pins, south to north or west to east
======  =====  ==================  ======================================================================
west    M4     y 112.2 to 123.2    ``rin_valid``, ``rin_ready``, ``rin_data[0]`` to ``rin_data[47]``
east    M4     y 111.7 to 123.7    ``iout_valid``, ``iout_ready``, ``iout_data[0]`` to ``iout_data[63]``
south   M5     x 212.4 to 245.7    ``aclk``, ``aresetn``, then the 114 ``s_axi_*`` bits sorted by name
south   M5     x 138.3 to 144.3    ``clk``, ``rst_n``
north   M5     x 30 to 110         ``scan_en``, then ``scan_in[c]``, ``scan_out[c]`` for c = 0 to 15
======  =====  ==================  ======================================================================

The raster and intensity spans are centred on the spine between the two tile rows (y 117.708 um). The
AXI group sits under the east band, west of the kernel RAM, and ``clk`` and ``rst_n`` sit at the middle
of the south edge. The AXI order is ``araddr[0]`` to ``[15]``, ``arready``, ``arvalid``, ``awaddr[0]``
to ``[15]``, ``awready``, ``awvalid``, ``bready``, ``bresp[0]`` and ``[1]``, ``bvalid``, ``rdata[0]``
to ``[31]``, ``rready``, ``rresp[0]`` and ``[1]``, ``rvalid``, ``wdata[0]`` to ``[31]``, ``wready``,
``wstrb[0]`` to ``[3]`` and ``wvalid``.

Keep-out
--------

The northeast corner, x 252.528 to 282.528 um and y 205.44 to 235.44 um, is left to the chip's process
and temperature monitor. It holds a placement blockage and routing obstructions on M1 to M7, and the
rows that run into it stop at its west edge. M8 and M9 are not blocked there, and the macro's power
straps on those layers run over it. The window RAM sits 2 um below the keep-out.

Power
-----

The top's own cells have M1 and M2 rails and M5 and M6 straps at a 5.4 um pitch, as in the tile, with
one more pair of M5 straps at the west band's east edge. M7 straps (0.544 um wide at 10.8 um) cross the
tiles and join their M6 straps. M8 carries the supply in straps 1.6 um wide and 1.6 um apart at a
10.8 um pitch, and M9 in the same straps at a 21.6 um pitch, joined by vias wherever they cross. The line
RAMs have M5 straps every 1.08 um, M6 every 2.16 um and M7 every 2.72 um over them, and the overlap banks
M5 every 2.16 um and M7 every 2.72 um; the kernel and window RAMs are joined by the core grid's M5
straps. The M9 straps are the macro's VDD and VSS pins, and the chip's grid joins them from above.
Signals stay on M7 and below.

The static IR-drop limit is 3% a rail, of which 2% is the top's and 1% the tile's, because the drops of
the two levels add. The analysis feeds the supply at the M9 straps, so the drop in the chip's grid
ahead of them is outside these shares. The SRAM currents come from their typical-only views plus the
specification's fixed figures (below), so they are estimates. In the closing run (run closing-2) the
tile reads 0.37% and the top 1.20% on VDD and 1.40% on VSS, worst at overlap bank 3; with the tile's
share the drops are 1.57% and 1.69%.

The sign-off of run closing-2 read 114.4 mW for the routed 1.0 top at TT over the testbench's
``workload`` run. Its power check adds two fixed figures for macros to what the Liberty views give:
each tile copy counts with the power of the tile's own sign-off run, and each SRAM gets the
specification's estimate (3 mW for the kernel RAM, 1 mW for each other SRAM) on top of its view's
figure. Split by what the check counts (``runs/power.rst``, from that run's
``build/signoff_top/report.json``, ``build/signoff_top/power/instances.tsv`` and
``build/signoff_tile/report.json``):

==================================  =========  ======================================
Part                                Instances  Power (mW)
==================================  =========  ======================================
SRAMs, from their views             14         56.35, estimate
SRAMs, fixed figures                14         16.00, estimate
tiles                               8          32.85 (4.106 a tile, the tile's run)
clock network of the top                       4.18
registers of the top                5,194      3.08
combinational cells of the top                 1.98
total                                          114.45
==================================  =========  ======================================

The SRAM views charge 1.345 pJ on both edges of every SRAM clock pin whether or not the macro is
selected, and the fixed figures come on top of that, so the SRAMs' 72.35 mW and the total are
estimates. With both parts, the line buffers take 33.31 mW, the overlap banks 28.73 mW, the kernel RAM
6.16 mW and the window RAM 4.16 mW.

The report gives the macros as one figure (``macro_power_mw``, 105.20 mW), and its internal, switching
and leakage figures cover only the instance table (65.60 mW), not the tiles or the fixed SRAM figures.
The tile figure is that of ``u_tile[0]`` in the top's workload, counted for all eight copies, so the
copies' own differences are not measured. Earlier notes gave the tiles 48.85 mW (6.1 mW a tile) as the
macro power less the SRAMs' view figures. That share also held the 16 mW of fixed SRAM figures.

The ECO top of release 1.1 (run clip-5, see Release 1.1 below) splits the same way in the power
check of its sign-off: macros 105.20 mW as above, clock network 4.25 mW, registers 3.19 mW (5,265
flip-flops), combinational cells 2.00 mW, total 114.64 mW.

Clocks
------

- ``clk`` runs at 889 ps (1.125 GHz). ``aclk`` runs at 1,778 ps and is divided 2:1 from ``clk`` outside
  the macro, with its rising edges on rising edges of ``clk``. The two clocks are timed together, and
  every crossing inside the macro is a synchronous path.
- The two rising edges must arrive at the macro's pins within 30 ps of each other, in either direction.
  The SDC adds those 30 ps to the setup (27 ps) and hold (8 ps) uncertainty of every path between the
  clocks, so the block's own timing already covers the skew. After its clock tree is built, the chip
  checks at every corner that the skew between the ``clk`` and ``aclk`` pins stays within 30 ps. It need
  not time the crossings again.
- Inside the macro, ``aclk`` has its own tree, balanced to the mean register arrival of ``clk`` within
  15 ps. The Liberty views give the clock pin to port arcs at SS and FF.
- In ``shift`` both clocks run at 5 ns (200 MHz) or slower, and the SDC defines them with coinciding
  edges.

Port budgets
------------

The block was closed to these budgets, counted from the mean clock arrival at the port registers. Each
stream's budget holds for both directions of its handshake (``rin_ready`` has the raster's). The table
gives the maximum input or output delay of each mode in ps, and every minimum delay is 0. Every
input was driven by a ``BUFx4_ASAP7_75t_R`` and every port loaded with 10 fF. Cell and wire delays carry
5% OCV, and the SRAMs 10%.

================================  ===  =====  ========  =========  ==================================
Ports                             Dir  Clock  func max  shift max  Reason
================================  ===  =====  ========  =========  ==================================
``rin_valid``, ``rin_data``       in   clk    355       355        raster budget
``rin_ready``                     out  clk    355       355        raster budget, on both sides
``iout_ready``                    in   clk    400       400        intensity budget, on both sides
``iout_valid``, ``iout_data``     out  clk    400       400        intensity budget
``s_axi_*`` inputs                in   aclk   890       890        AXI4-Lite budget
``s_axi_*`` outputs               out  aclk   890       890        AXI4-Lite budget
``rst_n``                         in   clk    356       2,000      40%, one register beside the pin
``aresetn``                       in   aclk   267       750        15%, gates the AXI handshake outputs
``scan_en``, ``scan_in[0:14]``    in   clk    356       2,000      40% for the test controller
``scan_out[0:14]``                out  clk    356       2,000      40% for the test controller
``scan_in[15]``                   in   aclk   711       2,000      chain 15, 40% of the period
``scan_out[15]``                  out  aclk   711       2,000      chain 15, 40% of the period
================================  ===  =====  ========  =========  ==================================

Resets
------

- ``rst_n`` and ``aresetn`` are synchronous and active low. Each must be synchronized to its own clock
  outside the macro, and each can be asserted alone, for any number of its own cycles. ``rst_n`` is
  registered beside its pin, not synchronized, and feeds only that register. ``aresetn`` acts directly
  on the AXI slave beside its pins and gates its handshake outputs, with 15% of the period as its input
  budget, so its synchronizer stands beside the macro.
- The ``clk`` logic follows ``rst_n`` two cycles late in both directions. For a pin low in cycles t to
  p - 1, the core is in reset in cycles t + 2 to p + 1, and a one-cycle pulse resets it for one cycle.
  ``rin_ready`` and ``iout_valid`` are low in those cycles and in p + 2, and ``rin_ready`` rises in p + 3
  or p + 4. A raster beat taken in t or t + 1 is dropped with the rest, so the raster source restarts its
  zone from row 0 after the reset.
- While the core is in reset, everything in flight is dropped and the descriptor queue is emptied.
  ``STATUS[9]`` shows the core reset, and the AXI port answers ``DESC`` writes, committing memory writes
  and reads of ``ZONES`` and ``CLIPPED`` with SLVERR when their handshake falls at ``aclk`` edges t + 3
  to p + 2. One at edge t + 2 or earlier is served, and a descriptor pushed then is dropped with the
  queue. Such an access can still be refused in the first ``aclk`` cycle after the core reset ends and
  is served from the second. The ``aclk`` registers and the SRAM contents
  are kept.
- While ``aresetn`` is low, the AXI port takes no access, a waiting response is dropped and the
  descriptor queue is emptied, with a descriptor that the feeder has taken for a zone that has not
  started. The ``clk`` units carry on, so a zone that has started completes. Software then waits for
  ``STATUS[8]`` to read 0 and pushes again the descriptors of the zones after those that ``ZONES`` has
  counted. The AXI ready outputs stay low in the first ``aclk``
  cycle after ``aresetn`` rises and can rise from the second.
- Apply both resets at power-up. The ``aclk`` phase that each ``clk`` unit derives is unknown until
  ``aresetn`` has cleared the ``aclk`` toggles. When both resets are low together, they can be released
  in either order.
- After ``rst_n`` the first zone ignores the held margin, as a first zone of a strip does. Software should
  start a new strip after a core reset.

Software sequence
-----------------

1. Write the kernel sets and window sets through the AXI4-Lite port, every lane of each word, highest lane
   last.
2. Push one descriptor a zone to ``DESC``, keeping ``STATUS[3:0]`` below 8.
3. Send the raster of each zone, 800 beats, and take 16 or 20 intensity beats a row.
4. Rewrite a kernel or window set only when no queued or running zone uses it. ``ZONES`` counts completed
   zones.

Scan
----

- Every flip-flop is a scan flip-flop, in 16 chains from ``scan_in[c]`` to ``scan_out[c]``. No chain
  mixes ``clk`` and ``aclk``.
- The counts below are from the plan (section Floorplan, Scan) unless a run is named. Chain 15 holds
  the ``aclk`` flip-flops (445) and is timed on ``aclk``. Chains 0 to 14 hold the top's ``clk``
  flip-flops (4,749) and the tiles' 32 chains, four a tile, with tile chain k on chain k mod 15. The
  top's flip-flops, taken from west to east, bring chains 0 to 14 to the same length, about 978. A tile
  chain holds 308 or 309, and the tile's scan shift simulation found four chains of 309 (run signoff-3).
- After the clock tree the chains are stitched again by clock leaf between their fixed ends, so the
  order inside a chain is that of the final database, as the scan step's chain report gives it.
- In ``shift``, ``scan_en`` is 1, both clocks run at 200 MHz or slower, and every clock gate is held open,
  because ``scan_en`` is the test enable of every clock gate.
- The SDC holds ``scan_en`` at 1 in ``shift`` and at 0 in ``func``, so sign-off times no path from it.
  Its input budget is 40% of the ``clk`` period, 356 ps in ``func`` and 2,000 ps in ``shift``. The flow
  gives its paths six cycles at 889 ps, because it only changes between shift and capture under the 5 ns
  test clock. The chip must therefore switch ``scan_en`` only while the clocks run at the test period,
  and hold it low in functional operation.
- The scan shift simulation on the database of the closing run flushed all 16 chains, 15,074 flip-flops
  with the tiles (5,194 in the top and 1,235 in each tile). Chains 0 to 14 hold 978 flip-flops each
  and chain 15 holds 445.

Release 1.1
-----------

Release 1.1 is tagged ``v1.1``. Its release run, release-1.1, built the ECO top that run clip-5
signed off and ended SIGN-OFF RUN PASS, with ``--release`` passing for all three configurations
(setup +8.0 ps at SS, hold +5.2 ps at FF, port skew 39.8 ps, ``runs/release.rst``). What it
changes, as doc/interface.rst gives it:

- ``CLIPPED`` at 0x0010, read only, bits [15:0]: the pixel results clipped at the top's narrowings in
  the zones counted so far. A zone's total joins on the edge at which ``ZONES`` counts that zone, and
  ``ZONES`` counts a zone later than in release 1.0. It wraps at 65,536 and the core reset clears it.
- ``ID[7:0]`` reads 0x02 (0x4F4C_0602 at ``TAPS`` = 6).
- Ports, pins, outline, tile, clocks, constraints and budgets are those of release 1.0.
- Scan: 71 more flip-flops in the top (5,265), each stitched ahead of the nearest chain flip-flop.
  The scan shift simulation of run clip-5 flushed 16 chains, 15,145 flip-flops with the tiles:
  chains 0 to 14 hold 974 to 1,001, chain 15 holds 445.
- 28 cells of 1.0, on the paths that the ECO left within its 5 ps setup margin (the worst into
  ``u_overlap.iout_data[11]``), take their SLVT twins in place (run clip-5),
  so the 1.1 netlist differs from 1.0's in those masters as well as in the ECO's own cells.

Release 1.2
-----------

Release 1.2 is the commit tagged ``v1.2``. These notes give what changes for the chip against release
1.1; the runs are in ``runs/gating.rst``.

- Function, register map, ``ID[7:0]`` (0x02), ports, pins, outline, clocks, modes, constraints and port
  budgets are those of release 1.1.
- Each of the 18 SRAM clock pins has a clock gate of its own (ICGx4) inside its SRAM's wrapper,
  enabled by the macro's own access strobe. ``scan_en`` is the test enable of these gates too, so in
  ``shift`` every SRAM clock runs on every edge, as in release 1.1.
- The macro's Liberty views now give each data input a ``max_transition`` of 320 ps, the slew limit
  of the ASAP7 cells behind it. The views' setup and hold arcs are scalar, since they are written
  without input drivers, so a slow input makes them optimistic; the chip's timing must hold the
  limit.
- Power at TT over the workload falls from 114.64 mW to 68.89 mW (run 14c, which signed off), since
  an idle SRAM's clock pin no longer pulses. The split is in ``runs/power.rst``, section Release 1.2;
  the SRAM figures remain estimates.
- The scan chains, counts and ends are those of release 1.1 (16 chains, 15,145 flip-flops with the
  tiles).

What was not checked
--------------------

- Release 1.2's levels signed off in run 14c (the tile of clean build 14a, the top's ECO and final
  stages of the tagged flow on 14a's routed top), and the views are written from those databases.
  The README's table of targets (section Targets and results) gives its figures; the release run, a
  clean build of the tag, is recorded in ``runs/release.rst``.
- The SRAMs are the platform's fakeram abstracts. They have no layout in our GDS and typical-only
  timing views, which are timed with a 10% derate at SS and FF. Every figure that rests on them is an
  estimate, among them the power above and the SRAM share of the IR-drop analysis.
- Nothing has been made or measured in silicon.
- The 30 ps between ``clk`` and ``aclk`` is assumed by our constraints. The chip's check after its clock
  tree is the only check of it.
- The four-state reset simulation starts from an unknown state. A start from a scan-shifted state needs
  the scan netlist and has not been run.
- Test patterns must come from the chain report written with the hand-off database, since the chains
  are stitched again after the clock tree.
