gunwale-hsr design review
=========================

The table holds the faults that worked cases showed in the plan, with its
severity, the fix or the reason for none, and the bench run or flow report that
covers it. Rows 1 to 10 come from the review of the first plan, and rows 11 to
14 from the review of the specification that followed. Bench runs are named as
in the testbench (``workload``, ``stalls``, ``hazards``, ``kills``, ``tiles``,
``depth``, ``stencil``, ``registers``, ``reset_clk``, ``reset_axi``,
``reset_both``, ``random``).

.. list-table:: Review findings
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - row
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - z0 as signed 24.8 cannot hold depths at or above 0x800000. A flat
       triangle at 0xC00000 reads as negative, clamps to 0 and hides
       everything after it.
     - high
     - z0 is unsigned 24.8 and the slopes are signed. V is carried in 40 bits,
       so no sum wraps before the clamp.
     - ``depth``: flat triangles at 0x7FFFFF, 0xC00000 and 0xFFFFFF, and slopes
       that drive V below 0 and above 0xFFFFFF
   * - 2
     - Two full-tile opaque triangles back to back. Quad 256 + i reads the
       last-writer tag i, equal to its own, and kills its own slot. A distance
       of 64 tags hits the killer's slot the same way.
     - high
     - A victim lies 1 to 63 tags before its killer, the history and lane
       flags are read before the killer's slot is written, and no killer
       targets its own slot.
     - ``kills``: two identical full-tile opaque triangles, nearer second, and
       victims 63 and 64 tags back
   * - 3
     - A depth writer and then a quad with depth write off on the same pixel a
       cycle later. Only write sets were compared, so the second reads the old
       depth and passes although hidden. The stencil variant drops pixels.
     - high
     - A quad waits while a pixel that it covers is covered by a quad accepted
       at one of the three previous edges, whatever either quad writes.
     - ``hazards``: writer then read-only quad, depth and stencil variants, at
       gaps of 1 to 5 cycles
   * - 4
     - z-fail shadow volume with back faces behind an occluder. The blocks are
       culled at coarse, the depth-fail INCR never happens, and shadowed pixels
       are lit.
     - high
     - A block is culled only when a culled sample cannot change stencil (rule
       S).
     - ``stencil``: z-fail shadow-volume scene with HiZ on and off
   * - 5
     - The clear depth changes between tiles while the previous tile's quads
       are queued. One copy of the configuration serves the HiZ reset and the
       fast clear at different times, so one of them gets the wrong tile's
       value.
     - medium
     - The copy is taken when the tile start is accepted, travels with the
       command, and each unit loads it when the command arrives.
     - ``tiles``: two tiles with different clear depths and depth functions,
       the register write landing while the first tile's tail is queued and
       ``quad_ready`` is low
   * - 6
     - Per-quad fast-clear flags. On a fresh tile two triangles that split a
       block on its diagonal share quads but no pixel, and still serialize (6
       quads in 7 cycles, 857 permille).
     - medium
     - 1,024 per-pixel flags, read and cleared per quad at acceptance. A first
       touch writes only its own pixels, each as a whole word.
     - ``hazards``: fresh tile of diagonal-split blocks at one quad a cycle,
       HAZARD_CYCLES 0
   * - 7
     - With 32 entries, a triangle that covers and passes the left 4x4 block
       sets the shared entry to its range while the right block still holds
       the clear depth, so a later visible triangle there is culled. Two
       widenings of one entry in one cycle overwrite each other.
     - medium
     - With 32 entries the rules apply to the entry's whole 8x4 area, and the
       two blocks' widenings merge into one write.
     - The block is built with ``HIZ_ENTRIES`` = 32, so every bench run
       covers it, ``depth`` with culls that a lost bit of an entry changes
       and with a last tile in which a right block alone lowers the entry's
       minimum. The model also replays every run at 64 entries.
   * - 8
     - 37,400 non-flop cells at the implied 0.073 um2 is below the smallest
       two-input gate. A core sized from the scan netlist alone leaves out the
       clock tree, SRAM hold buffers and repair, and routes at 62 to 69%.
     - high
     - Utilization is measured on the routed database. About 7,800 um2 of scan
       netlist plus 15% plus 2,760 um2 of macros gives about 210 x 105 um, and
       the first routed run fixes the outline.
     - The floorplan check, against 53% within 1 point, counting standard
       cells and macros without fill, decap and taps. On the final database
       (``make signoff``) it counts the routed cells. On the placed database
       (CI) it adds to the placed cells the share that the tree, hold,
       repair, ECO and recovery stages added to them in run r19. A miss
       listed in ``signoff/pending`` as ``check_floorplan.ITEM`` prints OPEN
       and lets the check pass, and an unlisted one fails. The physical check
       measures the final database the same way.
   * - 9
     - With ``quad_ready`` registered, the output stage sees a transfer a cycle
       late. It repeats a quad (a duplicate tag) or drops valid every other
       cycle, capping output at 0.5 quads a cycle.
     - high
     - ``quad_ready`` drives the output register's load enable directly.
       ``tri_ready`` still comes from a flop.
     - ``workload``: ``quad_ready`` high, no tag seen twice, at least 900
       permille. ``stalls``: random ``quad_ready``
   * - 10
     - A walk of the one-cycle depth-register-file loop in SS LVT, with a
       four-to-two write-port selection and its address multiplexer, gives
       about 924 ps against 864 ps available.
     - medium
     - Write port 0 serves the group's upper blocks and port 1 the lower ones,
       entry indices are decoded before the loop, and the loop's cells take
       SLVT first (about 15% of cells, within the 32% cap).
     - The entry-to-entry path of the depth register file in ``hiz_region`` at
       SS from the first placed run, and the Vt-mix check (SLVT 9.5% in run
       r04). Listed as a miss: after the clock tree the loop ends at entry
       gate enables, -74.9 ps at SS extracted in run r02
   * - 11
     - The 16-bit maximum rounded up overflows at the far plane. A clear of
       0xFFFFFF rounds up to 0x10000, the saturated 0xFFFF stands for
       0xFFFF00, and a LESS triangle at 0xFFFF80 is culled although it passes.
     - none
     - No change. The 16-bit code is z[23:8] and the maximum bound is
       code*256 + 255, so 0xFFFF stands for 0xFFFFFF. LESS culls only when
       tmin > emax, and 0xFFFF is not above 0xFFFF.
     - ``depth``: LESS triangle at 0xFFFF80 over a tile cleared to 0xFFFFFF
   * - 12
     - z0 as unsigned depth at the tile origin cannot hold many ordinary
       planes. A triangle over x = 16 to 31 with depth 0xFFF000 at x = 16 and
       dz/dx = -0x200 has 0x1001000 at x = 0.
     - high
     - The plane is given at a reference sample (xr, yr, sr in bits 298:288)
       that the triangle covers, and V counts from that sample.
     - ``depth``: that plane, with the reference sample at x = 16
   * - 13
     - Shader launch cannot tell where one tile's quads end and the next
       tile's begin.
     - medium
     - A tile end takes a tag and leaves on the quad port as a marker with
       zero coverage, in order, and is never dropped or killed.
     - ``tiles``: markers in order between the tiles' quads
   * - 14
     - Tags can repeat within shader launch, because dropped quads use tags
       but no launch entry. A kill can then remove visible pixels of an older
       quad with the same tag.
     - high
     - Launch applies a kill to the most recently accepted quad with that tag.
       A victim lies 1 to 63 tags before its killer and its kill follows the
       victim's transfer, so that quad is the victim.
     - ``kills``: a tile long enough for tags to wrap, with drops, and kills on
       tags that launch holds twice
   * - 15
     - Change after the first placement: the write-port selection of row 10
       stalls a group whose row needs two updates, and it adds a deferred
       write beside the loop. Each block of a group lies in its own parity
       class, so no two writes of one group can meet on one entry.
     - low
     - Each parity class writes its own 16 entries from its own block, so a
       group takes one cycle. This gives four write paths where the statement
       of work names two write ports. The loop holds the same logic, and the
       next-cycle visibility and the absence of any exception stand.
     - The write-then-read assertion in ``hsr_hiz``, the ``depth`` and
       ``hazards`` runs, and the cycle bounds of the ``hazards`` run

Cases worked without a fault: a reset of each domain alone and of both
together, an access in the first cycle after a reset, pin counts per edge,
macro channels, SRAM read paths, the four-cycle write, paths between the two
clocks, the kill-port wires and IR drop.
