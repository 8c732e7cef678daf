# vp8_inter

`vp8_inter` is the inter-prediction engine of a web-video decoder SoC: it takes VP8 macroblock headers from entropy
decode on a 64-bit stream, forms the motion vectors of each inter macroblock from its neighbours, fetches reference
tiles through a 64-tile cache and an AXI4 read master, filters them with six-tap or bilinear filters in twelve lanes,
and sends predicted 4x4 blocks to reconstruction on a 128-bit stream. It is built flat on IHP SG13G2 with the
sg13g2_stdcell library and fifteen single-port SRAMs, for 128 MHz at the slow corner (1.08 V, 125 C).

![layout](doc/layout.png)

The final layout built after run 04: macros, the keep-out in red and the standard cells coloured by unit (legend in
[doc/layout.rst](doc/layout.rst), Pictures).

## Status

The design is **not signed off**. The figures below come from run 04, the layout of commit 0598ee1 (RTL frozen at
commit 8fd6c70), taken by `make final` from synthesis to a routed, filled GDS and through one whole sign-off run and
the project's own scripts. Sign-off passed 28 checks and failed two: one clock buffer over the fanout limit, and the
record check, whose pending row had emptied. The rule report fails on its clock-layer and reserved-track counts. Each
miss stands in `signoff/pending` with its figure and cause.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock, slow corner (1.08 V, 125 C) | 7.8125 ns, setup and hold in both modes at every corner | setup +0.224 ns, hold +0.058 ns | sign-off, run 04 |
| Throughput, sustained workload | at most 523 cycles a macroblock | 140 (unsplit 81, fully split 231) | bench, test=workload and test=throughput |
| Cells | about 100,000 planned, `LANES` 4 to 12 | 84,653 synthesized at `LANES` 12 | sign-off size, run 04 |
| Utilization at the floorplan | 55% | 54.88% | own check, run 04 |
| Outline | 1.3:1 rectangle | 2899.68 x 2237.76 um (1.296) | run 04 |
| Static IR drop, current density | at most 3% per rail, LEF DC limits | passed; worst segment 17% of its limit | sign-off and own check, run 04 |
| Router and antenna violations, DRC, LVS | none | none | sign-off, run 04 |
| Slew, capacitance, fanout, port buffers | Liberty's and the SDC's limits | one clock buffer at fanout 10 against 8 | sign-off, run 04 (open) |
| Rule report | four counts of zero | clock segments on Metal1 to Metal3 4,960; Metal5 clock shapes near reserved tracks 1,181; unpadded cells 0; keep-out objects 0 | own check, run 04 (open) |
| Scan flush, four-state reset check | every chain, no unknown control output | 16 chains, 15,163 flops; passed | own checks, run 04 |
| Bench, coverage, mutants, gate simulation | every run; 90% lines and branches; 85% and 70% of mutants | 12 of 12 runs in both simulators; 99.5% and 98.8%; 28 of 30 and 20 of 20; 24 of 24 | sign-off, run 04 |
| Equivalence of the final netlist | proved | proved by the flow's check and by sign-off | CI, run 04 |
| Power on the workload | no limit | 106.1 mW | sign-off, run 04 |

Closed: the full-size RTL, bench, model and constraints of both modes, the flow to GDS with its ECO stage and hand-off
views, timing, drop, DRC and LVS. Open: the clock fanout miss, the rule report's two counts, and two mutants that only
cycle timing shows (doc/verification.rst).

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
| `make test` | what CI runs: the unit benches, the model's self-test, the own checks' self-test, sign-off's lock, design, bench, coverage and mutant checks, the flow at full size through detailed routing, the early sign-off, the floorplan check and the equivalence check |
| `tools/bench.sh verilator` | the twelve top-level bench runs in Verilator (for the four-state simulator see [tools/README.rst](tools/README.rst)) |
| `make synth`, `make place`, `make cts`, `make route`, `make final` | the flow up to a stage |
| `make handoff` | GDS, LEF, Liberty by corner, netlist, SPEF and SDC |
| `make signoff` | the whole sign-off run and the project's own scripts |
| `python3 tests/gen_cases.py` | rebuilds the bench's cases from the reference model |
