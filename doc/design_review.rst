Nileblue-OLA design review
==========================

The plan was reviewed before design work by reviewers who had no part in it and who had only the
requirements and the plan. They worked concrete cases through it and reported the faults they could show.
A second review of the plan added DR-11 to DR-15. A third review, of the changes that registered the
core reset beside each unit, derived the ``aclk`` phase in each unit that uses it and copied the kernel
write word into ``clk`` registers, added DR-16 to DR-21; its reviewer had the requirements, the plan and
the change. Every finding below held for the plan as it stood, and
the fix is now in the specification (the plan and the interface document). The last column names the
testbench run, assertion or flow run that covers it, and the status column says whether that has been run.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 26 20 6

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - DR-1
     - Zones back to back at ``TAPS`` = 5: when column 0 of zone n+1 enters the tile, terms x = 74 to 79 of
       row 79 of zone n are still in the row pass and weight stages. Switching every coefficient at once
       gives them zone n+1's row taps and weight, and they come out wrong as columns 10 to 15 of row 79 of
       the next zone. A gap of nine idle cycles hides it.
     - high
     - The zone-start marker travels with the valid bit, and each coefficient group is copied from its
       shadow when the marker reaches its stage. The loader writes shadows only after the previous marker
       has passed the weight stage of every tile.
     - bench run ``workload`` (a different kernel set and weight every zone, no gap)
     - run
   * - DR-2
     - The planned end-of-strip flush sent 320 beats after the last zone. With an output queue of about 8
       beats the feeder stalls about 285 cycles, so a strip of one zone takes 7,005 cycles at ``TAPS`` = 5.
     - high
     - No flush. In a strip's last zone columns 64 to 79 go out with their row (20 beats a row). The
       throughput figure is the worst zone.
     - bench run ``workload`` (strips of one and of several zones, ``FIGURE zone_cycles``), run
       ``backpressure``
     - run
   * - DR-3
     - ``aclk`` rises on every second ``clk`` edge. A one-cycle ``clk`` pop strobe raised on the other edge
       is never seen by ``aclk`` logic, so the next zone reuses an old descriptor, and a one-``aclk``-cycle
       strobe is counted twice in ``clk``. A lost write completion leaves BVALID low for good.
     - high
     - Every transfer uses levels qualified by ``aclk_phase``. The queue uses pointers, and the memory write
       uses a four-phase request and acknowledge.
     - bench runs ``axi`` (transfers on both ``clk`` phases, one BVALID per write) and ``reset_commit``
       (a committing write cut by ``aresetn`` gets no response, and the next commit is answered
       within the bound and written)
     - run
   * - DR-4
     - The AXI register file's clock gate is enabled by its write strobe, which is 0 during reset, so its
       flip-flops never see ``aresetn``. The tile's coefficient registers fail the same way.
     - medium
     - A gate in front of flip-flops that reset is enabled while the reset is asserted. Coefficient and
       staging registers have no reset and need none.
     - four-state reset simulation (``scripts/reset_sim.py``, from an unknown start; a start from a
       scan-shifted state needs the scan netlist and is not run), bench runs ``reset_core`` and
       ``reset_axi``
     - run
   * - DR-5
     - Pixel (5, 37) needs ``wx(5)`` from word 5 and ``wy(37)`` from word 37 of a one-port RAM in one cycle.
     - medium
     - ``wy(y)`` is read once a row in a zero-column slot and held. The engine reads 81 of ``79 + TAPS``
       slots a row, and an AXI write waits at most ``79 + TAPS`` cycles.
     - bench run ``axi`` (window writes during zones, the response bound checked)
     - run
   * - DR-6
     - If every overlap pixel is a read-add-write, column 64 of zone 1 adds to the sum already sent in
       columns 0 to 3, so zone 2 gets stale data plus the right sum.
     - medium
     - The buffer clears on read. Columns 0 to 15 write their lane back as 0, and columns 64 to 79 add into
       the cleared word. Two write-back stages are forwarded.
     - bench runs ``workload`` and ``short`` (strips of several zones, bit-exact), forwarding assertion in
       ``ola_overlap``
     - run
   * - DR-7
     - The zero columns come at the end of each row, so after ``rst_n`` or a scan shift outputs 0 and 1 of
       the first row use stale or unknown window entries.
     - low
     - The zone-start column clears the window's older entries.
     - bench runs ``reset_core`` and ``reset_axi`` (first zone after each reset bit-exact), four-state reset
       simulation
     - run
   * - DR-8
     - A line-buffer word holds only ``TAPS`` rows of one column, so the raster cannot run a whole zone
       ahead.
     - low
     - Two word sets alternate between zones, and the plan sizes the column staging that sets the raster's
       lead.
     - bench run ``stalls`` (bursts and stalls), run ``workload`` at full raster rate
     - run
   * - DR-9
     - The weight stage holds a 16 x 8 multiply, rounding and saturation in one stage, with about zero margin
       at LVT.
     - low
     - The 12-cycle latency limit leaves room to split the stage.
     - placed timing of the tile at SS
     - run
   * - DR-10
     - The 30 um keep-out and the 84 um kernel RAM need 114 of the 116.5 um north of a centred spine.
     - low
     - The kernel RAM sits south of the spine, the window RAM below the keep-out.
     - top floorplan and placement, ``scripts/check_floorplan.py``
     - run
   * - DR-11
     - First zone after ``rst_n``, another zone following. The raster beat of columns 72 to 79 arrives ten
       cycles late, so pixels 68 and 69 are written to bank 1 before pixel 70 reads it. If the whole zone
       ignores read data, pixel 70 takes the word as 0 and writes it back, and pixels 68 and 69 are lost
       from the next zone's columns 4 and 5. An output stall does the same.
     - high
     - Only columns 0 to 15 of an ignoring zone take the read word as 0. Columns 64 to 79 use the read data
       and the forwarding.
     - bench run ``reset_core`` (raster held before column 72 in rows of the first zone after the reset)
     - run
   * - DR-12
     - The queue's write side is reset by ``aresetn`` and its read side by ``rst_n``. With both pointers at
       5, ``rst_n`` alone sends the read pointer to 0, and five old descriptors are replayed. ``aresetn``
       alone shows three stale entries.
     - high
     - Either reset empties the queue on both sides. Under ``rst_n`` the read pointer follows the write
       pointer, and under ``aresetn`` the ``clk`` side clears its read pointer at the next ``aclk`` edge.
     - bench runs ``reset_core`` and ``reset_axi`` (queue used, then reset, then no zone without a new
       descriptor)
     - run
   * - DR-13
     - An AXI window write waits in the ``clk`` domain for a slot when a one-cycle ``rst_n`` that does not end
       at an ``aclk`` edge clears the request. ``ola_axi`` never sees the reset and waits for good.
     - high
     - A core reset flag is set by ``rst_n`` and held until an ``aclk`` edge has sampled it. ``ola_axi`` then
       ends the access with SLVERR.
     - bench run ``reset_core`` (one-cycle ``rst_n`` during a waiting window write)
     - run
   * - DR-14
     - A descriptor arrives while the pipeline is idle and raster is waiting. Column 0 could issue about 44
       cycles later, before the loader has sent the last tile's 48th coefficient word, and that tile uses old
       or mixed taps for the whole zone.
     - high
     - The feeder issues a zone's first column only after the loader reports that the last word reached the
       last tile's shadow, bus registers counted.
     - bench run ``axi`` (raster sent before the first descriptor is pushed)
     - run
   * - DR-15
     - The plan assumed ``aclk`` and ``clk`` edges coincide at the pins. With ``aclk`` 40 ps late, a ``clk``
       signal held until the ``aclk`` edge fails hold by over 30 ps, and with ``aclk`` early the phase flop
       fails. Block timing with ideal pin arrivals shows neither.
     - medium
     - The interface allows at most 30 ps between the two pins. The constraints add it to the setup and hold
       uncertainty of every path between the clocks, in both directions, and the integration notes make it a
       chip-level check.
     - the constraints of ``ola_top``, timed at the top's placement and clock tree (run top-4: the worst
       placed path is a crossing, at -0.1 ps); ``signoff run`` timing of the routed top at each corner
       (run signoff-4: worst setup path a crossing, ``u_axi.aclk_toggle_reg`` to
       ``u_apodize.write_data[57]_reg``, at -43.8 ps; run top-r3 with a toggle for each phase copy:
       +36.6 ps at SS); integration notes
     - run
   * - DR-16
     - The reset stages and the phase copies are registers with the same input and clock. Yosys merges
       them after flattening in spite of ``keep`` on their wires (a reduced copy went from 7 stage
       registers to 3 and from 3 reset flags to 1), so the reset would again fan out across the die from
       one register.
     - medium
     - Synthesis marks the register cells of wires marked ``keep`` before any optimization, and fails if
       fewer of them come out than went in.
     - every synthesis of the top (``kept copies: 17 before synthesis, 17 after``); the check fails with
       the marking taken out (0 of 17)
     - run
   * - DR-17
     - A kernel write taken one cycle before the core reset is written to the RAM in the first cycle of
       the reset, while its acknowledge is cleared, so the write is answered SLVERR with the word written.
     - medium
     - No RAM write is made in a cycle of core reset (the write enables are gated with the unit's reset
       stage). A committing write whose acknowledge is lost to the reset is still answered SLVERR with the
       word either old or new, as the Responses table says.
     - bench run ``reset_core`` (one-cycle pulses during a kernel commit and while a window write waits,
       at each clk and aclk alignment)
     - run
   * - DR-18
     - A ready or valid register reset by the unit's stage takes its reset value one cycle into the core
       reset, so in that cycle a raster beat could be taken or an intensity beat sent.
     - medium
     - ``rin_ready`` and ``iout_valid`` are ANDed with their unit's own reset stage (already so in the
       RTL), and the interface numbers the reset cycles from the pin (t + 2 to p + 1).
     - bench reset rules (ports low in exactly the core-reset cycles and the first cycle after), runs
       ``reset_core`` and ``reset_axi``
     - run
   * - DR-19
     - The phase-copy check is dead in Icarus (``$isunknown`` guard never true) and fires in two-state
       simulation before the first reset, when the copies' flags hold random values.
     - low
     - The check starts once the feeder's reset stage has been low at two edges in a row, and guards
       unknown values with a reduction. The units' own assertions wait in the same way, because a reset
       stage that starts low for one cycle in a gate-level run resets one unit ahead of the others.
     - every bench run at RTL (no ``phase_copies`` or ``phase_clock`` message in the ten runs), and the
       gate-level runs of ``signoff run`` gatesim from random and all-ones starts (runs gs_tile2, top-r3)
     - run
   * - DR-20
     - The raw ``aclk`` toggle still reaches the feeder's queue logic through a comparison within one
       ``clk`` cycle, from the AXI slave in the south-east, about 250 um, and the window multiply's
       write word in the north-east.
     - low
     - Each phase copy has an ``aclk`` toggle of its own beside it. On the first routed top with one
       toggle, the extracted worst setup was still this path, ``u_axi.aclk_toggle_reg`` to
       ``u_apodize.write_data[16]_reg``, at -45.4 ps (run top-grt2, ECO stage).
     - ``signoff run`` timing of the routed top (run top-r3: worst setup +36.6 ps at SS, no path from a
       toggle among the worst; +33.3 ps extracted before the ECO)
     - run
   * - DR-21
     - The chip team must know that ``rst_n`` is registered, not synchronized (it must be synchronous to
       ``clk``), that the core follows it by two cycles each way, that ``rin_ready`` rises no earlier than
       p + 3, and that both resets are applied at power-up (the phase copies are unknown until ``aresetn``
       has cleared the toggle).
     - low
     - The integration notes give each of these.
     - integration notes, section Resets
     - written

