t06: setup trials after r05
===========================

Run r05 (:doc:`r05_closure_pass`) ended at -68.6 ps of setup at SS, all of it
in the coarse setup stage, with its port registers 55.1 ps from their mean.
This record holds the trials made on the way to run r06: one RTL change that
was tried and taken back, a comparison of synthesis settings, the reading of
the r05 paths that chose the r06 settings, and the cause of the late port
registers. None of the databases here is part of a release.

RTL trial: corner values in stage 1
-----------------------------------

Commit 4139502 moved the edge values at the corners and the plane offsets of
the coarse setup stage (``rtl/hsr_coarse_setup.sv``) into its first stage and
left the second stage only the plane sums, under the freeze rule's allowance
for a miss of more than 5% of the period in this chain. The results and their
cycles were meant to stay the same:

* the bench (``signoff run ... --only lock,design,bench``) passed, 16 of 16;
* a check of the new stage against the frozen one (every register made a wire,
  both stages loading, ABC's ``cec`` on the two functions from descriptor to
  result) proved them equal in 4 s, and found a one-constant mutant different;
  run without the mutant switch on a copy with that constant changed, it
  failed, as it should.

Flow commit 4139502 (8 threads), from a clean checkout, stopped after
placement:

.. list-table::
   :header-rows: 1

   * - item
     - r05
     - RTL trial
   * - placed setup WNS (40 ps extra uncertainty)
     - +8.7 ps
     - -83.1 ps, TNS -6.1 ns
   * - worst placed path
     - (met)
     - ``u_tri_in.main_tile[2]_reg`` to ``u_coarse.u_setup.first_edge_base[100]_reg``

In stage 1 the corner values sit behind the triangle input's slice
multiplexer, whose select ``main_tile`` fans out to every bit of a slice. The
run was stopped, and commit 6336315 took the RTL back to that of the freeze,
with the stage check, which has nothing left to compare.

Synthesis timing
----------------

Synthesis timing (``flow/synth_timing.tcl``: ideal clocks, no wire load) of
each netlist, worst slack into the two stages' registers, and the
standard-cell area from the synthesis report. Every row but the first is a
scratch synthesis of the frozen RTL with one change to the ABC script of the
``hsr_coarse_setup`` module only.

.. list-table::
   :header-rows: 1

   * - netlist
     - stage 1 (ps)
     - stage 2 (ps)
     - cell area (um2)
   * - r05 flow (600 ps target everywhere)
     - 117.3
     - 126.2
     - 10,753.3
   * - RTL trial, r05 flow
     - 6.8
     - 138.3
     - not read
   * - 420 ps target
     - 121.7
     - 138.0
     - 11,633.9
   * - 250 ps target
     - 135.4
     - 136.6
     - 11,880.6
   * - ``balance`` before mapping, 600 ps
     - 104.1
     - 118.9
     - 10,747.6
   * - ``balance``, 500 ps
     - 147.1
     - 144.4
     - 11,078.0
   * - ``balance``, 420 ps
     - 157.0
     - 166.2
     - 11,643.0
   * - ``balance``, 250 ps
     - 162.2
     - 167.6
     - 11,889.5

ABC maps each path against its delay target and leaves a long carry chain
wherever its own estimate says the target is met: the stage 2 path of the RTL
trial is a chain of 12 AND3 cells in the increment of ``plane_base``. Moving
logic between the stages trades one stage's slack for the other's. A tighter
target buys 30 to 40 ps before wires for 325 to 1,140 um2 of cells, 1 to 3.6
points of utilization against a band of one point (53% of the routed area),
so it was not taken into the flow.

The r05 paths
-------------

Read from the r05 final database with its SS parasitics:

* stage 1 (``u_tri_in.main_data[293]_reg`` to ``first_plane[39]_reg``,
  -55.2 ps): launch and capture clocks are 373.6 and 348.3 ps, so the miss is
  in the data path. 140.3 ps of it is one step, the net of ``place11740``
  (BUFx6f at x = 173 um) to ``clone21807`` (x = 121 um): 92 um of bounding box
  and 12 loads across the top of the core.
* stage 2 (``first_b[15]_reg`` to ``out_triangle[412]_reg``, -68.6 ps): the
  sign's fan-out runs through two BUFx12f placed 25 um apart (``place9583``,
  ``place9575``); launch at 409.6 ps, capture at 334.2 ps.
* the register chain has no slack to lend: from ``out_triangle`` the worst
  paths reach ``u_coarse.a_edge_max[67]_reg`` at -19.3 ps and the triangle
  input's load decision (``main_data``) at -14.6 ps, so a later capture clock
  for ``out_triangle`` moves the miss to the next stage.
* 694 signal nets have a pin bounding box over 60 um, 138 over 100 um.

Run r06 therefore placed against 80 ps of extra uncertainty in place of 40, so
that the placement repair would buffer these nets while it is cheap. It did
not: see :doc:`r06_placement_allowance`.

Late port registers
-------------------

The late-leaf and straggler steps of the tree stage walk the tree from the
clock through its buffers. The walk followed only the tree builder's buffer
list (BUFx4, BUFx8, BUFx12, BUFx16f), and the builder's long-wire repair had put
a BUFx24 (``wire13308``) on ``clknet_3_0_0_clk_regs``. The eight leaves behind
it (``clkbuf_leaf_0_clk_regs`` to ``clkbuf_leaf_7_clk_regs``, at the left edge;
102 registers of the triangle input's entries among their loads) were never
candidates:
their registers were +47 to +69 ps from the mean after the tree and +55.1 ps
(``main_data[66]``) at sign-off, and they held the latest clock pins
(441.8 ps at SS).

Replayed on the r05 tree database with the walk changed to follow every
buffer, ``clkbuf_leaf_7_clk_regs`` and ``clkbuf_leaf_5_clk_regs`` become
candidates, 49.0 and 48.4 ps late, each with a trunk net within 9 to 21 um
that brings it within 2 to 5 ps of its goal. The change is in commit f4082f9
with the placement allowance, and stays after the allowance went back to
40 ps (26a3931).
