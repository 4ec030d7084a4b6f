r07: whole sign-off from a clean checkout
=========================================

Run r07 is ``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of
commit 26a3931 (a new clone with an empty build folder, 8 threads in every
stage): the frozen RTL, the flow of r05 with the tree stage's walk through
every buffer on the clock net (f4082f9, see :doc:`t06_setup_trials`), and
placement against 40 ps of extra uncertainty as in r05. Synthesis gave the same
cell counts and area as r05 (78,998 logic cells, 10,753.3 um2).

.. list-table::
   :header-rows: 1

   * - stage
     - r05
     - r07
   * - placement (setup at the specification's uncertainty)
     - +8.7 ps; 12,468.5 um2 of cells, SLVT 13.5%
     - +6.9 ps; 12,509.2 um2 of cells, SLVT 11.9%
   * - tree: leaf moves, padding buffers
     - 19, 31
     - 87, 197
   * - tree: setup, TNS (SS); hold (FF)
     - -64.9 ps, -21.9 ns; -15.4 ps
     - -79.6 ps, -36.2 ns; -14.1 ps
   * - tree: hold cells (under 50 ps of setup slack)
     - 7,395 (64)
     - 7,029 (1)
   * - tree: port registers, farthest from their mean (SS)
     - +47.3 ps
     - -21.6 ps (``u_tri_in.main_data[327]_reg``)
   * - global route: overflow; setup after repair; hold
     - 0; -96.7 ps; met
     - 0 (M2 41.9%, M3 39.0%); -108.5 ps, TNS -70.8 ns; +7.3 ps
   * - detailed route
     - 0 violations, 33.8 minutes
     - 0 violations, 35.9 minutes
   * - routed, extracted (ECO stage's first session)
     - -96.2 ps, TNS -45.2 ns; hold -6.6 ps (FF)
     - -119.7 ps, TNS -74.2 ns; hold -6.2 ps (FF)
   * - ECO
     - 257 cells new or resized, 548 Vt swaps, 1,021 nets rerouted
     - 577 cells new or resized, 1,832 Vt swaps, 1,905 nets rerouted; -29.0 ps
       on its own estimate
   * - ECO detailed route
     - 0 violations, 15.3 minutes
     - stopped: DRT-1231 in the second optimization pass

The ECO stage's setup repair ended at -29.0 ps on its own estimate and could
not repair every violation (RSZ-0062). Its detailed route then stopped with

.. code-block:: text

   [ERROR DRT-1231] Pin u_coarse_queue.g_tri_entry\[0\].record\[164\]_reg/SI does not have access point
   [ERROR DRT-1231] Pin u_coarse.a_plane_min\[34\]_reg/SI does not have access point
   Error: eco.tcl, 168 DRT-1231

on the scan inputs of two flops whose nets the stage had not asked it to route.
``make signoff`` ended there, with no final database, views or sign-off
result. Commit cbec89d makes the stage read such pins from its own log, take
the wires off every net on their cells and run the router again (at most twice
more).

What r07 shows before it stopped:

* The tree walk through wire buffers brings the port registers within 21.6 ps
  of their mean after the tree (r05: 47.3 ps), and leaves one hold cell on a
  path with less than 50 ps of setup slack (r05: 64).
* Setup is worse than in r05 at every stage from the tree on: -79.6 ps after
  the tree, -108.5 ps after repair at global route, -119.7 ps routed and
  extracted. With 87 leaf moves and 197 padding buffers the tree spreads its
  arrivals as widely as r05's (clk 309.7 to 482.6 ps at SS after the tree), and
  the worst paths after the tree are the coarse walker's take decision
  (``u_coarse.slice_gx_next[7]_reg``) into ``u_coarse.a_plane_up`` and the
  coarse setup stage's result registers, which in r05 were the second group
  (-64.9 ps into ``u_tri_in.main_tile``).

Run r07b continues this build from the ECO stage with cbec89d: a clone of that
commit with r07's build folder copied in, so that the content stamps rerun the
ECO stage and everything after it. It is not a clean checkout. Its ECO stage
made the same changes as r07's (577 cells new or resized, 1,832 Vt swaps), hit
DRT-1231 on the same two pins, took the wires off 10 more nets and ran the
router again in the same session. That second detailed route did not
converge: it stayed at 415 violations, nearly all shorts, from its 60th to its
64th optimization pass and ended with them (``router DRC violations 415`` in
the stage report). The retry in the same session therefore does not serve; a
retry from a new session or a fresh guide set is still to be tried. r07b went
on to the finishing stage with those violations, so its database cannot pass
sign-off DRC.

r07b sign-off
-------------

r07b then finished, wrote the views and ran the whole sign-off
(``make signoff SIGNOFF_FLAGS=--record`` in the r07b clone; the ``record``
check reported itself not applicable, so runs/signoff.csv keeps r05's figures):
SIGNOFF FAIL, 24 passed; failed: clocks, electrical; open: slack.

.. list-table::
   :header-rows: 1

   * - item
     - r05
     - r07b
   * - setup, func, SS
     - -68.6 ps, 326 endpoints, -5.4 ns
     - -99.9 ps (``first_b[0]_reg`` to ``out_triangle[310]_reg``), 857 of
       29,487 endpoints, -24.8 ns
   * - hold
     - met, +4.9 ps (FF)
     - -4.0 ps at TT and -2.7 ps at FF, ``scan_in[0]`` to
       ``u_csr.s_axi_rdata[21]_reg/SI`` (1 and 4 endpoints)
   * - port registers over 44 ps from their mean
     - 76 of 863 (+55.1 ps at SS)
     - none at any corner: 42.0 ps at SS, 23.8 ps at TT, 20.7 ps at FF
   * - clocks check
     - fail (port skew)
     - fails only on the pending row ``gunwale_hsr:clocks``, which now
       covers nothing
   * - slew
     - met
     - 14 pins over 320 ps at SS, 29 at FF (worst ``clone13739/A``, 356.8 ps
       at SS)
   * - DRC (sign-off deck, 258 rules), LVS, IR, equivalence, bench, gatesim
     - pass
     - pass; IR 1.36% (VDD), 1.42% (VSS)
   * - own check: clk skew, latest pin (SS)
     - 86.3 ps, 413.6 ps
     - 84.2 ps, 418.1 ps (aclk 61.6 ps, 442.2 ps)
   * - utilization (own check, routed)
     - 53.4%
     - 53.5%

The sign-off DRC deck passes although the ECO stage's router reported 415
violations; that difference was not looked into. The tree walk of f4082f9
closes the port register skew at sign-off. Setup, hold at the scan input and
the slew misses are worse than in r05, so r05 stays the best database and
the figures of record.
