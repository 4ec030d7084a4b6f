gunwale-hsr interface
=====================

The block takes triangles and tile commands on the triangle port, hands the
surviving quads to shader launch on the quad port, and tells launch about later
kills on the kill port. These three ports run on ``clk`` and sit on the north
edge. The register port is AXI4-Lite on ``aclk``, on the west edge. This note
gives what is seen at each port and register. The descriptor layout, the
rasterization rules and the depth and stencil tests are in the specification
(sections Coordinates and formats, Triangle port, Depth and stencil test).

Ports
-----

.. list-table:: Ports of ``gunwale_hsr``
   :header-rows: 1

   * - port
     - direction
     - width
     - clock
     - budget in ``func`` (ps)
   * - ``clk``
     - in
     - 1
     - 0.88889 ns
     -
   * - ``aclk``
     - in
     - 1
     - 1.77778 ns
     -
   * - ``rst_n``
     - in
     - 1
     - asynchronous
     -
   * - ``aresetn``
     - in
     - 1
     - asynchronous
     -
   * - ``tri_valid``
     - in
     - 1
     - ``clk``
     - 355
   * - ``tri_ready``
     - out
     - 1
     - ``clk``
     - 355
   * - ``tri_cmd``
     - in
     - 2
     - ``clk``
     - 355
   * - ``tri_data``
     - in
     - 400
     - ``clk``
     - 355
   * - ``quad_valid``
     - out
     - 1
     - ``clk``
     - 400
   * - ``quad_ready``
     - in
     - 1
     - ``clk``
     - 400
   * - ``quad_data``
     - out
     - 40
     - ``clk``
     - 400
   * - ``kill_valid``
     - out
     - 1
     - ``clk``
     - 400
   * - ``kill_tag``
     - out
     - 8
     - ``clk``
     - 400
   * - ``kill_lanes``
     - out
     - 4
     - ``clk``
     - 400
   * - ``s_axi_awvalid``, ``s_axi_wvalid``, ``s_axi_bready``,
       ``s_axi_arvalid``, ``s_axi_rready``
     - in
     - 1 each
     - ``aclk``
     - 900
   * - ``s_axi_awaddr``, ``s_axi_araddr``
     - in
     - 12 each
     - ``aclk``
     - 900
   * - ``s_axi_wdata``, ``s_axi_wstrb``
     - in
     - 32, 4
     - ``aclk``
     - 900
   * - ``s_axi_awready``, ``s_axi_wready``, ``s_axi_bvalid``,
       ``s_axi_arready``, ``s_axi_rvalid``
     - out
     - 1 each
     - ``aclk``
     - 900
   * - ``s_axi_bresp``, ``s_axi_rresp``
     - out
     - 2 each
     - ``aclk``
     - 900
   * - ``s_axi_rdata``
     - out
     - 32
     - ``aclk``
     - 900
   * - ``scan_en``
     - in
     - 1
     - static, 0 in ``func`` and 1 in ``shift``
     -
   * - ``scan_in``
     - in
     - 16
     - ``shift`` only
     -
   * - ``scan_out``
     - out
     - 16
     - ``shift`` only
     -

A budget is the largest input or output delay outside the block, counted from
the mean clock arrival at the registers. The smallest is 0. Inputs are driven
by ``BUFx2_ASAP7_75t_L``, and outputs drive 5 fF. The AXI port is
timed against ``aclk``, the clock that it runs on.

.. list-table:: Time left inside one cycle
   :header-rows: 1

   * - ports
     - period
     - uncertainty
     - port to register, or register to port
     - input to output
   * - ``tri_*``
     - 889
     - 25
     - 509
     - 154
   * - ``quad_*``, ``kill_*``
     - 889
     - 25
     - 464
     - 64
   * - ``s_axi_*``
     - 1,778
     - 50
     - 828
     - -72

The figures leave out clock-to-output and setup times. No path runs from an
input to an output. ``tri_ready`` comes from a flop, ``quad_valid`` and
``quad_data`` from the output register, and no AXI output depends on an input
in the same cycle, which the last column rules out. The ``s_axi_*`` inputs are
captured by ``aclk`` flops only, because a path to a ``clk`` flop would have
889 - 900 = -11 ps.