Release 1.1 review
------------------

Rows ECO-1 to ECO-5 are the faults that the design review of the architecture plan found in the
release 1.1 plan (the clipped-pixel count, made as a functional ECO on the routed 1.0 top), each with
the fix taken and the run that covers it. The bench runs named here are those of the patched bench (``make
clip-src``), judged by ``signoff run signoff/ola_top_clip.toml``.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 26 20 6

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - ECO-1
     - In a zone that is not last, ``S`` saturates at x = 70 while ``V`` does not (``G`` = 1,024). The
       pixel is held, not sent, so a count of sent pixels drops it, and in the next zone ``S``, ``V`` and
       ``O`` are clear, so it leaves low and uncounted. ``G`` = sat(rnd(wx wy, 11)) also clips (wx = wy =
       3,000) and was not counted.
     - serious
     - Every result counts in the zone that computes it, held or sent, for ``S``, ``G``, ``V`` and ``O``.
       A margin pixel can count in each of its two zones.
     - bench run ``clip`` (case ``clip``: 207 held pixels clipped at ``S`` alone, 63 at ``O`` alone and
       171 at ``V`` alone in the margin, 256 at ``G`` alone, a zone without clipping, and ``S`` with
       ``V`` counted once), every pair of reads checked against the model
     - run
   * - ECO-2
     - A count that held at 65,535 reached it after 13 fully clipped zones, and every later difference
       read 0. Only ``rst_n`` cleared it, which drops the zones in flight.
     - serious
     - ``CLIPPED`` wraps, as ``ZONES`` does, and software reads at least once every ten zones.
     - bench run ``wrap`` (eleven zones clipped at ``G`` in every result, 70,400 counts, read as 4,864)
     - run
   * - ECO-3
     - With ``iout_ready`` low while zone k's last beat waits, zone k+1's first row clips and is counted at
       the add stage while ``ZONES`` still reads k, so software charges zone k+1's results to zone k.
     - moderate
     - A zone's total joins ``CLIPPED`` on the edge on which ``ZONES`` counts that zone. A zone is counted
       once its last beat has left and its last result has been added.
     - bench run ``wrap`` (``iout_ready`` held low about 350 cycles at the last beat of zones 1, 3 and 9
       with 15 beats of the next zone behind it; ``ZONES``, ``CLIPPED``, ``ZONES`` read back to back)
     - run
   * - ECO-4
     - The counter's flip-flops sit together beside ``rst_overlap_n_reg``, whose port skew is 40.7 of
       44.45 ps. Hung on the nearest leaf they land on one buffer; 47 registers on two leaves made those
       170 ps late at FF (the review's figure). The 1.0 ECO stage also routes the whole design, so the plan's
       "only changed nets" did not hold.
     - serious
     - At most two new flip-flops on a leaf net of the same depth, none on a port register's leaf or
       on a leaf whose registers have less than 15 ps of setup or hold slack, else a clock buffer of
       their own hung on the net that drives a leaf of that depth. The ECO gives the router only the
       nets whose pins changed.
     - the ECO's sign-off (clocks, slack, port skew) and its record, ``runs/eco_clip.rst`` (arrival change
       of every sink of a touched clock net, nets routed again)
     - run: run clip-5's sign-off passed ``clocks`` (port skew 39.8 ps, clock slew 37.2 ps) and
       ``slack`` (setup +8.0 ps, hold +5.2 ps), and its clock report gave +13.0 ps as the largest
       change of a 1.0 sink (268 sinks on touched nets, 194 of 1.0). A leaf is taken only where its
       1.0 registers have 15 ps of slack to spare, since two registers on a launch leaf cost clip-4's
       path 9.9 ps. The release run release-1.1 built the same ECO top and its sign-off gave the same
       figures
   * - ECO-5
     - 0x0010 sets address bit 4, which both 1.0 decoders compare with 0, and the ID revision changes
       bits 0 and 1. The gates swept from those cones, and fill taken out for new cells, are removed
       start cells, so the frozen placement check fails as planned.
     - moderate
     - The ECO script lists every added and removed cell with its reason, and the frozen table
       (``signoff/ola_top_clip.frozen.toml``, written from that list) excepts each of them. Fillers are
       left out of the table: the frozen check does not count fill, and fails on an exception that
       matches nothing (run clip-3).
     - the ECO's ``frozen`` check passing with its exceptions, and its figures ``cells_removed`` and
       ``cells_moved`` in ``runs/eco_clip.rst``
     - run: ``frozen`` passed in run clip-5, 7 items, with 99 placement and 74 clock-tree
       exceptions, each matched; 507 cells added, 99 removed, 0 moved, 28 resized (the threshold
       swap, in place), and ``make clip-frozen-check`` found the committed table equal to the run's list


