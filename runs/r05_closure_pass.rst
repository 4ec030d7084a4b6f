r05: closure pass of the frozen RTL
===================================

Run r05 takes the frozen RTL (bc93b25) through the flow of commit 9a61b0c and
later: the outline from the routed area of r04, placement against a skew
allowance, clock gates split by location and sized, hold repair with the small
delay cells and a setup margin, and the new ECO stage on the routed database.
Every stage ran with 8 threads. The synthesized netlist is that of r04 (same
RTL and synthesis script).

.. list-table::
   :header-rows: 1

   * - stage
     - figures
   * - floorplan
     - core 249.48 x 124.74 um (31,120.1 um2), die 253.80 x 129.06 um
       (32,755 um2); ``hiz_region`` 154.49 x 49.14 um at (8.10, 73.44)
   * - placement
     - 12,468.5 um2 of cells (48.9%); setup WNS +8.7 ps, TNS 0 (estimated
       wires, ideal clocks, specification's uncertainty; placed against 40 ps
       more); hold +12.5 ps; -50.2 ps at the placement stage's own global route
   * - clock tree
     - 58 gates split into 439 more copies, 640 gates sized to ICGx4; 19 leaf
       moves behind 31 padding buffers; 7,395 hold cells (539.1 um2, 64 under
       50 ps of setup slack); setup -64.9 ps, TNS -21.9 ns; hold -15.4 ps (FF);
       clk latency 299.2 to 473.6 ps at SS
   * - global route
     - overflow 0 (M2 41.8%, M3 39.0%, M4 26.6%); setup -91.4 ps, -96.7 ps
       after repair (worst path only) and 812 more hold cells (8,207 in all,
       598.3 um2, 67 under 50 ps of setup slack); hold +7.3 ps (FF)
   * - detailed route
     - 0 violations, 33.8 minutes, 18.7 GB peak
   * - routed, extracted (ECO stage's first session)
     - setup -96.2 ps, TNS -45.2 ns (SS); hold -6.6 ps (FF)
   * - ECO
     - 7 buffers for slew; setup repair resized 835 cells (628 Vt swaps,
       206 upsized), 216 pin swaps, 8 clones, 1 buffer (-26.4 ps on its own
       estimate); 49 hold cells; no scan input needed a delay cell. 257 cells
       new or resized and 548 Vt swaps in place; 1,021 nets rerouted, 0
       violations, detailed route 15.3 minutes
   * - finish, extracted
     - utilization 53.8% (13,966.4 um2 of cells and 2,762.1 um2 of macros over
       31,120.1 um2); 8,256 hold cells (601.9 um2, 42 under 50 ps of setup
       slack); setup -68.6 ps, TNS -5.4 ns (SS); hold +4.9 ps (FF); no slew,
       capacitance or fanout violator

Placement
---------

The first placement of this run stopped in legalization with DPL-0017 on
``u_coarse.u_hiz.g_class[0].g_entry[4].stored_min[6]_reg``, a register inside
``hiz_region``. Before legalization 567 members of the region's group lay
outside the region: buffers that global placement had inserted outside it and
that the region-joining step had added to the group because every cell they
connect to is a member. Taken out of the group on the saved database, the same
legalization passed with 5% more HPWL. The step now joins a buffer only when it
lies inside the region, and the second placement legalized with none outside
and 5% more HPWL.

The 40 ps of extra setup uncertainty during placement stands for the tree and
hold cells to come. Placement reached +8.7 ps against the specification's
uncertainty, where r04 placed the same netlist at -81.7 ps.

Clock gates
-----------

Both trees below were built from the placement of this run with the same
script, gates split in both. The first left the gates at ICGx1, as synthesis
maps them.

.. list-table::
   :header-rows: 1

   * - after the tree stage
     - gates at ICGx1
     - gates at ICGx4
   * - leaf moves, padding buffers
     - 294, 1,033
     - 19, 31
   * - clk latency at SS, before repair
     - 184.5 to 532.7 ps
     - 169.2 to 488.6 ps
   * - clk latency at SS, after repair
     - 316.5 to 554.0 ps (spread 237.5)
     - 299.2 to 473.6 ps (spread 174.4)
   * - hold cells, area
     - 10,387, 757.2 um2
     - 7,395, 539.1 um2
   * - hold cells under 50 ps of setup
     - 125
     - 64
   * - setup WNS, TNS (SS)
     - -94.2 ps, -50.1 ns
     - -64.9 ps, -21.9 ns
   * - hold WNS (FF)
     - -37.2 ps
     - -15.4 ps

With ICGx1 each gate drove a whole leaf cluster of up to 20 registers, and its
leaves came out 55 to 65 ps after the mean (the same split on the placement of
r04 showed it behind ``u_tri_in.u_spare_gate.u_cell_5`` and
``u_coarse.u_setup.u_second_gate.u_cell_17``). The tree stage then moved
leaves behind padding buffers to catch them up. At ICGx4 a gate drives like the
smallest leaf buffer, and the run went on with it.

The worst path after the tree with ICGx1 was
``u_coarse.u_setup.out_triangle[78]_reg`` to ``u_tri_in.main_data[70]_reg``,
the load decision of the triangle input's main entry: launched at 522.6 ps and
captured at 368.4 ps, so 154 ps of the miss was clock skew.

ECO stage
---------

The stage was tried first on the routed database of r04 (3 threads, build
folder of its own): -341.2 ps extracted, 641 cells new or resized, 2,243 Vt
swaps, 2,263 nets rerouted, 0 violations after 44.9 minutes of detailed
route. A Vt swap keeps every pin shape, so swapped cells keep their wires and
only nets whose cells changed width or whose pins changed are rerouted. The
detailed router still reads a guide for every net, so the stage costs about
half a full detailed route.

The stage's own report after routing (``6_eco_after_estimate.txt``) times
the rerouted design on global-route estimates, which put clk latency and hold
far from extracted figures. In this run it read setup +22.8 ps at SS and hold -71.4 ps at FF where the
finish stage's extraction reads -68.6 ps and +4.9 ps. It is kept as the ECO's own view, and
the finish stage's extraction is the figure of record.

Worst paths after the ECO
-------------------------

Every one of the 20 worst setup paths at finish lies in the coarse setup
stage's plane chain: ``u_coarse.u_setup.first_b[15]_reg`` and ``first_b[16]``
into ``out_triangle[*]``, ``first_a[47]`` into ``out_triangle[671]``, and
``u_tri_in.main_data[293]_reg`` into ``first_plane[*]``. The worst
(-68.6 ps) has 28 cells after the launch flop, all SLVT, and an LVT endpoint, and 853.4 ps of data
delay. Its launch clock arrives at 409.6 ps and its capture clock at
334.2 ps; with the reconvergence credit of 28.2 ps, skew costs it 47.2 ps and
the data path alone misses by 21.4 ps. This is more than 5% of the period
(44.4 ps) in the plane chain, the case in which the freeze rule allows an RTL
change; it is not made in this run.

Sign-off
--------

``make signoff SIGNOFF_FLAGS=--record`` on the build of this run (the stages
up to the ECO had already run from the same commit, so ``make`` went on from
the finishing stage; this was not a run from a clean checkout). The command
ended SIGNOFF FAIL: 24 checks passed, slack and clocks were open, and ir,
electrical and record failed only because their pending rows, written for
r04, no longer had anything to cover. The figures went to runs/signoff.csv.

.. list-table::
   :header-rows: 1

   * - item
     - r04
     - r05
   * - setup, func, SS
     - -341.2 ps, 3,394 endpoints, -168.2 ns
     - -68.6 ps, 326 endpoints, -5.4 ns
   * - hold
     - -14.2 ps (SS, scan_in[10]), -4.4 ps (FF)
     - met, +4.9 ps (FF)
   * - slew, capacitance
     - 170 pins over 320 ps
     - none
   * - port registers over 44 ps from the mean (SS)
     - 2 of 861
     - 76 of 863 (+55.1 ps, u_tri_in.main_data[66]_reg)
   * - IR drop
     - VDD 2.04%
     - passes on both rails
   * - register clock pin slew at TT
     - 106 pins over 60 ps
     - passes
   * - clk skew and latest clock pin (own check, SS)
     - 162.3 ps, 488.0 ps
     - 86.3 ps, 413.6 ps
   * - aclk latest clock pin (own check, SS)
     - 450.1 ps
     - 442.1 ps
   * - routed utilization
     - 55.9%
     - 53.4%
   * - hold cells
     - 8,551 (HB4xp67)
     - 8,256 (HB1xp67 and HB2xp67, 601.9 um2)
   * - die area
     - 30,848 um2
     - 32,755 um2 (goal at most 32,800)

Equivalence passed with the split clock gates, so the netlist change of the
tree stage is proved. The mutant check caught 27 of 30 and 19 of 20 (survivors 0, 9, 29 and 95)
and passed its bars. The project's own checks: four-state and the floorplan check
pass (the floorplan check with its utilization item on the routed area that
sizes the outline, see below); the physical check passes utilization (53.4%) and the Vt mix (12.5%
SLVT) and fails skew and insertion; the scan-shift simulation first failed to
compile, because its cell models had no ICGx4.

The floorplan check's utilization item compared the placed cells with 53%
plus or minus 4 points, which an outline sized from the routed area no longer
meets at placement (48.9%). It now holds the routed area that sizes the
outline to 53% plus or minus 1 point of the core, and prints the placed share.
On the placed database of r04 it fails (16,364.7 um2 fill 55.9% of that core)
and on r05 it passes (52.6%).

What is left
------------

* Setup: the plane chain of the coarse setup stage misses by 21.4 ps with no
  skew at all, and more than 5% of the period with it. The next step is the
  RTL change that the freeze rule allows there, or a useful-skew goal for the
  chain's capture registers in the tree stage.
* The ECO stage's repair runs on extracted parasitics, but its timing of the
  nets it changes is an estimate, and its detailed route reroutes from every
  guide: its -26.4 ps came out at -68.6 ps extracted. A second round (trial
  below) moved WNS by 1.0 ps.
* Port registers of the triangle input's main entry sit up to 55.1 ps after
  the mean at SS. Their gate copies have not yet been traced in this run.
* Clock insertion: the gates at ICGx4 took the latest clk pin from 488.0 to
  413.6 ps and the skew from 162.3 to 86.3 ps. What holds the rest has not
  been analysed in this run.

Release run
-----------

``signoff run signoff/gunwale_hsr.toml --release -j 8`` on the same database,
after the pending rows were brought to r05: SIGNOFF FAIL, 27 passed, slack and
clocks failed (the release bars let no item stay open). Its figures equal
those above.

Second ECO round (trial)
------------------------

A second pass of the ECO stage on the ECO database of this run, in a build
folder of its own with 6 threads, started from the same extracted figures
(-68.6 ps, hold +4.9 ps). Its setup repair reached -22.0 ps on its own
estimate, with 49 cells new or resized, 143 Vt swaps and 492 nets rerouted.
Its detailed route ended with 0 violations. Extracted again (the stage's first
session, on a copy), the result read setup -67.6 ps, TNS -2.2 ns at SS and
hold +5.3 ps at FF: a second round took 3.2 ns of TNS but 1.0 ps of WNS. The
worst path does not yield to sizing and Vt swaps, which points again at the
plane chain's logic depth and the skew between its launch and capture
registers. The trial is not part of the flow or of the released database.
