r20: area recovery and latch clocks on r16's ECO result
========================================================

Run r20 adds the recovery stage (``flow/recover.tcl``, make target
``recover``) between the ECO stage and the finishing stage, and lays out the
RTL of 5a6fe5b from run r16's routed ECO result. Its final database is the
release database.

How it was made
---------------

A clone of 3de45ee got run r16's build folder from synthesis to the third ECO
pass (``1_synth.v`` to ``6_eco3.odb``, with their stamps; r16 had them from
r14, see :doc:`r16_series_buffers`). The stamps of every stage to ``eco3``
came out unchanged, so ``make signoff SIGNOFF_FLAGS=--record`` started at the
recovery stage and ran it, the finishing stage, the views, the sign-off
command and the project's own checks. Every stage ran with 8 threads.

Why
---

Two of the project's own checks stood worse in r16 than the figures listed
before the RTL repairs of 3119b5a and 5a6fe5b: utilization 54.45% against
54.3%, and aclk skew at SS 66.0 ps against 65.7 ps.

Utilization. The repaired RTL synthesizes to 575 more cells than the frozen
one, and the flow kept every cell that its repairs had sized or added on
estimated parasitics. On r16's ECO result (``6_eco3.odb``), 726 of its 9,266 hold delay
cells had at least 15 ps of hold slack left at SS and at FF after taking
their own delay out, and 2,699 logic cells had a smaller cell of their kind
and 40 ps of setup slack or more at their output. Most of those were buffers
of the electrical and placement repairs (``load_slew``, ``place``, ``wire``
and the ECO's broadcast split), sized on the Steiner estimate before the tree
and never revisited once the block was routed and extracted.

aclk skew. The scan lockup latch ``scan_lockup_0`` opens on the falling edge
of aclk, which the skew check takes as its clock edge, and sat on the same
leaf net as the earliest aclk flops. Through the aclk tree at SS the falling
edge arrives 65.9 ps after the rising one
(471.3 ps against 405.4 ps on that leaf; 8.2 ps at FF), so the latch alone set
the skew and the latest pin of aclk.

The recovery stage works on the ECO stage's routed result, extracted:

- each latch whose clock pin arrives later than every flop of its clock at SS
  takes its clock from the input net of its leaf buffer, if hold at its D and
  at the loads of its Q keeps 15 ps at both corners;
- each delay cell whose hold through it, less its own delay, keeps 15 ps at
  SS and FF goes, its driver driving its loads; each removal is timed again
  on the estimate of the joined net and undone if a load ends under 15 ps;
- each logic cell with 40 ps of setup slack at SS takes the smallest cell of
  its kind (same threshold voltage, no drive under x1) that keeps 40 ps at its
  output, its output slew within the 10% electrical margin, and the slack of
  the outputs of its input drivers and of its loads where that slack is under
  40 ps;
- a downsized cell that still drives a net over an electrical limit takes its
  size back, the changed cells are routed incrementally, and the result stands
  only if hold stays met and setup at SS loses 5 ps at most.

Trials and runs on the way
--------------------------

Trial t22 ran the stage of f9e1ab2, whose downsizing checked only the
drivers of the cell's inputs, on r16's ``6_eco3.odb`` (scratch folder, the
same sessions as ``flow/recover.sh``). It downsized 2,448 cells (266.4 um2)
and its extracted result read -29.6 ps at SS, 3.7 ps worse than its input.
On the worst path (``u_tri_in.main_data[291]_reg`` to
``u_coarse.u_setup.first_plane[31]_reg``) the cell ``u_coarse.u_setup._43102``
had kept its size, but a downsized cell on another of its inputs raised its
output slew from 68.0 to 83.0 ps, since the timer carries the worst slew of
every arc, and the slew at the capturing D pin went from 64.0 to 77.4 ps.
c1ad49c adds the check on the outputs of the cell's loads.

Run r18, a clone of f9e1ab2 with the same copied build folder, repeated t22's
recovery stage line for line (2,448 cells, 3,940 nets rerouted, -29.6 ps
extracted) and was stopped during its sign-off run once r19's recovery had
read -26.8 ps.

Run r19, a clone of c1ad49c with the same copied build folder, downsized
2,340 cells and read -26.8 ps extracted, but its sign-off failed the power
grid, LVS, routing and IR drop items:

::

    FAIL  grid   fail connected/VDD: 23 pins and shapes are cut off: hold23652/VDD, hold23642/VDD, ...
    FAIL  lvs    fail shorts: 2 shorts: VDD to VSS, VDD to VSS
    FAIL  routing  fail shorts: 1 shorts: VDD to VSS on M1 at 6.723 66.690 um
    ERROR ir     error drop/VDD: VDD is not in one piece; see the check grid

The 19 delay cells that the stage removed and restored had been created again
in R0, and 12 of them stood on MX rows with their supply pins on the wrong
rails (PSM-0039 on exactly those 12). Neither the legalizer nor
``check_placement`` reported them. 3de45ee gives a restored cell its old
orientation and stops the stage when a changed cell does not match its row;
that check, run on r19's ``6_recover.odb``, names the same 12 cells, and on
r16's ``6_eco3.odb`` none. r19 was stopped after those items; its other items
(setup -26.8 ps on 23 endpoints, hold, electrical, DRC) read as r20's below.

Stages
------

.. list-table:: Recovery stage of r20 (``reports/6_recover*.txt``)
   :header-rows: 1

   * - step
     - result
   * - latch clocks
     - ``scan_lockup_0`` from 471.3 to 449.0 ps at SS; latest aclk flop
       415.8 ps; hold at the latch 34.7 ps
   * - delay cells
     - 726 with 15 ps to spare; 439 removed (32.0 um2), 19 restored after
       the joined net's check
   * - downsizing
     - 2,699 candidates; 2,340 downsized (260.0 um2): 2,069 buffers
       (255.1 um2; 842 of the electrical repair's ``load_slew`` buffers, 868
       of the placement repair's, 159 of the ECO's broadcast split, 157
       ``wire``) and 271 other cells (4.9 um2, among them 124 INVx2 to INVx1
       and 87 XOR2x1 to the smaller XOR2x2 in SLVT); 9 sizes restored for
       electrical limits, 0 pins over a limit before and after
   * - routing
     - 2,340 cells changed, none moved by the legalizer; 3,778 nets rerouted;
       0 router DRC violations on the first attempt
   * - repair view
     - setup -25.9 ps, hold +5.2 ps (SS) and +1.7 ps (FF) before and after
   * - extracted result
     - setup -26.8 ps, TNS -0.29 ns; hold +5.2 ps (SS), +1.8 ps (FF); kept

Before and after
----------------

Sign-off (``signoff run`` in ``make signoff``) and the project's own checks,
on the final databases of r16 and r20:

.. list-table::
   :header-rows: 1

   * - figure
     - r16
     - r20
   * - sign-off result
     - SIGNOFF OPEN, 27 passed, open: slack
     - SIGNOFF OPEN, 27 passed, open: slack
   * - setup at SS
     - -25.9 ps, 21 endpoints, -0.27 ns
     - -26.8 ps, 23 endpoints, -0.29 ns
   * - setup at TT, FF
     - +144.9 ps, +221.8 ps
     - +144.9 ps, +219.9 ps
   * - hold at SS, TT, FF
     - +5.2, +4.7, +1.7 ps
     - +5.2, +5.1, +1.8 ps
   * - worst slew
     - 271.6 ps at SS
     - 316.4 ps at SS (``u_out_queue._11056/B``), limit 320 ps
   * - register clock pin slew at TT
     - 54.6 ps
     - 54.0 ps
   * - port register skew (clk, SS)
     - 26.4 ps
     - 26.6 ps
   * - power at TT
     - 119.5 mW
     - 119.4 mW
   * - IR drop VDD, VSS
     - 1.36%, 1.42%
     - 1.36%, 1.42%
   * - routed cells (own check)
     - 14,181.3 um2
     - 13,889.3 um2
   * - utilization (``make check-physical``)
     - 54.4% (fail)
     - 53.5% (pass)
   * - hold delay cells
     - 9,263, 675.3 um2
     - 8,824, 643.3 um2
   * - clk skew and latest pin at SS
     - 84.8 ps, 426.6 ps
     - 85.0 ps, 427.5 ps
   * - aclk skew and latest pin at SS
     - 66.0 ps, 471.3 ps
     - 44.0 ps (pass), 449.7 ps
   * - aclk skew at FF
     - 8.3 ps
     - 10.5 ps
   * - SLVT share
     - 13.1% of cells
     - 13.2% of cells

``make signoff`` exits with an error from ``make check-physical``, which fails
clk skew at SS and the latest clock pin of both clocks at SS (listed in
``signoff/pending``). Four-state, the scan shift of all 16 chains and the
floorplan check pass, utilization in the floorplan check at 53.51%. The
``--release`` run of the same clone (``signoff run signoff/gunwale_hsr.toml
--release -j 8 --out build/signoff_release``) ends SIGNOFF FAIL, 28 passed,
failed: slack; record passes, 19 of 19 figures against ``runs/signoff.csv``;
mutants 28 of 30 with 13 and 29 set aside (the ``--record`` run set aside 13
and counted 29 equivalent), survivors 0 and 9 in both.

What failed or went unchecked
-----------------------------

- Setup at SS is still missed (-26.8 ps, 0.9 ps worse than r16). The
  recovery stage's own view did not move (-25.9 ps before and after); the
  rerouted nets' extraction accounts for the rest. Which nets was not traced.
- The worst slew rose from 271.6 to 316.4 ps at SS, inside the 320 ps limit
  but past the 10% margin that the flow's electrical repairs hold. The stage
  checks the slew at the downsized cell's output pin in its own view (288 ps),
  and the routed wire to a far load adds to it; the load pins were not
  checked.
- clk skew (SS) and the latest clock pins of both clocks at SS still miss
  the plan's goals (listed in ``signoff/pending``).
- The delay-cell and downsizing margins (15 ps and 40 ps) were set once and
  not varied.
- The stage's slack and slew checks read the timer's view, in which every net
  that a step changed is timed on the Steiner estimate until it is routed.
