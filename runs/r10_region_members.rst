r10: tree balance, critical broadcast nets and region members
==============================================================

Run r09 (:doc:`r09_wire_estimate`) ended at -160.5 ps of setup at SS and
failed the port register skew (28 of 863 port registers over 44 ps from their
mean). This record holds what was measured on r09's databases, the three
changes that followed, the trials that tested them on r09's databases, and
run r10 (the whole flow and sign-off from a clean checkout).

The measurements below come from scratch OpenROAD sessions that are not in
the repository; each loads one corner (SS) and the ``func`` SDC with
``scan_en`` held low, as the flow's reports do.

Measured on r09
---------------

Clock skew in the failing paths
    Of r09's 732 failing endpoints (its final database with sign-off's SS
    parasitics),
    616 are launched later than they are captured (register clock pins, max
    arrival); the mean difference is 16.8 ps, and 238 of the 732 would pass
    with no difference at all. The worst path
    (``u_coarse.u_setup.first_b[1]_reg`` to ``out_triangle[309]_reg``) is
    launched at 434.7 ps and captured at 383.7 ps (late arrivals); with the
    5% derates the capture clock counts early (330.9 ps), which costs another
    52.8 ps, of which the reconvergence credit returns 20.3 ps.

Clock estimate against extraction
    The tree stage balances on the placement estimate (M5 wire for clock
    nets). Register clock pin arrivals on r09's routed database, extracted
    against estimated, relative to each view's mean: the standard deviation
    of the difference is 7.9 ps and the worst 38.1 ps. Scaled clock wire
    values did not do better:

    .. list-table::
       :header-rows: 1

       * - clock wire estimate
         - mean (ps; extracted 383.5)
         - error of offsets from the mean, sd (ps)
         - worst (ps)
       * - M5 (the flow's)
         - 419.4
         - 7.85
         - -38.1
       * - M4
         - 435.5
         - 8.55
         - -48.1
       * - M5, R x1.3, C x0.8
         - 398.2
         - 7.62
         - -39.3
       * - M5, R x1.3
         - 429.5
         - 8.74
         - -43.6
       * - M5, R x1.6, C x0.8
         - 408.7
         - 8.41
         - -38.4
       * - M5, R x2.0, C x0.8
         - 423.1
         - 10.14
         - -39.8
       * - M5, R x1.6
         - 441.7
         - 10.24
         - -55.2

    The largest single error is one trunk net, ``clknet_4_5__leaf_clk``
    (ten leaf buffers, 137 um routed, 85 um of it on M4): its far pins see
    100 ps of slew extracted against 50 ps estimated, and the clock gates
    below three of its leaves (``u_coarse.u_setup`` first and second stage,
    ``u_coarse.u_a_gate``) arrive 27 ps later than the estimate put them.
    Stage by stage, every other class of clock net reads within 4 ps of its
    estimate. The flow keeps the M5 estimate.

Late leaves the tree stage left
    The retap pass of r09's tree stage made 14 moves. The triangle input's
    main entry leaves (``clknet_leaf_1``, ``_2``, ``_7``, ``_8`` of
    ``clk_regs``) stayed 44 to 50 ps late at the tree stage, beyond the 30 ps
    tolerance, because no trunk within the 75 um reach was early enough;
    they hold the port registers that failed the skew check.

Large nets in the ECO
    The ECO repair reads the extracted SPEF, but a net that it changes is
    timed on the Steiner estimate again. Comparing extracted and estimated
    wire delay (worst load) on r09's final database: the 1,604 nets that its
    ECO rerouted read 0.53 ps more extracted than estimated on average
    (3,000 untouched nets: 0.12 ps), but nets of 19 to 60 loads in
    ``u_coarse.u_setup`` read 10 to 41 ps more (``net14270``: 60 loads,
    79.8 ps extracted, 44.3 ps estimated, 243 ps of slew). The same nets read
    the same extracted figures on the routed database before the ECO, so the
    estimate, not the ECO's routing, is what differs.

New cells pushed out of the region
    u_coarse's cells are members of ``hiz_region``, whose legalizer keeps
    every other cell out. Placement joins its repair buffers to the region
    (``join_region``), but the tree stage, the repair at global route and the
    ECO did not. In r09 the region held 3,891 um2 of members (51% of its
    area) and no other cell at every stage, so every hold and repair buffer
    on a u_coarse path sat outside it. In r09's ECO a BUFx2 that the setup
    repair put beside ``u_coarse.u_setup.first_b[0]_reg`` (row y = 98.0 um)
    was legalized at y = 71.3 um, just below the region's lower edge at
    73.4 um, and the net to it was routed with 26.2 um on M7; that register's
    output net carried 7.8 fF after the ECO against 2.6 fF before.

Changes
-------

- 64d5d53, tree stage: leaf tolerance 30 to 20 ps, retap reach 75 to
  150 um, retap passes 4 to 6.
- 742ad59, ECO: on the extracted parasitics, before any repair, a net with
  17 loads or more whose driver's setup slack is below zero at SS is split
  by place once a load's slew reaches 150 ps (the existing split, at 20
  loads and 288 ps, stays as it was).