Release 1.2 review
------------------

Rows PG-1 to PG-4 are the faults that the design review found in the release 1.2 plan (a clock gate in
front of each SRAM clock pin, built again from the RTL at both levels). Rows R-17 and R-18 are
findings on release 1.1's records that release 1.2 answers.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 26 20 6

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - PG-1
     - Each SRAM clock pin is 25 fF, and the wrapper's ICGx1 gives 141 ps of delay and 291 ps of slew at
       SS there. Five macros hung straight on a tree net in 1.0 would come about 70 to 83 ps late at FF
       behind such a gate, and their input hold, which needs about 35 ps of lead, would miss by about
       100 ps on some 286 pins.
     - serious
     - ``ola_clock_gate`` takes a ``DRIVE`` parameter, and the SRAM gates use ICGx4 (about 55 ps and
       77 ps at SS). The tree counts the gate's delay.
     - ``make sram-clock-report`` (each SRAM pin's arrival and slew at SS and FF), sign-off's hold and
       slew checks
     - run: on run 14c's final top (``runs/gating.rst``, section Run 14c) every SRAM pin is driven by its own ICGx4 gate, with 62.1 to 65.6 ps of slew at SS and 29.9 to 32.9 ps at FF, and sign-off passed (SIGNOFF PASS, hold +5.5 ps, worst slew 286.4 ps); the release run of the tag is recorded in ``runs/release.rst``
   * - PG-2
     - The plan held each SRAM pin within 10 ps of its 1.1 arrival at SS. A new build moves the
       registers' mean (445 to 628 ps at SS across the recorded runs), so a pin held to 1.1's figure
       either loses its hold lead or costs its setup.
     - moderate
     - Each SRAM pin keeps the flow's rule in the new tree, 55 ps before the registers' mean at FF with
       the gate included, and the SRAM paths are judged by their slack.
     - sign-off's slack at the SRAM pins in both modes and corners, ``make sram-clock-report`` (lead at
       FF)
     - run: on run 14c sign-off's setup (+41.1 ps) and hold (+5.5 ps) include the SRAM paths in both modes and corners and pass; eight pins lead the registers' mean at FF, ten come after it by up to 29.8 ps, which the slack covers
   * - PG-3
     - The 1.0 clock stage takes every SRAM clock pin off its net before the tree and hangs it on the tree
       through its own buffer. With gates in the RTL each gate would then drive nothing, every output
       would stay exact, so bench, gate simulation and mutants would pass, and power would stay near
       114.6 mW.
     - moderate
     - The SRAM pins stay on their gates, and the flow detaches and hangs the gates' clock pins instead.
       The clock stage stops if an SRAM pin is not driven by a gate of its own.
     - ``make sram-clock-report``, which fails where an SRAM pin's driver is not its own gate and whose
       self-test moves the kernel RAM's pin past its gate; ``make sram-clock-check`` on the RTL
     - run on run 14c: ``make sram-clock-check`` passed (in 14a, same RTL), and ``make sram-clock-report`` on the final top found each of the 18 pins on its own gate, with its self-test failing as it should
   * - PG-4
     - Every 1.1 bench run carried ``+cases=`` for the ECO's copy of the cases, which only the ECO lane
       makes. With the lane gone each run loads nothing and fails, or passes on a stale copy left in the
       build folder.
     - moderate
     - ``design.json`` keeps 1.1's twelve runs and seeds without ``+cases``, and the bench reads
       ``tests/cases``.
     - CI's bench from a clean clone
     - run: CI PASS on a clean clone of 0dae2fc, bench 16 of 16 at the top
   * - R-17
     - The flow did not repeat. Three of six clean builds of 1.1's commits missed release 1.0's tile,
       because detailed placement's mirroring after the tree turned a different number of cells from
       run to run (3,621 to 3,626).
     - serious
     - The mirroring after the tree is left out, and the GDS is written without dates. The final hashes
       of a build are written by ``make signoff``.
     - a second clean build of the tagged commit at the same thread count, compared with the release
       run hash by hash
     - partly met: clean builds 14a and 14b of commit 0a6110a gave equal SHA-256 for all 14 stage databases and GDS files; the release run of ``v1.2`` and a second build of the tag (``runs/release.rst``, section Second build) agree in the tile's seven files and the top's GDS, DEF and guides, but the top's databases from ``5_1_grt.odb`` on differ in 74 bytes of record order; probes grt-x and grt-y place the source in the global-route stage's setup and hold repair on an overloaded machine, the command not found
   * - R-18
     - The 1.1 ECO's fill stage reported -15.6 ps where sign-off gave +8.0 ps on the same database, since
       it read the SDC before the parasitics and the SPEF once for both corners. The 1.0 final stage read
       the SPEF once too.
     - moderate
     - Each stage that times extracted parasitics reports figures from one session a mode and corner, as
       sign-off reads them. The repair sessions' own figures keep a ``flow_`` prefix.
     - ``make stage-timing-check``, which fails where a final figure lies more than 2 ps from sign-off's
     - run on runs 14a (both levels) and 14c (top): each final figure lies within 0.1 ps of sign-off's

