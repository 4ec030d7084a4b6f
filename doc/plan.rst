gunwale-hsr specification
=========================

gunwale-hsr is the early-depth and hidden-surface-removal unit of one shader
core. It takes the triangles binned to one 32x32-pixel tile, rasterizes them at
2x multisampling, tests and writes D24S8 depth and stencil in on-chip banks,
removes quads that a later opaque quad hides, and hands the survivors to shader
launch. The unit is one flat hardened block, ``gunwale_hsr``, on ASAP7 at
1.125 GHz (SS, 0.63 V, 100 C).

Coordinates and formats
-----------------------

Pixel coordinates (x, y) count from the tile's top-left pixel, x to the right
and y downwards, 0 to 31. Quad (qx, qy) holds pixels (2qx..2qx+1, 2qy..2qy+1),
block (bx, by) holds pixels (4bx..4bx+3, 4by..4by+3) and group (gx, gy) holds
pixels (8gx..8gx+7, 8gy..8gy+7).

Within a quad the pixel index is p = 2*(y mod 2) + (x mod 2). Each pixel has two
samples, s = 0 at (x + 0.75, y + 0.75) and s = 1 at (x + 0.25, y + 0.25). A
sample's coverage bit within a quad is bit 2p + s.

Edge functions use sample coordinates in 1/16 pixel:

* xs = 16x + 12 and ys = 16y + 12 for sample 0
* xs = 16x + 4 and ys = 16y + 4 for sample 1

An edge is E(xs, ys) = A*xs + B*ys + C with A and B signed 16-bit and C signed
32-bit integers. A sample is inside an edge when E > 0, or when E = 0 and the
edge is a top or left edge (A > 0, or A = 0 and B > 0). A sample is covered when
it is inside all three edges and its pixel lies inside the bounding box
(xmin <= x <= xmax and ymin <= y <= ymax, inclusive). A box with xmin > xmax or
ymin > ymax covers nothing.

Depth uses half-pixel sample coordinates hx = 2x + 1 - s and hy = 2y + 1 - s.
The depth plane is given at a reference sample (xr, yr, sr) that the triangle
covers, with z0 its depth as unsigned 24.8 fixed point and dz/dx and dz/dy as
signed 24.8 fixed point per pixel. The plane value in 24.9 fixed point is

   V = 2*z0 + dzdx*(hx - hxr) + dzdy*(hy - hyr)

which is exact. A sample's depth is V / 512 rounded to the nearest integer, ties
to even, then clamped to 0 .. 0xFFFFFF.

Note that hx is twice the sample's x position minus one half (sample 0 of pixel
0 sits at 0.75 and has hx = 1). Only differences of hx enter V, so the offset
cancels and the plane is exact at every sample. Sample positions and the
top-left rule are those of the standard 2x pattern, in the coordinates above.

Adder ranges
------------

Each adder is sized from the extremes of its operands, so that no sum wraps
before the clamp or the sign test. The operands are:

* A and B from -32,768 to 32,767, and C from -2^31 to 2^31 - 1
* xs and ys from 4 to 16*31 + 12 = 508, both at samples and at the block corners
  of the coarse test (64bx + 4 and 64bx + 60)
* z0 from 0 to 2^32 - 1, and dz/dx and dz/dy from -2^31 to 2^31 - 1, all in
  units of 1/256
* dhx = hx - hxr and dhy = hy - hyr from -63 to 63, because hx, hy and the
  reference's hxr, hyr all lie in 0 .. 63, both at samples and at the block
  corners (8bx and 8bx + 7)