- 8eaaecf, region members: ``join_region`` moves to
  ``flow/layout_settings.tcl``, and the tree stage, the repair at global
  route and the ECO call it before they legalize; each logs how many cells
  joined.
- 624bc13 (after run r10 had started, so not in it), tree stage: every
  clock buffer that the tree builder or a retap pass puts inside the region
  joins its group, and the tree is legalized before the retap passes measure
  it. In r10's tree stage (8eaaecf) the registers behind the clock gates of
  ``u_coarse.u_hiz`` (``min_clk`` of ``g_class[1]``) were retapped behind
  padding buffers inside the region and came out of the stage 82 ps after
  the mean: the passes had measured the buffers where the tree builder put
  them, and the final legalization then moved them out of the region.

Trials on r09's databases
-------------------------

Each trial ran in a folder of its own with 4 threads, from a copy of the
database named in the row, in a clone of b60c5b0 with the one script changed
that the row names (t15: a clone of 8eaaecf; t16: 8eaaecf with the tree
stage of 624bc13); none is a clean checkout.

.. list-table::
   :header-rows: 1

   * - trial
     - what
     - result
   * - t11
     - ECO setup repair without buffering or cloning (sizing, Vt and pin
       swaps), on r09's routed database
     - repair's own view -101.1 ps after hold repair (r09: -66.2 ps); its
       detailed route was killed by the kernel for memory (three detailed
       routes at once, about 16 GB each, on 47 GB); not concluded
   * - t12
     - tree stage of 64d5d53 on r09's placement, then global route
     - 178 moves behind 534 padding buffers; register clock pins at SS
       363.9 to 433.4 ps (r09: 363.9 to 444.3); the port register farthest
       from its mean 28.7 ps (r09: 48.0); setup -107.6 ps at the tree stage
       (r09: -107.6), TNS -36.0 ns (r09: -30.4); global route -105.3 ps
       before and -126.6 ps after its repair (r09: -105.1 and -119.2); its
       detailed route was stopped to free memory for r10
   * - t13
     - ECO of 742ad59 on r09's routed database, finishing stage
     - 33 nets split (110 buffers); repair's own view -66.2 ps; 0 router
       violations on the first attempt; finishing stage -156.8 ps, TNS
       -13.8 ns (r09: -160.5 ps, -19.8 ns), hold +5.0 ps (FF)
   * - t14
     - placement with a fanout limit of 16 in its electrical repair, tree
       stage and global route, from r09's power grid database
     - placement -27.6 ps (r09: -7.7), 12,762.0 um2 of cells; tree stage
       -125.5 ps, TNS -55.6 ns (r09: -107.6, -30.4); global route -110.1 ps
       (r09: -105.1); not taken
   * - t15
     - ECO of 8eaaecf on r09's routed database, finishing stage
     - the same 33 nets split; 50 new cells joined the region; repair's own
       view -66.2 ps; 0 router violations on the first attempt; finishing
       stage -99.1 ps, TNS -9.7 ns, hold +5.0 ps (FF): 57.7 ps better than
       t13 on the same database, and 61.4 ps better than r09
   * - t16
     - tree stage of 624bc13 on r10's placement, then the route stage, the
       ECO stage and the finishing stage of 8eaaecf
     - 573 clock buffers joined the region; 133 moves behind 533 padding
       buffers; register clock pins at SS 373.1 to 425.0 ps at the stage's
       end (r10: 375.9 to 487.4; r09: 363.9 to 444.3); the port register
       farthest from its mean 23.5 ps (r10: 31.2); setup -114.7 ps, TNS
       -33.5 ns (r10: -117.0, -41.9); hold +7.7 ps after the stage's repair
       (r10: -29.9), 7,288 hold cells (r10: 7,490). Global route -117.7 ps
       before and -103.8 ps after its repair (r10: -99.9 and -126.1).
       Routed and extracted -103.6 ps, TNS -14.9 ns (r10: -119.9, -24.1);
       the ECO split 27 nets (115 buffers), to -80.2 ps; its own view after
       every repair -32.0 ps, TNS -0.35 ns (344 cells new or resized, 707 Vt
       swaps, 930 nets rerouted, 16 cells joined to the region); 0 router
       violations on the first attempt; finishing stage -32.6 ps, TNS
       -0.53 ns, hold +4.8 ps (FF), 53.7% by its report. Sign-off on this
       database: -32.6 ps, hold met (next section).

