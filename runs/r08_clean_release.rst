r08: whole sign-off from a clean checkout, and release
======================================================

Run r08 is ``make signoff SIGNOFF_FLAGS=--record`` in a new clone of commit
008d57f with an empty build folder, 8 threads in every stage. The clone was
pulled forward twice while the flow ran, each time before the ECO stage began:
to 52fa621 (ECO stage only) during the tree stage, and to 05a9c85 during the
route stage. Between 008d57f and 05a9c85 only the ECO script, the testbench,
the formal checks and documents changed, so every stage before the ECO ran
from the same inputs as a clean checkout of 05a9c85, and the ECO stage, the
finishing stage, the views and the sign-off ran from 05a9c85 itself.

Test r08t ran the ECO stage of 52fa621 first on r07's routed database, to see
the new detailed route session work before r08 reached it.

ECO detailed route
------------------

Run r07 stopped in the ECO stage's detailed route on DRT-1231 (a pin without
an access point) at the SI pins of two scan flops, and r07b's retry in the
same session ended with 415 violations. From 008d57f the ECO stage saves its
globally routed database (``6_eco_grt.odb``) after checking that every new net
has a guide, and routes it in detail in a session of its own. When that
session stops on DRT-1231, make lists the pins that its log names and runs the
session again from the saved database, with every net on their cells freed;
the third and last attempt frees every signal net.

r08t stopped on the same two pins as r07
(``u_coarse_queue.g_tri_entry\[0\].record\[164\]_reg/SI`` and
``u_coarse.a_plane_min\[34\]_reg/SI``) after 24 minutes. Its retry then failed
to find the cells, because the database keeps the log's bracket escapes in
these names (fixed in 52fa621). With that fix the second attempt freed 10
nets and routed with 0 violations in 19.9 minutes.

r08t sign-off
-------------

r08t went on through the finishing stage, the views and ``make signoff``
(not recorded). The lock check was not applicable in that clone's folder, and
its pending rows were those of 26a3931.

.. list-table::
   :header-rows: 1

   * - item
     - r07b
     - r08t
   * - ECO changes
     - 577 cells new or resized, 1,832 Vt swaps, 1,905 nets rerouted
     - 580 cells new or resized (3 delay cells on scan inputs), 1,832 Vt
       swaps, 1,911 nets rerouted
   * - ECO router
     - 415 violations after a retry in the same session
     - 0 violations after a retry in a new session
   * - setup, func, SS
     - -99.9 ps, 857 endpoints, -24.8 ns
     - -101.2 ps (``first_b[0]_reg`` to ``out_triangle[310]_reg``), 908
       endpoints, -27.3 ns
   * - hold
     - -4.0 ps at TT, -2.7 ps at FF (``scan_in[0]``)
     - -0.8 ps at FF, ``tri_data[343]`` to ``u_tri_in.main_data[343]_reg/D``
       (2 endpoints); the scan inputs pass
   * - slew over 320 ps (SS, TT, FF)
     - 14, not read, 29
     - 13, 18, 52 (worst ``clone13739/A``, 376.7 ps at FF)
   * - DRC, LVS, IR, equivalence, bench, gatesim, mutants
     - pass
     - pass
   * - port registers over 44 ps from their mean
     - none
     - none
   * - own check: clk skew, latest pin (SS)
     - 84.2 ps, 418.1 ps
     - 84.1 ps, 418.1 ps (aclk 61.6 ps, 442.2 ps)

The retry from the saved database works. The slew misses are therefore not
the failed route's: 44 of the 52 pins in the finishing stage's report were
within the limit in the ECO stage's report before its repair (which lists 38
others, all repaired), because the ECO stage's setup repair sizes up loads
and leaves their drivers' other pins unchecked. 05a9c85 runs the electrical
repair again after the setup repair, ahead of hold repair.

r08 stages
----------

Synthesis gave the same cell counts as r07 (83,095 standard cells), but named
its nets differently, so placement did not repeat r07's.