.. list-table:: Ranges of the edge and plane sums
   :header-rows: 1

   * - sum
     - least
     - greatest
     - signed bits
   * - A*xs
     - -16,646,144
     - 16,645,636
     - 25
   * - A*xs + B*ys
     - -33,292,288
     - 33,291,272
     - 26
   * - E
     - -2,180,775,936
     - 2,180,774,919
     - 33
   * - dzdx*dhx
     - -135,291,469,824
     - 135,291,469,824
     - 38
   * - dzdx*dhx + dzdy*dhy
     - -270,582,939,648
     - 270,582,939,648
     - 39
   * - 2*z0
     - 0
     - 8,589,934,590
     - 34
   * - V
     - -270,582,939,648
     - 279,172,874,238
     - 40
   * - V + 511 (rounding)
     - -270,582,939,648
     - 279,172,874,749
     - 40
   * - V / 512 after rounding, before the clamp
     - -528,482,304
     - 545,259,520
     - 31

E is carried in 34 bits. C alone fills 32 bits and the two products add less
than 2^25 on either side, so 33 bits hold every value and the 34th is spare.
V is carried in 40 bits. The two slope products reach 63 * 2^31 each, so their
sum needs 39 bits, and 2*z0 adds almost 2^33 on the positive side, which takes
the greatest V past 2^38 (274,877,906,944). The ties-to-even rounding adds at
most 256 and the tmax rounding at most 511, both far inside 40 bits. After the
shift by 9 the value fits in 31 bits, and only then is it clamped to 24 bits.

The coarse test evaluates E and V at the same coordinate ranges as the fine
rasterizer, so the same widths serve both.

Triangle port
-------------

One transfer a cycle under ``tri_valid``/``tri_ready``. ``tri_cmd`` is 0 for a
triangle, 1 for tile start and 2 for tile end. Code 3 is accepted and discarded.
``tri_data`` is read only with code 0.

.. list-table:: Descriptor layout
   :header-rows: 1

   * - bits
     - field
     - format
   * - 15:0, 31:16, 63:32
     - edge 0 A, B, C
     - signed 16, 16, 32
   * - 79:64, 95:80, 127:96
     - edge 1 A, B, C
     - signed 16, 16, 32
   * - 143:128, 159:144, 191:160
     - edge 2 A, B, C
     - signed 16, 16, 32
   * - 223:192
     - z0
     - unsigned 24.8
   * - 255:224
     - dz/dx
     - signed 24.8
   * - 287:256
     - dz/dy
     - signed 24.8
   * - 292:288, 297:293, 298
     - reference sample xr, yr, sr
     - unsigned 5, 5, 1
   * - 303:299, 308:304, 313:309, 318:314
     - xmin, xmax, ymin, ymax
     - unsigned 5 each, pixels
   * - 334:319
     - primitive ID
     - 16 bits
   * - 337:335
     - depth function
     - see below
   * - 338, 339
     - depth test enable, depth write enable
     - 1 bit each
   * - 340
     - stencil enable
     - 1 bit
   * - 343:341
     - stencil function
     - see below
   * - 351:344, 359:352, 367:360
     - stencil reference, read mask, write mask
     - 8 bits each
   * - 370:368, 373:371, 376:374
     - stencil-fail, depth-fail and depth-pass ops
     - see below
   * - 377
     - opaque
     - 1 bit
   * - 399:378
     - reserved
     - ignored

Functions are NEVER 0, LESS 1, EQUAL 2, LEQUAL 3, GREATER 4, NOTEQUAL 5,
GEQUAL 6, ALWAYS 7, and compare the new value (left) with the stored one.
Stencil ops are KEEP 0, ZERO 1, REPLACE 2, INCR 3 (saturating), DECR 4
(saturating), INVERT 5, INCR_WRAP 6, DECR_WRAP 7.

Depth and stencil test
----------------------

Each covered sample is tested as in OpenGL:

* The stencil test compares (ref & read mask) with (stored & read mask) by the
  stencil function. It passes when stencil is disabled.
* The depth test compares the sample depth with the stored depth by the depth
  function. It passes when the depth test is disabled.
* Stencil fail applies the stencil-fail op, depth fail the depth-fail op, and a
  pass of both the depth-pass op. Only a sample that passes both tests passes.
* The stencil is written as (stored & ~write mask) | (op result & write mask),
  only with stencil enabled.
* The depth is written for a passing sample only with depth test and depth
  write both enabled.

Depth register file
-------------------

