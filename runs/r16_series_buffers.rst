r16: the ECO with series buffers removed, three passes, on r14's routed database
================================================================================

Run r16 lays out the RTL of 5a6fe5b again from run r14's routed database
(:doc:`r14_rtl_repair`), with the ECO stage of 7a090fc: series buffers
removed ahead of each pass's repair (1065162) and a third pass (7a090fc). Its
final database is that of release 1.1, which release 1.2 (run r20,
:doc:`r20_recovery`) supersedes.

How it was made
---------------

A clone of 7a090fc got a copy of r14's build folder from synthesis to the
routed database (``1_synth.v`` to ``6_route.odb``, with their stamps). The
stamps of synthesis, floorplan, power grid, placement, tree and route came out
unchanged, since no input of those stages changed from fa3fe0c to 7a090fc, so
``make views`` started at the ECO stage. The same clone then ran ``make signoff SIGNOFF_FLAGS=--record``
and ``signoff run signoff/gunwale_hsr.toml --release -j 8 --out
build/signoff_release``, both at 7a090fc. Every stage ran with 8
threads.

Why the ECO changed
-------------------

On r14's final database, with its extraction, every one of the 70 failing
endpoints at SS had a buffer behind a buffer on its path: 82 ps of such stages
on average. The worst path (``u_coarse.u_setup.first_b[46]_reg`` to
``out_triangle[478]_reg``, -65.7 ps) went through five buffers in a row with
one load each (``rebuffer24691`` to ``rebuffer14896``, 92 ps). Of 378
buffers whose only load was another buffer, half stood within 1.9 um of it.
They come from the repair steps (their names: 232 ``rebuffer``, 35 ``wire``,
17 ``place``, 8 ``input``, 1 ``load_slew`` and 85 from synthesis), which add a
buffer ahead of a load that may already sit behind one; how each chain formed
was not traced. The ECO's setup repair keeps the buffers it has
(``-skip_buffer_removal``, since a removal merges two nets' global routes), so
none was ever taken out.

Each ECO pass now removes every buffer whose only load is another buffer's
input within 10 um, where hold through it has 30 ps or more, before its setup
repair (``flow/eco.tcl``, SERIES BUFFERS), and the stage runs a third pass on
the second one's routed result (PASSES).

Trials and runs on the way
--------------------------

Trial t20 ran one pass of the ECO of 1065162 (series buffers removed, two
passes in the stage) on r14's final database, as a third pass, from a scratch
copy of ``flow/eco.tcl`` that only named its cells with 3. It removed 278 of
the 378 buffers (the rest had their load farther than 10 um away), its own
view went from -65.7 to -32.1 ps with the removal alone and to -13.2 ps after
the repair, with 63 cells new or resized and 61 Vt swaps, and its extracted
result read -44.1 ps with hold +4.2 ps at FF.

Trial t21 repeated t20's repair session with the cells of the view's worst
paths (up to 300 a path group, 489 endpoints) recorded before the
legalization and their moves after it. On 8 of the 489 paths cells moved more
than 5 um. Three of the view's eight worst had a new buffer moved 18.8 to
24.7 um (``rebuffer24983``, ``rebuffer24984``, ``rebuffer24986``): their
endpoints ``out_triangle[378]``, ``[480]`` and ``[478]`` read -44.1, -39.9 and
-24.8 ps in t20's extraction against -5.5, -9.5 and -0.4 ps in the view.
The view's worst endpoint (``out_triangle[376]_reg``, -13.2 ps) had no moved
cell and read -38.6 ps extracted, so the moves explain part of the gap only.

Run r15, a clone of 1065162 (two passes) with the same copied build folder,
was stopped in its second pass's repair once r16 had started, since r16's
first two passes run the same code. Its first pass wrote the same log as
r16's, line for line but for times, and a byte-identical ``6_eco.odb``.

Run r17, a clone of 40da3a7 (branch ``legal``, not merged: two passes, each
repairing setup and hold again after the legalization, for two rounds, on the
moved cells' new estimates), started from the same copied build folder.
Its first pass, with the same removal, ended the repair's view at -33.1 ps,
then at -43.1 and -56.0 ps after the two rounds on legal places, and its
extracted result read -42.0 ps (r16's first pass: -62.8 ps). Its second pass
ended the view at -24.4 ps and its extracted result at -32.9 ps with hold
-0.6 ps at FF, against r16's -25.9 ps and +1.7 ps after three passes. It was
stopped while its views were written, and the branch was not merged.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - r16
     - r14
   * - ECO pass 1: extracted input; series buffers removed; own view after
       repair; extracted result
     - -73.0 ps; 195 of 287; -33.1 ps (hold +5.0 SS, +5.1 FF); -62.8 ps.
       680 cells new or resized, 584 Vt swaps, 50 broadcast nets split, 24
       registers clocked earlier, 133 padding buffers; routed on the first
       attempt, 0 violations
     - -73.0 ps; none; -42.6 ps; -69.2 ps
   * - ECO pass 2: series buffers removed; own view after repair; extracted
       result
     - 30 of 125; -39.0 ps (hold +5.2 SS, +5.1 FF); -29.7 ps, hold 0.0 ps
       at FF, kept (input -62.8 ps). 247 cells new or resized, 257 Vt swaps,
       10 registers clocked earlier, 49 padding buffers; routed on the first
       attempt, 0 violations
     - none; -44.7 ps; -65.7 ps, kept
   * - ECO pass 3: series buffers removed; own view after repair; extracted
       result
     - 47 of 144; -23.1 ps (hold +5.2 SS, +5.0 FF); -25.9 ps, hold +1.7 ps
       at FF, kept (input -29.7 ps). 51 cells new or resized, 154 Vt swaps,
       1 register clocked earlier, 4 padding buffers; routed on the first
       attempt, 0 violations
     -
   * - finishing stage (extracted)
     - -25.9 ps, -0.27 ns; hold +1.7 ps (FF); 14,306.0 um2 of cells, 54.8%
       by its report; 3,194 clock tree buffers, 9,263 hold buffers
     - -65.7 ps, -1.57 ns; hold +4.8 ps (FF); 14,326.1 um2 of cells

In pass 1 the view and extraction parted by 29.7 ps, as in r14 (26.6 ps); in
pass 2 the extraction read 9.3 ps better than the view. In pass 3 it read 2.8 ps worse than the view.

In passes 2 and 3 the second setup repair ended with a lower worst slack than
it started from (pass 2: -22.7 to -39.2 ps after 161 resizes and 31 buffers;
pass 3: -16.1 to -23.1 ps after 8 resizes and 1 buffer), and the stage keeps
what it did. The cause was not isolated. One candidate, not checked: nets
that the series-buffer removal and the useful skew change through the
database are estimated again only when a repair next touches them.

Sign-off
--------

``make signoff SIGNOFF_FLAGS=--record`` (the command with ``-j 8``, then the
own checks)::

    OPEN  slack        35 of 36 items passed, 750 s
            fail setup/func/SS: -0.025864 ns (at least 0), u_tri_in.main_data[291]_reg/QN to u_coarse.u_setup.first_plane[31]_reg/D; 21 of 29511 endpoints miss, by 0.269 ns in all
    SIGNOFF OPEN gunwale_hsr (not signed off): 27 passed; open: slack; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - item
     - r16
     - r14
   * - setup at SS (``func``)
     - -25.9 ps, 21 of 29,511 endpoints, -0.27 ns; worst
       ``u_tri_in.main_data[291]_reg`` to
       ``u_coarse.u_setup.first_plane[31]_reg``
     - -65.7 ps, 70 endpoints, -1.57 ns
   * - setup at TT, FF
     - +144.9 ps, +221.8 ps (both ``quad_ready`` into
       ``u_out_queue.prefetch_count[2]_reg``)
     - +144.5 ps, +222.0 ps
   * - hold at SS, TT, FF (both modes)
     - +5.2, +4.7, +1.7 ps (FF: ``u_tri_in.main_data[296]_reg`` to
       ``main_data[325]_reg/SI``)
     - +5.3, +4.5, +4.8 ps
   * - output setup at SS
     - +108.9 ps, ``u_rst_sync.q_reg`` to ``kill_valid``
     - +110.0 ps
   * - port register skew; register clock pin slew at TT
     - 26.4 ps (clk, SS); 54.6 ps
     - same
   * - slew at SS; IR drop VDD, VSS
     - 271.6 ps; 1.36%, 1.42%
     - 284.2 ps; same
   * - power (TT, workload scene)
     - 119.5 mW (register files 82.0 mW, clock network 16.8 mW)
     - 119.6 mW
   * - bench, gatesim, coverage, mutants
     - 12 of 12; 24 of 24; 99.9% lines, 99.8% branches; 28 of 30 (13 and
       29 set aside by the command's rule and redrawn) and 20 of 20,
       survivors 0 and 9
     - same, but mutants 27 of 30, survivors 0, 9 and 29
   * - crossings, structure, equiv, rtl, DRC, LVS, routing
     - pass
     - pass

The record item wrote r16's figures to ``runs/signoff.csv`` and compared
nothing. The ``--release`` run on the same clone ended::

    FAIL  slack        35 of 36 items passed, 587 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF FAIL gunwale_hsr (not signed off): 28 passed; failed: slack; not applicable: frozen, antenna, rebuilt, levels, faults

with the same slack figures; its release bars turn the pending row into a
failure, and its record item compared the figures with ``runs/signoff.csv``.
Its mutant check set aside mutant 13 only, and mutant 29 survived there (27 of
30).

Of the own checks, ``make four-state`` and ``make scan-shift`` (16 chains of
860 flops on the final netlist) pass. ``make check-floorplan`` on the final
database passes every item but utilization, which is open under its row in
``signoff/pending``::

    OPEN utilization          54.45%: routed cells 14181.3 um2 + macros 2762.1 um2 over core 31120.1 um2, without fill, decap and taps; target 53% +/- 1 point (listed in signoff/pending)
    PASS hiz_region           all 28369 cells of u_coarse and 4255 joined buffers inside hiz_region; 0 other cells inside, not judged

``make check-physical`` fails five items, so ``make signoff`` ends with an
error::

    FAIL utilization          54.4% (cells 14181 + macros 2762 um2 over core 31120 um2), target 53% +/- 1 points, routed
    FAIL skew clk slow        84.8 ps over 13688 registers (341.8 to 426.6 ps), limit 60 ps, extracted
    FAIL insertion clk slow   latest register clock pin 426.6 ps, mean 381.2 ps, limit 400 ps
    FAIL skew aclk slow       66.0 ps over 73 registers (405.3 to 471.3 ps), limit 60 ps, extracted
    FAIL insertion aclk slow  latest register clock pin 471.3 ps, mean 414.5 ps, limit 400 ps

Hold at FF
----------

Hold at FF is met with 1.7 ps, against +4.8 ps in r14: pass 3's hold repair
ended its own view at +5.0 ps, and its extracted result read +1.7 ps. The
stage keeps a pass when the worse of setup at SS and hold at FF improves
(``flow/eco.tcl``, CHECK), so pass 3 stood on setup (-29.7 to -25.9 ps) while
hold at FF came down from +5.1 ps in the view to +1.7 ps.

Where the setup time goes now
-----------------------------

On r16's final database with its extraction (SS, scratch session), the 21
failing endpoints are all in u_coarse::

    -25.9  u_tri_in.main_data[291]_reg/QN -> u_coarse.u_setup.first_plane[31]_reg/D
    -22.3  u_tri_in.main_data[291]_reg/QN -> u_coarse.u_setup.first_plane[32]_reg/D
    -20.7  u_tri_in.main_data[294]_reg/QN -> u_coarse.u_setup.first_plane[34]_reg/D
    -20.2  u_coarse.u_setup.first_b[47]_reg/QN -> u_coarse.u_setup.out_triangle[476]_reg/D
    -14.8  u_coarse.u_setup.first_b[47]_reg/QN -> u_coarse.u_setup.out_triangle[378]_reg/D
    -2.3   u_coarse.slice_gx_next[6]_reg/QN -> u_coarse.a_plane_min[39]_reg/D

Sixteen run from the triangle input register into the coarse setup stage's
plane registers, four from ``first_b`` into its result registers, and one
into the coarse walker. On the worst path the launch register's output goes
through ``place13139`` (BUFx10, 25.0 ps) and then ``place13136``, a BUFx2 of
the placement stage that takes 98.6 ps, and the capture register
(SDFHx1, LVT) takes 35.0 ps of setup time. Why the repairs left that BUFx2 at
its size was not looked into.