.. list-table::
   :header-rows: 1

   * - stage
     - r07
     - r08
   * - placement (setup at the specification's uncertainty)
     - +6.9 ps; 12,509.2 um2 of cells, SLVT 11.9%
     - +10.8 ps; 12,481.8 um2 of cells, SLVT 11.9%
   * - tree: leaf moves, padding buffers
     - 87, 197
     - 83, 221
   * - tree: setup, TNS (SS); hold (FF)
     - -79.6 ps, -36.2 ns; -14.1 ps
     - -80.0 ps, -13.0 ns; -15.2 ps
   * - tree: hold cells (under 50 ps of setup slack)
     - 7,029 (1)
     - 7,061 (12)
   * - global route: setup before and after repair; hold
     - -108.5 ps after repair; +7.3 ps
     - -113.1 ps, -124.7 ps (TNS -53.6 ns); +3.5 ps
   * - detailed route
     - 0 violations, 35.9 minutes
     - 0 violations, 37.4 minutes
   * - routed, extracted (ECO stage's first session)
     - -119.7 ps, TNS -74.2 ns; hold -6.2 ps (FF)
     - -150.0 ps, TNS -44.2 ns; hold -2.3 ps (FF)
   * - ECO
     - 577 cells new or resized, 1,832 Vt swaps, 1,905 nets rerouted
     - 251 cells new or resized (5 delay cells on scan inputs), 691 Vt swaps,
       930 nets rerouted
   * - ECO detailed route
     - stopped: DRT-1231
     - first attempt stopped on DRT-1231 at ``u_zs.clear_flags\[121\]_reg/SI``;
       second attempt, 5 nets freed, 0 violations
   * - finishing stage (extracted): setup; hold (FF); slew pins over 320 ps
     - not reached
     - -123.5 ps, TNS -11.3 ns; +2.8 ps; 32

The ECO stage took setup from -150.0 to -123.5 ps and TNS from -44.2 to
-11.3 ns. Its electrical repair after the setup repair (05a9c85) took the
slew misses from 52 pins in r08t to 32, but the remaining ones all hang on
three buffer nets with 26 to 114 loads (``place7910``, BUFx24, 114 loads and
22 of the pins; ``place11728``, BUFx10, 26 loads and 6 pins; ``wire20732``,
BUFx24, 42 loads and 4 pins), which the repair did not split. 26 of the 32 pins were over the limit before the
ECO stage. The largest, ``place7910``, carries the fast-clear flags' update
decision, which starts at the ``clk`` reset synchronizer (``u_rst_sync.q_reg``)
and has 305.6 ps of setup slack at FF. The BUFx24 drives 94.9 fF with an output
slew of 14.5 ps, and the wire adds 152.9 ps of delay to its farthest load, so
the slew at the far pins is the wire's. Neither the flow nor sign-off limits
fanout or wire length, so no repair splits such a net into a tree. A fanout or
wire length limit for the flow's electrical repairs is the next change to try;
it has not been run.

r08 sign-off
------------

.. list-table::
   :header-rows: 1

   * - item
     - r05
     - r08
   * - ``make signoff``
     - SIGNOFF FAIL (slack, clocks and stale pending rows)
     - SIGNOFF OPEN, 26 passed; open: slack, electrical; lock passes
   * - setup, func, SS
     - -68.6 ps, 326 endpoints, -5.4 ns
     - -123.5 ps (``u_coarse.slice_started[3]_reg`` to
       ``u_coarse.u_setup.out_triangle[485]_reg``), 530 of 29,487 endpoints,
       -11.3 ns
   * - hold
     - met, +4.9 ps (FF)
     - met at every corner, +2.8 ps (FF)
   * - slew over 320 ps (SS, TT, FF)
     - none
     - 3 (321.0 ps), 4, 32 (339.1 ps at ``u_coarse.u_setup._42600/B``)
   * - port registers over 44 ps from their mean
     - 76 of 863 (+55.1 ps at SS)
     - none at any corner (25.9 ps at SS)
   * - DRC, LVS, IR, equivalence, bench, gatesim, coverage
     - pass
     - pass; IR 1.36% (VDD), 1.42% (VSS)
   * - mutants
     - 27 of 30, 19 of 20
     - 28 of 30 (mutant 29 proved equivalent by the check), 19 of 20;
       survivors 0, 9, 95
   * - power (TT, workload activity)
     - 114.6 mW
     - 115.1 mW
   * - own check: clk skew, latest pin (SS)
     - 86.3 ps, 413.6 ps
     - 84.2 ps, 417.2 ps (aclk 61.3 ps, 442.2 ps); FF clk skew 59.2 ps
       passes
   * - utilization (own check, routed)
     - 53.4%
     - 53.4%

The record option wrote r08's 17 figures to ``runs/signoff.csv``. The own
checks four-state, scan shift (16 of 16 chains) and the floorplan check pass.

r08 is the release database: it is the only run of the present flow with a
whole sign-off from a clean checkout, it passes port register skew and hold,
which r05 and r08t miss, and its open items are the two pending rows. r05
keeps the best setup figure.

Notes on the run
----------------

* make writes every stage's content stamp when it starts, not when the stage
  starts. The pulls during r08 therefore left the ECO stage's stamp holding
  008d57f's ECO script while the stage ran 05a9c85's (its log shows the
  second electrical repair). A later ``make picture`` in the clone saw the
  changed stamp and began the ECO stage again; it was stopped in its detailed
  route, but by then it had written a new ECO repair log over r08's, removed
  r08's ECO route logs and ``6_eco.odb``, and extracted ``6_route.spef``
  again. The figures above come from the console log of ``make signoff`` and
  from the finishing stage's reports, which it did not touch. The final
  database, GDS, views and sign-off folders of r08 date from before it, and
  the ``--release`` run read only those. The picture was then drawn with the
  ``make picture`` scripts, run by hand.
* The lock check compares the limits only where the project's lock folder lies
  beside the checkout. r08t's clone, away from it, reported it not applicable;
  r08's clone was given it beside it (a link outside the repository), and it
  passed.

Trial t08: a fanout limit in the ECO stage
------------------------------------------

To see whether a fanout limit splits such nets, the ECO stage's repair session
was run once more on r08's routed database, in a scratch clone whose ECO script
sets ``set_max_fanout 32`` on the design ahead of the first electrical repair
(not committed). The repair found 245 fanout violations and inserted 366
buffers in 248 nets, and no net over 32 loads was left. Setup on the session's
own global-route estimate was -15.5 ps, against -13.9 ps for r08's ECO stage on
the same estimate. That estimate also puts 130 clock gate SE pins (the scan
enable) over 320 ps, which sign-off does not see on the routed database, so its
slew figures were not compared.

The trial's detailed route was then run by hand as make runs it (7 threads).
Its first attempt stopped on DRT-1231 at ``u_zs.clear_flags\[121\]_reg/SI``,
the same pin as r08's first attempt although the two ECO stages changed
different cells, so that pin's missing access point comes with r08's routed
database and not with the ECO's changes. The second attempt, with the nets on
that cell freed, stopped at another pin (``u_tri_in.main_data\[52\]_reg/SE``).
The third attempt, which frees every signal net, was stopped at its start,
because it would not have ended before this record had to be written. The
trial was therefore not routed, extracted or signed off, and shows only that
the limit splits the nets.