The block is built with ``HIZ_ENTRIES`` = 32, the size that comes nearest the
planned cell count. With 64 entries, entry by*8 + bx holds 16-bit
{min, max}. For a 24-bit depth z the 16-bit code is z[23:8]. The entry states
that every stored sample depth z in its area satisfies
min*256 <= z <= max*256 + 255.

The triangle's range over a block comes from V at the four corners of the
block's sample box, hx in {8bx, 8bx+7} and hy in {8by, 8by+7}:

* tmin = clamp(floor(Vmin / 512))[23:8]
* tmax = clamp(floor((Vmax + 511) / 512))[23:8]

where clamp limits to 0 .. 0xFFFFFF.

A block is touched when it overlaps the bounding box and, for each edge, the
largest E over the corners of its sample box (xs in {64bx+4, 64bx+60}, ys in
{64by+4, 64by+60}) is not negative. It is fully covered when it lies inside the
bounding box and, for each edge, the smallest E over those corners is positive.

.. list-table:: Coarse rules for a touched block against its entry {emin, emax}
   :header-rows: 1

   * - rule
     - condition
   * - depth fails everywhere (F)
     - depth test on, and NEVER; or LESS or LEQUAL with tmin > emax; or GREATER
       or GEQUAL with tmax < emin; or EQUAL with either
   * - depth passes everywhere (P)
     - depth test off; or ALWAYS; or LESS or LEQUAL with tmax < emin; or GREATER
       or GEQUAL with tmin > emax
   * - stencil safe (S)
     - stencil off, or write mask 0, or stencil-fail and depth-fail ops both KEEP
   * - cull
     - HiZ enabled and F and S
   * - may write (W)
     - depth test on and depth write on and not F
   * - exact update
     - W and P and fully covered and stencil off: entry becomes {tmin, tmax}
   * - widening
     - W otherwise: entry becomes {min(emin, tmin), max(emax, tmax)}

A culled block sends no quads on. The update of an entry is visible to the test
of the next cycle. The four blocks of a group always fall in the four parity
classes {by[0], bx[0]}, so each class has its own read port and its own write
path into its 16 entries, and a group takes one cycle whatever it updates. With ``HIZ_ENTRIES`` = 32 each entry (by*4 + bx/2) covers an
8x4 area, both blocks are tested against it, and the exact update needs both
blocks to qualify. Otherwise the widening covers each block that may write.

The coarse rasterizer walks the groups that the bounding box overlaps, row by
row from the top and left to right in a row. Within a group the blocks go upper
left, upper right, lower left, lower right. Within a block the fine rasterizer
takes quads in the order (0,0), (1,0), (0,1), (1,1). A quad with no covered
sample goes no further. This order fixes the order of quads at the depth test
and so the sequence tags.

Depth/stencil pipeline
----------------------

The eight banks are addressed by bank = {qx[0], p} and word {qy[3:0], qx[3:1]}.
A bank word is one pixel, sample 0 in bits 31:0 and sample 1 in 63:32, each
{stencil[7:0], depth[23:0]}.

.. list-table:: Edges of the depth/stencil pipeline
   :header-rows: 1

   * - edge
     - event
   * - E0
     - quad accepted into the test input register; fast-clear word read and
       cleared
   * - E1
     - bank and scoreboard read addresses sampled
   * - E2
     - read data registered after the lane multiplexer, with the depth and
       stencil test results
   * - E3
     - stencil ops and write data registered; tag assigned; kill decision
   * - E4
     - write data and masks sampled by the banks and the scoreboard

A quad is held at the test input while a pixel that it covers (any sample) is
covered by a quad accepted at one of the three previous edges. A quad accepted
at edge t therefore reads at t+1 and writes at t+4, and no bank sees a read and
a write of one word at one edge.

Two quads that differ only in qx[0] share a scoreboard word but no bank. When
the quad accepted three edges before lies in the same scoreboard word, the later
quad's scoreboard read is suppressed and the word is forwarded from the writer,
so the macro never sees a read and a write of one word at one edge and no quad
waits for it.

