Mutation check
==============

The mutation check draws 30 mutants over all modules and 20 more in control logic, and the benches
must catch 26 and 14 of them. We ran it at both levels with ``signoff run CONFIG --only mutants``.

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
own netlist. We rewrote the lane choice with constant part-selects, which changes no function, and the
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
     - ``in_bank == g`` stuck at 1 in the overlap read enables
     - none: every bank reads on any overlap access, but a bank's read data is used only in the cycle
       after its own read, so no output can change (equivalent)
   * - top
     - ``aclk_edge_next`` stuck at 1 in ``ola_feeder`` (loader and apodize take requests in any cycle)
     - none yet: the only visible effect is a memory write response up to 8 ``clk`` cycles earlier,
       which the interface allows, since it gives a bound and not an exact time
   * - top
     - ``window_req`` inverted in ``request_dropped`` in ``ola_apodize``
     - none yet: a waiting window write is taken twice and answered one ``aclk`` cycle later, within the
       interface's bound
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
   * - tile
     - 30 of 30
     - 19 of 20
     - ``signoff run signoff/ola_tile.toml --only mutants`` at commit 9792363

The three survivors marked "none yet" are listed as weaknesses of the bench. Two of them would be caught
if the interface gave exact response times, and the third by a tile-level bench.