Triangle port
-------------

A transfer takes place at a ``clk`` edge where ``tri_valid`` and ``tri_ready``
are both high.

* Once ``tri_valid`` is high, the sender holds it high and holds ``tri_cmd``
  and ``tri_data`` stable until the transfer. ``tri_valid`` does not wait for
  ``tri_ready``.
* ``tri_ready`` comes from a flop (a two-entry skid buffer), may be high while
  ``tri_valid`` is low, and may fall in any cycle.

.. list-table:: Triangle-port commands
   :header-rows: 1

   * - ``tri_cmd``
     - command
     - effect
   * - 0
     - triangle
     - ``tri_data`` holds the descriptor, and TRIANGLES counts it
   * - 1
     - tile start
     - takes the configuration copy, opens a fresh tile, and TILES counts it
   * - 2
     - tile end
     - a marker follows the tile's quads on the quad port
   * - 3
     - none
     - accepted and discarded

``tri_data`` is ignored with codes 1 to 3. Commands keep their order with
triangles, and the block does not check their pairing. Each tile start opens a
fresh tile and each tile end gives one marker.

Quad port
---------

A transfer takes place at a ``clk`` edge where ``quad_valid`` and
``quad_ready`` are both high.

* ``quad_valid`` and ``quad_data`` come from the output register. While
  ``quad_valid`` is high and ``quad_ready`` is low, both stay unchanged. A kill
  does not change a quad that waits on the port.
* ``quad_ready`` goes straight into the output register's load enable, so a
  quad can transfer each cycle. It may change in any cycle and may be high
  while ``quad_valid`` is low.

.. list-table:: ``quad_data``
   :header-rows: 1

   * - bits
     - field
   * - 39:24
     - primitive ID
   * - 23:16
     - coverage, bit 2p + s for sample s of pixel p
   * - 15:12
     - qy
   * - 11:8
     - qx
   * - 7:0
     - tag

Quads leave in tag order. A tag is one more (mod 256) than the previous quad's
tag, except where a quad was dropped because every lane was killed, and the
first tag after ``rst_n`` is 0. Coverage holds the samples that were covered
and passed both tests, less the pixels killed while the quad was in the queue.
A marker has zero coverage, zero position and zero primitive ID.

Kill port
---------

``kill_valid`` is high for one cycle for each kill, with ``kill_tag`` and
``kill_lanes`` (bit p for pixel p). It has no ready and may be high in
consecutive cycles.

* ``kill_tag`` names a quad that has already transferred on the quad port, so
  ``kill_valid`` rises at the earliest in the cycle after that transfer.
* ``kill_lanes`` is not zero, and names only pixels in which that quad passed.
* No kill names a marker.

Shader launch applies a kill to the most recently accepted quad with that tag,
if it has not started it, and ignores it otherwise.

Register port
-------------

The port is an AXI4-Lite slave with 12-bit byte addresses and 32-bit data,
without PROT. It follows the AXI4-Lite handshake rules, and in addition:

* ``s_axi_awready`` and ``s_axi_wready`` are always equal. They rise for one
  cycle at the first ``aclk`` edge at which ``s_axi_awvalid`` and
  ``s_axi_wvalid`` are both high and no write response is pending, so AW and W
  transfer together at the next edge.
* ``s_axi_bvalid`` rises at the edge that accepts the write and stays high
  until ``s_axi_bready``. One write is outstanding at a time.
* ``s_axi_arready`` is high whenever no read response is pending. ``s_axi_rvalid`` and
  ``s_axi_rdata`` are registered at the accepting edge and stay until
  ``s_axi_rready``. One read is outstanding at a time.
* Every response is OKAY (0). ``s_axi_wstrb`` bit i writes byte i.
* A write takes effect at the ``aclk`` edge that accepts it.
* Writes to read-only or unmapped addresses are ignored, and unmapped reads
  return 0.