A tile start sets the 1,024 per-pixel fast-clear flags. A covered pixel whose
flag is set at acceptance takes the tile's clear depth and stencil as its stored
values, and its whole word is written at E4. The flags of the covered pixels
are cleared at acceptance, and the other flags of the word are kept.

Tags, kills and the queue
-------------------------

Each quad that passes in at least one sample takes the next 8-bit tag and enters
the 64-entry output queue at slot tag[5:0]. A tile end also takes a tag and
enters the queue as a marker with zero coverage, zero position and zero
primitive ID. A marker is never dropped or killed, writes no scoreboard lane and
leaves its history slot invalid. The test input accepts a quad only while the
queue has room for it and every quad ahead of it in the pipeline. After a reset
of the ``clk`` domain the next tag is 0.

The scoreboard word {qy, qx[3:1]} holds the last-writer tag of eight pixels,
lane {qx[0], p} in bits 8*lane+7 .. 8*lane. A passing quad writes its tag into
the lanes of its passing pixels. The 64-entry history holds for each slot
{valid, tag, qx, qy, passing pixels}. A tile start clears every valid bit.

An opaque quad with kills enabled kills pixel p of tag v, the tag that the
scoreboard holds for that pixel, when both samples of p pass and history slot
v[5:0] is valid, holds tag v, holds the killer's position and has pixel p set,
and (killer - v) mod 256 is 1 to 63. The history is read before the killer's own
slot is written. Kills of one killer on one victim merge into one lane mask.
One killer can name up to four victims. Those that were read out enter the kill
FIFO in one cycle in the order of their lowest pixel, as many as fit, and the
rest are dropped and counted.

A quad is read out when it is loaded into the output register, so the queue
includes the read-ahead stages between the SRAM and that register. A victim
still in the queue loses its killed lanes when it is read out, and a quad with
no lane left is dropped and its history slot made invalid. A victim
that was read out goes to the 4-entry kill FIFO. A kill whose quad is still
waiting on the quad port stays at the FIFO's head until that quad is accepted.
A kill that finds the FIFO full is dropped and counted.

Quad and kill ports
-------------------

``quad_data`` is {primitive ID[15:0], coverage[7:0], qy[3:0], qx[3:0],
tag[7:0]} from bit 39 down to bit 0. A marker has zero coverage. ``quad_ready``
loads the output register directly, so a quad can be accepted every cycle.

``kill_valid`` is asserted for one cycle with ``kill_tag`` and ``kill_lanes``
(bit p for pixel p). Shader launch applies a kill to the most recently accepted
quad with that tag, if it has not started it, and ignores it otherwise.

Throughput
----------

The peak rate is one quad a cycle, set by the fine rasterizer. The units ahead
of it run faster than that on average, and the units after it take a quad every
cycle when nothing stalls. The depth test loses cycles to same-pixel hazards,
to a full output queue while ``quad_ready`` is low, and whenever the coarse
rasterizer falls behind. Empty quads cost no fine cycle, because the fine
rasterizer's conservative quad mask skips them.

The sustained workload is the testbench run ``workload``, whose case the
reference model writes. It holds several tiles, each a tile start, the
triangles of an ordinary scene binned to that tile, and a tile end. The
triangles are of mixed size and depth order with overdraw, so HiZ culls, kills
and hazard waits all occur.

The case has 16 tiles and 774 triangles, all opaque with a LESS depth test and
depth write, drawn from a fixed seed. Each tile holds these objects in random
order, so that a near occluder comes before the background as often as after
it:

* a far background, two triangles of a quad whose corners lie 2 to 12 pixels
  outside the tile, with a depth of 0xD00000 to 0xFC0000 at each corner;
* one to three near occluders, rectangles or rectangles with a corner cut, 10
  to 28 pixels on a side, at 0x080000 to 0x400000 with slopes of up to 0x100 a
  pixel;
