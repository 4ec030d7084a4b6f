r09: wire estimate scaled to extraction, ECO repair on real wires, broadcast nets split
=====================================================================================

Run r08 (:doc:`r08_clean_release`) lost setup at every stage after placement:
+10.8 ps placed, -80.0 ps after the tree, -124.7 ps at global route and
-150.0 ps routed and extracted, and its ECO stage took that only to -123.5 ps.
Its slew misses hung on three broadcast buffer nets. This record holds the
three causes found on r08's own databases, the changes that answer them,
trial t09 (the new ECO stage on r08's routed database) and run r09 (the whole
flow from a clean checkout).

Cause 1: the placement estimate is optimistic
---------------------------------------------

Placement, the tree stage and every repair before routing time the design on
the platform's Steiner estimate (``setRC.tcl``). ``scripts/wire_rc_calibration.tcl``
read r08's routed database (``6_route.odb``, placed and routed as it was) once
with the ECO stage's extracted parasitics and once with the estimate for each
scaling of the signal wire resistance and capacitance, slow corner, ``func``
mode, and compared the 1,637 endpoints that miss setup on the extracted
parasitics (log of that run, 6 threads):

.. list-table::
   :header-rows: 1

   * - resistance
     - capacitance
     - estimated WNS (ps)
     - mean of estimated - extracted slack (ps)
     - standard deviation (ps)
   * - extracted
     -
     - -150.0
     -
     -
   * - x1.00
     - x1.00 (platform)
     - -80.5
     - +28.6
     - 20.6
   * - x1.50
     - x1.00
     - -164.3
     - -15.6
     - 30.6
   * - x1.00
     - x1.30
     - -147.8
     - -32.3
     - 23.2
   * - x1.50
     - x1.30
     - -254.4
     - -88.2
     - 44.2
   * - x2.00
     - x1.30
     - -359.8
     - -148.4
     - 67.7
   * - x1.50
     - x1.60
     - -342.4
     - -163.0
     - 58.5
   * - x2.00
     - x1.60
     - -461.8
     - -238.6
     - 80.8
   * - x2.50
     - x1.60
     - -579.7
     - -318.2
     - 101.9
   * - x1.00
     - x1.15
     - -111.0
     - -1.1
     - 20.5
   * - x1.15
     - x1.07
     - -118.4
     - +1.5
     - 22.4
   * - x1.30
     - x1.00
     - -127.1
     - +3.0
     - 24.5
   * - x1.20
     - x1.10
     - -136.5
     - -9.6
     - 24.3
   * - x1.10
     - x1.10
     - -116.7
     - -0.1
     - 21.8

(The rows with resistance x1.5 or more and capacitance x1.3 or more leave 2
to 102 of the 1,637 endpoints outside the 4,000 worst estimated ones; those
are left out of their mean.)

The platform's estimate reads the failing endpoints 28.6 ps better than
extraction on average, and the worst one 69.5 ps better, on the same cells
in the same places. With the signal capacitance 15% higher
the mean error is -1.1 ps with the smallest spread of the rows, so from commit
645a769 the flow sets the signal wire estimate to the platform's resistance
and 1.15 times its capacitance (``flow/layout_settings.tcl``,
``set_signal_wire_rc``) in placement, the tree stage, the route stage's first
estimate and the ECO stage. The global-route estimates keep the platform's
per-layer values. The worst endpoint is still read 39 ps too well (-111.0
against -150.0 ps): it is the broadcast net of cause 3, whose far pins take
the wire's delay.

Cause 2: the ECO repair saw no wire on the nets it changed
----------------------------------------------------------

The ECO stage read the extracted SPEF and repaired on it. With only a SPEF
read, the resizer has no source for the parasitics of the nets that it
changes: r08's repair log warns ``EST-0027`` (no estimated parasitics, wire
load models, of which the platform has none) and ``RSZ-0075``
(``makeBufferedNet failed``) for every net that it tried to rebuffer. A sized
or new cell's net was therefore timed without its wire, and no net could be
rebuffered. From commit 645a769 the repair session makes the Steiner estimate
first and reads the SPEF over it, so untouched nets keep their extracted
parasitics and each changed net gets the estimate. The stage also writes its
own view after the repairs (``6_eco_after_repair.txt``).

