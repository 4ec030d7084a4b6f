r06: placement against 80 ps, tree walk through wire buffers
============================================================

Run r06 is ``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of
commit f4082f9 (8 threads), the frozen RTL with two flow changes over r05:
placement against 80 ps of extra setup uncertainty in place of 40, and the
tree stage's walk through every buffer on the clock net (see
:doc:`t06_setup_trials`). It was stopped after the tree stage, and commit
26a3931 took the allowance back to 40 ps.

.. list-table::
   :header-rows: 1

   * - item
     - r05 (9a61b0c)
     - r06 (f4082f9)
   * - synthesis
     - 78,998 logic cells, 10,753.3 um2
     - the same counts and area
   * - placed cells
     - 12,468.5 um2 (48.9%), SLVT 13.5%
     - 12,755.6 um2 (49.9%), SLVT 15.8%
   * - placed setup WNS, specification's uncertainty
     - +8.7 ps
     - -11.0 ps, TNS -45.1 ps
   * - placement repair against the allowance
     - met
     - -71.4 ps, RSZ-0062 (unable to repair all setup violations)
   * - after the tree: setup WNS, TNS (SS)
     - -64.9 ps, -21.9 ns
     - -115.2 ps, -14.2 ns
   * - after the tree: hold (FF)
     - -15.4 ps
     - -30.1 ps
   * - hold cells (under 50 ps of setup slack)
     - 7,395 (64)
     - 7,296 (15)
   * - port registers, farthest from their mean (SS)
     - +47.3 ps (``u_tri_in.main_data[75]_reg``)
     - -35.1 ps (``u_tri_in.main_data[228]_reg``)
   * - latest register clock pin, port registers (SS)
     - 441.8 ps
     - 426.4 ps

The worst placed path is that of r05's routed database
(``u_coarse.u_setup.first_b[15]_reg`` to ``out_triangle[412]_reg``). The
larger allowance changes the timing-driven global placement as well as the
repair, and the repair stopped 71.4 ps short of its own target with 2.3% more
cell area. After the tree the worst paths were again in the coarse setup stage
(``first_a[2]_reg`` to ``out_triangle[309]_reg``, -115.2 ps) and, new, into the
depth register file's entry clock gates
(``u_coarse.u_hiz.g_class[0].g_entry[5].stored_min[5]_reg`` to
``g_entry[8].u_min_gate``, -100.7 ps).

The tree walk did what it was for: no port register is more than 35.1 ps from
the mean after the tree, against 47.3 ps in r05. The same tree stage run on
r05's placement with 4 threads (a scratch trial, not a flow run) ended at
-54.3 ps, TNS -10.3 ns, hold -15.4 ps, 6,913 hold cells, 5 of them under 50 ps
of setup slack, and port registers within 32.6 ps of their mean.

Run r07 is the same flow with the allowance at 40 ps again.