* one or two meshes 12 to 32 pixels on a side, of 4- to 12-pixel cells with
  two triangles each, drawn row by row, at a base depth of 0x200000 to
  0xE00000 with a tilt of up to 0x4000 a pixel and a bump of up to 0x40000 at
  each vertex;
* 6 to 16 small triangles, 1 to 4 pixels across, at 0x100000 to 0xF00000.

The tiles see about 2.5 tested and 2.0 passed quads for each quad position.
The case generator prints the model's counts, for 32 entries with ``make
model`` and for 64 with ``--hiz-entries 64 --out DIR``:

.. list-table:: Model counts of the workload case
   :header-rows: 1

   * - count
     - 32 entries
     - 64 entries
   * - BLOCKS_CULLED
     - 611
     - 893
   * - QUADS_TESTED
     - 10,240
     - 9,512
   * - QUADS_PASSED
     - 8,169
     - 8,169
   * - kills
     - 108
     - 108
   * - HAZARD_CYCLES, upper bound
     - 223
     - 248

The testbench presents each triangle-port transfer as soon as the previous one
is accepted, holds ``quad_ready`` high, and leaves CONTROL at its reset value
(HiZ cull and kills enabled). The counters start from zero, and the only
register access in the measured interval is the STATUS poll that ends it.

The run prints ``FIGURE quad_rate_permille N`` with

   N = floor(1000 * QUADS_TESTED / cycles)

where cycles counts ``clk`` cycles from the edge of the first triangle-port
transfer to the edge that accepts the first STATUS read returning busy 0, and
QUADS_TESTED is read after that. The goal is N of at least 900 (figure
``bench_quad_rate_permille``).

Register interface
------------------

AXI4-Lite, 12-bit byte address, 32-bit data, on ``aclk``. AW and W are accepted
together, and the response follows one cycle later. AR is accepted when no read response is
pending, and the data follows one cycle later. Every response is OKAY. Writes to
read-only or unmapped addresses are ignored, and unmapped reads return 0.
Address bits 1:0 are ignored, bits that the table does not list read as 0, and
WSTRB selects the bytes written. A write takes effect at the edge that accepts
it, and a read accepted at the same edge returns the old value.
``s_axi_awready`` and ``s_axi_wready`` rise for one cycle at the first ``aclk``
edge at which ``s_axi_awvalid`` and ``s_axi_wvalid`` are both high and no write
response is pending, so AW and W transfer together at the next edge.
``s_axi_arready`` is high whenever no read response is pending.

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
     - writing 1 to bit 0 clears every counter; reads as 0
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
     - quads accepted at the depth test input, tile starts and tile ends
       excluded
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
     - cycles a quad was held at the test input by the same-pixel rule, also
       when a full queue holds it as well

Counters count in the ``clk`` domain one cycle after the event that reaches the
counter block (gunwale-hsr interface gives the edge for each counter), wrap at 2^32,
and are read at the
``aclk`` edge that accepts the read address. The tile start copies CONTROL,
CLEAR_DEPTH and CLEAR_STENCIL when it is accepted, and every unit uses that copy
for the tile.

Tile configuration
------------------

The triangle input takes the copy (``tile_config_t``: HiZ cull enable, kill
enable, clear depth, clear stencil) at the ``clk`` edge that accepts the tile
start, and the copy travels with the command through the coarse queue and the
fine rasterizer. Each unit loads it when the command reaches it:

* The coarse rasterizer sets every depth-register-file entry to
  {clear[23:8], clear[23:8]}, which bounds the clear depth, and takes the HiZ
  cull enable.
* The depth stage waits until the writes of the quads ahead of the command have
  landed, then sets the 1,024 fast-clear flags and takes the clear depth and
  stencil.
* The kill decision takes the kill enable, and the history's valid bits are
  cleared.

Because the units load the copy at different times, the previous tile's quads
that are still in flight keep the previous copy. A register write or an
``aresetn`` during a tile changes nothing until the next tile start. The
registers are read directly across to ``clk`` (the clocks are synchronous), so
the copy needs no synchronizer.

Clocks and resets
-----------------

