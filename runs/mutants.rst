Mutation check
==============

The mutation check draws 30 mutants over all modules and 20 more in control logic, and the benches
must catch 26 and 14 of them. It ran at both levels with ``signoff run CONFIG --only mutants``.

First run
---------

The first run of the top failed before any mutant was drawn, because every bench run failed on the RTL
as Yosys reads it with no mutant on::

    error run: with no mutant on, run test=workload of ola_tb does not pass on the RTL as Yosys reads
    it: BENCH FAIL: zone 1 row 1 pixels 0 to 3: got 0x000000000000000f, expected 0x000200050009000f

An access trace of the overlap banks in both simulations showed that the held words of zone 0 kept only
lane 0. The held word was built with a variable part-select (``word_new[16*add_lane +: 16] = ...``),
which Yosys turns into a ``$bwmux`` cell, the only one in the design. The RTL in Verilator, and a netlist
that Yosys itself wrote after the same passes, both passed, so the fault lies in the mutation check's
own netlist. The lane choice was rewritten with constant part-selects, which changes no function, and the
baseline passed.

Survivors and the tests that answer them
----------------------------------------

.. list-table::
   :header-rows: 1

   * - Level
     - Mutant
     - Answer
   * - top
     - ``toggle_sample`` stuck at 0 in ``ola_feeder`` (the ``clk`` sample that forms ``aclk_phase``)
     - ``reset_core`` cuts a waiting window write by a one-cycle ``rst_n`` on each of four
       consecutive ``clk`` edges and requires SLVERR, and later commits must really be written
   * - top
     - bit 1 of a row-pass saturation constant in ``ola_tile``
     - the saturate case grew to nine zones, in which every bound reaches the output unsaturated
       downstream; the generator fails if flipping bit 1 of any bound changes no beat
   * - top
     - ``read_fire`` stuck at 1 in ``ola_axi`` (read data reloaded every cycle)
     - the read address moves after every handshake while ``s_axi_rready`` is held low
   * - top
     - ``in_bank == g`` stuck at 1 in the overlap read enables (mutant 100)
     - none: every bank reads on any overlap access, but a bank's read data is used only in the cycle
       after its own read, so no output can change (equivalent)
   * - top
     - ``aclk_edge_next`` stuck at 1 in ``aclk_phase`` in ``ola_feeder`` (mutant 90: loader and apodize
       take requests in any cycle, while the core reset flag and the queue still use the true phase)
     - none: a request is taken one ``clk`` cycle early, which shows only when the cycle gained is the
       last free window slot of a row. The RTL then waits a row and the mutant does not, and both answer
       within the bound. The interface gives the response time as a bound, with no exact or least time,
       so no test that follows it can catch this
   * - top
     - ``window_req`` inverted in ``request_dropped`` in ``ola_apodize`` (mutant 107)
     - ``reset_commit`` cuts committing writes with ``aresetn`` and requires the next commit to be
       answered within the bound and written
   * - tile
     - ``slot != SLOT_STOP`` stuck at 1 in the tile's slot counter
     - none yet: it acts only on a row longer than ``79 + TAPS`` columns, which the feeder never sends;
       a tile-level bench with such rows would catch it

Results
-------

.. list-table::
   :header-rows: 1

   * - Level
     - Caught, all modules
     - Caught, control
     - Command
   * - top, before the new tests
     - 27 of 30
     - 17 of 20
     - ``signoff run signoff/ola_top.toml --only mutants`` at commit 106f196
   * - top
     - 30 of 30
     - 17 of 20
     - the same at commit 9792363
   * - top
     - 30 of 30
     - 17 of 20
     - the same at commit a1b5ecd, with an output queue change that was later taken back (the same
       three survivors)
   * - top, with ``reset_commit``
     - 30 of 30
     - 18 of 20
     - ``signoff run signoff/ola_top.toml --only mutants -j 4``, working tree on top of commit 4a74907
       (RTL as frozen at c824a18)
   * - tile
     - 30 of 30
     - 19 of 20
     - ``signoff run signoff/ola_tile.toml --only mutants`` at commit 9792363

Two mutants survive at the top. Mutant 100 is equivalent, and mutant 90 changes only a response time
that stays within the bound, which the interface allows. The tile's survivor would need a tile-level
bench.

Run reset_commit
----------------

Mutant 107 turns ``request_dropped`` into "request still high". The acknowledge of a window write that
``aresetn`` dropped is then never cleared, since the request stays low. The four-phase request of the
next commit is never raised and that commit waits for good. The run ``reset_axi`` did not catch it,
because there the next commit followed at once. Its request was already high while the dropped write
waited for its slot, so the mutant withheld that write's acknowledge, as the RTL does.

