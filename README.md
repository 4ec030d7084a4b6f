# gunwale-hsr

gunwale-hsr is the early-depth and hidden-surface-removal unit of one shader
core of a mobile GPU. It takes the triangles binned to a 32x32-pixel tile,
rasterizes them at 2x multisampling, culls 4x4 blocks against a hierarchical
depth register file, tests and writes D24S8 depth and stencil in eight SRAM
banks, kills queued or launched quads that a later opaque quad hides, and hands
the survivors to shader launch one quad per cycle. It is one flat ASAP7 block,
`gunwale_hsr`, with ten two-port SRAM macros, built for 1.125 GHz at SS
(0.63 V, 100 C).

![Floorplan of run r20](doc/images/layout.png)

*Run r20: standard cells in blue, the ten SRAM macros in orange (eight depth
and stencil banks in four facing pairs on the south edge, the scoreboard tags
in the south-east corner, the output queue on the east edge), `hiz_region`
(u_coarse) outlined in red under the triangle pins, and each pin group with its
pin count. Drawn by the `make picture` scripts from r20's final database.*

**Status: not signed off.** Run r20 (`runs/r20_recovery.rst`) is the latest
run through sign-off and the release database (release 1.2, below). It lays
out the RTL of 5a6fe5b with the flow of 3de45ee: a clone of 3de45ee got run
r16's build folder from synthesis to the ECO stage's third pass, whose stamps
came out unchanged, and ran `make signoff SIGNOFF_FLAGS=--record` from the
recovery stage on. Its sign-off ends SIGNOFF OPEN, 27 passed, with one item open in
`signoff/pending`: `slack:setup/func/SS`. Setup at SS misses by 26.8 ps (23 of
29,511 endpoints, -0.29 ns), all into the coarse setup stage; hold is met at every corner and in both modes, and register clock
pin slew, port register skew, slew, capacitance, clock-domain crossings, DRC,
LVS, IR drop, equivalence, the bench, gatesim, coverage, mutants and the goals
pass. Of the project's own checks, `make check-physical` still misses the clock
goals (clk skew and the latest clock pin of both clocks at SS, listed in
`signoff/pending`), so `make signoff` exits with an error from it.

**A clean checkout does not repeat r20.** Synthesis now writes one netlist in
every clean checkout (5bfb38d, 6929a9c), which is not r20's, and the recovery
stage checks the slew at every pin of a resized cell's nets and takes no
result with more pins over the slew limit than its input (353ec8d, 2625aca).
Run r21 (`runs/r21_repeatable_synthesis.rst`), the first clean run of that
flow, reached the ECO stage (placement -13.9 ps, tree stage -73.2 ps,
detailed route with 0 violations), and its ECO stage was running on the flow
of efeb601 when this was written; on the flow before it, the first two ECO
passes read -19.8 and -12.8 ps extracted, with no pin over the slew limit.
Until a run of
the current flow reaches sign-off and records its figures, `make signoff` in
a clean checkout is not expected to pass the record check against r20's
figures, and no sign-off figure of the current flow exists.

**Best figures.** The best setup figure of a run whose every stage ran from
committed files is r16's -25.9 ps (r20 -26.8 ps, r12 -39.8 ps on the
frozen RTL); trial t17 reads -11.3 ps on the frozen RTL, on a database that was
not built from a clean checkout. The recovery stage of r20 takes back what the
repairs had spent on estimated parasitics once the block is routed: 439 hold
delay cells and 2,340 downsized cells, 292 um2 in all, which brings
utilization from 54.45% to 53.51%. It also clocks the scan lockup latch from
the level above its leaf, since its falling edge arrived 65.9 ps after the
rising one at SS, which brings aclk skew at SS from 66.0 to 44.0 ps.
Every attempt on setup is recorded in `runs/` (the RTL, placement, wire
estimate, ECO, region, useful-skew, tree, series-buffer, legalization and
recovery runs, indexed in `runs/index.rst`). The ECO's own view and
extraction still part by up to 30 ps in a pass, since the nets that a repair
changes are timed on the Steiner estimate and the legalizer then moves some
new buffers by up to 25 um (`runs/r16_series_buffers.rst`).