``clk`` runs at 0.88889 ns and ``aclk`` at 1.77778 ns with rising edges
aligned. ``rst_n`` resets the ``clk`` domain and ``aresetn`` the ``aclk`` domain.
Each is taken through its own two-flop synchronizer and then resets its domain
synchronously. Each must be held low for at least 4 cycles of its own clock.

* ``rst_n`` alone clears all work in flight, the queues, the counters and the
  coarse and fast-clear state, which become as after a tile start with the
  current configuration. The registers keep their values.
* ``aresetn`` alone returns the registers to their reset values and ends any
  AXI transfer. Work in the ``clk`` domain goes on with the copy that its tile
  start took.

No port accepts or offers a transfer while its domain is in reset.
``tri_ready``, ``quad_valid`` and ``kill_valid`` are low while ``clk`` is in
reset, and the AXI ready signals, ``s_axi_bvalid`` and ``s_axi_rvalid`` are low
while ``aclk`` is in reset. ``s_axi_bvalid`` and ``s_axi_rvalid`` are also low
in every cycle in which ``aresetn`` is low.

Reset length
~~~~~~~~~~~~

Both resets are asynchronous to their clocks. The synchronizer (two flops with
no reset) delays the low level by two edges and keeps its length, and the
domain's flops take the synchronized reset at the next edge. The minimum
length is counted in edges of the domain's own clock:

* 1 edge of margin, because the first edge inside the pulse may sample either
  level
* 2 edges to pass a clean low through the synchronizer
* 1 edge of synchronous reset, which clears every flop that has a reset

A pulse of 4 cycles has therefore acted before it ends, and the domain stays in
reset until the second edge that samples the input high. One edge is enough to
clear each state listed below, because each is a flop with a synchronous reset
or a flag array that is set in one write. No pipeline has to drain, so the
length does not grow with the pipeline depth. The SRAM contents are not cleared.
The flags and valid bits that the reset clears make them unused.

.. list-table:: What each reset clears
   :header-rows: 1

   * - reset
     - clears
     - keeps
   * - ``rst_n``
     - triangle skid buffer and configuration copy (reloaded from the
       registers), coarse walk, depth-register-file entries (set to the clear
       depth), triangle and block queues, fine rasterizer, depth-stage pipeline
       and hazard window, fast-clear flags (set), tag count, history valid bits,
       lane-kill flags, output queue pointers, output register, kill FIFO,
       counters
     - CONTROL, CLEAR_DEPTH, CLEAR_STENCIL, and the contents of the banks, the
       scoreboard and the queue store
   * - ``aresetn``
     - AXI handshake and response state, CONTROL, CLEAR_DEPTH and
       CLEAR_STENCIL (to their reset values), a pending counter clear
     - all ``clk``-domain state, the counters included

When both are held low together for 4 ``aclk`` cycles, ``rst_n`` is low for 8
``clk`` cycles. The registers have reached their reset values before the pulse
ends, and the ``clk`` domain leaves reset two ``clk`` edges after ``rst_n``
rises, so the configuration copy that it reloads holds the reset values.

Floorplan and clocking
----------------------

Outline
~~~~~~~

The outline is a 2:1 rectangle, long side north, at 53% utilization.
Utilization counts standard-cell area (without fill and decap) plus macro area over
core area, on the routed database. The estimate for the first floorplan is:

.. list-table:: Core area estimate
   :header-rows: 1

   * - item
     - count
     - area (um2)
   * - scan flops (SDFHx1, 0.36 um2)
     - 10,600
     - 3,860
   * - other cells (about 0.105 um2)
     - 37,400
     - 3,930
   * - scan netlist
     - 48,000
     - 7,800
   * - clock tree, hold buffers and repair (15%)
     -
     - 1,170
   * - fakeregfile_128x64 (8.36 x 33.6 um)
     - 9
     - 2,528
   * - fakeregfile_64x64 (8.36 x 28.0 um)
     - 1
     - 234
   * - total
     -
     - 11,730

