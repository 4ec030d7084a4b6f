r21: a netlist that repeats, and the first clean run of it
==========================================================

Run r21 is the first run of the flow whose synthesis writes the same netlist
in every clean checkout. It had not reached sign-off when this record was
written: its ECO stage's third pass stopped on a resizer error, and the stage
was running again from its first pass with the fix (efeb601). The figures
below stop there.

Why
---

``make signoff`` in a clean checkout of 0dc0264 read setup at SS of -6.8 ps
against -26.85 ps in ``runs/signoff.csv`` (the record check allows 17.8 ps),
and 13 pins over the 320 ps slew limit at SS (worst 323.9 ps at
``u_tri_in._7670/A1``). Run r20, which wrote that file, had reused run r16's
build folder, whose netlist no clean run writes again: synthesis did not
repeat its netlist from run to run.

Synthesis
---------

What was run, each on the synthesis of 0dc0264 or a change of it, in scratch
folders:

- two syntheses of one checkout, side by side: different ``1_synth.v``;
- two with ``YOSYS_MAX_THREADS=1``: different;
- the RTLIL text after elaboration (``hierarchy``) and after the coarse
  ``synth`` steps was the same in two runs, and ``splitnets``, ``rename`` and
  ``opt -purge`` run from that text in seven sessions (plain, with
  ``setarch -R`` and with one thread) wrote the same text; in the running
  session they did not, so the difference lies in the order of objects in
  memory, which the RTLIL text does not show;
- a second session that starts from the elaborated design's RTLIL: different
  with threads, the same in two runs with ``YOSYS_MAX_THREADS=1``, but a
  third clone of that flow (5bfb38d) wrote a third netlist;
- every netlist, of either flow, held the same cells in the same order with
  the same connections once its internal nets were numbered by first use
  (compared by hash of the renamed cell section): only the net names
  changed.

5bfb38d runs synthesis as two one-thread sessions (``SYNTH_STEP=read``, then
``map`` from ``build/flow/objects/1_synth_read.il``), and 6929a9c names the
internal nets in the order of the cells (``flow/canonical_nets.py``). On the
four netlists of the two-session flow (three clones and one session with an
absolute build path) that script wrote one byte-identical ``1_synth.v``
(80,683 nets renamed), and on two netlists of the single session one file.
The two-session netlist differs from the single session's: 83,194 cells
(79,139 of logic, 13,760 registers, 201 clock gates, 14.2% SLVT) against
83,670.

How it was made
---------------

Two clones of 6929a9c with empty build folders, started together: r21 ran
``make eco``, and r21b ran ``make place`` and then ``make route``, at the
lowest priority. Every OpenROAD stage ran with 8 threads. r21b was stopped in
its detailed route, to give the cores to r21's ECO stage and the recovery
trial below.

.. list-table::
   :header-rows: 1

   * - file
     - r21 and r21b
   * - ``1_synth.v``, ``2_floorplan.odb``, ``3_pdn.odb``, ``4_place.odb``,
       ``5_cts.odb``
     - byte-identical (md5)

CI (``.ci/run`` with HOME unset, in a third clone of 6929a9c, 39 minutes)
wrote the same ``1_synth.v``, ``2_floorplan.odb`` and ``3_pdn.odb`` and
passed: the model tests, the bench, coverage and mutant items, four-state,
placement (-13.9 ps), ``signoff --early``, the floorplan check (utilization
52.42%) and the scan shift of all 16 chains. Its ``4_place_repaired.odb``
equals r21's, but its ``4_place.odb`` does not: two flops of the output
queue (``lane_flags[186]_reg``, ``lane_flags[191]_reg``) were mirrored the
other way. The end of the placement stage (legalization, the second repair,
legalization, mirroring) run again from r21's and from CI's
``4_place_repaired.odb`` in five sessions, with HOME set and unset, wrote
r21's ``4_place.odb`` each time. So at 8 threads a stage repeats its input
in these trials but not in every run, and the cause of CI's difference was
not found.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - r21
   * - synthesis
     - 83,194 cells (79,139 of logic), 13,760 flops, 201 clock gates
   * - placement: setup WNS, TNS; utilization
     - -13.9 ps, -62.3 ps; 48.5% (12,332.0 um2 of cells)
   * - tree stage
     - register clock pins at SS 320.3 to 523.7 ps (clk), 386.0 to
       446.6 ps (aclk); 10,621 hold buffers (774.3 um2); -73.2 ps,
       -24.0 ns; hold +0.6 ps at FF
   * - global route: before and after repair
     - -79.7 ps, -41.5 ps; 11,575 hold buffers (843.8 um2), 14,188.0 um2
       of cells
   * - detailed route
     - 0 violations, 88.3 minutes
   * - ECO pass 1 (flow of c8a7eeb)
     - input 98 pins over the slew limit, -42.4 ps, hold -5.6 ps at FF;
       21 broadcast nets split, 115 series buffers removed, 456 cells new
       or resized; detailed route stopped on DRT-1231 at
       ``u_tri_in.spare_data[167]_reg/SE`` after 28 minutes (the same pin
       in the session before and in this one), the second attempt routed
       with 0 violations in 32.6 minutes; extracted -19.8 ps, TNS
       -0.17 ns, hold -2.4 ps at FF, 0 pins over the slew limit
   * - ECO pass 2 (flow of c8a7eeb)
     - 97 cells new or resized, 369 Vt swaps, 4 series buffers removed;
       routed on the first attempt (0 violations, 37.4 minutes);
       extracted -12.8 ps, TNS -27.9 ps, hold -2.7 ps at FF, 0 pins over
       the slew limit; kept
   * - ECO pass 3 (flow of c8a7eeb)
     - stopped in its repair session, 9 minutes in (see below)
   * - ECO stage again (flow of efeb601)
     - started from pass 1, since the change is in the stage's script;
       pass 1's repair session printed the same figures as before (-12.7 ps
       in its view, 115 series buffers removed, 456 cells new or resized),
       its detailed route stopped on DRT-1231 at the same pin, and its
       second attempt was running when this record was written