.. list-table:: Registers
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - content
   * - 0x000
     - ID
     - RO
     - 0x48535231
     - block identifier
   * - 0x004
     - CONTROL
     - RW
     - 0x3
     - bit 0 HiZ cull enable, bit 1 kill enable
   * - 0x008
     - CLEAR_DEPTH
     - RW
     - 0xFFFFFF
     - bits 23:0 clear depth
   * - 0x00C
     - CLEAR_STENCIL
     - RW
     - 0x0
     - bits 7:0 clear stencil
   * - 0x010
     - STATUS
     - RO
     - 0x0
     - bit 0 busy (work anywhere between the triangle port and the quad port,
       a quad or marker waiting on the quad port included)
   * - 0x014
     - COUNTER_CLEAR
     - WO
     - 0x0
     - writing 1 to bit 0 clears every counter
   * - 0x020
     - TRIANGLES
     - RO
     - 0
     - triangles accepted
   * - 0x024
     - TILES
     - RO
     - 0
     - tile starts accepted
   * - 0x028
     - BLOCKS_CULLED
     - RO
     - 0
     - blocks culled at the coarse test
   * - 0x02C
     - QUADS_TESTED
     - RO
     - 0
     - quads accepted at the depth test input
   * - 0x030
     - QUADS_PASSED
     - RO
     - 0
     - quads that took a tag, markers excluded
   * - 0x034
     - QUADS_DROPPED
     - RO
     - 0
     - quads dropped in the queue with every lane killed
   * - 0x038
     - KILLS_SENT
     - RO
     - 0
     - transfers on the kill port
   * - 0x03C
     - KILLS_DROPPED
     - RO
     - 0
     - kills dropped at a full kill FIFO
   * - 0x040
     - HAZARD_CYCLES
     - RO
     - 0
     - cycles a quad waited at the test input for a same-pixel hazard, also
       when a full queue holds it as well

The counters count in the ``clk`` domain and wrap at 2^32. Every counter adds
its event one cycle after the event reaches the register interface, as the
specification gives (section Register interface). The events of TRIANGLES,
TILES, BLOCKS_CULLED and QUADS_PASSED leave their own unit through a register,
so these four counters take their event at the second ``clk`` edge after it,
and the others at the first.

.. list-table:: Counter latency
   :header-rows: 1

   * - counter
     - edge of the event
     - taken at
   * - TRIANGLES, TILES
     - transfer on the triangle port
     - second ``clk`` edge after
   * - BLOCKS_CULLED
     - end of the group's coarse test, where the depth register file takes
       the group's update
     - second ``clk`` edge after
   * - QUADS_TESTED
     - quad accepted at the test input (E0 of the depth/stencil pipeline)
     - first ``clk`` edge after
   * - QUADS_PASSED
     - quad takes its tag (E3)
     - second ``clk`` edge after
   * - QUADS_DROPPED
     - quad with no lane left dropped in the queue, where its history slot
       is made invalid
     - first ``clk`` edge after
   * - KILLS_SENT
     - transfer on the kill port (``kill_valid`` high at the edge)
     - first ``clk`` edge after
   * - KILLS_DROPPED
     - a killer's victims reach the kill FIFO
     - first ``clk`` edge after
   * - HAZARD_CYCLES
     - a quad is held at the test input by the same-pixel rule, also when a
       full queue holds it as well
     - first ``clk`` edge after

A read returns the value that the counter holds just before the ``aclk`` edge
that accepts the read address. It shows every event that the counter took at
an earlier ``clk`` edge and none that the counter takes at that edge or later.
A triangle-port transfer at ``clk`` edge t therefore shows in TRIANGLES or
TILES in a read accepted at edge t+3 or later and in no earlier read, and a
kill-port transfer at edge t shows in KILLS_SENT from a read accepted at edge
t+2. A tile start copies CONTROL, CLEAR_DEPTH and CLEAR_STENCIL when it is
accepted, and the whole tile uses that copy.

Where requests meet
-------------------

The table gives the outcome wherever two requests can meet on one address or
resource, or states that their order is free and what stays fixed.

