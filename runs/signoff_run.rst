Sign-off run from a clean checkout
==================================

Run signoff-1 is ``make signoff`` on a clean clone of commit 6a8b21e (RTL frozen at c824a18), laid
out as CI lays it out. It built the tile from the RTL to GDS at 8 threads, then ran the
tile's sign-off, hand-off and scan simulation at 4 threads beside the top's flow, sign-off, hand-off
and scan simulation at 8, and last flat timing, the target checks and the four-state reset
simulation.

Tile
----

The tile passed every check:

::

   SIGNOFF PASS ola_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults
   figures: bench_zone_cycles=6845 synth_cells=15304 ... setup_slack_ns=0.0433 hold_slack_ns=0.007578

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup at SS, ``func``
     - +43.3 ps
   * - hold at FF
     - +7.6 ps
   * - shift mode, setup and hold
     - +2,690 ps and +7.6 ps
   * - clock skew, port skew
     - 32.9 ps, 10.9 ps
   * - cells placed, cell area
     - 15,928, 2,313 um2 (60.9% of the core)
   * - power at TT over the workload
     - 4.11 mW (clock 1.19 mW)
   * - static IR drop
     - 0.37% (2.6 mV)
   * - DRC
     - 0 judged, 9,839 stock markers
   * - coverage
     - 100% of lines and branches
   * - mutants
     - 100%, control 95%

Its hand-off wrote the GDS, LEF, netlist, SPEF, SDC and both Liberty views in 66 s, and the scan shift
simulation flushed its four chains of 309 flip-flops (1,235 in all).

Top
---

The top's flow ran on the tile's routed views, with each SRAM's y on the M4 track grid and setup
repaired again after hold at global route (commits 6a8b21e and 4a74907).

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold (ps)
     - Cells
   * - detailed placement (ideal clocks)
     - 8.9
     - 0
     - -44.5
     - 22,130
   * - clock tree, after repair
     - 7.2
     - 0
     - 6.2
     - 29,418
   * - global route, before repair
     - -95.1
     - -5,672
     - -17.5
     - 29,418
   * - global route, after repair
     - -8.3
     - -8.3
     - 6.3
     - 31,163

Global route ended with no overflow (12.7% of the resources used). Detailed route no longer
reported an off-grid SRAM pin (DRT-0418) or a failed maze route (DRT-0255), but it started with far
more violations than the tile did:

::

   [INFO DRT-0199]   Number of violations = 13081.
   [INFO DRT-0195] Start 1st optimization iteration.
   [INFO DRT-0199]   Number of violations = 3610.
   [INFO DRT-0195] Start 2nd optimization iteration.
   [INFO DRT-0199]   Number of violations = 3683.

The tile's passes left 2,420, 286 and 0. At 8 threads the top's first pass took 32 minutes, the
second 39 and the third 26, so the run could not reach the top's GDS, sign-off, hand-off, scan
simulation, flat timing and target checks before these records were written. Where the violations lie was not
read, because the router writes its report only at the end.

Tile views without wires
------------------------

A review of the hand-off views against the flow's showed that ``flow/common/views.tcl`` timed the
routed tile without its extracted wires, since ``extract_parasitics`` alone does not annotate the
timer. The views that signoff-1 placed, routed and would have judged the top on were optimistic:

.. list-table::
   :header-rows: 1

   * - Figure of the slow view
     - Flow's view
     - With the extracted wires
   * - clock pin capacitance
     - 2.3 fF
     - 5.1 fF
   * - clock tree latency (``max_clock_tree_path``)
     - 169.6 ps
     - 202.6 ps
   * - clock to output, port arcs
     - 33 to 126 ps faster
     -

Commit 7f8bdf7 writes and reads back the SPEF before ``write_timing_model``, and the slow view then
equals the hand-off's. The top has to be built again on the new views.

Not run
-------

- The top's GDS, its whole sign-off run in both modes, its hand-off, its scan shift simulation,
  flat timing over both levels and ``make targets``: signoff-1 had not reached them.
- No ECO on a routed top.
- The time of a whole ``make signoff`` run is not known yet. Its tile steps took 1,972 s (flow to GDS),
  72 s (views), 2,403 s (sign-off), 66 s (hand-off) and 138 s (scan simulation).