Recovery trial t23
------------------

Trial t23 ran the recovery stage of 2625aca (its four sessions as
``flow/recover.sh``, 4 threads, scratch folder) on r21's ``6_route.odb``
standing in for the ECO result, to run the new slew checks on a routed and
extracted database. Before the ECO stage that database has 98 pins over the
320 ps slew limit (worst 420.7 ps, on the buffer tree of ``scan_en``), setup
-42.4 ps and hold -15.1 ps at SS, which the ECO stage repairs.

.. list-table::
   :header-rows: 1

   * - step
     - t23
   * - latch clocks
     - ``scan_lockup_0`` from 472.3 to 449.4 ps at SS; latest aclk flop
       414.8 ps; hold 35.8 ps
   * - delay cells
     - 2,146 with 15 ps to spare; 1,133 removed (82.6 um2), 27 restored;
       setup -42.4 to -50.4 ps in the stage's view
   * - downsizing
     - 1,799 candidates; 1,544 downsized (85.8 um2); 2 sizes restored
   * - upsizing for slew
     - 1 cell: ``place13063`` from BUFx10 to BUFx24, its nets' worst pin
       still 404.0 ps (the largest buffer does not bring that net under the
       limit; the ECO stage splits such nets); 86 pins over a limit after
   * - routing and check
     - 1,545 cells new or resized, 1 moved by the legalizer, 3,427 nets
       rerouted; the detailed route was running when this record was
       written, so the routed and extracted result and the check's verdict
       are not known

The third ECO pass's stop
-------------------------

The third pass stopped in its repair session with RSZ-0074 (failed to build
a tree from global routes for ``u_coarse.u_setup._41041/Y``: a route to 1
pin of 2), in the first move of the setup repair. Its series buffer removal
had taken out 5 buffers, each one's load joined to the buffer's input net,
whose global route still ended at the removed buffer; the setup repair
builds its buffer trees from the global routes. The same session warned
RSZ-0075 (makeBufferedNet failed) on 26 drivers. efeb601 ends the
incremental global route after the removal, which routes the changed nets
again, and starts a new one for the edits that follow.

Trial t25 ran the third pass's repair session of efeb601 on r21's second
pass result and its parasitics (scratch folder, 4 threads): it went past
the setup repair (-12.8 to -7.9 ps in its view) with no RSZ-0074 and no
RSZ-0075. Its global and detailed routes were not run. The first two
passes above ran without the change and are not part of the run that goes
on to sign-off; the ECO stage's stamp holds its script, so make ran the
stage again from its first pass.

Recovery trial t24
------------------

Trial t24 ran the recovery stage of c8a7eeb (its four sessions as
``flow/recover.sh``, 4 threads, scratch folder) on r21's second ECO pass
result standing in for the third, the first run of its slew checks on an
ECO result.

.. list-table::
   :header-rows: 1

   * - step
     - t24
   * - input, extracted
     - setup -12.8 ps, hold +4.5 ps (SS) and -2.7 ps (FF); worst slew
       285.3 ps, 0 pins over the slew limit
   * - delay cells
     - 1,140 removed (83.1 um2), 29 restored
   * - downsizing
     - 1,804 downsized (102.8 um2); 3 sizes restored for limits; 0 cells
       upsized for slew
   * - stage's view after its changes
     - setup -12.8 ps, hold +4.5 ps (SS) and -2.7 ps (FF); worst slew
       287.8 ps, 0 pins over a limit; 13,918.6 um2 of cells
   * - routing and check
     - 1,804 cells new or resized, 0 moved by the legalizer, 3,863 nets
       rerouted; the detailed route's iterations ended with 19,925, 1,604
       and 845 violations, and the route was still running (fourth
       iteration) when this record was written, so the routed and extracted result
       and the check's verdict are not known

What failed or went unchecked
-----------------------------

- r21 has not reached the recovery stage, the views or sign-off, so no
  figure of a clean checkout at 6929a9c or later stands in
  ``runs/signoff.csv``, and a clean checkout's record check is not expected
  to pass against r20's figures there.
- The third ECO pass of c8a7eeb stopped on RSZ-0074; efeb601's fix has run
  only through the setup repair of one repair session (t25), and the ECO
  stage of efeb601 had not finished when this record was written.
- The slew checks of the recovery stage kept every pin within the limit in
  trial t24's stage view on an ECO result; t24's routed and extracted
  result is given above as far as it ran, and the stage has not run on
  the third pass's result of any run.
- Trial t23's route was stopped at the end of the session that started it,
  so its routed result is not known.
- One placement of six differed (CI's, two mirrored flops); its cause was
  not found.
