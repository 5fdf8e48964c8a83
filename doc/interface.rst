Nileblue-OLA interface
======================

This is what is seen at the ports and registers of ``ola_top`` and ``ola_tile``. The formats and the
arithmetic are in the plan.

It holds for release 1.0 and release 1.1, which ``ID[7:0]`` tells apart. Release 1.1 adds the register
``CLIPPED`` and counts a zone in ``ZONES`` later than 1.0 does. The ports, the tile and everything else
are the same in both, and every difference below names its release. The reset boundaries are given
as the current design has them. Releases 1.0 to 1.2 serve a core-side access whose handshake falls at
edge t + 3, and keep a descriptor taken before ``aresetn`` (design review RB-1 and RB-2).

Top ports
---------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``clk``
     - in
     - 1
     -
     - core clock, 889 ps
   * - ``rst_n``
     - in
     - 1
     - clk
     - core reset, active low, synchronous
   * - ``aclk``
     - in
     - 1
     -
     - AXI4-Lite clock, 1,778 ps, rising edges on rising edges of ``clk``, at most 30 ps apart at the pins
   * - ``aresetn``
     - in
     - 1
     - aclk
     - AXI reset, active low, synchronous
   * - ``rin_valid``, ``rin_ready``
     - in, out
     - 1, 1
     - clk
     - raster handshake
   * - ``rin_data``
     - in
     - 48
     - clk
     - pixel ``8b + i`` of the row in bits ``[6i+5:6i]``
   * - ``iout_valid``, ``iout_ready``
     - out, in
     - 1, 1
     - clk
     - intensity handshake
   * - ``iout_data``
     - out
     - 64
     - clk
     - pixel ``4b + i`` of the row in bits ``[16i+15:16i]``
   * - ``s_axi_*``
     - in/out
     -
     - aclk
     - AXI4-Lite slave, 16-bit address, 32-bit data
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable, test enable of every clock gate
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16, 16
     -
     - scan chains

The chip must deliver ``aclk`` with its rising edges within 30 ps of the matching ``clk`` edges at the
pins, in either direction. The block's constraints add that skew to the uncertainty of every path between
the two clocks, so the integrator checks only the skew at the pins.

A transfer happens on a rising edge of its clock where valid and ready are both high. The raster and
intensity streams carry no marker: beats are counted. A zone is 800 raster beats (rows 0 to 79, 10 beats
a row) and 80 rows of 16 intensity beats, or 20 in the last zone of a strip. ``iout_data`` and
``iout_valid`` hold while ``iout_ready`` is low. Before scan insertion ``scan_out`` is driven low.

Tile ports
----------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk``, ``rst_n``
     - in
     - 1, 1
     - core clock and reset
   * - ``col_valid``
     - in
     - 1
     - a column is present
   * - ``col_row_start``
     - in
     - 1
     - the column is column 0 of a row
   * - ``col_zone_start``
     - in
     - 1
     - the column is column 0 of row 0 of a zone
   * - ``col_data``
     - in
     - ``6 TAPS``
     - pixel ``k`` of the column (row ``y - HALF + k``) in bits ``[6k+5:6k]``
   * - ``coef_valid``
     - in
     - 1
     - a coefficient word for this tile is present
   * - ``coef_index``
     - in
     - 3
     - word index, 0 to ``TAPS``
   * - ``coef_data``
     - in
     - 32
     - kernel word bits ``[32 coef_index + 31 : 32 coef_index]``
   * - ``term_valid``
     - out
     - 1
     - a weighted term is present
   * - ``term_data``
     - out
     - 16
     - the weighted term ``W``
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 4, 4
     - scan

The markers are read only with ``col_valid``. ``term_valid`` is high for exactly the 80 terms of each row,
in column order, ``TILE_LATENCY`` cycles after the column that completes each window. A coefficient word
may arrive in any cycle, and goes to the shadow registers. Words written while a zone runs take effect at
the next ``col_zone_start``.

Registers
---------