``reset_commit`` uses the case ``reset_b``, whose zone 1 reads every word that the run writes. Those
words are loaded with wrong data first. The run then asserts ``aresetn`` on the ``aclk`` edge 2 or 4
``clk`` cycles after the handshake of a committing write:

- Four window commits with the engine idle. ``aresetn`` is held for one to three ``aclk`` cycles, and
  the next commit starts in the first cycle after the reset or 200 cycles later.
- One kernel commit with the engine idle, followed by a whole kernel word.
- One window commit placed to wait about a row for its slot in zone 0. The next commit starts about two
  rows after the slot in which the cut write reaches the RAM.

Every cut write must end with no response. The cut words get the data that the RAM already holds, so
the outcome does not depend on whether the core took the write before the reset. Each next commit must
be answered within the bound, and zone 1 must be bit-exact, which shows that it was written. The run
takes 19,001 ``clk`` cycles. With mutant 107 applied by hand to a copy of the RTL, and again in the
mutation check, the run fails at the first cut::

    BENCH FAIL: no response 94 clk cycles after the committing write to 0x4644 (bound 93) (clk cycle 4141)

The idle-engine cuts and the waiting cut each catch it on their own. The other nine runs are
unchanged, and ``bench_zone_cycles`` is still 6,845.

Mutant 90
---------

The mutant makes ``aclk_phase`` depend only on the core reset flag, so the apodize and the loader take a
request in the ``clk`` cycle that begins at the ``aclk`` edge that raised it, one cycle before the RTL
does. A window write can then go to the RAM one cycle sooner, which matters only when that cycle is the
last free slot of a row. The mutant was applied by
hand and the handshake swept over every position in a row during a zone (a probe that was not kept).
At one position the RTL waited for the next row and answered 88 ``clk`` cycles after the handshake,
while the mutant answered after 6. Every other position gave the same response time in both, and all
ten runs pass with the mutant. The bound is 93 cycles, and the interface states no exact or least
response time, so both designs meet it. A test that required the answer in 6 cycles would test this
RTL and not the interface. The loader changes in the same way, where a kernel write can at most skip a
wait of 8 cycles. Kernel writes were not swept.

Release 1.1 ECO top (run clip-4)
--------------------------------

The ECO top's sign-off in run rel11-d drew its mutants from the patched RTL (``make clip-src``) and
passed the mutation check: 29 of 30 mutants over all modules and 19 of 20 in control logic were
caught, and 11 were set aside by the command's rule and redrawn. Two survive, and neither can be caught
by a test of the interface, so both stay listed.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Answer
   * - 8 (all)
     - ``u_apodize.u_phase.toggle_sample`` inverted (``ola_aclk_phase.sv`` line 31)
     - none: the apodize samples a window request in the other ``clk`` cycle of the same ``aclk``
       cycle, which moves a window write's slot and response time within the bound, as mutant 90 did
       at the 1.0 top
   * - 99 (control)
     - ``in_bank == 2'(g)`` stuck at 1 in ``in_access && (in_bank == 2'(g))``, in the logic of
       ``u_overlap.overlap_ren`` (``ola_overlap.sv`` line 136)
     - none: every bank is read on an overlap access, but only the bank that the access names is
       used, as for mutant 100 at the 1.0 top (equivalent)

.. list-table::
   :header-rows: 1

   * - Run
     - Caught, all modules
     - Caught, control
     - Command
   * - rel11-d
     - 29 of 30
     - 19 of 20
     - ``signoff run signoff/ola_top_clip.toml`` at commit abcec4a
   * - after the analysis
     - 29 of 30
     - 19 of 20
     - ``signoff run signoff/ola_top_clip.toml --only mutants --out build/so_mut -j 4`` at commit
       31a85d5 (the same draw and the same two survivors)

The bench was run again on the same sources with ``--only design,bench --out build/so_bench -j 4``
and passed, 12 of 12 runs with ``bench_zone_cycles`` 6,845. No test, case or RTL changed.

Both mutants were also applied by hand to a copy of the patched RTL of commit 31a85d5, and the
twelve runs were simulated with Verilator on each copy and on the unchanged RTL, with every top port
written out in every ``clk`` cycle. For mutant 8 the copy drops the assertion that compares the phase
copies, as the mutation check does. These probes and their port traces were not kept.

Mutant 8
~~~~~~~~