The 15% holds about five hold buffers on each of the 1,438 SRAM inputs
(9 x 144 + 142), the clock tree and timing repair. The hold buffers follow from
the 50 ps hold time of the SRAM's typical-only model, so this part is an
estimate. At 53% the core is 11,730 / 0.53, about 22,100 um2, which is a
rectangle of about 210 x 105 um (22,050 um2) snapped to the 0.27 um rows.

The first floorplan's scripts apply this rule to the first synthesis's cell
area: core area = (1.15 x cell area + macro area) / 0.53, at 2:1. The first
routed run fixes the outline, and from then on the floorplan uses that outline
as a number.

Macros
~~~~~~

The ten macros are two-port register files with every signal pin on one long
edge, on M4. They keep that edge vertical (R0, MY, MX or R180) and are never
turned by 90 degrees, because their M4 pins and M4 supply stripes would then
run against the M4 track direction. Each sits flush with a core edge.

.. list-table:: Macro placement
   :header-rows: 1

   * - instance
     - macro
     - place
   * - ``u_zs.u_bank_0`` .. ``u_bank_7``
     - fakeregfile_128x64
     - south edge, four facing pairs (bank p and bank p+4), pins facing the
       channel between them, which holds lane p
   * - ``u_scoreboard.u_tags``
     - fakeregfile_128x64
     - south edge, east of the banks
   * - ``u_out_queue.u_store``
     - fakeregfile_64x64
     - east edge, north half, near the quad pins

Within a pair the west macro is mirrored (MY) so that its pins face east, and
the east macro stays R0 with its pins facing west. The nine south macros take
75 um of the 210 um south edge, which leaves about 135 um for the four lane
channels, the gaps between pairs and the logic east of the scoreboard. A
channel must hold its lane's logic and the hold buffers of two macros (about
1,440), so its width follows the lane's synthesized area.

Regions and pins
~~~~~~~~~~~~~~~~

The north edge carries the triangle, quad and kill ports, west to east in port
order. The triangle pins (404) sit over the west two thirds, about 0.35 um
apart on M5. The quad and kill pins (55) sit over the east third. The west edge
carries the AXI4-Lite pins (106) beside the register interface, then the
clocks and resets (4) and the scan pins (33), on M4. The south and east edges have
no pins.

The depth register file and the coarse testers (``u_coarse`` with ``u_hiz``)
share one placement region, ``hiz_region``, just south of the triangle pins.
Its size follows the synthesized area of those cells. The fine rasterizer sits
between that region and the bank row, the scoreboard and kill logic by the
scoreboard macro, and the register interface along the west edge. Data
therefore runs south from the triangle pins, across the lanes, and back north-
east to the queue and the quad pins. Each port's first or last flop is placed
near its pin, because the port budgets count from the mean clock arrival.

Power grid
~~~~~~~~~~

Signals route on M1 to M7, and M8 and M9 carry power only. The grid has:

* M1 and M2 rails along the standard-cell rows
* M5 strap pairs across the core every 2.7 um, which also cross the macros'
  M4 supply stripes and connect them, so each 8.36 um wide macro has three
  pairs over it
* via stacks from M5 to M8 through M6 and M7, at most six cuts tall, so
  that the M6 pads stay within the 640 nm width limit of M6 and each V7 array
  sits inside the M7 pad of the V6 array below it
* an M8 and M9 mesh at 5.4 um and 10.8 um pitch, with the block's VDD and VSS
  pins on M9. The M8 pitch is half that of M9 because the drop of run r04
  peaked over the register files (14.3 mV at the output queue macro), where
  the current must cross the M5 straps to reach an M8 strap.

Static IR drop is held to 2% of the supply on each rail (14 mV at the typical
0.70 V of the power analysis), with 2 mW per macro as an estimate. There is one
level, so the whole 2% belongs to this block.

Clocks and modes
~~~~~~~~~~~~~~~~