.. list-table:: Outcomes
   :header-rows: 1

   * - case
     - outcome
   * - two quads on one pixel
     - The later quad waits at the test input until the earlier one's write
       has landed, and HAZARD_CYCLES counts each cycle that it waits. Depth,
       stencil, tags and kills come out as if each quad finished before the
       next, in the walk order that fixes the tags.
   * - two quads on one quad position, no pixel shared
     - No wait. Each writes only its pixels, and a pixel touched first in
       the tile is written as a whole word with the clear values filled in.
       A first touch clears the fast-clear flags of its own pixels only, so
       a quad on the other pixels, accepted at the next edge, still takes
       the clear values.
   * - one queue slot
     - A slot (tag[5:0]) is reused only by the quad 64 tags later. The test
       input takes a quad only when the queue has room for it and for the
       quads ahead of it, so the earlier occupant has always left.
   * - kill against a victim in the queue
     - A quad is read out when it is loaded into the output register, so a
       victim in the read-ahead stages behind that register is still in the
       queue. The victim loses the killed pixels when it is read out. A quad with no
       pixel left is dropped, counted in QUADS_DROPPED, and its tag is skipped
       on the quad port.
   * - kill against a victim waiting on the quad port
     - The quad transfers unchanged, and the kill follows on the kill port
       after that transfer.
   * - kill against a victim already transferred
     - The kill goes out on the kill port.
   * - kill in the cycle that the victim is read out
     - The order is free. The killed pixels are either removed at read-out or
       sent on the kill port, and the net effect at launch (coverage at the
       quad port less kill-port lanes) is the same.
   * - several kills of one killer
     - A killer can name up to four victims, one per pixel. Kills on one victim
       merge into one lane mask. Their order on the kill port is free.
   * - repeated tag at launch
     - Launch can hold two quads with one tag, because tags wrap at 256 and
       dropped quads use tags without a transfer. A victim lies 1 to 63 tags
       before its killer and its kill follows the victim's transfer, so the most
       recently accepted quad with that tag is the victim.
   * - kill FIFO full
     - The kill is dropped and counted in KILLS_DROPPED, and the victim keeps
       those pixels at launch.
   * - tile start against traffic
     - In order. Quads of the earlier tile are tested and written against the
       earlier tile's state, and the depth stage applies the tile start only
       after their writes have landed. Quads after it see the fresh tile.
   * - fast clear against the first touch of a pixel or block
     - The tile start's fast clear comes first. The depth stage may apply it
       at the edge where the earlier tile's last write to a pixel lands, and
       a quad of the new tile on that pixel accepted at the next edge takes
       the clear values. The coarse test in the cycle after the tile start
       reads the cleared depth register file.
   * - tile end
     - The marker takes the next tag and leaves on the quad port after the
       tile's quads, in order. It is never dropped or killed, and
       QUADS_PASSED does not count it.
   * - AXI read against a counter update
     - The read returns the count from before its accepting ``aclk`` edge, so
       an event that the counter takes at that edge shows in the next read.
       The edge at which each counter takes its event is in the counter
       latency table.
   * - AXI read and write of one register at one edge
     - The read returns the value before the write, and a read accepted at a
       later edge returns the new value.
   * - AXI write to a counter against its events
     - The write is ignored, and every event is counted, including one that
       reaches the counter in the cycle of the write.
   * - AXI write against a tile start
     - A tile start accepted at or before the write's accepting ``aclk`` edge
       copies the old value. One accepted at a later ``clk`` edge, including
       the edge between the accepting edge and the next ``aclk`` edge, copies
       the new value.
   * - AXI write against a tile end
     - A tile end reads no register, so the two do not interact. The next
       tile start copies the new value.
   * - AXI write while a tile is open
     - The tile keeps the copy that its tile start took, and the next tile
       start copies the new value.
   * - COUNTER_CLEAR against counter events
     - The counters are cleared at the two ``clk`` edges after the write's
       accepting edge. An event that a counter takes at one of them or
       earlier is lost, and one that it takes later is counted. TRIANGLES and
       TILES therefore count the transfers from the ``clk`` edge after the
       accepting edge on, and the counters that take an event at the first
       edge count the events from the second ``clk`` edge after it on.
   * - COUNTER_CLEAR against a counter read
     - A read accepted at the clear's edge returns the count before the clear.
       A read accepted at a later edge holds no event from before the clear's
       accepting edge.

