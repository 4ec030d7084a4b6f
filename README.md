# gunwale-hsr

gunwale-hsr is the early-depth and hidden-surface-removal unit of one shader
core of a mobile GPU. It takes the triangles binned to a 32x32-pixel tile,
rasterizes them at 2x multisampling, culls 4x4 blocks against a hierarchical
depth register file, tests and writes D24S8 depth and stencil in eight SRAM
banks, kills queued or launched quads that a later opaque quad hides, and hands
the survivors to shader launch one quad per cycle. It is one flat ASAP7 block,
`gunwale_hsr`, with ten two-port SRAM macros, built for 1.125 GHz at SS
(0.63 V, 100 C).

![Floorplan of run r05](doc/images/layout.png)

*Run r05: standard cells in blue, the ten SRAM macros in orange (eight depth
and stencil banks in four facing pairs on the south edge, the scoreboard tags
in the south-east corner, the output queue on the east edge), `hiz_region`
(u_coarse) outlined in red under the triangle pins, and each pin group with its
pin count. Drawn by `make picture` from the final database.*

**Status: not signed off.** Run r05 took the frozen RTL through every stage
to GDS, the ECO stage and the whole sign-off (`make signoff
SIGNOFF_FLAGS=--record`, ending SIGNOFF FAIL). Hold, slew, capacitance, IR drop,
DRC, LVS, equivalence, the bench, coverage and mutants pass. Two items are
open and stand in `signoff/pending`: setup at SS misses by 68.6 ps, its worst
paths in the coarse setup stage's plane chain, and 76 of 863 port registers lie more than
44 ps from the mean clock arrival. The project's own clock figures (skew
86.3 ps against 60, latest clock pin 413.6 ps against 400) also miss. The
three other failures of that run were pending rows written for r04 whose items
now pass; the rows are removed. `runs/r05_closure_pass.rst` has the run.

**After r05.** Three more attempts on the two open items are recorded, none
with a whole sign-off: an RTL change that moved the coarse setup stage's
corner values into its first stage, which placed at -83.1 ps and was taken
back, and a comparison of synthesis settings for that stage
(`runs/t06_setup_trials.rst`); run r06, placement against 80 ps of extra
uncertainty, which placed at -11.0 ps and was stopped after the tree
(`runs/r06_placement_allowance.rst`); and run r07, `make signoff` from a clean
checkout with the tree stage's walk through wire buffers, which brought the
port registers within 21.6 ps of their mean after the tree but routed at
-119.7 ps and stopped in the ECO stage's detailed route on DRT-1231
(`runs/r07_clean_checkout.rst`). The figures below are therefore still those
of r05, the last run with a whole sign-off.

**RTL freeze.** The RTL is frozen at commit bc93b25, the last commit that
changed `rtl/`. From here an RTL change needs a reason from a report, a review
or a failing test. The two changes after run r02 that led to the freeze
(6ddf6db, bc93b25) each name the report lines that asked for them.

## Targets and results

Figures are from run r05 unless the row says otherwise. "sign-off" is the
`signoff` command's run on the r05 database; timing is extracted.

| target | specification | measured | run |
|---|---|---|---|
| core clock | 1.125 GHz at SS, 0.63 V, 100 C | setup WNS -68.6 ps, TNS -5.4 ns, 326 of 29,487 endpoints (miss) | r05 sign-off |
| AXI clock | 562.5 MHz, synchronous 2:1 | met | r05 sign-off |
| hold | 8 ps uncertainty | met at every corner, +4.9 ps at FF | r05 sign-off |
| slew, capacitance | 320 ps at SS | met | r05 sign-off |
| sustained quad rate | at least 900 permille | 990 permille | bench, workload run |
| bench | every run passes | 12 of 12 on RTL (with the concurrent and reset_min cases); gatesim on the synthesized and final netlists pass | r05 sign-off |
| coverage | 90% of lines and branches, in CI from freeze | passes | r05 sign-off |
| mutants | 26 of 30, 14 of 20 | 27 of 30 and 19 of 20; survivors 0, 9, 29, 95 named in `doc/verification.rst`; 0 and 29 proved equivalent in the functional mode by `make formal` (29 under a stated input assumption) | r05 sign-off; `make formal` |
| die area | at most 32,800 um2 | 32,755 um2 (die 253.80 x 129.06 um) | r05 |
| utilization | 53% on the routed database, own check within 1 point | 53.4% (13,842 um2 of cells and 2,762 um2 of macros over 31,120 um2) | r05, `make check-physical` |
| outline | 2:1 | core 249.48 x 124.74 um | r05, `make check-floorplan` |
| SLVT share | at most 32% of cells | 12.5% of cells | r05, `make check-physical` |
| cells | about 48,000 planned | 83,095 at synthesis, with 32 register file entries | r05 sign-off |
| clock skew and insertion | own check: 60 ps, 400 ps at each corner | clk skew 86.3 ps (SS), 65.5 ps (FF); latest clock pin 413.6 ps (clk), 442.1 ps (aclk) at SS: misses | r05, `make check-physical` |
| port register skew | sign-off: within 44 ps of the mean | 76 of 863 over at SS (+55.1 ps), 74 at TT, 25 at FF (miss) | r05 sign-off |
| register clock pin slew | sign-off: 60 ps at TT | met | r05 sign-off |
| hold cells | own report | 8,256 HB1xp67 and HB2xp67, 601.9 um2, 42 on paths with less than 50 ps of setup slack | r05 finish |
| scan | 16 chains within 5% | 16 chains of 859 to 860 flops | r05, `make check-floorplan` |
| reset, four-state | no unknown control output | passes | `make four-state` |
| floorplan, pins, `hiz_region` | own check | all pass | r05, `make check-floorplan` |
| IR drop | 2% per rail | met on VDD and VSS (r04: VDD 2.04%) | r05 sign-off |
| DRC | no class beyond a stock block's | none beyond stock rules | r05 sign-off |
| LVS | clean | pass | r05 sign-off |
| equivalence, RTL match | proved | equiv and rtl pass, with the clock gates split by the flow | r05 sign-off |
| power | reported | 114.6 mW at TT with the activity of the workload run on the final netlist | r05 sign-off |

