r13 and t19: a new path from quad_ready, and clock gates without subtrees
=========================================================================

The RTL changed under an issue on kills behind a stalled quad port and on the
port outputs at the start of a reset (3119b5a), so the block was laid out
again from synthesis. Run r13 built that RTL, showed a new path from
``quad_ready`` in its tree stage and was stopped in routing, and the RTL was
repaired again (5a6fe5b). Trial t19 tried a tree without subtrees under the
clock gates on r13's placement and was not taken.

Run r13
-------

A clean clone of d65f12b with an empty build folder, ``make views``, 8
threads. Synthesis gave 83,635 cells (79,517 of logic, 13,760 flops, 201 clock
gates). Placement ended at -27.4 ps (TNS -0.24 ns, 48.9% with taps by its
report). The tree stage split 58 gates into 439 more copies, retapped 560
leaves and gates behind 3,238 padding buffers, and ended at -85.6 ps (TNS
-21.9 ns) with register clock pins between 333.5 and 514.9 ps at SS.

Its worst path was new::

    -81.2  quad_ready -> u_kill.u_incoming_gate.u_cell_2/ENA
    -54.3  quad_ready -> u_kill.u_incoming_gate.u_cell/ENA

The output queue had folded the load of the output register into
``kill_push`` (a kill that meets its victim at that load goes to the kill
unit), so ``quad_ready`` ran through the victim match and into the kill
unit's clock gate enable after its 400 ps input budget. 5a6fe5b gives the
kill unit the match and the load enable apart; the kill unit ANDs them at its
input register's D and gates its clock on the match alone. The run was
stopped in routing.

Where the tree's late registers are
-----------------------------------

On r13's tree database (Steiner estimate, SS, scratch session) the 13,708
``clk`` register clock pins lie between 380.4 and 514.9 ps: 1% below 432.4,
half below 457.4, 10% above 481.7 and 1% above 512.2 ps. The late tail is
behind clock gates. Each split gate drives at most 20 registers, but the tree
builder still puts two buffer levels under each gate (``clkbuf_0_`` and
``clkbuf_1_*__f_`` of the gated net), for example::

    clk -> clkbuf_0_clk -> ... -> clkbuf_4_10__f_clk -> clkbuf_leaf_119_clk
        -> u_scoreboard.u_update_gate.u_cell -> clkbuf_0_u_scoreboard.u_update_gate.gated_clk
        -> clkbuf_1_0__f_u_scoreboard.u_update_gate.gated_clk -> u_scoreboard.update_qx[0]_reg   514.8 ps

The retap step moves such gates one trunk level up, but most moves came out
worse and were undone (``kept on ... behind 2 pads`` in the log).

Trial t19: no subtree under the gates
-------------------------------------

On r13's placement, with r13's ``flow/cts.tcl`` changed only to name the
root nets (``clock_tree_synthesis ... -clk_nets {clk aclk}``), so that gated
nets get no tree and each gate drives its registers itself:

.. list-table::
   :header-rows: 1

   * - tree stage, SS
     - r13
     - t19
   * - clock tree buffers
     - 3,332
     - 1,793
   * - padding buffers
     - 3,238
     - 4,486
   * - ``clk`` register clock pins
     - 333.5 to 514.9 ps
     - 284.8 to 492.8 ps
   * - setup WNS, TNS
     - -85.6 ps, -21.9 ns
     - -153.6 ps, -109.6 ns
   * - hold WNS at FF
     - +7.3 ps
     - +0.3 ps
   * - cell area
     - 14,081.6 um2
     - 13,550.8 um2

Without their subtrees the gates came out early, the retap step padded them
(gates up to 86 ps from their goal after it), and setup lost 68 ps. The
change was not taken.