The AXI4-Lite slave decodes byte addresses ``s_axi_awaddr[15:0]`` and ``s_axi_araddr[15:0]``. Bits
``[1:0]`` are ignored.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Bits
     - Function
   * - 0x0000
     - ``ID``
     - RO
     - [7:0]
     - revision: 0x01 in release 1.0, 0x02 in release 1.1
   * -
     -
     -
     - [11:8]
     - ``TAPS``
   * -
     -
     -
     - [31:16]
     - 0x4F4C
   * - 0x0004
     - ``STATUS``
     - RO
     - [3:0]
     - descriptors in the queue, 0 to 8
   * -
     -
     -
     - [8]
     - a zone is in progress in the core: its first column has been broadcast and ``ZONES`` has not
       counted it yet
   * -
     -
     -
     - [9]
     - core reset seen (the ``clk`` side is in reset or has just left it)
   * - 0x0008
     - ``DESC``
     - WO
     - [4:0]
     - kernel set, 0 to 31
   * -
     -
     -
     - [6:5]
     - window set, 0 to 2
   * -
     -
     -
     - [8]
     - ``FIRST``: first zone of a strip
   * -
     -
     -
     - [9]
     - ``LAST``: last zone of a strip
   * - 0x000C
     - ``ZONES``
     - RO
     - [15:0]
     - zones completed since the core reset, wrapping (see Zone and clip counts)
   * - 0x0010
     - ``CLIPPED``
     - RO
     - [15:0]
     - release 1.1: pixel results clipped at the top's narrowings in the zones that ``ZONES`` has
       counted since the core reset, wrapping (see Zone and clip counts); unlisted in release 1.0
   * - 0x2000 to 0x3FFF
     - kernel RAM
     - WO
     - [31:0]
     - word ``addr[12:5]``, lane ``addr[4:2]``, lane l in word bits ``[32 l + 31 : 32 l]``
   * - 0x4000 to 0x47FF
     - window RAM
     - WO
     - [31:0]
     - word ``addr[10:3]``, lane ``addr[2]``, lane l in word bits ``[32 l + 31 : 32 l]``

Unlisted bits read 0. At ``TAPS`` = 6 ``ID`` reads 0x4F4C_0601 in release 1.0 and 0x4F4C_0602 in
release 1.1. A write to ``DESC`` pushes one descriptor onto the queue, and the feeder takes the
descriptors in order, one a zone. Write data bits outside the fields, and ``s_axi_wstrb``, are ignored by
``DESC``. Every address that the table does not list answers DECERR (see Responses).

Zone and clip counts
~~~~~~~~~~~~~~~~~~~~

``ZONES`` counts completed zones. Release 1.0 counts a zone on the ``clk`` edge after the one that takes
the zone's last intensity beat. Release 1.1 counts it on that edge or three edges after the one that
takes the zone's last result (row 79, column 79) out of the overlap add, whichever is later. In the last zone of a
strip the last result is sent in the last beat, which leaves after it, so the first of the two rules
holds. Any other zone holds columns 64 to 79, and its last beat can leave before the held results of
row 79 reach the overlap add. While ``iout_ready`` stays high, such a zone is counted exactly 16 ``clk``
edges after the edge that takes its last beat. With backpressure it is counted at most 24 edges after that
edge, however long ``iout_ready`` is low. The 24 are reached when the output queue holds all 16 beats of
row 79, because the feeder then issues columns 64 to 79 of that row only as those beats leave.
``STATUS[8]`` follows ``ZONES`` in both releases: it falls one ``clk`` cycle after ``ZONES`` counts the
last zone that has started.

In release 1.1, ``CLIPPED`` counts pixel results. A zone computes 80 x 80 of them, the values ``V`` or
``O`` of the plan's arithmetic, whether they are sent or held. A result counts once, in the zone that
computes it, if any of these narrowings of the top saturated for it:

.. list-table::
   :header-rows: 1

   * - Narrowing
     - Saturated when
     - Results
   * - reduction ``S``
     - ``rnd(W[0] + ... + W[7], 2)`` is above 65,535
     - all
   * - window product ``G``
     - ``rnd(wx(x) * wy(y), 11)`` is above 4,095
     - all
   * - window multiply ``V``
     - ``rnd(S * G, 11)`` is above 65,535
     - all
   * - overlap add ``O``
     - ``V + H`` is above 65,535
     - columns 0 to 15 of a zone that adds its held margin (not a first zone, and not the first zone
       after the core reset)

Held results (columns 64 to 79 of a zone that is not last) count as well as sent ones, so a margin pixel
can count once in each of its two zones: in the zone that holds it for its ``S``, ``G`` or ``V``, and in
the next zone for that zone's own ``S``, ``G``, ``V`` or ``O``. The narrowings inside the tiles (the
column pass, row pass, square and term weight) are not counted, because the tile is that of release 1.0.

