r14: the repaired RTL through the whole flow and sign-off
=========================================================

Run r14 lays out the RTL of 5a6fe5b, which carries the repairs of 3119b5a
(kills of quads in the read-ahead stages, port outputs at the start of a
reset) and the ``quad_ready`` path that run r13 showed
(:doc:`r13_tree_gates`). Its flow is that of r12 unchanged.

How it was made
---------------

A clone of 5a6fe5b with an empty build folder ran ``make place``. It was then
pulled to 63ad77b and ran ``make views``, and pulled to fa3fe0c for ``make
signoff SIGNOFF_FLAGS=--record``. No commit between 5a6fe5b and fa3fe0c
changes an input of a flow stage (RTL, constraints, ``flow/``, settings); they
change the bench cases, the model's cases, the own checks, signoff/pending and
documents. Every stage ran with 8 threads.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - r14
     - r12
   * - synthesis
     - 83,670 cells (79,555 of logic), 13,760 flops, 201 clock gates
     - 83,095 cells
   * - placement: setup WNS, TNS; utilization with taps
     - -42.0 ps, -0.30 ns; 49.5%
     - -19.2 ps
   * - tree stage
     - 334 retaps behind 2,447 padding buffers; register clock pins at SS
       307.8 to 490.6 ps; -93.0 ps, -66.5 ns
     - 198 retaps behind 4,670 pads; 316.6 to 493.1 ps
   * - global route: before and after repair
     - -101.9 ps, -71.2 ps
     - -85.4 ps, -84.0 ps
   * - detailed route
     - 0 violations, 49.6 minutes
     - 27.4 minutes
   * - ECO pass 1: extracted input; own view after repair; extracted result
     - -73.0 ps; -42.6 ps (hold +5.0 SS, +5.1 FF); -69.2 ps. 48 then 47 and
       33 useful-skew moves before the repair, 15 after; 735 cells new or
       resized, 22 registers clocked earlier, 121 padding buffers; routed on
       the first attempt
     - -65.2 ps; -32.5 ps; -49.8 ps
   * - ECO pass 2: own view after repair; extracted result
     - -44.7 ps (hold +5.3 SS, +5.1 FF); -65.7 ps, kept (input -69.2 ps);
       265 cells, 6 registers clocked earlier, 37 padding buffers; routed on
       the first attempt
     - -26.0 ps; -39.8 ps
   * - finishing stage (extracted)
     - -65.7 ps, -1.57 ns; hold +4.8 ps (FF); 14,326.1 um2 of cells, 54.9%
       by its report
     - -39.8 ps

The ECO's own view and extraction parted by 26.6 ps in pass 1 and 21.0 ps in
pass 2 (r12: 17.3 and 13.8 ps).

Where the setup time goes
-------------------------

On pass 1's extracted result (SS, scratch session with its SPEF), 17 of the 20
worst endpoints come from one launch register, through about 30 levels of
SLVT logic in the coarse setup stage::

    -69.2  u_coarse.u_setup.first_b[47]_reg/QN -> u_coarse.u_setup.out_triangle[480]_reg/D
    -64.2  u_coarse.u_setup.first_b[47]_reg/QN -> u_coarse.u_setup.out_triangle[378]_reg/D
    -62.4  u_coarse.u_setup.first_b[47]_reg/QN -> u_coarse.u_setup.out_triangle[372]_reg/D
    -33.8  u_tri_in.main_data[294]_reg/QN -> u_coarse.u_setup.first_plane[31]_reg/D
    -32.1  u_coarse.slice_gx_next[7]_reg/QN -> u_coarse.a_plane_up[38]_reg/D

The launch clock arrives at 394.0 ps behind a clock gate and its two subtree
buffers, the data path takes 914.5 ps to the capture register's D, and the
capture register already has its two padding buffers (1,270.7 ps). The launch
register has +122.8 ps at its own D, but the useful skew moves a register by
one clock level at most, and the repair does not shorten the path further.

Sign-off
--------