**RTL freeze.** The RTL was frozen at commit bc93b25. An RTL change from there
needs a reason from a report, a review or a failing test, and two have been
made, each laid out in a new run from synthesis: 3119b5a (kills of quads in
the read-ahead stages act in the queue, and the port valids and readies drop
with the reset; the bench cases `kill_stall` and `reset_ports` fail on the
frozen RTL and pass on this one) and 5a6fe5b (`quad_ready` reached the kill
unit's clock gate enable: -81.2 ps at SS in run r13's tree stage). The two
changes after run r02 that led to the freeze (6ddf6db, bc93b25) each name the
report lines that asked for them.

## Targets and results

Figures are from run r20 (RTL of 5a6fe5b, r16's layout through the ECO
stage, recovery stage of 3de45ee) unless the row says otherwise. "sign-off" is
the `signoff` command's run in r20's `make signoff`; timing is extracted. The
last column gives run r16's figure (the same layout before the recovery stage)
where it differs.

| target | specification | measured in r20 | source | r16 |
|---|---|---|---|---|
| core clock | 1.125 GHz at SS, 0.63 V, 100 C | setup WNS -26.8 ps, TNS -0.29 ns, 23 of 29,511 endpoints (miss), worst `u_tri_in.main_data[291]_reg` to `u_coarse.u_setup.first_plane[31]_reg`; met at TT (+144.9 ps) and FF (+219.9 ps) | sign-off | -25.9 ps, 21 endpoints, -0.27 ns; FF +221.8 ps |
| AXI clock | 562.5 MHz, synchronous 2:1 | met; `s_axi_*` inputs +155.5 ps at SS, register-to-register paths between the clocks +248.5 ps or more | `make integration-figures` on r20's final database | +157.9 ps, +272.6 ps |
| hold | 8 ps uncertainty | met at every corner: +5.2 ps at SS, +5.1 ps at TT, +1.8 ps at FF (both modes) | sign-off | +5.2, +4.7, +1.7 ps |
| slew, capacitance | 320 ps at SS | met at every corner, worst slew 316.4 ps at SS (past the flow's 10% margin, listed in the run record) | sign-off | 271.6 ps at SS |
| sustained quad rate | at least 900 permille | 920 permille on the workload scene (16 tiles, 774 triangles, with HiZ culls, kills and hazard waits) | bench, workload run | same |
| bench | every run passes | 12 of 12 on RTL (the kills run with the kill_stall case, reset_clk with reset_ports, registers with concurrent); gatesim 24 of 24 on the synthesized and final netlists | sign-off | same |
| coverage | 90% of lines and branches, in CI from freeze | passes (99.9% of lines, 99.8% of branches) | sign-off | same |
| mutants | 26 of 30, 14 of 20 | 28 of 30 and 20 of 20; mutant 13 set aside by the command's rule and redrawn, mutant 29 counted equivalent by the command; survivors 0 and 9; 0 and 29 proved equivalent in the functional mode by `make formal` (29 under a stated input assumption) | sign-off | 28 of 30, 13 and 29 set aside, survivors 0 and 9 |
| die area | at most 32,800 um2 | 32,755 um2 (die 253.80 x 129.06 um) | sign-off | same |
| utilization | 53% on the routed database, own check within 1 point | 53.51% (13,889 um2 of cells and 2,762 um2 of macros over 31,120 um2) | `make check-floorplan` on the final database, `make check-physical` | 54.45%, miss |
| outline | 2:1 | core 249.48 x 124.74 um | `make check-floorplan` | same |
| SLVT share | at most 32% of cells | 13.2% of cells | `make check-physical` | 13.1% |
| cells | about 48,000 planned | 83,670 at synthesis (79,555 of logic, 13,760 registers), with 32 register file entries | sign-off | same |
| clock skew and insertion | own check: 60 ps, 400 ps at each corner | clk skew 85.0 ps at SS: miss; aclk skew 44.0 ps at SS; latest clock pin 427.5 ps (clk) and 449.7 ps (aclk, the scan lockup latch's falling edge) at SS: misses; met at FF (clk 49.3 ps, aclk 10.5 ps) | `make check-physical` | clk 84.8 ps, 426.6 ps; aclk 66.0 ps, 471.3 ps |
| port register skew | sign-off: within 44 ps of the mean | met, worst 26.6 ps at SS | sign-off | 26.4 ps |
| register clock pin slew | sign-off: 60 ps at TT | met, 54.0 ps | sign-off | 54.6 ps |
| hold cells | own report | 8,824 HB1xp67 and HB2xp67, 643.3 um2, 22 on paths with less than 50 ps of setup slack | finishing stage | 9,263, 675.3 um2, 24 |
| scan | 16 chains within 5% | 16 chains of 860 flops; flush passes on all 16 on the final netlist | `make check-floorplan`, `make scan-shift` | same |
| reset, four-state | no unknown control output | passes | `make four-state` | passes |
| floorplan, pins, `hiz_region` | own check | every item passes on the final database: all 28,369 cells of u_coarse and 4,224 joined buffers inside `hiz_region` | `make check-floorplan` | utilization open, 4,255 joined buffers |
| IR drop | 2% per rail | VDD 1.36%, VSS 1.42% | sign-off | same |
| DRC | no class beyond a stock block's | none beyond stock rules | sign-off | same |
| LVS | clean | pass | sign-off | pass |
| equivalence, RTL match | proved | equiv and rtl pass, with the clock gates split by the flow | sign-off | pass |
| power | reported | 119.4 mW at TT with the activity of the workload scene on the final netlist (82.0 mW in the register files' estimate, 16.8 mW in the clock network) | sign-off | 119.5 mW |

The design is one flat level, so there is no hierarchy to time flat. The
SRAM macros have a typical-only Liberty view, so every figure that rests on
their timing is an estimate. `runs/index.rst` lists every run with its record,
and `runs/signoff.csv` holds the figures of run r20. Synthesis runs as two
one-thread Yosys sessions, elaboration and then mapping from the elaborated
design's RTLIL, and names the internal nets in the order of the cells
(`flow/canonical_nets.py`), so that a clean checkout writes the same netlist;
every OpenROAD stage runs with 8 threads (`NUM_THREADS` in the Makefile, part
of each stage's stamp). Two clones of 6929a9c (runs r21 and r21b, side by
side) wrote byte-identical netlists and floorplan, power grid, placement and
tree databases; CI's clone wrote the same netlist, floorplan and power grid
but placed two flops mirrored the other way, and five reruns of the end of
the placement stage repeated r21's database
(`runs/r21_repeatable_synthesis.rst`). Runs up to r20 were synthesized in
one session, whose netlist named its nets differently from run to run, so
their clean runs placed differently (r07 at +6.9 ps, r08 at +10.8 ps, r12 at
-19.2 ps, r14 at -42.0 ps; r16 and r20 reuse r14's placement), and no clean
checkout repeats r20's layout: the two-session netlist has 83,194 cells
against 83,670.

## Using it

The project needs these installed tools: `signoff` (the project's sign-off
command), Yosys with read_slang, OpenROAD, OpenSTA, Verilator, Icarus Verilog,
KLayout (with its Python module, named by `PYTHON_EXE`, for `make picture`) and Python 3.11 with pytest. The ASAP7 platform is read from
`$FLOW_HOME/platforms/asap7`.

| command | what it does |
|---|---|
| `make model` | regenerates the bench cases in `tests/cases` from the reference model |
| `make model-test` | runs the model's own tests |
| `make bench` | lint-free RTL and the twelve bench runs (with the concurrent, reset_min, kill_stall and reset_ports cases inside them), through `signoff --only lock,design,bench` |
| `make synth`, `floorplan`, `pdn`, `place` | the flow stages, each restarting from its checkpoint in `build/flow` |
| `make early` | `signoff --early` on the placed database |
| `make check-floorplan` | the project's floorplan, region, utilization and scan check on the placed database, or on the one that `FLOORPLAN_DB` names (`make signoff` gives the final database) |
| `make four-state`, `scan-shift`, `check-physical` | the project's own checks for what sign-off does not measure |
| `make cts`, `route`, `eco`, `recover`, `finish`, `views` | the back half of the flow: the ECO stage on the routed database (three passes, `flow/eco_pass.sh`), the recovery stage on its result (latch clocks, surplus hold delay cells, downsizing; `flow/recover.sh`), and the hand-off views in `build/views` (GDS, LEF, Liberty at SS and FF, netlist, SPEF, SDC by mode and corner) |
| `make picture` | the layout picture above, from the final database |
| `make signoff` | every stage to the views, then the sign-off command and the project's own checks; `SIGNOFF_FLAGS=--record` writes the figures to `runs/signoff.csv` |
| `make integration-figures` | the port, clock-crossing and insertion figures of the integration notes, one corner a session (`CORNER=slow` or `fast`), from the final database |
| `make formal` | the equivalence proofs of mutants 0 and 29 with their control mutants, about 30 minutes |
| `make hazard-carry` | the HAZARD_CYCLES carry case, about seven minutes, outside CI |

The test command, which CI runs through `.ci/run`, is:

    make ci

`.ci/run` passed with HOME unset in a fresh clone of 6929a9c (39 minutes):
the model tests, the bench, coverage and mutant items, four-state, placement
(-13.9 ps), `signoff --early`, the floorplan check (utilization 52.42%) and
the scan shift on the placed database. The commits after 6929a9c change the
recovery stage, which CI does not run, and documents.

## Documents

- `doc/plan.rst`: the specification, with floorplan and clocking
- `doc/interface.rst`: ports, registers and outcomes where requests meet
- `doc/design_review.rst`: review findings and the tests that cover them
- `doc/verification.rst`: the bench runs and the vector format
- `doc/integration.rst`: notes for the shader-core integrator
- `runs/index.rst`: the table of flow runs and their records

## Release 1.2

Release 1.2 is the output of `make views` in run r20, made in a clone of
commit 3de45ee from r20's final database, and is not committed: GDS, LEF,
netlist, Liberty at SS and FF, SPEF, and the SDC of each mode at each corner,
with the pin list. The block is **not signed off**. Release 1.1 (run r16, in a
clone of commit 7a090fc; its documents at commit ae29b8f) and release 1.0
(run r08, in a clone of commit 008d57f; its documents at commit 4f55f64) are
superseded. Release 1.0's views come from the RTL before 3119b5a and 5a6fe5b,
so they carry the kills of quads in the read-ahead stages sent to the kill
port, the port valids and readies high at the first edge of a reset, and setup
at SS of -123.5 ps with slew misses.

Run r20's clone of 3de45ee got a copy of run r16's build folder from synthesis
to the ECO stage's third pass (`1_synth.v` to `6_eco3.odb`, with the stamps).
r16 had built the ECO passes in a clone of 7a090fc on run r14's routed
database, and no input of those stages changed from there to 3de45ee, so the
stamps came out unchanged and `make signoff` ran the recovery stage, the
finishing stage, the views, the sign-off command and the project's own checks.
No ECO script, patch or metal change stands outside the flow: the ECO and
recovery stages are the flow's own (`flow/eco.tcl`, `flow/recover.tcl`, run
by make). The commits after 3de45ee change a comment of `flow/recover.tcl` and
documents only; since a stage's stamp follows its files' content, `make` at a
later commit runs the recovery stage and everything after it again.

| command | result |
|---|---|
| `make signoff SIGNOFF_FLAGS=--record` | SIGNOFF OPEN: 27 passed; open: slack; lock passes; record wrote 17 figures to `runs/signoff.csv`. Own checks: four-state, scan shift (16 chains) and the floorplan check pass (utilization 53.51%); the physical check passes utilization (53.5%), the Vt mix and aclk skew (44.0 ps at SS) and fails clk skew (85.0 ps) and the latest clock pin of both clocks (427.5 and 449.7 ps) at SS, so the target ends with an error |
| `signoff run signoff/gunwale_hsr.toml --release -j 8 --out build/signoff_release` | SIGNOFF FAIL: 28 passed; failed: slack (the release bars turn the pending row into a failure); record passes, 19 of 19 figures against `runs/signoff.csv`; the same slack figures as above; mutants 28 of 30 (13 and 29 set aside; survivors 0 and 9) |

Open items at release 1.2, with r20's figures (the first two are rows of
`signoff/pending`):

- setup at SS: -26.8 ps on 23 of 29,511 endpoints (-0.29 ns), worst
  `u_tri_in.main_data[291]_reg` to `u_coarse.u_setup.first_plane[31]_reg`,
  all into the coarse setup stage; the ECO's own view and extraction part by
  up to 30 ps a pass (`runs/r16_series_buffers.rst`);
- the project's own clock goals: clk skew 85.0 ps at SS against 60 ps, latest
  register clock pin 427.5 ps (clk) and 449.7 ps (aclk, the scan lockup latch)
  at SS against 400 ps;
- the worst slew at SS is 316.4 ps in r20, inside the 320 ps limit but past
  the 10% margin that the flow's electrical repairs hold, since r20's
  recovery stage checked a downsized cell's slew at its own output and not at
  its far loads (`runs/r20_recovery.rst`); a clean checkout of 0dc0264 read
  323.9 ps on 13 pins. The current stage checks every pin of the cell's nets,
  upsizes the drivers of pins over the limit and drops a result with more of
  them than its input. On r21's second ECO pass result (no pin over the
  limit, worst 285.3 ps) its repair session kept every pin within the limit
  (worst 287.8 ps in its view; trial t24, whose route had not ended when
  this was written); it has not yet run on a third pass's result, and no
  sign-off has read its output;
- a clean checkout's `make signoff` is not expected to pass the record check,
  since `runs/signoff.csv` holds r20's figures and the current synthesis
  writes another netlist; run r21 of the current flow had not reached
  sign-off when this was written (its ECO stage of efeb601 was running);
- one placement in six of the current flow (CI's) mirrored two flops the
  other way from the rest; the cause was not found
  (`runs/r21_repeatable_synthesis.rst`);
- the sign-off mutant check counts survivors 0 and 9. Survivor 0 is proved
  equivalent by `make formal`, which the check does not count (it counted
  mutant 29 equivalent itself, which `make formal` proves under an input
  assumption that the depth/stencil test's same-pixel wait guarantees).
  Survivor 9 is caught only by `make hazard-carry`, outside the sign-off
  bench;
- the bench does not see a dropped quad's own history slot left valid (the
  scoreboard's history invalidation taken out passes all twelve runs), and the
  five kills that a mid-traffic reset cuts in reset_both are not compared
  (`doc/verification.rst`);
- the ECO stage's detailed route has stopped on DRT-1231 (a pin without an
  access point) at one or two pins in runs r07 to r12 and r21 (first pass,
  `u_tri_in.spare_data[167]_reg/SE`, 28 minutes into each of two sessions)
  and routed on a later attempt, which frees the nets on those cells; the
  cause was not looked into. Every pass of r14 and r16 and the recovery
  stage of r20 routed on its first attempt.