With the estimate in place the setup repair's first buffer removal stopped
trial t09 with ``GRT-0703`` (no segment at a pin) in the global router's net
merge, so the ECO's setup repair runs with ``-skip_buffer_removal``
(6960a77).

Cause 3: broadcast nets are not split
-------------------------------------

r08's slew misses are loads of three buffer nets of 26 to 114 loads whose far
pins take the wire's slew (:doc:`r08_clean_release`). The ECO stage now splits
each net with 20 loads or more and a load within the slew margin (288 ps) of
the 320 ps limit at either corner: the loads are halved along the longer side
of their box until each group has 16 or fewer, and each group gets a BUFx8 at
its centre (b57ac4b). On r08's routed database, before any other repair, it
split 11 of 717 such nets with 57 buffers and took
``u_coarse.u_setup._42600/B`` from 294.1 to 38.5 ps (a test session, not a
flow stage).

Trial t09: the new ECO stage on r08's routed database
------------------------------------------------------

Trial t09 ran the ECO stage of commit 6960a77 (causes 2 and 3 answered, the
split after the setup repair only) and the finishing stage on r08's routed
database and its extracted SPEF, 6 threads, in a folder of its own; r08's
own ECO stage started from the same database.

.. list-table::
   :header-rows: 1

   * - item
     - r08's ECO stage
     - t09
   * - ECO changes
     - 251 cells new or resized, 691 Vt swaps, 930 nets rerouted
     - 334 cells new or resized, 1,256 Vt swaps, 1,006 nets rerouted; 2
       nets split (10 buffers); 4 delay cells on scan inputs
   * - setup repair (repair's own view)
     - not reported
     - -121.6 to -35.7 ps (after the first electrical repair, to the end of
       setup repair)
   * - after every repair (repair's own view)
     - not reported
     - -59.9 ps, TNS -3.8 ns; hold +5.1 ps
   * - ECO detailed route
     - stopped once on DRT-1231, 0 violations on the second attempt
     - 0 violations on the first attempt, 21.7 minutes
   * - finishing stage (extracted): setup, TNS
     - -123.5 ps, -11.3 ns
     - -93.1 ps, -20.3 ns
   * - hold (FF)
     - +2.8 ps
     - +0.2 ps
   * - pins over the slew limit (finishing stage, both corners)
     - 32
     - 73
   * - utilization
     - 53.4%
     - 53.8%

With wires on the nets that it changes, the ECO's setup repair now gets
somewhere (30.4 ps better than r08's on the same database), but its own view
after the repairs is still 33.2 ps better than extraction, and TNS is worse.
The worst path after t09 (``u_coarse.u_hiz.min_position[20]_reg`` to the
enable of ``u_coarse.u_hiz.g_class[1].g_entry[7].u_min_gate.u_cell``) is a
clock gate's enable: the gate's clock pin is at 297.3 ps and the launching
register's at 426.9 ps, and the path holds four buffers in a row
(``rebuffer20773``, ``rebuffer21841``, ``rebuffer20772``, ``rebuffer13391``,
114.4 ps), the second of them put in by t09's own setup repair; the ECO no
longer removes buffers (cause 2).

The slew misses rose from 32 to 73 pins, all loads of ``net21815`` (114 loads
in a 14 x 34 um box, 22.9 fF of wire): the first electrical repair put a
BUFx24 (``wire21832``) ahead of net7905's 114 loads, the estimate of the new
net stayed under the split threshold, and extraction reads 357.6 ps at its
far pins at FF, with 15.4 ps at the driver. The estimate's average
resistance is too low for a net routed on M2 and M3. From b65808d the split
runs first, on the extracted parasitics, before any repair touches these
nets, and again after the setup repair. On r08's routed database the first
split takes 11 nets (57 buffers), among them ``net20743`` (48 loads, 397.6
ps, the worst path's broadcast net), and setup on that view goes from -150.0
to -121.6 ps.

Stage times at 6 threads: repair session 19 minutes, detailed route 29
minutes with loading, finishing 4 minutes.

The global-route timing report that the ECO stage wrote after rerouting
(``6_eco_after_estimate.txt``) read +12.7 ps of setup and -76.3 ps of hold on
t09's database, against -59.9 and +5.1 ps in the repair's view of the same
cells: it timed only the rerouted nets with wires. Its figures in earlier
records (r05's +22.8 ps, r08's -13.9 ps and t08's -15.5 ps) are therefore no
estimate of the result. 3d1b71d drops it.

r09 stages
----------

Run r09 is a new clone of commit 645a769 with an empty build folder, 8
threads in every stage: ``make route``, then, in the same clone pulled to
b65808d, ``make signoff SIGNOFF_FLAGS=--record``. Between the two commits only
``flow/eco.tcl`` changed, which is no input of the stages up to the route, so
the second make ran the ECO stage and everything after it, and every stage ran
from the same inputs as a clean checkout of b65808d.

.. list-table::
   :header-rows: 1

   * - stage
     - r08
     - r09
   * - placement (setup at the specification's uncertainty, each on its own
       wire estimate)
     - +10.8 ps; 12,481.8 um2 of cells, SLVT 11.9%
     - -7.7 ps; 12,624.3 um2 of cells, SLVT 13.3%
   * - tree: leaf moves, padding buffers
     - 83, 221
     - 14, 23
   * - tree: setup, TNS (SS); hold (FF)
     - -80.0 ps, -13.0 ns; -15.2 ps
     - -107.6 ps, -30.4 ns; -23.6 ps
   * - tree: hold cells (under 50 ps of setup slack)
     - 7,061 (12)
     - 6,486 (8)
   * - global route: setup before and after repair; hold after
     - -113.1 ps, -124.7 ps (TNS -53.6 ns); +3.5 ps
     - -105.1 ps, -119.2 ps (TNS -58.5 ns); +6.7 ps
   * - detailed route
     - 0 violations, 37.4 minutes
     - 0 violations, 34.1 minutes
   * - routed, extracted (ECO stage's first session)
     - -150.0 ps, TNS -44.2 ns; hold -2.3 ps (FF); 13,967.1 um2 of cells
     - -127.0 ps, TNS -42.5 ns; hold -7.6 ps (FF); 14,074.6 um2 of cells
   * - ECO: broadcast split
     - not in the flow
     - 8 nets on the extracted parasitics (30 buffers), none after setup
       repair
   * - ECO: changes
     - 251 cells new or resized, 691 Vt swaps, 930 nets rerouted
     - 518 cells new or resized, 885 Vt swaps, 1,955 nets rerouted; 3 delay
       cells on scan inputs
   * - ECO: setup in the repair's own view
     - not reported
     - -127.0 ps before, -66.2 ps (TNS -2.4 ns) after setup repair, unchanged
       by the later steps
   * - ECO detailed route
     - first attempt stopped on DRT-1231 (SI pin), second 0 violations
     - first attempt stopped on DRT-1231 at
       ``u_coarse.u_setup.out_triangle\[70\]_reg/D`` after 20 minutes;
       second, 5 nets freed, 0 violations in 16.0 minutes
   * - finishing stage (extracted): setup, TNS; hold (FF)
     - -123.5 ps, -11.3 ns; +2.8 ps
     - -160.5 ps, -19.8 ns; +4.8 ps
   * - finishing stage: pins over the slew limit; utilization
     - 32; 53.4%
     - 0; 54.2%

The scaled estimate made placement and the tree see more of the routed
result (-7.7 and -107.6 ps where r08 read +10.8 and -80.0), and the routed,
extracted database started the ECO 23.0 ps better than r08's. The broadcast
split and the electrical repairs left no pin over the slew limit.

The ECO's setup repair then made the worst endpoint worse: its own view read
-66.2 ps, and extraction after routing reads -160.5 ps, a gap of 94.3 ps
(27.4 ps in t09b, 33.2 ps in t09). The worst path after r09
(``u_coarse.u_setup.first_b[1]_reg`` to ``out_triangle[309]_reg``) carries
two buffers that r09's ECO put in (``rebuffer23966``, a BUFx2 with 49.2 ps,
and ``rebuffer23993``), and its capture clock is 103.8 ps earlier than its
launch clock (330.9 against 434.7 ps). Read back from the ECO's saved global
route (legalized, with the pre-ECO SPEF on the nets that kept their name and
the estimate on the rest, a scratch session) the same endpoint is at
-97.3 ps, 31.1 ps worse than the repair's view before legalization. That
reading keeps stale extracted values on changed nets that kept their names, so
it shows only that part of the gap is there before the detailed route. The
stage's
legalization moved the changed cells 2,088.9 um in total, 28.0 um at most.
The cell area grew by 0.4 points of utilization in the ECO, and the routed
result ends at 54.2%, over the project's band of 53% plus or minus one
point.

Trial t09b: the final ECO stage on r08's routed database
--------------------------------------------------------

Trial t09b ran the ECO stage of b65808d (split first on the extracted
parasitics) and the finishing stage on r08's routed database as t09 did, then
``signoff run signoff/gunwale_hsr.toml -j 6`` on its final database with
r08's synthesis netlist (a clone of b65808d whose build folder links to the
trial's; no lock to compare there, and the pending rows and recorded figures
were still r08's).

.. list-table::
   :header-rows: 1

   * - item
     - r08
     - t09
     - t09b
   * - ECO changes
     - 251 cells, 691 Vt swaps, 930 nets
     - 334 cells, 1,256 Vt swaps, 1,006 nets
     - 426 cells, 1,111 Vt swaps, 1,318 nets; 11 nets split (57 buffers)
   * - repair's own view after every repair
     - not reported
     - -59.9 ps, TNS -3.8 ns
     - -31.2 ps, TNS -0.6 ns
   * - setup, func, SS (sign-off for r08 and t09b, finishing stage for t09)
     - -123.5 ps, 530 endpoints, -11.3 ns
     - -93.1 ps, TNS -20.3 ns
     - -58.6 ps, 776 endpoints, -10.2 ns (``u_tri_in.main_data[298]_reg``
       to ``u_coarse.u_setup.first_plane[30]_reg``)
   * - hold
     - met, +2.8 ps (FF)
     - +0.2 ps (FF)
     - -5.4 ps at FF and -3.3 ps at TT, one endpoint
       (``u_coarse.u_setup.out_triangle[77]_reg`` to ``u_coarse.a_box[18]_reg``)
   * - pins over the slew limit
     - 3 (SS), 4 (TT), 32 (FF)
     - 73 (finishing stage)
     - 1 at FF (``place6211/A``, 321.9 ps)
   * - port registers over 44 ps from their mean
     - none
     - not run
     - none

t09b's other sign-off items (DRC, LVS, IR, equivalence, bench, gatesim,
mutants, clocks) passed; its record item failed because it compared the
figures with r08's. On the same routed database the ECO stage of b65808d
ends 64.9 ps better than r08's and 10.0 ps better than r05's whole sign-off,
the best setup figure of the project; it is a trial, not a clean checkout.

r09 sign-off
------------

``make signoff SIGNOFF_FLAGS=--record`` in r09's clone gave SIGNOFF FAIL, 25
passed: failed clocks (port register skew) and electrical, whose only failing
item was the pending slew row, which had nothing left to hold (no pin over the
limit at any corner). Commit e4b1db5 brought the pending rows to r09's
figures (the slew row removed), and the same command, pulled to that commit in
the same clone, ran sign-off again on the same database (no stage reran):

.. list-table::
   :header-rows: 1

   * - item
     - r08
     - r09
   * - ``make signoff``
     - SIGNOFF OPEN, 26 passed; open: slack, electrical
     - SIGNOFF FAIL, 26 passed; failed: clocks; open: slack; lock passes
   * - setup, func, SS
     - -123.5 ps, 530 endpoints, -11.3 ns
     - -160.5 ps (``u_coarse.u_setup.first_b[1]_reg`` to
       ``out_triangle[309]_reg``), 732 of 29,487 endpoints, -19.8 ns; met at
       TT (+105.7 ps)
   * - hold
     - met, +2.8 ps (FF)
     - met at every corner, +4.8 ps (FF), +9.0 ps (TT), +16.9 ps (SS)
   * - slew, capacitance
     - slew over on 3, 4 and 32 pins (SS, TT, FF)
     - met at every corner; worst slew 288.3 ps at FF (``place13772/A``)
   * - port registers over 44 ps from their mean
     - none
     - 28 of 863 at SS (47.3 ps, ``u_tri_in.main_data[25]_reg``), 8 at TT,
       none at FF
   * - register clock pin slew (TT)
     - 49.7 ps
     - 47.1 ps
   * - DRC, LVS, IR, equivalence, bench, gatesim, coverage, mutants
     - pass; IR 1.36% (VDD), 1.42% (VSS)
     - pass; IR 1.36% (VDD), 1.42% (VSS); mutants as r08 (28 of 30, 19 of 20,
       survivors 0, 9 and 95)
   * - power (TT, workload activity)
     - 115.1 mW
     - 114.6 mW
   * - own checks
     - four-state, scan shift, floorplan pass; physical fails clock goals
     - four-state, scan shift (16 of 16 chains), floorplan pass; physical:
       utilization 53.8% and SLVT 12.8% pass, clk skew 88.8 ps (SS) and 69.7
       ps (FF), aclk 61.4 ps, latest pin 418.6 ps (clk) and 442.1 ps (aclk)
       fail

The record option wrote r09's figures to ``runs/signoff.csv``. r09's tree
stage made 14 leaf moves and 23 padding buffers where r08's made 83 and 221;
its port registers after the tree were not read further, and the port skew
miss is listed, not mended.

Trial t10: a second ECO round
-----------------------------

Trial t10 ran the ECO stage of b65808d again on r09's ECO database (extracted
anew, repaired, routed) and the finishing stage, 6 threads. Its repair view
went from -160.5 ps to -89.8 ps (TNS -19.3 to -4.2 ns, 455 cells new or
resized, 512 Vt swaps, 1,960 nets rerouted, one net split); its detailed
route stopped once on DRT-1231 at ``u_coarse.u_setup.out_triangle\[294\]_reg/SE``
and routed with 0 violations on the second attempt. Extracted at the
finishing stage, setup is -236.5 ps, TNS -33.1 ns, hold +5.1 ps (FF), no pin
over the slew limit, utilization 54.3% by that stage's report. The second
round made setup 76.0 ps worse while its own view read it 70.7 ps better.

Reading of the ECO results
--------------------------

On r08's database the ECO of b65808d gains 64.9 ps; on r09's it loses 33.0
ps, and a second round loses another 76.0 ps. In every run the repair's view
after the repairs is better than the extracted result (27.4, 33.2, 94.3 and
146.7 ps for t09b, t09, r09 and t10). The worst paths after r09 and t10 are
long chains of cells in the coarse setup stage with no single large step.
One reason was tested and ruled out. In a scratch session on r08's routed
database with the ECO stage's parasitics setup, a setup repair limited to
sizing and Vt swaps (no buffers, no clones, no pin swaps) took setup from
-150.0 to -86.6 ps (1,487 cells: 245 upsized, 1,242 swapped), and reading the
extracted SPEF again over the same cells gave -86.6 ps as well: the repair
keeps the extracted parasitics of the nets on cells that it only resizes. The
gap therefore lies in what happens after such a repair in the stage: the new
buffers' nets timed on the estimate, legalization of cells that changed
width, and the rerouting of every net on those cells (1,955 nets in r09, whose
new wires are extracted only at the finishing stage). Which of these costs
most was not measured. The next step is to measure each on one database
(Vt swaps alone, which move and reroute nothing; then sizing; then buffering),
judged by the extracted result, not by the repair's view. The ECO stage of
b65808d stays in the flow since it closed the slew misses and is the stage
that r09 signed off with.