``make signoff SIGNOFF_FLAGS=--record`` (the command with ``-j 8``, then the
own checks)::

    OPEN  slack        35 of 36 items passed, 542 s
    SIGNOFF OPEN gunwale_hsr (not signed off): 27 passed; open: slack; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - item
     - r14
     - r12
   * - setup at SS (``func``)
     - -65.7 ps, 70 of 29,511 endpoints, -1.57 ns; worst
       ``u_coarse.u_setup.first_b[46]_reg`` to ``out_triangle[478]_reg``
     - -39.8 ps, 52 endpoints, -0.81 ns
   * - setup at TT, FF
     - +144.5 ps, +222.0 ps (both ``quad_ready`` into
       ``u_out_queue.prefetch_count[2]_reg``)
     - +166.0 ps at TT
   * - hold at SS, TT, FF (both modes)
     - +5.3, +4.5, +4.8 ps
     - +1.3, +0.3, +2.3 ps
   * - output setup at SS
     - +110.0 ps, ``u_rst_sync.q_reg`` to ``kill_valid`` (the reset gate of
       3119b5a)
     -
   * - port register skew; register clock pin slew at TT
     - 26.4 ps (clk, SS); 54.6 ps
     - 33.6 ps; 52.7 ps
   * - slew at SS; IR drop VDD, VSS
     - 284.2 ps; 1.36%, 1.42%
     - 279.2 ps; 1.36%, 1.42%
   * - power (TT, workload scene)
     - 119.6 mW (register files 82.0 mW, clock network 16.9 mW)
     - 115.9 mW (earlier workload case)
   * - bench, gatesim, coverage, mutants
     - 12 of 12; 24 of 24; 99.9% lines, 99.8% branches; 27 of 30 and 20 of
       20, survivors 0, 9 and 29
     - 12 of 12; 24 of 24; 99.9%, 99.7%; 28 of 30 and 19 of 20
   * - crossings, structure, equiv, rtl, DRC, LVS
     - pass (the new path from ``aresetn`` to ``s_axi_bvalid`` and
       ``s_axi_rvalid`` included)
     - pass

The record item wrote r14's figures to ``runs/signoff.csv`` and compared
nothing. Of the own checks, ``make four-state`` and ``make scan-shift`` (16
chains of 860 flops on the final netlist) pass. ``make check-floorplan`` on
the final database passes every item but utilization, which is open under
its row in ``signoff/pending``::

    OPEN utilization          54.51%: routed cells 14201.5 um2 + macros 2762.1 um2 over core 31120.1 um2, without fill, decap and taps; target 53% +/- 1 point (listed in signoff/pending)
    PASS hiz_region           all 28369 cells of u_coarse and 4272 joined buffers inside hiz_region; 0 other cells inside, not judged

``make check-physical`` fails five items, so ``make signoff`` ends with an
error::

    FAIL utilization          54.5% (cells 14201 + macros 2762 um2 over core 31120 um2), target 53% +/- 1 points, routed
    FAIL skew clk slow        87.7 ps over 13688 registers (342.7 to 430.4 ps), limit 60 ps, extracted
    FAIL insertion clk slow   latest register clock pin 430.4 ps, mean 380.8 ps, limit 400 ps
    FAIL skew aclk slow       66.0 ps over 73 registers (405.4 to 471.4 ps), limit 60 ps, extracted
    FAIL insertion aclk slow  latest register clock pin 471.4 ps, mean 414.6 ps, limit 400 ps

The aclk figures come from the scan lockup latch's falling edge; the aclk
flops span 405.4 to 415.9 ps.

Open
----

- Setup at SS, as above. The ECO's own view and extraction parted by more
  than in r12, and the worst paths run through about 30 levels of the coarse
  setup stage, where the useful skew has used its one clock level and two
  padding buffers.
- The tree stage still spreads the register clock pins over about 180 ps at
  SS; the late registers sit behind the subtrees that the tree builder puts
  under the clock gates (:doc:`r13_tree_gates`).
- Utilization and the clock goals of the own checks, as listed in
  ``signoff/pending``.

