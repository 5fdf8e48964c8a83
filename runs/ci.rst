Continuous integration
======================

``make ci`` runs ten steps, each in its own make, and fails if any step failed. It ran twice from
a clean clone, with an empty home folder, 8 threads and ``-j 8`` for sign-off.

.. list-table::
   :header-rows: 1

   * - Step
     - What it runs
     - Run 1 (s)
     - Run 2 (s)
   * - ``ci-model``
     - the model's own tests
     - 4
     - 11
     - 4
   * - ``ci-function-top``
     - ``signoff --only lock,design,bench,mutants`` on the top
     - 196 (fail)
     - 489
     - 511
   * - ``ci-function-tile``
     - the same on the tile
     - 214
     - 264
     - 235
   * - ``ci-tile-place``
     - tile synthesis, floorplan, slices and global placement
     - 279
     - 291
     - 264
   * - ``tile-gate``
     - the gate on ``3_2_global.odb``
     - 13 (fail)
     - 14
     - 14
   * - ``gate-self-test``
     - six gate cases, five of them broken
     - 71
     - 76
     - 73
   * - ``ci-early-tile``
     - ``signoff --early`` on the placed tile
     - 41
     - 41
     - 42
   * - ``ci-top-synth``
     - top synthesis with the tile as a black box
     - 59
     - 50
     - 63
   * - ``ci-early-top``
     - ``signoff --early`` on the top's netlist
     - 65
     - 65
     - 93
   * - ``ci-floorplan``
     - the floorplan check, its self-test and the placed tile
     - 75
     - 2
     - 2
   * - total
     -
     - 1,017
     - 753
     - 1,301

Run 1 still took the tile through repair and detailed placement for the floorplan check, which
reads a globally placed database just as well, so run 2 stops at global placement. The mutants of
the top take most of the time. Both early runs end in SIGNOFF PARTIAL, and the top's notes that its
netlist has no Liberty for ``ola_tile`` yet, so paths into and out of the tiles are left to the
whole run.

Unconnected supply pins
-----------------------

The gate failed on the tile's globally placed database in run 1:

::

   GATE FAIL: supply: place895/VDD (no net) is not on its supply net
   GATE FAIL: supply: 1304 in all is not on its supply net
   GATE FAIL: 11 faults in supply

Timing-driven global placement inserts buffers (``place*``) after the floorplan's
``global_connect``, so 652 buffers of the tile have no VDD or VSS. Repair adds more, 752 in all at
detailed placement, and the placed top has 977. The constraints, endpoints and macros of both levels
pass. The fix is a ``global_connect`` before each stage of ``flow/common/place.tcl`` is saved. Run 2
had it after global placement in the clone only, and the gate passed. The flow has it since commit
751ea3f.

Top mutants
-----------

In run 1 the top's mutants check stopped before it drew a mutant, because the workload run failed
on the RTL as Yosys reads it:

::

   BENCH FAIL: zone 1 row 1 pixels 0 to 3: got 0x000000000000000f, expected 0x000200050009000f

The overlap unit's RTL changed between the two runs, and in run 2 the check passed with six survivors
(three of the 30 drawn over all modules and three of the 20 in control logic). The tile's mutants
passed in both runs, with one survivor in control logic in run 2.

Two lanes
---------

The serial run was over the 20-minute aim, and the function checks, which use Verilator and one core
most of the time, took 12 of its 22 minutes. From commit ec07342 ``make ci`` runs them in one lane with
8 threads, beside a lane of the other steps with 4 threads. The runs below were made from a clean clone
with an empty home folder, and ended in CI PASS. Run 3 was given the tool variables (``FLOW_HOME`` and
the others), and runs 4 and 5 had none set, so they used the defaults of ``.ci/run``.

.. list-table::
   :header-rows: 1

   * - Step
     - Run 3 (s), commit ec07342
     - Run 4 (s), commit edaff9d
     - Run 5 (s), commit 3018267
   * - ``ci-function-top``
     - 580
     - 504
     - 489
   * - ``ci-function-tile``
     - 248
     - 290
     - 264
   * - ``ci-model``
     - 4
     - 14
     - 11
   * - ``ci-tile-place``
     - 331
     - 299
     - 291
   * - ``tile-gate``
     - 14
     - 15
     - 14
   * - ``gate-self-test``
     - 117
     - 88
     - 76
   * - ``ci-early-tile``
     - 61
     - 38
     - 41
   * - ``ci-top-synth``
     - 63
     - 54
     - 50
   * - ``ci-early-top``
     - 76
     - 73
     - 65
   * - ``ci-floorplan``
     - 2
     - 2
     - 2
   * - total
     - 828
     - 794
     - 753

Both ran while other flow runs shared the machine, so the step times vary by up to a minute.

Run at RTL freeze
-----------------

From the RTL freeze on, the function steps check coverage as well, and the top's bench has its
tenth run (``reset_commit``). ``.ci/run`` ran from a clean clone of commit b55c4ba with an empty
home folder, beside the sign-off run's tile flow at 8 threads, and it ended in CI PASS.

.. list-table::
   :header-rows: 1

   * - Step
     - Time (s)
   * - ``ci-function-top`` (coverage 278 s, mutants 732 s of it)
     - 736
   * - ``ci-function-tile`` (coverage 267 s, mutants 561 s)
     - 564
   * - ``ci-model``
     - 15
   * - ``ci-tile-place``
     - 334
   * - ``tile-gate``
     - 16
   * - ``gate-self-test``
     - 91
   * - ``ci-early-tile``
     - 47
   * - ``ci-top-synth``
     - 76
   * - ``ci-early-top``
     - 84
   * - ``ci-floorplan``
     - 2
   * - total
     - 1,300

The run took 21.7 minutes, over the 20 minutes that CI aims at. The sign-off checks run their
groups in parallel, so the lane's time is set by the mutants, and the machine was shared. The
mutants caught were 100% and 90% (control) at the top, and 100% and 95% at the tile.

A second run from a clean clone of commit 4bed50d, beside the top's detailed routing, also ended in
CI PASS, in 1,177 s (``ci-function-top`` 698 s, ``ci-function-tile`` 479 s).

A run from a clean clone of commit 110d474 (the sign-off records of runs 3 and 4), with an empty home
folder, beside a 4-thread test route of the top, ended in CI PASS in 1,155 s (``ci-function-top``
613 s, ``ci-function-tile`` 542 s, the flow lane's steps as above).

A run from a clean clone of commit 3f2290a (the top's floorplan with one macro halo and the
floorplan check's rail test), beside the same test route, ended in CI PASS in 1,228 s
(``ci-function-top`` 698 s, ``ci-function-tile`` 530 s, ``ci-floorplan`` 3 s with the new self-test).

A run of ``.ci/run`` from a clean clone of commit 06e5c16 on the new machine, with an empty home
folder, beside the top's detailed routing of run top-r5, ended in CI PASS in 819 s
(``ci-function-top`` 482 s, ``ci-function-tile`` 337 s, ``ci-tile-place`` 152 s).

CI at commit eeac00b
--------------------

``make ci CI_THREADS=2 CI_FLOW_THREADS=1`` ran from a clean clone of commit eeac00b with an empty home
folder, at low priority beside the closing run, and ended in CI PASS in 1,031 s. The thread counts
were lowered so as not to slow that run; ``.ci/run`` uses the Makefile's 8 and 4. The commits after it
change records, pictures and documents only.
