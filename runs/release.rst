Release 1.0
===========

Release 1.0 is commit eeac00b, tagged ``v1.0``.

The release run
---------------

``make signoff`` ran once from a clean clone of commit eeac00b, in one piece with an empty build
folder, from 22:50 to 00:52 on 2026-12-21/22 (7,320 s), and ended ``SIGN-OFF RUN PASS`` (run
closing-2; each step and its time in ``runs/top_closure.rst``, section Closing run). On that run's
build, ``signoff run CONFIG --release`` then ran at both levels (``--out`` of their own, tile at 4
threads, top at 8):

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Checks
   * - ``ola_tile``
     - SIGNOFF PASS, release
     - 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   * - ``ola_top``
     - SIGNOFF PASS, release
     - 30 passed (lock, size, structure, design, equiv, placement, crossings, grid, lvs, electrical,
       parasitics, slack, corners, bench, power, coverage, exceptions, clocks, constrained, sdc,
       routing, ir, macros, gatesim, drc, rtl, mutants, levels, goals, record); not applicable:
       frozen, antenna, rebuilt, faults

Both release reports list nothing as not run, and ``signoff/pending`` is empty. The figures of the
release runs equal those of the closing run's sign-off at both levels: the tile's setup +43.3 ps, hold
+7.6 ps, 0.37% IR and 4.11 mW; the top's setup +13.1 ps, hold +5.0 ps, port skew 40.7 ps, clock slew
37.2 ps, IR 1.20% and 1.40%, 114.4 mW.

On the same build, ``make tile-handoff-check`` (366 arcs at SS and FF), ``make top-handoff-check`` (267
LEF pins, 796 arcs at SS and FF, the SDC) and ``make handoff-check-self-test`` passed.

The README's table of targets names run closing-2 for every figure that this run makes, and each of
those was compared with its report (``build/signoff_top/report.json``, ``build/signoff_tile/report.json``,
``build/flat_timing``, ``build/targets/summary.txt``, the scan and reset logs in
``build/signoff_run/``). The rows that name another source (the tile's latency and the reduction's
cycles from RTL assertions, the outline from the plan, the mutants from a CI run) were not derived
again here; this run's mutation check passed at both levels.

What the release leaves open
----------------------------

- One mutant survives that the interface's bound cannot catch, and one is equivalent
  (``runs/mutants.rst``); both bars of the mutation check are met.
- The SRAMs are fakeram abstracts with typical-only views, so the power and IR figures are estimates.
- The top's port skew is 40.7 ps of the 44.45 ps allowed, at ``rst_overlap_n_reg``.