The design is one flat level, so there is no hierarchy to time flat. The
SRAM macros have a typical-only Liberty view, so every figure that rests on
their timing is an estimate. `runs/index.rst` lists every run with its record,
and `runs/signoff.csv` holds the figures of run r05. Every stage runs with
8 threads (`NUM_THREADS` in the Makefile, part of each stage's stamp), because
runs repeat exactly only at a fixed count.

## Using it

The project needs these installed tools: `signoff` (the project's sign-off
command), Yosys with read_slang, OpenROAD, OpenSTA, Verilator, Icarus Verilog,
KLayout (with its Python module, named by `PYTHON_EXE`, for `make picture`) and Python 3.11 with pytest. The ASAP7 platform is read from
`$FLOW_HOME/platforms/asap7`.

| command | what it does |
|---|---|
| `make model` | regenerates the bench cases in `tests/cases` from the reference model |
| `make model-test` | runs the model's own tests |
| `make bench` | lint-free RTL and the twelve bench runs (with the concurrent and reset_min cases), through `signoff --only lock,design,bench` |
| `make synth`, `floorplan`, `pdn`, `place` | the flow stages, each restarting from its checkpoint in `build/flow` |
| `make early` | `signoff --early` on the placed database |
| `make check-floorplan` | the project's floorplan and scan check on the placed database |
| `make four-state`, `scan-shift`, `check-physical` | the project's own checks for what sign-off does not measure |
| `make cts`, `route`, `eco`, `finish`, `views` | the back half of the flow, the ECO stage on the routed database, and the hand-off views in `build/views` (GDS, LEF, Liberty at SS and FF, netlist, SPEF, SDC by mode and corner) |
| `make picture` | the layout picture above, from the final database |
| `make signoff` | every stage to the views, then the sign-off command and the project's own checks; `SIGNOFF_FLAGS=--record` writes the figures to `runs/signoff.csv` |
| `make formal` | the equivalence proofs of mutant survivors 0 and 29 with their control mutants, about 19 minutes |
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

Release 1.0 is the commit that carries this section, with the hand-off views
built by `make views` from the final database of run r05 (flow of commit
9a61b0c). The block is **not signed off**.

Both sign-off runs were made on the build of run r05, not from a clean
checkout: the stages up to the ECO had already run from the same flow commit,
and `make signoff` went on from the finishing stage.

| command | result |
|---|---|
| `make signoff SIGNOFF_FLAGS=--record` | SIGNOFF FAIL: 24 passed; open: slack, clocks; failed: ir, electrical, record (pending rows written for r04 whose items now pass, since removed). Own checks: four-state passes, scan shift failed to compile for want of an ICGx4 model (fixed, then 16 of 16 chains pass), physical check fails skew and insertion, floorplan check failed its old placed-utilization item (replaced, then all pass) |
| `signoff run signoff/gunwale_hsr.toml --release -j 8` | SIGNOFF FAIL: 27 passed; failed: slack, clocks |

Open items, each in `signoff/pending` with its figure:

- setup at SS: -68.6 ps, 326 endpoints, TNS -5.4 ns, the worst paths in the
  coarse setup stage's plane chain, where the data path alone misses by
  21.4 ps;
- port register skew: 76 of 863 port registers more than 44 ps from the mean
  clock arrival at SS in r05; closed in r07b's sign-off (42.0 ps at SS, none
  over) by the tree walk through wire buffers, but r07b misses setup by
  99.9 ps, hold at `scan_in[0]` by 4.0 ps and the slew limit on 14 pins, so
  r05 remains the best database (`runs/r07_clean_checkout.rst`; the pending
  rows carry r07b's figures, the present flow's);
- the project's own clock goals: clk skew 86.3 ps at SS and 65.5 ps at FF,
  aclk 61.4 ps at SS, against 60 ps; latest register clock pin 413.6 ps (clk)
  and 442.1 ps (aclk) at SS, against 400 ps;
- mutant survivor 95 rests on an argument and is not proved; survivor 29 is
  proved equivalent by `make formal` under the assumption that the
  depth/stencil test's same-pixel wait holds, which the sign-off check does not
  count; survivor 9 is caught only by `make hazard-carry`, outside the sign-off
  bench;
- six bench runs still pass when nearly every kill is gone (found with mutant
  29's control), because they end without an exact compare of missing kills;
- the flow and sign-off have not been repeated from a clean checkout: run r07
  (commit 26a3931) stopped in the ECO stage on DRT-1231, and run r07b, which
  continues that build from the ECO stage with the router retry of cbec89d, is
  not a clean checkout, and its retried detailed route ended with 415
  violations (mostly shorts), so its database cannot pass sign-off DRC.
