r04: full pass of the frozen RTL
================================

Commit e87053b holds the frozen RTL (last RTL change bc93b25), the clock tree
stage that moves late leaves, register file buffers and clock gates, the
register files 60 ps ahead of the mean, and the grid with M5 strap pairs every
2.7 um and via stacks of at most six cuts. It was taken from synthesis to GDS
and through the whole sign-off.

.. list-table::
   :header-rows: 1

   * - stage
     - figures
   * - synthesis
     - 78,998 logic cells, 13,748 flops, 201 clock gates
   * - placement
     - core 241.92 x 120.96 um, 51.4%; setup WNS -81.7 ps, TNS -1.6 ns; hold
       +12.3 ps (estimated wires, ideal clocks)
   * - clock tree, before repair
     - 69 moves with 171 padding buffers; setup WNS -119.7 ps, 2,006
       endpoints
   * - clock tree, after setup repair
     - -48.2 ps, 1,053 endpoints
   * - clock tree, after hold repair and legalization
     - 7,583 hold cells; setup -182.3 ps, TNS -124.5 ns; hold -61.0 ps (FF);
       legalization moved 65,055 cells (HPWL +11%, at most 34.7 um)
   * - global route
     - overflow 0 (M2 44.3%, M3 41.3%, M4 29.2%, M5 13.0%); setup -195.3 ps,
       -74.6 ps after setup repair, -327.1 ps after hold repair (968 cells
       resized) and the second global route; hold +5.5 ps
   * - detailed route
     - 0 violations, 25.4 minutes on 12 threads, 19.3 GB peak
   * - finish, extracted
     - utilization 55.9% (13,602.6 um2 of cells and 2,762.1 um2 of macros
       over 29,262.6 um2), 8,551 hold cells, all HB4xp67; setup -341.2 ps,
       TNS -168.2 ns (SS); hold -4.4 ps (FF)

The placement of this synthesis reached -81.7 ps where the placement of the
same RTL in run r03 reached -7.0 ps; the two netlists differ only in the text
of internal net names.

Late gated branch
-----------------

After the tree the gate ``u_coarse.u_setup.u_second_gate`` (731 registers,
the coarse setup stage's output) reached its registers 85 ps after the mean
at SS, and no trunk within reach was early enough to move it. Its registers
launch the worst paths (``out_triangle`` into ``u_tri_in.main_data``,
-182.3 ps after the tree). A trial that held every tree cell FIRM before hold
repair (branch of commit e87053b, not landed) showed the same branch 86.7 ps
late and ended the tree stage at -349.2 ps, so legalization does not cause it.
The tree builder's delay for this gate's branch is the next thing to fix,
either by splitting the gate by register group or by an earlier tap for it.

Hold cells in setup paths
-------------------------

Every hold cell of this run is an HB4xp67, about 100 ps at SS. The worst
path after routing runs through three of them on the coarse setup stage's
plane chain::

   u_coarse.u_setup.first_plane[9]_reg/QN   537.0
   hold18693/Y (HB4xp67)                   +120.8
   hold18970/Y (HB4xp67)                   +100.1
   hold18750/Y (HB4xp67)                    +95.3
   u_coarse.u_setup.out_triangle[276]_reg/D 1634.6, required 1293.5, -341.2

Setup after the global-route repair was -74.6 ps, and hold repair there (968
cells resized, hold cells kept) and the second global route took it to
-327.1 ps. The hold repair steps need a setup margin and smaller delay cells
(HB1 and HB2) before the next pass; neither was run in this session.

Sign-off
--------

``signoff run signoff/gunwale_hsr.toml -j 6`` on this database (not with
--record). The configuration of this commit did not yet carry the [[allow]]
entries, so structure was open; ``--only structure`` with them passes on the
same netlist.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - setup, func, SS
     - -341.16 ps, 3,394 of 29,048 endpoints, -168.2 ns in all
   * - hold
     - -14.2 ps at SS (``scan_in[10]`` to a scan input), -4.4 ps at FF (18
       endpoints)
   * - electrical
     - slew over 320 ps on 170 pins at SS, worst ``u_tri_in._6618/A1``
       443.7 ps (the main entry's load decision)
   * - clocks
     - 2 of 861 port registers over 44 ps from the mean,
       ``u_coarse.u_setup.out_triangle[473]_reg`` +89.3 ps at SS; 106
       register clock pins over 60 ps of slew at TT (93.9 ps), all in the
       branch of ``u_second_gate``
   * - IR drop
     - VDD 2.04% against 2% (14.3 mV at the output queue macro), VSS passes
       (r02: 3.21% and 3.12%)
   * - DRC
     - no rule beyond those that stock blocks break (65 of 325 windows)
   * - record
     - figures differ from run r02's in ``runs/signoff.csv``
   * - passed
     - lock, size, design, bench, coverage, mutants (28 of 30, 19 of 20),
       gatesim, equiv, rtl, crossings, placement, macros, grid, routing,
       antenna, lvs, power (109.4 mW), parasitics, corners, sdc, constrained,
       exceptions, goals

The project's own checks on this database: four-state, scan shift (16 chains
of 859 to 860 flops), floorplan (every item) and, in the physical check,
utilization 55.5% (without taps) and SLVT 9.5% pass. Skew fails at 162.3 ps
(SS) and 108.6 ps (FF) against 60 ps, and insertion at 488.0 ps (clk) and
450.1 ps (aclk) at SS against 400 ps.