``clk`` and ``aclk`` come from one source, 2:1, with rising edges aligned at
their ports, and are timed as one synchronous pair. No path between them has
an exception. A path from ``aclk`` to ``clk`` (the configuration registers) or
from ``clk`` to ``aclk`` (counters and STATUS) gets one ``clk`` period, so the
two trees are balanced to each other as well as within each clock. Clock gates
are ``hsr_clock_gate`` instances around ICGx1, whose test enable is
``scan_en``.

.. list-table:: Modes
   :header-rows: 1

   * - mode
     - ``clk``
     - ``aclk``
     - ``scan_en``
     - uncertainty (setup, hold)
   * - ``func``
     - 0.88889 ns
     - 1.77778 ns
     - 0
     - 25 ps on ``clk``, 50 ps on ``aclk``, 8 ps hold
   * - ``shift``
     - 10 ns
     - 10 ns
     - 1
     - as in ``func``

Clock tree
~~~~~~~~~~

Most registers sit behind a clock gate. The synthesized netlist has 201 gates
and 13,288 registers, of which about 11,600 are gated and 1,640 are free. The
tree builder makes one tree over the gates, in which each gate counts with the
latency of the tree below it, and one tree over the free registers, whose root
it delays until the two match. The flow builds on that with these settings
and steps:

* Every clock gate with more than 20 registers is split before the tree is
  built. Its registers are bisected along the longer side of their box until
  each part holds at most 20, and each part gets its own copy of the gate,
  on the same clock, enable and test enable, placed at the part's centroid.
  Every gate is then sized to ICGx4, the drive of the smallest leaf buffer,
  because at ICGx1 a gate with a full cluster clocked its registers 55 to
  65 ps after the mean.
* Wires are estimated on M5, which has about a third of the resistance that
  the platform assumes for clock wires, and the tree routes on M4 to M7.
* Buffers are BUFx4, BUFx8 and BUFx12 with a BUFx16f root, in clusters of at
  most 20 sinks and 30 um. Trunk nets get double spacing at minimum width.
* The register files' clock pins come off the net before the tree is built,
  so that they do not get a tree of their own ahead of the flops, and each
  register file is hung on the register tree through a BUFx12 beside its pins.
* Some leaf clusters of the free registers and the register file buffers
  land on distant taps, 30 to 125 ps after the mean register latency, and the
  tree builder balances gated branches only coarsely. Each leaf buffer,
  register file buffer or clock gate more than 30 ps from its goal moves to
  the trunk or clock gate net within 75 um that makes up the difference,
  behind BUFx4 padding (25 ps each at SS, 13 ps at FF). A move stands only if
  the measured arrival improves. The goal is the mean register latency, and
  60 ps ahead of it for the register files, whose inputs need about 50 ps of
  hold while their input and read paths have setup slack to spare.
* A leaf buffer whose register clock pins see more than 90 ps of slew at SS
  (about 60 ps at the typical corner) takes the next larger buffer.
* ``aclk`` reaches far fewer registers, so BUFx4 buffers at its port bring its
  mean register latency to that of ``clk``.

Sign-off holds every register on a port path within 5% of the period (44 ps on
``clk``) of the mean register latency at each corner. The project's own check holds the
skew that OpenSTA reports on each clock to 60 ps and the latest register clock
pin to 400 ps at each corner. A gate's clock pin arrives ahead of its
registers by the gate and the tree below it, so a gate enable has less time
than a register in the same place, and the gate's own setup (about 60 ps at
SS) comes on top.

Scan
~~~~

The scan flops form 16 chains of equal length within 5%, so with 10,600 flops
each chain holds 630 to 695 (662.5 on average). ``scan_in[i]`` and
``scan_out[i]`` are on the west edge. A chain that holds ``aclk`` flops starts
with them and crosses into ``clk`` flops through a lockup latch, which keeps
the last ``aclk`` flop's value for half a cycle against the skew between the
two trees. No chain ends on the first flop of a synchronizer. Because every
clock gate passes the clock while ``scan_en`` is 1, every flop shifts.

The SRAM timing (218 ps from clock to read data, 50 ps setup and hold) comes
from a model with a typical view only. Timing figures through the macros are
estimates, and the constraints derate the macros by 10%.
