r03: clock tree trials on the second netlist
=============================================

The RTL of commit bc93b25 (a fourth triangle store entry in the coarse queue,
and the late load decisions of the triangle input and the coarse setup stage
moved from gate enables to data multiplexers) gives 78,998 logic cells and
13,748 flops. Its placement met the plan at SS (WNS -7.0 ps, TNS -23.9 ps,
51.7%). The clock tree stage ran three times on that placement; none of these
databases was routed.

.. list-table::
   :header-rows: 1

   * - trial
     - commit
     - setup before repair
     - after setup repair
     - after hold repair and legalization
     - hold cells
   * - a: register files 60 ps ahead
     - 1abeab7
     - -143.6 ps, 2,730 endpoints
     - -53.6 ps, 652 endpoints
     - -151.5 ps, TNS -93.4 ns
     - 7,120
   * - b: clock gates moved too, 20 ps tolerance
     - 242639e
     - -135.2 ps, 2,614 endpoints
     - -46.5 ps, 350 endpoints
     - stopped in hold repair
     -
   * - c: 30 ps tolerance, M5 straps every 2.7 um
     - 6670b92
     - -125.5 ps, 2,568 endpoints
     - -56.6 ps, 484 endpoints
     - -167.9 ps, TNS -91.4 ns
     - 7,453

Trial b was stopped when the sign-off of run r02 showed that the grid had to
change. Moving clock gates took the worst path of trial a, which launched
from ``u_coarse.u_setup.out_triangle`` 105 ps after the mean, out of the top
of the list.

Hold repair
-----------

In every trial hold repair undid most of what setup repair gained. Of the
7,120 hold cells of trial a, 5,493 sit in front of scan inputs, 198 in front
of data inputs and 1,169 in front of logic, mostly on register file inputs.
A chain link needs a hold cell wherever the next flop is clocked a few
picoseconds after the one before it, and with 13,700 flops in 16 chains that
is most links that cross from one leaf cluster to another. Legalization then
moved cells to make room::

   trial c:  max displacement 35.3 um, HPWL 498,949 -> 560,658 um (+12%)

so paths that setup repair had just met grew again. The worst endpoints of
trial c after legalization were the coarse stages (``u_coarse.a_edge_a`` to
``u_coarse.b_covered`` at -167.9 ps and ``out_triangle`` to the first
coarse setup registers at -156 ps).

Gated branches
--------------

The late-leaf step moves leaf buffers of the free tree, register file buffers
and clock gates, but no buffer inside a gated branch, because a buffer there
must stay behind its gate. In trial c the gated registers still spread from
353 to 506 ps at SS while the free ones lay within 381 to 439 ps. Moving the
leaves of a gated branch among the trunk nets of the same branch is the next
change to the clock tree stage; it was not made in this session.

The placement itself is not repeatable between two syntheses of the same RTL:
the next synthesis of commit e87053b wrote a netlist that differs in its text
(same cell counts), and its placement reached -81.7 ps (run r04).