A zone's total joins ``CLIPPED`` on the edge on which ``ZONES`` counts that zone. Results of the next zone
that clip before then, for example while the zone's last beat waits for ``iout_ready``, join only when
``ZONES`` counts the next zone. So a read of ``ZONES``, then ``CLIPPED``, then ``ZONES`` gives a
consistent pair whenever the two reads of ``ZONES`` agree: ``CLIPPED`` then counts the clipped results
of exactly the zones that ``ZONES`` has counted.

``CLIPPED`` wraps at 65,536, as ``ZONES`` does. A zone has at most 6,400 results, so software must read
``CLIPPED`` at least once every ten zones and take the difference between reads modulo 65,536.

Memory writes
~~~~~~~~~~~~~

Each RAM has a staging word in the ``aclk`` domain, 256 bits for the kernel RAM and 64 bits for the window
RAM. A write to a lane stores its strobed bytes (``s_axi_wstrb``) in that lane of the staging word. A write
to the highest lane (lane 7 of the kernel RAM, lane 1 of the window RAM) stores its bytes and then writes
the whole staging word to the RAM word that its address names. Writes to the other lanes are answered at
once. The response to a committing write comes after the RAM write is done, within 8 ``clk`` cycles of the
request reaching the core for the kernel RAM and within ``79 + TAPS`` for the window RAM, plus the crossing
of four ``clk`` cycles at most each way. The staging words are not reset and keep their last lanes, so a
word is written completely only if all its lanes were written since.

The engine has priority. An AXI write to a word that the engine reads in the same slot waits, so the engine
reads the old word, and every engine read in a later cycle sees the new word. Software should write a kernel
or window set only while no queued or running zone uses it, since a zone that is running when its set
changes uses a mix of old and new words.

