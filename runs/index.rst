Runs
====

RTL freeze: commit bc93b25. Runs r04 to r12 build the frozen RTL. An RTL
change from there needs a reason from a report, a review or a failing test:
run r13 builds the RTL of 3119b5a and later runs that of 5a6fe5b, whose
reasons their commit messages give.

One row per run of the flow that decided something. Timing is at SS
(0.63 V, 100 C) in the ``func`` mode with 25 ps setup uncertainty and 5%
derates, from estimated placement parasitics unless the stage says otherwise.
Hold is at the stage's own corner. Area is standard-cell area without fill,
decap and taps, plus macros.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ns)
     - hold WNS (ps)
     - overflow
     - DRC
     - area (um2)
     - record
   * - p01
     - 22c9ee9
     - placement
     - -752
     - -810
     - +20.6
     - 0
     - not routed
     - 12,850 + 2,762
     - :doc:`p01_first_placement`
   * - p02
     - 18f0899
     - placement with repair_timing
     - -332
     - -628
     - +9.3
     - not run
     - not routed
     - 13,047 + 2,762
     - :doc:`p02_placement_timing_repair`
   * - p03
     - 946d5cd
     - placement with repair_timing and SLVT
     - -92
     - -55.6
     - +10.6
     - not run
     - not routed
     - 12,758 + 2,762
     - :doc:`p03_rtl_timing_fixes`
   * - p04
     - 2502b72
     - placement, second repair after legalization
     - -94
     - -29.4
     - +12.4
     - not run
     - not routed
     - 13,029 + 2,762
     - :doc:`p04_hiz_target`
   * - p05
     - 8279a19
     - placement
     - -9.1
     - -0.06
     - +11.3
     - not run
     - not routed
     - 12,143 + 2,762
     - :doc:`p05_entry_clock_gates`
   * - p06
     - 809368e
     - placement, outline with 8% growth
     - -11.5
     - -0.05
     - +12.6
     - not run
     - not routed
     - 12,128 + 2,762
     - :doc:`p05_entry_clock_gates`
   * - c05
     - 8279a19
     - clock tree (stopped in repair)
     - -358 before repair
     - -55 before repair
     - not reached
     - not run
     - not routed
     - not reported
     - :doc:`c05_first_clock_tree`
   * - p07
     - ecd9200
     - placement
     - +1.5
     - 0.0
     - +12.3
     - not run
     - not routed
     - 12,155 + 2,762
     - :doc:`p05_entry_clock_gates`
   * - s01
     - ecd9200
     - synthesis, both register file sizes
     -
     -
     -
     -
     -
     - 76,694 and 75,201 logic cells
     - :doc:`s01_cell_count`
   * - p08
     - 2464412
     - placement, 32 register file entries
     - -2.9
     - -0.004
     - +12.7
     - not run
     - not routed
     - 11,641 + 2,762
     - :doc:`p08_final_placement`
   * - r01
     - 22c9ee9
     - routed and extracted (early netlist)
     - -618
     - -1,343
     - -10.7 (FF)
     - 0
     - 0
     - 54.7% utilization
     - :doc:`r01_first_back_end_pass`
   * - r02
     - d278531
     - routed, extracted, whole sign-off
     - -113.7
     - -34.4
     - -8.6 (FF)
     - 0
     - 0 from the router; sign-off DRC: M6.W.2, V7.M7.EN.1
     - 12,901 + 2,762 (55.5%)
     - :doc:`r02_first_full_pass`
   * - r03
     - 6670b92
     - clock tree, three trials
     - -167.9
     - -91.4
     - -35.0 (FF)
     - not run
     - not routed
     - 13,588 + 2,762
     - :doc:`r03_clock_tree_trials`
   * - r04
     - e87053b
     - routed, extracted, whole sign-off (frozen RTL)
     - -341.2
     - -168.2
     - -4.4 (FF), -14.2 (SS)
     - 0
     - 0 from the router; sign-off DRC: none beyond stock rules
     - 13,603 + 2,762 (55.9%)
     - :doc:`r04_frozen_rtl_pass`
   * - r05
     - 9a61b0c
     - routed, ECO, extracted, whole sign-off (frozen RTL)
     - -68.6
     - -5.4
     - +4.9 (FF)
     - 0
     - 0 from the router; sign-off DRC: none beyond stock rules
     - 13,842 + 2,762 (53.4%)
     - :doc:`r05_closure_pass`
   * - t06
     - 4139502
     - placement of an RTL trial (stopped, taken back in 6336315)
     - -83.1 (40 ps extra)
     - -6.1
     - +11.9
     - not run
     - not routed
     - 12,925 + 2,762
     - :doc:`t06_setup_trials`
   * - r06
     - f4082f9
     - clock tree (clean checkout, stopped)
     - -115.2
     - -14.2
     - -30.1 (FF)
     - not run
     - not routed
     - 12,756 + 2,762 placed
     - :doc:`r06_placement_allowance`
   * - r07
     - 26a3931
     - routed, extracted (clean checkout); ECO stopped (DRT-1231)
     - -119.7
     - -74.2
     - -6.2 (FF)
     - 0
     - 0 from the router
     - 13,976 + 2,762 (routed)
     - :doc:`r07_clean_checkout`
   * - r07b
     - cbec89d
     - r07 continued from the ECO stage, whole sign-off (not a clean checkout)
     - -99.9
     - -24.8
     - -4.0 (TT), -2.7 (FF)
     - 0
     - 415 from the ECO router; sign-off DRC passes
     - 13,889 + 2,762 (53.5%)
     - :doc:`r07_clean_checkout`
   * - r08t
     - 52fa621
     - r07's routed database through the ECO stage and whole sign-off (not a
       clean checkout)
     - -101.2
     - -27.3
     - -0.8 (FF)
     - 0
     - 0 from the ECO router after one retry; sign-off DRC passes
     - 13,889 + 2,762 (53.5%)
     - :doc:`r08_clean_release`
   * - r08
     - 05a9c85
     - whole sign-off from a clean checkout (008d57f, pulled forward before
       the ECO stage); release database
     - -123.5
     - -11.3
     - +2.8 (FF)
     - 0
     - 0 from the ECO router after one retry; sign-off DRC passes
     - 13,860 + 2,762 (53.4%)
     - :doc:`r08_clean_release`
   * - t08
     - e63508d (scratch change)
     - ECO stage on r08's routed database with a fanout limit of 32 (trial);
       detailed route stopped on DRT-1231 twice, third attempt stopped
     - -15.5 (global-route estimate)
     - -0.06
     - not judged
     - not run
     - not routed
     - not measured
     - :doc:`r08_clean_release`
   * - t09
     - 6960a77
     - ECO stage (parasitics for changed nets, broadcast split after setup
       repair) and finishing stage on r08's routed database (trial)
     - -93.1
     - -20.3
     - +0.2 (FF)
     - 0
     - 0 from the ECO router, first attempt
     - 13,994.3 + 2,762 (53.8% by the finishing stage's report, which
       read 53.8% for r08 where the own check reads 53.4%)
     - :doc:`r09_wire_estimate`
   * - t09b
     - b65808d
     - the same with the split first on extracted parasitics, finishing stage
       and sign-off on r08's routed database (trial, not a clean checkout)
     - -58.6
     - -10.2
     - -5.4 (FF), -3.3 (TT), one endpoint
     - 0
     - 0 from the ECO router after one retry; sign-off DRC passes
     - 14,000.3 + 2,762 (53.9% by the finishing stage's report)
     - :doc:`r09_wire_estimate`
   * - r09
     - b65808d
     - whole sign-off from a clean checkout (645a769 to the route, pulled to
       b65808d for the ECO stage); wire estimate scaled to extraction
     - -160.5
     - -19.8
     - +4.8 (FF)
     - 0
     - 0 from the ECO router after one retry; sign-off DRC passes
     - 13,983 + 2,762 (53.8%, own check; 54.2% by the finishing stage's
       report)
     - :doc:`r09_wire_estimate`
   * - t10
     - b65808d
     - a second ECO round on r09's ECO database, finishing stage (trial)
     - -236.5
     - -33.1
     - +5.1 (FF)
     - 0
     - 0 from the ECO router after one retry
     - 14,136.9 + 2,762 (54.3% by the finishing stage's report)
     - :doc:`r09_wire_estimate`
   * - t11
     - b60c5b0 with -skip_buffering -skip_gate_cloning
     - ECO setup repair without buffering or cloning on r09's routed
       database (trial); its detailed route was killed for memory
     - -101.1 (repair's own view)
     - -5.1 (repair's own view)
     - not reached
     - 0
     - not routed
     - not reached
     - :doc:`r10_region_members`
   * - t12
     - b60c5b0 with the tree settings of 64d5d53
     - tree stage and global route on r09's placement (trial)
     - -126.6 (global route, after its repair)
     - -55.4
     - +1.4 (FF)
     - 0
     - not routed (stopped)
     - 14,001.8 + 2,762 after the tree stage
     - :doc:`r10_region_members`
   * - t13
     - b60c5b0 with the ECO script of 742ad59
     - ECO and finishing stage on r09's routed database (trial)
     - -156.8
     - -13.8
     - +5.0 (FF)
     - 0
     - 0 from the ECO router, first attempt
     - 14,119.5 + 2,762 (54.2% by the finishing stage's report)
     - :doc:`r10_region_members`
   * - t14
     - b60c5b0 with a fanout limit of 16 in placement
     - placement, tree stage and global route from r09's power grid
       database (trial, not taken)
     - -110.1 (global route, before its repair)
     - -51.4
     - -22.9 (FF, before repair)
     - 0
     - not routed (stopped)
     - 12,762.0 + 2,762 after placement
     - :doc:`r10_region_members`
   * - t15
     - 8eaaecf
     - ECO and finishing stage on r09's routed database (trial)
     - -99.1
     - -9.7
     - +5.0 (FF)
     - 0
     - 0 from the ECO router, first attempt
     - 14,119.5 + 2,762 (54.2% by the finishing stage's report)
     - :doc:`r10_region_members`
   * - r10
     - 8eaaecf
     - whole sign-off from a clean checkout; repair buffers kept in
       u_coarse's region, broadcast nets on failing paths split, tree
       tolerance 20 ps
     - -59.3
     - -6.3
     - -10.4 (SS), -7.4 (TT), -5.2 (FF)
     - 0
     - 0 from the ECO router after one retry; sign-off DRC passes
     - 13,881 + 2,762 (53.5%, own check; 53.9% by the finishing stage's
       report)
     - :doc:`r10_region_members`
   * - t16
     - 8eaaecf with the tree stage of 624bc13
     - tree stage on r10's placement, route, ECO and finishing stages
       (trial)
     - -32.6 (sign-off on the trial database; the finishing stage read
       the same)
     - -0.53
     - +4.8 (FF), met at every corner
     - 0
     - 0 from the ECO router, first attempt
     - 13,935.1 + 2,762 (53.7% by the finishing stage's report)
     - :doc:`r10_region_members`
   * - t17
     - 8eaaecf with a useful-skew ECO script (uncommitted, of e76bd5a's
       session)
     - one ECO pass with useful skew on t16's routed database, finishing
       (trial)
     - -11.3 (sign-off on the trial database)
     - -0.24
     - +2.3 (FF), met at every corner
     - 0
     - 0 from the ECO router, first attempt
     - 13,936.4 + 2,762 (53.7% by the finishing stage's report)
     - :doc:`r12_useful_skew`
   * - t18
     - 400cc0d
     - ECO pass 2 on t17's pass-1 result, finishing (trial)
     - -17.0 (finishing stage)
     - -0.27
     - +4.8 (FF)
     - 0
     - 0 from the ECO router, first attempt
     - 13,939.7 + 2,762 (53.7% by the finishing stage's report)
     - :doc:`r12_useful_skew`
   * - r11
     - d3b38a6 (flow of 624bc13)
     - whole sign-off from a clean checkout; tree stage with region
       members, one ECO pass
     - -53.7
     - -3.04
     - +1.6 (SS), met at every corner
     - 0
     - 0 from the ECO router, first attempt; sign-off DRC passes
     - 14,184 + 2,762 (54.5%, own check; 54.9% by the finishing stage's
       report)
     - :doc:`r12_useful_skew`
   * - r12
     - 9aa8df9 (clone of 14caa58, pulled before the ECO stage; see record)
     - whole sign-off; useful skew in the ECO, two ECO passes with a check,
       clock buffers kept from the repairs, clock pin slew upsizing
     - -39.8
     - -0.81
     - +1.3 (SS), +0.3 (TT), +2.3 (FF), met at every corner
     - 0
     - 0 from the ECO router after freeing every signal net on the third
       attempt; sign-off DRC passes
     - 14,129 + 2,762 (54.3%, own check; 54.7% by the finishing stage's
       report)
     - :doc:`r12_useful_skew`
   * - b01
     - 2d26422
     - bench, workload run rewritten as an ordinary scene; 920 permille
     -
     -
     -
     -
     -
     -
     - :doc:`b01_workload_scene`
   * - r13
     - d65f12b
     - tree stage; stopped in routing after a new path from ``quad_ready``
       into the kill unit's clock gate (-81.2 ps), repaired in 5a6fe5b
     - -85.6 (tree stage; placement -27.4)
     - -21.9
     - +7.3 (FF)
     -
     -
     - 14,082 + 2,762 at the tree stage
     - :doc:`r13_tree_gates`
   * - t19
     - d65f12b with ``-clk_nets {clk aclk}`` (not committed)
     - tree stage on r13's placement, no subtree under the clock gates; not
       taken
     - -153.6
     - -109.6
     - +0.3 (FF)
     -
     -
     - 13,551 + 2,762 at the tree stage
     - :doc:`r13_tree_gates`
   * - r14
     - 5a6fe5b placed, 63ad77b tree to views, fa3fe0c sign-off (no stage
       input changed between them; see record)
     - whole sign-off on the repaired RTL, flow of r12
     - -65.7
     - -1.57
     - +5.3 (SS), +4.5 (TT), +4.8 (FF), met at every corner
     - 0
     - 0 from the ECO router, first attempt in both passes; sign-off DRC
       passes
     - 14,201 + 2,762 (54.5%, own check; 54.9% by sign-off's count)
     - :doc:`r14_rtl_repair`
   * - t20
     - 1065162, pass named 3 (scratch copy, not committed)
     - one ECO pass with series buffers removed on r14's final database; not
       a clean run
     - -44.1 (own view -13.2)
     -
     - +4.2 (FF)
     -
     - 0 from the ECO router
     - 14,308.8 + 2,762
     - :doc:`r16_series_buffers`
   * - t21
     - as t20, with the moves of the view's worst paths' cells recorded
     - repair session of t20 again; 8 of 489 view endpoints had cells moved
       more than 5 um by the legalizer
     - -13.2 (own view)
     -
     -
     -
     -
     -
     - :doc:`r16_series_buffers`
   * - r15
     - 1065162 from r14's routed database
     - stopped in ECO pass 2, repeating r16's first two passes
     - -62.8 (pass 1, extracted)
     -
     -
     -
     - 0 from the ECO router
     -
     - :doc:`r16_series_buffers`
   * - r16
     - 7a090fc from r14's routed database (stamps to the route stage
       unchanged; see record)
     - whole sign-off; release 1.1
     - -25.9
     - -0.27
     - +5.2 (SS), +4.7 (TT), +1.7 (FF), met at every corner
     - 0
     - 0 from the ECO router, first attempt in all three passes; sign-off
       DRC passes
     - 14,181 + 2,762 (54.45%, own check; 54.8% by sign-off's count)
     - :doc:`r16_series_buffers`
   * - r17
     - 40da3a7 (branch ``legal``, not merged) from r14's routed database
     - two ECO passes that repair again after the legalization; stopped while
       its views were written, not taken
     - -32.9 (ECO pass 2, extracted)
     -
     - -0.6 (FF, flow's extraction)
     -
     - 0 from the ECO router
     - 14,293.8 + 2,762
     - :doc:`r16_series_buffers`
   * - t22
     - f9e1ab2 (scratch folder) on r16's ECO result
     - recovery stage alone, its four sessions; not a clean run
     - -29.6
     - -0.3
     - +5.2 (SS), +1.7 (FF)
     -
     - 0 from the recovery's router
     - 13,882.9 + 2,762 (53.49%)
     - :doc:`r20_recovery`
   * - r18
     - f9e1ab2 from r16's build folder (stamps to the ECO stage unchanged)
     - recovery stage as t22, line for line; stopped during sign-off
     - -29.6
     - -0.3
     - +5.2 (SS), +1.7 (FF)
     -
     - 0 from the recovery's router
     - 13,882.9 + 2,762 (53.49%)
     - :doc:`r20_recovery`
   * - r19
     - c1ad49c from r16's build folder (stamps to the ECO stage unchanged)
     - sign-off; failed the power grid, LVS, routing and IR items on 12
       restored delay cells in the wrong orientation; stopped
     - -26.8
     - -0.29
     - +5.2 (SS), +1.8 (FF)
     -
     - 0 from the recovery's router; sign-off routing finds a VDD to VSS
       short on M1
     - 13,889.3 + 2,762 (53.51%)
     - :doc:`r20_recovery`
   * - r20
     - 3de45ee from r16's build folder (stamps to the ECO stage unchanged)
     - whole sign-off; release 1.2
     - -26.8
     - -0.29
     - +5.2 (SS), +5.1 (TT), +1.8 (FF), met at every corner
     - 0
     - 0 from the recovery's router, first attempt; sign-off DRC passes
     - 13,889 + 2,762 (53.51%, own check)
     - :doc:`r20_recovery`
   * - r21
     - 6929a9c, clean clone (two-session synthesis, nets named in cell
       order), pulled to c8a7eeb for the ECO stage and to efeb601 after its
       third pass stopped (RSZ-0074)
     - second ECO pass of c8a7eeb, extracted; ECO stage of efeb601 running
       from its first pass when recorded
     - -12.8 (second ECO pass, extracted; -41.5 at global route after
       repair)
     - -0.03
     - -2.7 (FF), +4.5 (SS), second ECO pass
     -
     - 0 from the router in both passes (pass 1 on its second attempt,
       after DRT-1231)
     - 14,229.2 + 2,762 (second ECO pass)
     - :doc:`r21_repeatable_synthesis`
   * - r21b
     - 6929a9c, clean clone beside r21
     - stopped in detailed route; netlist and databases to the tree stage
       byte-identical to r21's
     - -73.2 (tree stage)
     -
     - +0.6 (FF, tree stage)
     -
     - not finished
     - 14,105.1 + 2,762 (tree stage)
     - :doc:`r21_repeatable_synthesis`
   * - t23
     - 2625aca (scratch folder) on r21's routed database
     - recovery stage alone, before any ECO pass; detailed route running
       when recorded
     - -50.4 (stage's view after its changes; -42.4 on its input)
     -
     - -15.1 (SS), -5.6 (FF) on its input
     -
     - not finished
     - 13,895.1 + 2,762 (stage's view)
     - :doc:`r21_repeatable_synthesis`
   * - t24
     - c8a7eeb (scratch folder) on r21's second ECO pass result
     - recovery stage as it stands in the flow, on an ECO result
     - -12.8 (stage's view after its changes, as on its input)
     -
     - +4.5 (SS), -2.7 (FF), stage's view
     -
     - detailed route running when recorded (19,925, 1,604 and 845 after its first three iterations)
     - 13,918.6 + 2,762 (stage's view)
     - :doc:`r21_repeatable_synthesis`
   * - t25
     - efeb601 (scratch folder) on r21's second ECO pass result
     - third ECO pass's repair session, through its setup repair
     - -7.9 (pass's view after the setup repair; -12.8 on its input)
     -
     - -2.7 (FF) before the pass's hold repair
     -
     - not routed
     -
     - :doc:`r21_repeatable_synthesis`