Reset boundaries
----------------

Rows RB-1 to RB-3 are faults found in the top after release 1.2, at the edges of the two resets.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 26 20 6

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - RB-1
     - ``rst_n`` low at the pin from cycle t, ``aclk`` rising on edges t - 1, t + 1 and t + 3, and a
       ``DESC`` write whose handshake falls at edge t + 3, a transfer of the first core-reset cycle
       t + 2. The slave's flag came from the feeder's own reset stage through a register and rose only
       in cycle t + 3, so the write was answered OKAY and its descriptor dropped. Reads of ``ZONES``
       and ``CLIPPED`` were answered with the old count, ``STATUS[9]`` read 0, a committing write stored
       its top lane, and a one-cycle pulse refused nothing.
     - serious
     - The slave's flag is set from ``rst_pin_n`` as well, a cycle ahead of the unit's stage, and
       cleared as before.
     - ``make axi-reset-sim``: each core-side access with its handshake at edges t + 1 to t + 5 of
       core resets of one to three pin cycles, on both ``aclk`` phases
     - run: 90 of 90 cases pass on a559902, and 18 fail on ec993f2, each at edge t + 3; the top signs
       off with the change in run 15b
   * - RB-2
     - ``aresetn`` alone while zone 0 runs, after the feeder has taken zone 1's descriptor. The queue
       reads empty, so software pushes zone 1's descriptor again, and zone 1 runs with the old one
       while the new one is left for the zone after it. Nothing at the ports shows which descriptor
       the feeder holds.
     - serious
     - ``aresetn`` also drops the descriptor taken for a zone that has not started, and cancels its
       coefficient load. Software waits for ``STATUS[8]`` to read 0 and pushes again the descriptors
       of the zones after ``ZONES``.
     - bench run ``reset_axi``; ``make queue-drop-sim``: the drop swept over the descriptor's
       coefficient load, from a load still waiting to one already done
     - run: ``reset_axi`` fails on ec993f2 and passes on a559902; ``make queue-drop-sim`` passes 30 of
       30 cases, and fails 13 without the cancel; run 15b
   * - RB-3
     - The constraints gave ``rst_n`` 15% of the period because it passed straight to ``rin_ready`` and
       ``iout_valid`` and reached every register. Since the reset stages it feeds only ``rst_pin_n``.
     - minor
     - ``rst_n`` gets the 40% of the other inputs without a budget of their own, in the constraints,
       the sign-off configuration and the integration notes.
     - sign-off's ``sdc`` and port budget checks at the top
     - run: both pass in run 15b with ``rst_n`` at 356 ps

The status column reads "run" where the covering run exists and has been run on the current design, and
says how far it went where only part of it has run. The runs table in ``runs/`` gives the
results.