Responses
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Access
     - Response
   * - read of ``ID``, ``STATUS``, ``ZONES``, and of ``CLIPPED`` in release 1.1
     - OKAY, with the data
   * - read of ``DESC``
     - OKAY, data 0
   * - read of kernel or window RAM
     - SLVERR, data 0
   * - write of ``ID``, ``STATUS``, ``ZONES``, and of ``CLIPPED`` in release 1.1
     - SLVERR, nothing written
   * - write of ``DESC`` with window set 3, or with the queue full
     - SLVERR, nothing pushed
   * - write of ``DESC``, a committing memory write, or a read of ``ZONES`` (or of ``CLIPPED`` in
       release 1.1), while the core reset flag is seen
     - SLVERR, data 0, nothing pushed and nothing written, not even the staging lane
   * - committing memory write that a core reset meets before its response
     - SLVERR, or OKAY if its RAM write was done first
   * - any access to an address that the register table does not list (0x0010 in release 1.0, 0x0014
       to 0x1FFF, 0x4800 to 0xFFFF)
     - DECERR (``2'b11``), data 0

OKAY to a committing write always means that the word was written, and after SLVERR it may or may
not have been.

Handshakes
~~~~~~~~~~

The slave takes one write and one read at a time. ``s_axi_awready`` and ``s_axi_wready`` rise together
one ``aclk`` cycle after both ``s_axi_awvalid`` and ``s_axi_wvalid`` are high with no write response
waiting, and fall after the handshake. ``s_axi_bvalid`` rises in the cycle after the handshake for every write that
is not a committing memory write, and holds with ``s_axi_bresp`` until ``s_axi_bready``. Every write gets
exactly one response. ``s_axi_arready`` rises one ``aclk`` cycle after ``s_axi_arvalid`` is high with no
read data waiting, and ``s_axi_rvalid`` rises in the cycle after the handshake and holds until ``s_axi_rready``.
Reads and writes are independent.

Resets
------

``rst_n`` resets the ``clk`` logic and ``aresetn`` the ``aclk`` logic. Either can be asserted alone, for
any number of its own cycles, and either can rise in any cycle.

``rst_n`` is registered beside its pin and again beside each ``clk`` unit and each tile, so the ``clk``
logic sees the pin two cycles late, all units in the same cycles. If ``rst_n`` is low at the pin in cycles
t to p - 1 and high in cycle p, the core is in reset in cycles t + 2 to p + 1; a pulse of one cycle
resets it for one cycle. Below, "the core reset" means these cycles. ``aresetn`` acts on the ``aclk``
logic directly, in the ``aclk`` cycles in which it is low.

While the core is in reset
~~~~~~~~~~~~~~~~~~~~~~~~~~

- ``rin_ready`` and ``iout_valid`` are low, and a beat offered on either port is not taken. Each port
  closes with its own unit's reset stage, so it is open in the two cycles between the pin falling and
  the core reset, and a beat taken in them is dropped with the rest.
- Everything in flight is dropped: raster not yet broadcast, columns, terms, pixels and intensity beats not
  yet sent. A zone cut by the reset sends no more beats.
- The descriptor queue is emptied on both sides: the read pointer follows the write pointer, so a
  descriptor pushed before the reset is never used.
- A memory write taken by the core is dropped. The ``aclk`` side ends it with SLVERR.
- The core reset flag is set. The AXI port refuses core-side accesses (see Responses) whose handshake
  falls at ``aclk`` edges t + 3 to p + 2, and ``STATUS[9]`` reads 1 there. An access at edge t + 2 or
  earlier is served, and a descriptor pushed then is dropped with the queue.
- ``ZONES`` returns to 0. The first zone after the reset ignores its held margin.
- In release 1.1 ``CLIPPED`` returns to 0 as well, and the clipped results of every zone that ``ZONES``
  has not counted yet are dropped with that zone.
- Unchanged: the ``aclk`` registers, the staging words, the contents of all SRAMs.

In the first cycle after the core reset ends (cycle p + 2), ``rin_ready`` and ``iout_valid`` are still
low. ``rin_ready`` rises in cycle p + 3 or p + 4 if the line buffers have room. Raster sent after the reset starts a new zone at its row 0. A
core-side AXI access in the first ``aclk`` cycle after the core reset ends can still be refused. From the
second ``aclk`` cycle on it is served.

While ``aresetn`` is low
~~~~~~~~~~~~~~~~~~~~~~~~

- ``s_axi_awready``, ``s_axi_wready``, ``s_axi_arready``, ``s_axi_bvalid`` and ``s_axi_rvalid`` are low, and
  no access is taken.
- A write or read whose response was waiting is dropped with it.
- The descriptor queue is emptied on both sides. The write pointer returns to 0, and within the ``aclk``
  cycle in which ``aresetn`` is first seen the ``clk`` side sets its read pointer to 0 and drops a
  descriptor that the feeder has taken for a zone that has not started (issued its first column), with
  its coefficient load.
- Otherwise the ``clk`` units carry on, and ``ZONES`` and ``CLIPPED`` are kept. A zone that has started
  completes as usual. A committing write whose response has not come when ``aresetn`` falls gets no response, and
  its word may or may not be written.
- The staging words keep their contents.

In the first ``aclk`` cycle after ``aresetn`` rises the ready outputs are still low. They can rise from the
second cycle on. After ``aresetn`` alone, software waits until ``STATUS[8]`` reads 0, and then pushes again
the descriptors of the zones after those that ``ZONES`` has counted.

Meeting requests
----------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - AXI write and engine read of the kernel or window RAM, same cycle
     - the engine reads, the write waits for the next free slot
   * - AXI write to a word that a running zone uses
     - the zone uses the old word before the write slot and the new word after it
   * - descriptor push with the queue full
     - SLVERR, the queue is unchanged
   * - descriptor push and feeder pop in the same ``aclk`` cycle
     - both happen, the count stays
   * - queue empty when a zone could start
     - the feeder waits, ``rin_ready`` falls once the line buffers are full
   * - overlap read of a word with a write in flight
     - the newest write-back copy is used (forwarding)
   * - overlap read and write of the same word in one cycle
     - the RAM returns the old word, and forwarding supplies the new one
   * - release 1.1: a zone's last beat waits for ``iout_ready`` while results of the next zone clip
     - the next zone's clipped results join ``CLIPPED`` when ``ZONES`` counts the next zone, not before
   * - release 1.1: a zone's last beat leaves before its held results of row 79 are added
     - ``ZONES`` and ``CLIPPED`` take the zone together, three edges after the one that takes its last
       result out of the overlap add
   * - ``rst_n`` and ``aresetn`` together
     - both sets of rules apply, the order is free
