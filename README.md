# gunwale-hsr

gunwale-hsr is the early-depth and hidden-surface-removal unit of one shader
core of a mobile GPU. It takes the triangles binned to a 32x32-pixel tile,
rasterizes them at 2x multisampling, culls 4x4 blocks against a hierarchical
depth register file, tests and writes D24S8 depth and stencil in eight SRAM
banks, kills queued or launched quads that a later opaque quad hides, and hands
the survivors to shader launch one quad per cycle. It is one flat ASAP7 block,
`gunwale_hsr`, with ten two-port SRAM macros, built for 1.125 GHz at SS
(0.63 V, 100 C).

![Floorplan of run r14](doc/images/layout.png)

*Run r14: standard cells in blue, the ten SRAM macros in orange (eight depth
and stencil banks in four facing pairs on the south edge, the scoreboard tags
in the south-east corner, the output queue on the east edge), `hiz_region`
(u_coarse) outlined in red under the triangle pins, and each pin group with its
pin count. Drawn by the `make picture` scripts from r14's final database.*

**Status: not signed off.** Run r14 (`runs/r14_rtl_repair.rst`) is the latest
whole run and the first on the RTL of 5a6fe5b. Its clone of 5a6fe5b ran `make
place`, was pulled to 63ad77b for `make views` and to fa3fe0c for `make
signoff SIGNOFF_FLAGS=--record`; no commit in between changes an input of a
flow stage. Its sign-off ends SIGNOFF OPEN, 27 passed, with one item open in
`signoff/pending`: `slack:setup/func/SS`. Setup at SS misses by 65.7 ps (70 of
29,511 endpoints, -1.57 ns), all in or into the coarse setup stage; hold is met
at every corner and in both modes, and register clock pin slew, port register
skew, slew, capacitance, clock-domain crossings, DRC, LVS, IR drop,
equivalence, the bench, gatesim, coverage, mutants and the goals pass. The
project's own checks miss utilization (54.51% of the core on the final
database by `make check-floorplan`, against 53% within 1 point, listed in
`signoff/pending`) and the clock goals of `make check-physical` (listed there
too), so `make signoff` exits with an error from `make check-physical`. Release 1.0 (run r08,
below) stays the release database.

Run r12 (`runs/r12_useful_skew.rst`, flow of 9aa8df9) built the frozen RTL of
bc93b25 and ended SIGNOFF OPEN, 27 passed, with setup at SS -39.8 ps on 52
endpoints. Run r13 built the RTL of 3119b5a to the tree stage and was stopped
in routing (`runs/r13_tree_gates.rst`).

**Best figures.** r12's -39.8 ps is the best setup figure of a whole run
(r14 -65.7 ps on the present RTL, r11 -53.7 ps, r10 -59.3 ps); r14's ECO view
and extraction parted by 21 to 27 ps a pass, against 14 to 17 ps in r12. Trial t17 (the useful-skew ECO on trial t16's
routed database, signed off there, not a clean checkout) reads -11.3 ps on 60
endpoints with hold met and every other item passing but the record item:
the best figure of any database. Every attempt on setup is recorded: an RTL
change in the coarse setup stage that placed at -83.1 ps and was taken back,
and a comparison of synthesis settings (`runs/t06_setup_trials.rst`);
placement against 80 ps of extra uncertainty
(`runs/r06_placement_allowance.rst`); the clean-checkout runs r07 and r08
(`runs/r07_clean_checkout.rst`, `runs/r08_clean_release.rst`); the wire
estimate scaled to extraction with an ECO stage that sees the wires it
changes (`runs/r09_wire_estimate.rst`); repair buffers kept inside u_coarse's
region and broadcast nets on failing paths split on extracted parasitics
(`runs/r10_region_members.rst`); and useful skew with two ECO passes
(`runs/r12_useful_skew.rst`). What remains is mostly the gap between the
ECO's own view and extraction (14 to 17 ps a pass in r12), since the nets
that a repair changes are timed on the Steiner estimate.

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

Figures are from run r14 (RTL of 5a6fe5b, flow of r12) unless the row says
otherwise. "sign-off" is the `signoff` command's run in r14's `make signoff`;
timing is extracted. The last column gives run r12's figure (frozen RTL)
where it differs.