The mutant inverts ``toggle_sample`` where it is compared, so the apodize's ``aclk_edge_next`` is high
in the ``clk`` cycle that begins at an ``aclk`` edge rather than in the one that ends at it. The other
two copies, and the core reset flag that the AXI port sees, are unchanged. ``window_req`` is an ``aclk``
register and holds through both ``clk`` cycles of an ``aclk`` cycle, so the apodize sees the same
request, a cycle sooner. It takes a request, copies the staged word and sees a request dropped one
``clk`` cycle earlier, in the same ``aclk`` cycle. The copy's own reset flag clears at the other phase
too, but it holds the phase low only until the ``aclk`` side has ended every commit that the core reset
met, as in the RTL. The top's assertion that the three phase copies agree stops the workload run at its
first check with the mutant in Verilator (``aclk phase copies disagree: feeder 0 loader 0 apodize 1``),
but the mutation check reads the RTL without assertions, and no bench may look inside the design.

At the ports this moves only the slot of a window write and so its response:

- A commit whose request reaches the apodize one cycle before the last free slot of a row is written
  in that slot and answered at once, where the RTL waits a row.
- After ``aresetn`` drops a write that waits in the core, the next commit is taken once that write
  is done, at the copy's phase, which can be a ``clk`` cycle earlier or later. Its response can then
  come one ``aclk`` cycle earlier or later.

The interface gives the response to a window commit as a bound (``79 + TAPS`` ``clk`` cycles after the
request reaches the core, plus four each way, 93 at ``TAPS`` = 6), and says only that a running zone
uses the old word before the write slot and the new word after it. Both designs meet that, so a test
that follows the interface cannot tell them apart. A test that required the earlier answer would
test this RTL and not the interface.

With the mutant all twelve runs pass. The port traces equal the RTL's in eleven runs. In
``reset_axi`` the commits that follow ``aresetn`` 4 and 8 ``clk`` cycles after a handshake are answered
2 ``clk`` cycles later (edges 6,527 and 7,037 against 6,525 and 7,035), and the worst window
response is 72 cycles against 74.

A sweep on the ``workload`` case placed 340 commit handshakes on the same fixed ``clk`` edges in both
designs, one every 171 cycles, which covers every position in the 85-cycle row four times while the
zones run. The response times agree at 336 handshakes. At the four that fall on the row position of
the last free slot, the RTL answered after 86 cycles and the mutant after 4. The longest response in
either design was 86 cycles, within the bound of 93.

Mutant 99
~~~~~~~~~

The overlap unit uses only ``overlap_rdata`` of bank ``read_bank``, the ``in_bank`` of the access cycle
registered, and that bank is read in that cycle in both designs. Everything that uses the word (the
held add, the lane write, forwarding, the beat and the clip flag) takes it only with ``add_valid`` and
``add_access``, so only after an access that read its own bank in the cycle before. The extra reads
only reload the output registers of the other banks, which hold until those banks are read again for
their own access, and a read never changes a bank's contents. No output can change, so the mutant is
equivalent. The command did not set it aside under its rule for unused RAM reads.

With the mutant all twelve runs pass, and the port traces equal the RTL's in every cycle of all
twelve runs (19,006 to 92,568 ``clk`` cycles a run).

The bound after an ``aresetn``-dropped write
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The mutant 8 analysis raised a question about the RTL itself: after ``aresetn`` drops a waiting
write, the next write is fitted into a gap between captures. If that gap were three cycles long and
the next write missed it on the ``aclk`` phase, could its commit be answered later than 93 cycles?
Probe run bound-1 answered it with a copy of the bench (its AXI driver, monitor and scoreboard, the
``workload`` case), on the 1.0 RTL and on the patched 1.1 RTL, in Verilator. The probe was not kept.

- At full rate, every row has 81 busy cycles and 4 free ones, so a three-cycle gap never occurs.
  An exhaustive sweep of the handshake's row offset (0 to 84), the ``aresetn`` edge, its length (1 to
  4 edges) and the next handshake gave 239,304 cases. The worst response was 86 cycles, the plain
  single-commit worst. In the 67,710 cases where the next handshake came before the dropped write's
  slot, the next write went into the same free run, and the worst was 80.
- Under stalls (random ``iout_ready`` at 15 to 20%, long low runs, raster stalls and bursts), 160,000
  random cases gave a worst of 86. The case in question, a three-cycle free run missed by the next
  write, occurred 72 times, with a worst of 66.
- The two releases gave the same results in every case, and every run passed with bit-exact beats.

The busy cycles between the dropped write's take and the next write's slot come from at most one row
(81) plus the missed run (3), and the longest gap seen was 84 cycles. A three-cycle stall gap followed
by most of a row of captures was not built on purpose; that case rests on this argument. TAPS other
than 6, a second ``aresetn`` during the wait, ``aresetn`` with ``rst_n``, and kernel commits were not
run.