Resets
------

``rst_n`` and ``aresetn`` are asynchronous and active low, and each must be
held low for at least 4 cycles of its clock. A domain is in reset from the
second edge of its clock that samples its reset low to the second edge that
samples it high. A pulse of the minimum length has acted before it ends.

.. list-table:: Resets as seen at the ports
   :header-rows: 1

   * - case
     - outcome
   * - ``rst_n`` alone
     - ``tri_ready``, ``quad_valid`` and ``kill_valid`` are low from the
       second ``clk`` edge that samples ``rst_n`` low until the reset ends.
       Work in flight is lost, including a triangle accepted at the first or
       second edge that samples ``rst_n`` low, and no quad or kill appears for
       it. The counters are cleared. Afterwards the first tag is 0, and the
       tile is as after a tile start with a copy of the registers as they stand
       before the second ``clk`` edge that samples ``rst_n`` high. The
       registers keep their values. The AXI port works throughout.
   * - ``aresetn`` alone
     - ``s_axi_bvalid`` and ``s_axi_rvalid`` are low in every cycle in which
       ``aresetn`` is low and while the ``aclk`` domain is in reset, and the
       AXI readies are low while the domain is in reset. A response not yet
       transferred is not given. The registers take their reset values at the
       third ``aclk`` edge that samples ``aresetn`` low. The ``clk`` domain
       goes on with its tile's copy and its counters. A tile start accepted at
       or before that third edge copies the old values, and one accepted later
       copies the reset values.
   * - both together
     - As both rows above. When both rise together, the ``clk`` domain leaves
       reset before the ``aclk`` domain, and its copy holds the registers'
       reset values.
   * - both from one edge, each at its minimum length
     - With ``rst_n`` low for 4 ``clk`` cycles and ``aresetn`` for 4 ``aclk``
       cycles, the ``clk`` domain leaves reset while the ``aclk`` domain is
       still in reset. Depending on the ``aclk`` phase, its copy holds the old
       or the reset values, so a triangle before the first tile start may use
       either. A tile start accepted after the ``clk`` domain leaves reset
       copies the reset values, because the ``aclk`` domain's reset has acted
       by then.
   * - access in the first cycle after a reset
     - A transfer presented while its domain is in reset waits for its ready.
       ``tri_ready`` rises at the third ``clk`` edge that samples ``rst_n``
       high, so the first triangle transfer is at the fourth. ``s_axi_arready``
       is high from the second ``aclk`` edge that samples ``aresetn`` high, so
       a read address is accepted from the third edge, and AW and W from the
       fourth. The transfer is then accepted normally. A triangle before any
       tile start is rasterized against the state as after a tile start.

The configuration registers, COUNTER_CLEAR and the counter reads carry values
between the two clocks. A reset in any cycle of such a transfer has the outcome
below.

.. list-table:: Resets during a transfer between the clocks
   :header-rows: 1

   * - case
     - outcome
   * - ``rst_n`` during a register write
     - The copy that the reset reloads holds the registers as they stand
       before the second ``clk`` edge that samples ``rst_n`` high. A write
       accepted at an earlier ``aclk`` edge is in it, and one accepted at that
       edge or later is not.
   * - ``aresetn`` during a register write
     - The register holds its reset value afterwards, whether or not the write
       was accepted.
   * - ``rst_n`` during COUNTER_CLEAR
     - Every counter reads 0 after the reset.
   * - ``aresetn`` during COUNTER_CLEAR
     - A clear accepted before the AXI readies fall clears the counters, even
       when its response is not given. A clear not accepted changes nothing.
   * - ``rst_n`` during a counter read
     - The read is answered, with the count before the reset or with 0.
   * - ``aresetn`` during a counter read
     - The read may go unanswered. The counters keep their values.
