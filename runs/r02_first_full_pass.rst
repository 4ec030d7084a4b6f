r02: first full pass of the landed design
=========================================

The landed RTL (commit 5812260, 32 register file entries) was taken from
synthesis to GDS and the hand-off views with the flow of commit d278531, and
the whole sign-off was run on it. This is the first routed database of the
design at full size.

.. list-table::
   :header-rows: 1

   * - stage
     - figures
   * - synthesis
     - 75,201 logic cells, 13,288 flops, 201 clock gates
   * - placement
     - 51.1% utilization, setup WNS -5.1 ps, TNS -25.9 ps, hold +12.3 ps
       (estimated wires, ideal clocks)
   * - clock tree, before repair
     - setup WNS -265.9 ps at ``u_tri_in.u_main_gate.u_cell/ENA``, 1,174
       endpoints
   * - clock tree, after setup repair
     - setup WNS -112.4 ps, 561 endpoints
   * - clock tree, after hold repair and legalization
     - 7,103 hold cells; setup WNS -180.4 ps, TNS -12.1 ns; hold -29.0 ps (FF)
   * - global route
     - overflow 0 (M2 41.9%, M3 37.6%, M4 25.1%, M5 8.0%); setup -197.2 ps,
       -146.5 ps after repair; hold +3.4 ps
   * - detailed route
     - 0 violations after the router's iterations, 25.6 minutes on 8 threads
   * - finish, extracted
     - utilization 55.5% (12,901.0 um2 of cells and 2,762.1 um2 of macros over
       28,226.9 um2); setup -113.7 ps, TNS -34.4 ns (SS); hold -8.6 ps (FF)

Clock tree
----------

The tree builder made one tree over the 201 clock gates and one over the
1,639 free registers, and delayed the register tree's root by six BUFx16f to
match the gated branches. It hung eight leaf clusters of free registers on
distant taps, up to 125 ps after the mean register latency (402 ps at SS),
and the register file clock pins arrived last::

   clk    slow   free   1639   398.9   411.9   507.0
   port registers: u_tri_in.triangle_accepted_reg   +104.1 ps
   register file clock pins up to 556.4 ps

The new step in ``flow/cts.tcl`` moves each leaf or register file buffer that
is more than 30 ps from the mean to a trunk or clock gate net that makes up
the difference, behind BUFx4 padding. Here it made 19 moves with 75 padding
buffers, which took the clk registers to 369 to 438 ps and every port register
to within 24 ps of the mean. aclk took 11 buffers at its port.

Hold repair then inserted 7,103 hold cells, 5,493 of them in front of scan
inputs. Legalization moved 62,205 cells (HPWL +9%, at most 29.8 um), and the
register latency spread grew to 363 to 471 ps at SS.

Timing
------

The worst endpoints after the tree were clock gate enables at the end of a
ready chain that runs from the fine rasterizer through the coarse queue and
the coarse issue back to the triangle input::

   u_fine.slice_taken[12]_reg -> u_tri_in.u_main_gate.u_cell/ENA   -265.9 ps
     gate clock pin at 221 ps, launch at 465 ps, gate setup 60 ps
   u_coarse_queue.g_tri_entry[1].u_gate.u_cell/ENA                  -145.5 ps
   u_coarse.u_setup.u_first_gate.u_cell/ENA                        -112.7 ps
   u_coarse.u_hiz.g_class[1].g_entry[15].u_max_gate.u_cell/ENA     -74.7 ps

A gate's clock pin leads its registers by the gate and the tree below it, and
the gate takes about 60 ps of setup at SS. The enables that placement met with
ideal clocks lose that much once the tree is built. Commits 6ddf6db and bc93b25
take the pop out of the coarse queue's full flag and entry gates, and move the
load decisions of the triangle input and the coarse setup stage from gate
enables to data multiplexers.

Sign-off
--------

``signoff run signoff/gunwale_hsr.toml -j 4 --record`` on this database:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - setup, func, SS
     - -113.75 ps, 1,484 of 28,128 endpoints, -34.42 ns in all
   * - hold, func and shift, FF
     - -8.6 ps, 14 endpoints (register file write data)
   * - hold, func and shift, SS
     - -5.0 ps, 3 endpoints (scan input of ``u_rst_sync.first_reg``)
   * - electrical
     - one pin over the slew limit, ``u_tri_in.u_spare_gate.u_cell/ENA``
       325.6 ps against 320
   * - IR drop
     - 3.21% on VDD and 3.12% on VSS against 2%, worst at the output queue
       macro (22.4 mV); the register file banks read 1.9%
   * - clocks
     - 3 of 863 port registers more than 44 ps from the mean at SS (worst
       ``u_coarse.u_hiz.g_class[0].g_entry[4].stored_max[12]_reg`` at
       431.8 ps against 374.3 ps); 32 register clock pins over 60 ps of slew
       at TT (worst ``u_tri_in.ready_reg/CLK``, 71.2 ps)
   * - DRC
     - M6.W.2 (215 markers in the sampled windows) and V7.M7.EN.1 (41), at
       the grid's via stacks from M5 to M8
   * - structure
     - the lockup latch, the constant AXI responses and 35 unread inputs
       were not yet listed under [[allow]]
   * - passed
     - lock, size, design, bench, coverage, mutants, gatesim (synthesized and
       final netlists), equiv, rtl, crossings, placement, macros, grid,
       routing, antenna, lvs, power (105.5 mW), parasitics, corners, sdc,
       constrained, exceptions, goals

The verdict was SIGNOFF FAIL, because the pending list still carried rows for
checks that now pass. ``runs/signoff.csv`` holds the run's figures.

The IR drop came from the grid: each 8.36 um wide register file had one M5
strap over it, so all its M4 supply stripes met the grid through one via each
and that strap carried 1.8 mA. Commit 242639e puts M5 strap pairs every
2.7 um. The register file inputs needed about 50 ps of hold while the worst
setup slack into a register file was +329 ps and out of one +91 ps, so commit
1abeab7 clocks the register files 60 ps ahead of the mean.

pdngen filled each 0.12 x 1.6 um crossing of an M5 strap and an M8 strap with
20 rows of V5 and V6 and 21 of V7, so every M6 pad was 1.5 um tall and the
last V7 cuts stood at the ends of their M7 pad. Commit e87053b limits the
stacks to six rows.