Trial t16 sign-off
------------------

``signoff run signoff/gunwale_hsr.toml -j 8 --out <trial folder>`` on t16's
final database and r10's synthesis netlist, in t16's clone (no lock to
compare there; its pending rows and ``runs/signoff.csv`` were r09's): SIGNOFF
FAIL, 26 passed; open: slack; failed: record, which compared the setup slack
and wire length with r09's figures. Not a clean checkout.

.. list-table::
   :header-rows: 1

   * - item
     - r10
     - t16
   * - setup, func, SS
     - -59.3 ps, 489 endpoints, -6.28 ns
     - -32.6 ps, 60 endpoints, -0.53 ns
       (``u_coarse.slice_started[3]_reg`` to ``u_coarse.a_plane_min[37]_reg``)
   * - hold
     - -10.4 ps (SS), -7.4 ps (TT), -5.2 ps (FF)
     - met at every corner: +6.9 ps (SS), +6.2 ps (TT), +4.8 ps (FF)
   * - port registers, worst offset from the mean at SS
     - 43.0 ps
     - 26.7 ps (``u_tri_in.main_data[372]_reg``)
   * - register clock pin slew (TT)
     - 46.4 ps
     - 48.0 ps
   * - slew, capacitance
     - met
     - met; worst slew 285.1 ps at SS
   * - DRC, LVS, IR, equivalence, bench, gatesim, coverage, mutants, clocks
     - pass
     - pass; IR 1.36% (VDD), 1.42% (VSS)
   * - power (TT, workload activity)
     - 115.5 mW
     - 114.9 mW

t16's -32.6 ps is the best setup figure of the project, and its hold is met
at every corner; it is a trial on r10's placement, not a clean checkout.

r10 stages
----------

Run r10 is a new clone of commit 8eaaecf with an empty build folder:
``make signoff SIGNOFF_FLAGS=--record``, 8 threads in every stage. It ran
the tree stage of 8eaaecf, not 624bc13's.

.. list-table::
   :header-rows: 1

   * - stage
     - r09
     - r10
   * - placement
     - -7.7 ps; 12,624.3 um2 of cells, SLVT 13.3%
     - +6.9 ps; 12,405.0 um2 of cells, SLVT 13.0%
   * - tree: leaf moves, padding buffers; cells joined to the region
     - 14, 23; none
     - 195, 766; 1,141
   * - tree: register clock pins at SS (min to max)
     - 363.9 to 444.3 ps
     - 375.9 to 487.4 ps (the u_coarse.u_hiz gate branches of the cause
       above)
   * - tree: setup, TNS (SS); hold cells
     - -107.6 ps, -30.4 ns; 6,486
     - -117.0 ps, -41.9 ns; 7,490
   * - global route: setup before and after repair (TNS after); cells
       joined to the region
     - -105.1 ps, -119.2 ps (-58.5 ns); none
     - -99.9 ps, -126.1 ps (-38.2 ns); 468
   * - detailed route
     - 0 violations, 34.1 minutes
     - 0 violations, 32.4 minutes
   * - routed, extracted (ECO stage's first session)
     - -127.0 ps, TNS -42.5 ns; hold -7.6 ps (FF)
     - -119.9 ps, TNS -24.1 ns; hold -12.4 ps (FF)
   * - ECO: broadcast split on extracted parasitics
     - 8 nets (30 buffers), -127.0 ps after it
     - 25 nets (101 buffers), -86.5 ps and -17.8 ns after it
   * - ECO: repair's own view after every repair
     - -66.2 ps, TNS -2.4 ns
     - -40.5 ps, TNS -1.5 ns; hold +5.1 ps
   * - ECO: changes
     - 518 cells new or resized, 885 Vt swaps, 1,955 nets rerouted
     - 255 cells new or resized, 240 Vt swaps, 700 nets rerouted; 21 new
       cells joined to the region; 5 delay cells on scan inputs
   * - ECO detailed route
     - DRT-1231 once (a D pin), 0 violations on the second attempt
     - DRT-1231 once at ``u_coarse.u_setup.first_span_y\[27\]_reg/SE``,
       0 violations on the second attempt (11.9 minutes)
   * - finishing stage (extracted): setup, TNS; hold (FF)
     - -160.5 ps, -19.8 ns; +4.8 ps
     - -59.3 ps, -6.3 ns; -5.2 ps

The gap between the ECO repair's own view and the extracted result is
18.8 ps in r10, against 94.3 ps in r09.

r10 sign-off
------------

``make signoff SIGNOFF_FLAGS=--record`` in r10's clone: SIGNOFF OPEN, 27
passed; open: slack; not applicable: frozen, antenna, rebuilt, levels,
faults, record. The lock passes.

.. list-table::
   :header-rows: 1

   * - item
     - r09
     - r10
   * - setup, func, SS
     - -160.5 ps, 732 of 29,487 endpoints, -19.8 ns
     - -59.3 ps, 489 endpoints, -6.28 ns; met at TT (+168.9 ps)
   * - worst setup path
     - ``u_coarse.u_setup.first_b[1]_reg`` to ``out_triangle[309]_reg``
     - ``u_coarse.u_hiz.g_class[0].g_entry[4].stored_min[6]_reg`` to the
       enable of the clock gate of ``g_class[0].g_entry[6]``: the
       register's clock arrives at 452.8 ps, 99 ps after the mean, behind its
       own clock gate (``g_entry[4]``), which the tree stage retapped behind
       three padding buffers (the late branches of the cause above); the
       capturing gate's clock pin is at 250.6 ps, and the two paths part at
       the clock port, so there is no reconvergence credit
   * - hold
     - met at every corner, +4.8 ps (FF)
     - -10.4 ps at SS (6 endpoints), -7.4 ps at TT and -5.2 ps at FF (9),
       all ``u_csr.g_counter[8].count[29]_reg`` and its neighbours (clk) to
       ``u_csr.s_axi_rdata`` (aclk); extracted, the mean aclk register
       arrives 37.3 ps after the mean clk register at SS, where the tree
       stage had it 11.4 ps before
   * - slew, capacitance
     - met; worst slew 288.3 ps at FF
     - met; worst slew 287.7 ps at FF (``u_coarse.a_plane_min[39]_reg/SE``)
   * - port registers over 44 ps from their mean
     - 28 of 863 at SS (47.3 ps)
     - none; worst 43.0 ps at SS (``u_coarse.slice_gy_next[5]_reg``)
   * - register clock pin slew (TT)
     - 47.1 ps
     - 46.4 ps
   * - DRC, LVS, IR, equivalence, bench, gatesim, coverage, mutants
     - pass; IR 1.36% (VDD), 1.42% (VSS)
     - pass; IR 1.36% (VDD), 1.42% (VSS); mutants as r09
   * - power (TT, workload activity)
     - 114.6 mW
     - 115.5 mW
   * - own checks
     - four-state, scan shift and floorplan pass; physical fails clk skew
       88.8 ps and aclk 61.4 ps at SS, latest pin 442.1 ps (aclk)
     - four-state, scan shift and floorplan pass; physical: utilization
       53.5% and SLVT 11.6% pass; fails clk skew 113.0 ps (SS) and 64.5 ps
       (FF), aclk 61.5 ps (SS), latest pin 432.0 ps (clk) and 444.3 ps
       (aclk) at SS

``signoff/pending``, ``runs/signoff.csv``, the README's table and its
picture carry r10's figures.

Open after r10
--------------

- Setup at SS. r10's worst paths end at clock gate enables in
  ``u_coarse.u_hiz``, launched from a late branch that 624bc13 answers
  (trial t16: -32.6 ps at sign-off, 60 endpoints, the worst now in the coarse
  walker's plane registers); with the gates' clock pins
  one gate and a subtree ahead of their registers, enable paths keep less
  time than register paths, and the gate tree and the register tree part at
  the clock port, so such paths get no reconvergence credit. Not yet looked
  into further.
- Hold on clk-to-aclk paths into ``u_csr.s_axi_rdata``: the tree stage
  balances aclk to clk on the placement estimate (aclk 11.4 ps ahead), and
  extracted it ends 37.3 ps behind, so the flow's hold repair at the tree
  stage did not see these paths short. The ECO's hold repair, on extracted
  parasitics, left +5.1 ps at FF in its own view; sign-off reads -5.2 ps at
  FF and -10.4 ps at SS, one corner a session. t16's sign-off meets hold at
  every corner; whether 624bc13 answers the cause was not looked into.
- The own clock goals (clk skew 113.0 ps against 60 ps at SS).
- The repair at global route still loses setup after its own legalization
  and the whole second global route (r10: -99.9 to -126.1 ps; t16: -117.7
  to -103.8 ps).
- Synthesis does not repeat its netlist (above).
- DRT-1231 in the ECO's detailed route, once in r10, at an SE pin.

``.ci/run`` passed with an empty HOME in a fresh clone of 624bc13.

Synthesis does not repeat
-------------------------

r10's placement read +6.9 ps where r09's read -7.7 ps, though nothing that
placement reads changed in function between them (the one change to
``flow/place.tcl`` moved ``join_region`` to ``flow/layout_settings.tcl``).
The synthesis netlists differ: r09's and r10's ``1_synth.v`` have the same
cell statistics (``synth_stat.txt`` is identical) but differ in wire names
and order in 12,688 lines, and two syntheses of the same checkout started
side by side in scratch folders also gave different files. So a clean
checkout does not repeat a run exactly from synthesis on, whatever the
thread count; which pass brings the difference in was not looked into.

Memory
------

Three detailed routes at once (trial t11's ECO route, t12's and t13's) took
about 16 GB each on this machine's 47 GB, and the kernel killed t11's. At
most two detailed routes run side by side from here.
