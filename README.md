# vp8_inter

`vp8_inter` is the inter-prediction engine of a web-video decoder SoC: it takes VP8 macroblock headers from entropy
decode on a 64-bit stream, forms the motion vectors of each inter macroblock from its neighbours, fetches reference
tiles through a 64-tile cache and an AXI4 read master, filters them with six-tap or bilinear filters in twelve lanes,
and sends predicted 4x4 blocks to reconstruction on a 128-bit stream. It is built flat on IHP SG13G2 with the
sg13g2_stdcell library and fifteen single-port SRAMs, for 128 MHz at the slow corner (1.08 V, 125 C).

![layout](doc/layout.png)

The release layout: macros, the keep-out in red and the standard cells coloured by unit (legend in
[doc/layout.rst](doc/layout.rst), Pictures).

## Release 1.0

Release 1.0 is commit ef1c436 (RTL frozen at 8fd6c70). Its figures come from run 06 ([runs/06_release.rst](runs/06_release.rst)):
a fresh clone with an empty `build/` taken by `make signoff` from synthesis to a routed, filled GDS, the hand-off views,
one whole sign-off run and the project's own scripts. Sign-off ended in **SIGNOFF PASS** (29 checks passed, five not
applicable), and the release bars passed with 30. The project's rule report still fails on one of its four counts,
so the design is **not signed off** against the delivery's acceptance, which asks for a passing sign-off with a clean
rule report. The miss stands in `signoff/pending`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock, slow corner (1.08 V, 125 C) | 7.8125 ns, setup and hold in both modes at every corner | setup +0.257 ns, hold +0.089 ns | sign-off, run 06 |
| Throughput, sustained workload | at most 523 cycles a macroblock | 140 (unsplit 81, fully split 231) | sign-off bench (test=workload and test=throughput), run 06 |
| Cells | about 100,000 planned, `LANES` 4 to 12 | 84,653 synthesized at `LANES` 12; 104,436 placed | sign-off size and placement, run 06 |
| Die area | at most 6,490,000 um2 (goal) | 6,488,788 um2 (2899.68 x 2237.76 um, 1.296:1) | sign-off goals, run 06 |
| Utilization at the floorplan | 55% | 54.88% | own check, run 06 |
| Static IR drop, current density | at most 3% per rail, LEF DC limits | 0.14%; worst segment 16.4% of its limit | sign-off and own check, run 06 |
| Router and antenna violations, DRC, LVS | none | none; the extra rule decks also clean (run once) | sign-off, run 06 |
| Slew, capacitance, fanout, port buffers | Liberty's and the SDC's limits | none over | sign-off, run 06 |
| Rule report | four counts of zero | clock shapes on Metal1 to Metal3 1,015; unpadded cells 0; reserved-track shapes 0; keep-out objects 0 | own check, run 06 (open) |
| Scan flush, four-state reset check | every chain, no unknown control output | 16 chains, 15,163 flops; passed | own checks, run 06 |
| Hand-off abstract | reserved strips and keep-out open | passed | own check, run 06 |
| Bench, coverage, mutants, gate simulation | every run; 90% lines and branches; 85% and 70% of mutants | 12 of 12 runs in both simulators; 99.5% and 98.8%; 30 of 30 and 20 of 20; 24 of 24 | sign-off, run 06 |
| Equivalence of the final netlist, sign-off | proved | proved equal to the synthesized netlist. Against the RTL, 48,729 of 49,947 compare points proved and the other 1,218 (the lanes' product registers) matched only over random runs of 20,000 cycles | sign-off equiv and rtl checks, run 06 |
| Equivalence to the RTL, full proof | proved | not run on run 06's netlists. Proved for the synthesized netlist of the same sources and for the routed and final databases of a trial layout of the release 1.1 flow (branch `clockroute`) | own check `make equivalence` ([tools/README.rst](tools/README.rst), Equivalence) |
| Power on the workload | no limit | 106.1 mW | sign-off, run 06 |

Closed: the full-size RTL, bench, model and constraints of both modes, the flow to GDS with its ECO stage and hand-off
views, timing, drop, DRC, LVS, the clock fanout, the reserved-track spacing, the SRAM clock offset (restated in the
plan) and every finding of the design review.

Open: the rule report's clock-shape count. The shapes are via landings and the router's Metal3 patches that pass the
outline of a clock gate or buffer by less than 0.3 um where the pin lies near the cell's edge; three trials cut the
count to 380 at best but lost timing margin or the route ([runs/05_closure_trials.rst](runs/05_closure_trials.rst)).

## Documents

| Document | Contents |
|---|---|
| [doc/plan.rst](doc/plan.rst) | the specification: units, pipeline, throughput, clocks, budgets, floorplan, power and routing layers |
| [doc/interface.rst](doc/interface.rst) | ports, header and prediction beats, registers, resets, where requests meet |
| [doc/integration.rst](doc/integration.rst) | what the chip must provide |
| [doc/design_review.rst](doc/design_review.rst) | review findings with their fixes and the tests that cover them |
| [doc/units/](doc/units) | one chapter a unit |
| [doc/model.rst](doc/model.rst), [doc/verification.rst](doc/verification.rst) | reference model and testbench |
| [doc/layout.rst](doc/layout.rst), [doc/checks.rst](doc/checks.rst) | layout rules and the project's own sign-off scripts |
| [runs/](runs) | the run table and a record of each run that decided something |

## Building and testing

The project needs the sign-off command `signoff` and the programs named in [tools/README.rst](tools/README.rst)
(synthesis, layout, simulation and equivalence), with the IHP SG13G2 kit in `$PDK_ROOT` and OpenROAD-flow-scripts'
platform in `$FLOW_HOME`. `build/` holds every result and can be deleted.

| Command | Does |
|---|---|
| `make test` | what CI runs: the unit benches, the model's self-test, the own checks' self-test, sign-off's lock, design, bench, coverage and mutant checks, the flow at full size through detailed routing, the abstract and its check, the early sign-off, the floorplan check, sign-off's layout and timing checks and the equivalence check |
| `tools/bench.sh verilator` | the twelve top-level bench runs in Verilator (for the four-state simulator see [tools/README.rst](tools/README.rst)) |
| `make synth`, `make place`, `make cts`, `make route`, `make final` | the flow up to a stage |
| `make handoff` | GDS, LEF, Liberty by corner, netlist, SPEF and SDC |
| `make signoff` | the whole sign-off run and the project's own scripts (`SIGNOFF_FLAGS=--record` appends the figures to `runs/signoff.csv`) |
| `make sram-timing`, `make doc-pictures` | the SRAM clock offset and pin slack from sign-off's output; the pictures in `doc/` |
| `python3 tests/gen_cases.py` | rebuilds the bench's cases from the reference model |