| target | specification | measured in r14 | source | r12 |
|---|---|---|---|---|
| core clock | 1.125 GHz at SS, 0.63 V, 100 C | setup WNS -65.7 ps, TNS -1.57 ns, 70 of 29,511 endpoints (miss), worst `u_coarse.u_setup.first_b[46]_reg` to `out_triangle[478]_reg`; met at TT (+144.5 ps) and FF (+222.0 ps) | sign-off | -39.8 ps, 52 endpoints |
| AXI clock | 562.5 MHz, synchronous 2:1 | met; `s_axi_*` inputs +158.9 ps at SS, register-to-register paths between the clocks +270.0 ps or more | `make integration-figures` on r14's final database | +101.9 ps |
| hold | 8 ps uncertainty | met at every corner: +5.3 ps at SS, +4.5 ps at TT, +4.8 ps at FF (both modes) | sign-off | +1.3, +0.3, +2.3 ps |
| slew, capacitance | 320 ps at SS | met at every corner, worst slew 284.2 ps at SS | sign-off | 279.2 ps at SS |
| sustained quad rate | at least 900 permille | 920 permille on the workload scene (16 tiles, 774 triangles, with HiZ culls, kills and hazard waits) | bench, workload run | 990 on the earlier case, which had no HiZ culls or hazard waits |
| bench | every run passes | 12 of 12 on RTL (the kills run with the kill_stall case, reset_clk with reset_ports, registers with concurrent); gatesim 24 of 24 on the synthesized and final netlists | sign-off | same count |
| coverage | 90% of lines and branches, in CI from freeze | passes (99.9% of lines, 99.8% of branches) | sign-off | passes |
| mutants | 26 of 30, 14 of 20 | 27 of 30 and 20 of 20; survivors 0, 9 and 29; 0 and 29 proved equivalent in the functional mode by `make formal` (29 under a stated input assumption) | sign-off | 28 of 30 and 19 of 20 |
| die area | at most 32,800 um2 | 32,755 um2 (die 253.80 x 129.06 um) | sign-off | same |
| utilization | 53% on the routed database, own check within 1 point | 54.51% (14,201 um2 of cells and 2,762 um2 of macros over 31,120 um2; sign-off counts 54.9%): miss, listed | `make check-floorplan` on the final database, `make check-physical` | 54.3% |
| outline | 2:1 | core 249.48 x 124.74 um | `make check-floorplan` | same |
| SLVT share | at most 32% of cells | 13.3% of cells | `make check-physical` | same |
| cells | about 48,000 planned | 83,670 at synthesis (79,555 of logic, 13,760 registers), with 32 register file entries | sign-off | 83,095 |
| clock skew and insertion | own check: 60 ps, 400 ps at each corner | clk skew 87.7 ps (SS); aclk 66.0 ps (SS), set by the scan lockup latch's falling edge (the aclk flops span 405.4 to 415.9 ps); latest clock pin 430.4 ps (clk) and 471.4 ps (aclk) at SS: misses | `make check-physical` | 96.5 ps, 472.3 ps |
| port register skew | sign-off: within 44 ps of the mean | met, worst 26.4 ps at SS | sign-off | 33.6 ps |
| register clock pin slew | sign-off: 60 ps at TT | met, 54.6 ps | sign-off | 52.7 ps |
| hold cells | own report | 9,251 HB1xp67 and HB2xp67, 674.4 um2, 26 on paths with less than 50 ps of setup slack | finishing stage | 8,961 |
| scan | 16 chains within 5% | 16 chains of 860 flops; flush passes on all 16 on the final netlist | `make check-floorplan`, `make scan-shift` | 859 to 860 |
| reset, four-state | no unknown control output | passes | `make four-state` | passes |
| floorplan, pins, `hiz_region` | own check | every item passes on the final database but utilization (open, listed): all 28,369 cells of u_coarse and 4,272 joined buffers inside `hiz_region` | `make check-floorplan` | pass |
| IR drop | 2% per rail | VDD 1.36%, VSS 1.42% | sign-off | same |
| DRC | no class beyond a stock block's | none beyond stock rules | sign-off | same |
| LVS | clean | pass | sign-off | pass |
| equivalence, RTL match | proved | equiv and rtl pass, with the clock gates split by the flow | sign-off | pass |
| power | reported | 119.6 mW at TT with the activity of the workload scene on the final netlist (82.0 mW in the register files' estimate, 16.9 mW in the clock network) | sign-off | 115.9 mW (earlier workload case) |

The design is one flat level, so there is no hierarchy to time flat. The
SRAM macros have a typical-only Liberty view, so every figure that rests on
their timing is an estimate. `runs/index.rst` lists every run with its record,
and `runs/signoff.csv` holds the figures of run r14. Every stage runs with
8 threads (`NUM_THREADS` in the Makefile, part of each stage's stamp). At that
count a stage repeats its own input exactly, but synthesis names nets
differently from run to run, so two clean runs place differently (r07 placed
at +6.9 ps, r08 at +10.8 ps; r09, on the scaled wire estimate, at -7.7 ps,
and r10, with the same placement inputs in function, at +6.9 ps; r11 at
-12.0 ps, r12 at -19.2 ps, r13 at -27.4 ps and r14 at -42.0 ps). Two
syntheses of one checkout started side by side also wrote different netlists
(`runs/r10_region_members.rst`).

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
| `make cts`, `route`, `eco`, `finish`, `views` | the back half of the flow, the ECO stage on the routed database (two passes, `flow/eco_pass.sh`), and the hand-off views in `build/views` (GDS, LEF, Liberty at SS and FF, netlist, SPEF, SDC by mode and corner) |
| `make picture` | the layout picture above, from the final database |
| `make signoff` | every stage to the views, then the sign-off command and the project's own checks; `SIGNOFF_FLAGS=--record` writes the figures to `runs/signoff.csv` |
| `make integration-figures` | the port, clock-crossing and insertion figures of the integration notes, one corner a session (`CORNER=slow` or `fast`), from the final database |
| `make formal` | the equivalence proofs of mutants 0 and 29 with their control mutants, about 30 minutes |
| `make hazard-carry` | the HAZARD_CYCLES carry case, about seven minutes, outside CI |

The test command, which CI runs through `.ci/run`, is:

    make ci

## Documents

- `doc/plan.rst`: the specification, with floorplan and clocking
- `doc/interface.rst`: ports, registers and outcomes where requests meet
- `doc/design_review.rst`: review findings and the tests that cover them
- `doc/verification.rst`: the bench runs and the vector format
- `doc/integration.rst`: notes for the shader-core integrator
- `runs/index.rst`: the table of flow runs and their records

## Release 1.0

Release 1.0 is commit 4f55f64, which added this section; the commits after it
change only documents and records. Its hand-off views are
those that `make views` wrote in run r08, from r08's final database, and are
not committed. The block is **not signed off**.

Run r08 was made in a new clone of 008d57f with an empty build folder. The clone
was pulled to 52fa621 and then to 05a9c85 while the tree and route stages ran;
those commits changed only the ECO script, the testbench, the formal checks and
documents, so every stage ran from the inputs of 05a9c85. Both sign-off runs
below were then made in that clone, the second after pulling ab0dfc3 (pending
rows and recorded figures only).

| command | result |
|---|---|
| `make signoff SIGNOFF_FLAGS=--record` | SIGNOFF OPEN: 26 passed; open: slack, electrical; lock passes; record wrote 17 figures to `runs/signoff.csv`. Own checks: four-state, scan shift and the floorplan check pass; the physical check fails clk skew and insertion at SS and aclk skew and insertion at SS |
| `signoff run signoff/gunwale_hsr.toml --release -j 8 --out build/signoff_release` | SIGNOFF FAIL: 27 passed; failed: slack, electrical (the release bars turn the two pending rows into failures); the same figures as above |

Open items at release 1.0, with r08's figures (`signoff/pending` now carries
r14's; in r14 only setup at SS is open in sign-off):

- setup at SS: -123.5 ps in r08 (530 endpoints, -11.3 ns), best -68.6 ps in
  r05; the worst path runs from the coarse walker's take decision
  (`u_coarse.slice_started[3]_reg`) into the coarse setup stage's result
  registers, whose logic spreads over a 250 um wide band;
- slew: 3 pins over 320 ps at SS, 4 at TT and 32 at FF in r08, all loads of
  three buffer nets of 26 to 114 loads that the ECO stage's electrical repair
  did not split (none in r05);
- the project's own clock goals: clk skew 84.2 ps at SS against 60 ps (59.2 ps
  at FF), aclk 61.3 ps; latest register clock pin 417.2 ps (clk) and 442.2 ps
  (aclk) at SS, against 400 ps;
- the sign-off mutant check counts survivors 0, 9 and 29. Survivors 0 and 29
  are proved equivalent by `make formal` (29 under an input assumption that the
  depth/stencil test's same-pixel wait guarantees), which the check does not
  count. Survivor 9 is caught only by `make hazard-carry`, outside the sign-off
  bench;
- the bench does not see a dropped quad's own history slot left valid (the
  scoreboard's history invalidation taken out passes all twelve runs), and the
  five kills that a mid-traffic reset cuts in reset_both are not compared
  (`doc/verification.rst`);
- the ECO stage's detailed route stops on DRT-1231 at one or two scan flops'
  SI pins in runs r07, r08t and r08, and passed on its second attempt, which
  frees the nets on those cells. Trial t08 stopped at the same pin as r08 and
  then at a second one, so the missing access points come with the routed
  database; their cause was not looked into. Since then r09 stopped once at a
  D pin (`u_coarse.u_setup.out_triangle\[70\]_reg/D`), t09b once, trial
  t10 once at an SE pin, and r10 once at an SE pin
  (`u_coarse.u_setup.first_span_y\[27\]_reg/SE`); each routed on its second
  attempt. r12's first ECO pass stopped at two SE pins in turn and routed on
  the third attempt, which frees every signal net.
