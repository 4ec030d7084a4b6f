# gunwale-hsr

gunwale-hsr is the early-depth and hidden-surface-removal unit of one shader
core of a mobile GPU. It takes the triangles binned to a 32x32-pixel tile,
rasterizes them at 2x multisampling, culls 4x4 blocks against a hierarchical
depth register file, tests and writes D24S8 depth and stencil in eight SRAM
banks, kills queued or launched quads that a later opaque quad hides, and hands
the survivors to shader launch one quad per cycle. It is one flat ASAP7 block,
`gunwale_hsr`, with ten two-port SRAM macros, built for 1.125 GHz at SS
(0.63 V, 100 C).

![Routed layout](doc/images/layout.png)

*Routed layout of run r04 (commit e87053b): the depth banks in four facing
pairs on the south edge, the scoreboard in the south-east corner, the output
queue on the east edge, and `hiz_region` (u_coarse) under the triangle pins.
Drawn by `make picture`.*

**Status: not signed off.** The frozen RTL has been taken through every
stage to GDS and the hand-off views, and the whole sign-off has run on it
(run r04). Setup at SS misses by 341 ps, and hold, slew, clock and IR drop
(VDD 2.04%) items are open; every open item stands in `signoff/pending` with its figure. The
first full pass (run r02, the RTL before freeze) missed setup by 114 ps but
failed IR drop and DRC at the power grid, which r04 fixes.

**RTL freeze.** The RTL is frozen at commit bc93b25, the last commit that
changed `rtl/`. From here an RTL change needs a reason from a report, a review
or a failing test. The two changes after run r02 that led to the freeze
(6ddf6db, bc93b25) each name the report lines that asked for them.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| core clock | 1.125 GHz at SS, 0.63 V, 100 C | setup WNS -341.2 ps, TNS -168.2 ns (extracted, SS) | r04 sign-off |
| AXI clock | 562.5 MHz, synchronous 2:1 | met (worst aclk path +137.6 ps) | r04 sign-off |
| hold | 8 ps uncertainty | -14.2 ps at SS (one scan input), -4.4 ps at FF (18 endpoints) | r04 sign-off |
| sustained quad rate | at least 900 permille | 990 permille | bench, workload run |
| bench | every run passes | 12 of 12 on RTL; gatesim on the synthesized and final netlists pass | r04 sign-off |
| coverage | 90% of lines and branches, in CI from freeze | 99.9% and 99.7% | r04 sign-off |
| mutants | 26 of 30, 14 of 20 | 28 of 30, 19 of 20 | r04 sign-off |
| utilization | 53% on the routed database | 55.9% (13,602.6 um2 of cells and 2,762.1 um2 of macros over 29,262.6 um2) | r04 |
| outline | 2:1 | core 241.92 x 120.96 um | r04 |
| SLVT share | at most 32% of cells | 9.5% of cells | r04, `make check-physical` |
| cells | about 48,000 planned | 78,998 logic cells at synthesis, with 32 register file entries | r04 |
| clock skew and insertion | own check: 60 ps, 400 ps | skew 162.3 ps (SS), 108.6 ps (FF); latest register clock pin 488.0 ps (clk, SS), 450.1 ps (aclk, SS): misses | r04, `make check-physical` |
| port register skew, clock slew | sign-off | 2 of 861 port registers over 44 ps (+89.3 ps at SS); 106 register clock pins over 60 ps of slew at TT (93.9 ps) | r04 sign-off |
| scan | 16 chains within 5% | 16 chains of 859 to 860 flops; shift simulation passes on the final netlist | r04 |
| reset, four-state | no unknown control output | passes | r04 RTL, `make four-state` |
| floorplan, pins, `hiz_region` | own check | all pass | r04, `make check-floorplan` |
| IR drop | 2% per rail | VDD 2.04% (miss), VSS within 2%; 3.21% in r02 | r04 sign-off |
| DRC | no class beyond a stock block's | none beyond stock rules (r02: M6.W.2, V7.M7.EN.1 at the grid) | r04 sign-off |
| LVS | clean | pass | r04 sign-off |
| equivalence, RTL match | proved | equiv and rtl pass | r04 sign-off |

The design is one flat level, so there is no hierarchy to time flat. The
SRAM macros have a typical-only Liberty view, so every figure that rests on
their timing is an estimate. `runs/index.rst` lists every run with its
record; `runs/signoff.csv` holds the figures of the recorded sign-off run (r02).
Run r04 placed with 7 threads, built the clock tree with 10 and routed with 12.
The route stage is stamped with its thread count, because runs repeat exactly
only at a fixed count, so `make` with another NUM_THREADS routes again and its
figures can differ from r04's.

## Using it

The project needs these installed tools: `signoff` (the project's sign-off
command), Yosys with read_slang, OpenROAD, OpenSTA, Verilator, Icarus Verilog,
KLayout and Python 3.11 with pytest. The ASAP7 platform is read from
`$FLOW_HOME/platforms/asap7`.

| command | what it does |
|---|---|
| `make model` | regenerates the bench cases in `tests/cases` from the reference model |
| `make model-test` | runs the model's own tests |
| `make bench` | lint-free RTL and the twelve bench runs, through `signoff --only lock,design,bench` |
| `make synth`, `floorplan`, `pdn`, `place` | the flow stages, each restarting from its checkpoint in `build/flow` |
| `make early` | `signoff --early` on the placed database |
| `make check-floorplan` | the project's floorplan and scan check on the placed database |
| `make four-state`, `scan-shift`, `check-physical` | the project's own checks for what sign-off does not measure |
| `make cts`, `route`, `finish`, `views` | the back half of the flow and the hand-off views in `build/views` (GDS, LEF, Liberty at SS and FF, netlist, SPEF, SDC by mode) |
| `make picture` | the layout picture above, from the final database |
| `make signoff` | every stage to the views, then the sign-off command and the project's own checks |

The test command, which CI runs through `.ci/run`, is:

    make ci

## Documents

- `doc/plan.rst`: the specification, with floorplan and clocking
- `doc/interface.rst`: ports, registers and outcomes where requests meet
- `doc/design_review.rst`: review findings and the tests that cover them
- `doc/verification.rst`: the bench runs and the vector format
- `doc/integration.rst`: notes for the shader-core integrator
- `runs/index.rst`: the table of flow runs and their records
