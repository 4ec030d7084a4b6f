b01: the sustained workload as an ordinary scene
================================================

The quad rate of 990 permille was measured on a case that did not match its
definition. It drew eight tiles of twelve opaque rectangles or cut rectangles,
12 to 32 pixels on a side, each placed nearer than everything drawn before it.
The reference model gave 0 culled blocks and a HAZARD_CYCLES bound of 0 at 32
and at 64 entries, so only kills occurred, and the figure was that of the
pipeline's best case.

Commit 2d26422 rewrites the case as 16 tiles of a scene with a far
background, near occluders, meshes of 4- to 12-pixel cells and small
triangles, in random order. Its composition and the model's counts are given
in the specification, section Throughput. The RTL is that of run r12
(unchanged since the RTL freeze). The measurement used the sign-off bench
check from the worktree root:

.. code-block:: text

   signoff run signoff/gunwale_hsr.toml --only lock,design,bench --out DIR

   PASS  bench        16 of 16 items passed, 22 s
   figures: bench_quad_rate_permille=920 bench_cycles=11129 bench_workload_start_ns=17 bench_workload_end_ns=9900

.. list-table:: Workload run before and after, 32 entries
   :header-rows: 1

   * - figure
     - old case
     - new case
   * - tiles, triangles
     - 8, 96
     - 16, 774
   * - QUADS_TESTED
     - 11,170
     - 10,240
   * - measured cycles
     - 11,274
     - 11,129
   * - ``quad_rate_permille``
     - 990
     - 920
   * - clk cycles of the whole run
     - 11,381
     - 11,285
   * - BLOCKS_CULLED (model and RTL)
     - 0
     - 611
   * - kills (model), KILLS_SENT (RTL)
     - 299, 299
     - 108, 108
   * - HAZARD_CYCLES bound (model), count (RTL)
     - 0, 0
     - 223, 92

The run takes about 0.2 s of Verilator wall time with either case.

The bench checks BLOCKS_CULLED exactly and HAZARD_CYCLES within its bound, but
prints neither. The RTL's values come from scratch copies of the case with one
more full-mask read of a counter at the end, expecting a wrong value, so that
the bench printed what it saw. QUADS_DROPPED and KILLS_DROPPED read 0.

Almost all of the hazard bound (220 of 223) comes from consecutive triangles
of one mesh, whose shared edges split pixels between them. The small
triangles are scattered over the tile and seldom follow each other on a
pixel.

The goal of at least 900 permille is met with 20 permille to spare. Coverage
and the mutant check were run again on the new case (``--only
lock,design,bench,coverage,mutants``, ``-j 4``): 99.9% of lines and 99.7% of
branches, and 27 of 30 and 19 of 20 mutants caught. The survivors are 0, 9
and 95 as listed in the verification notes, and 29, which the check's own
proof did not find equivalent in this run. The two hand-made controls of the
verification notes still fail the workload run: the scoreboard's stored
position compare stuck at 0 fails with ``KILLS_DROPPED at event 808: expected
108 kills missing at the ports, seen 0``, and the lane's inverted bank select
fails at the quad port.

Not run here: the gate-level runs of the bench and the power check. The power
figure and its activity, and the figures that ``runs/signoff.csv`` records for
the bench, still come from the old case until the next sign-off.
