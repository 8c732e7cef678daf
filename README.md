# vp8_inter

`vp8_inter` is the inter-prediction engine of a web-video decoder SoC: it takes VP8 macroblock headers from entropy
decode on a 64-bit stream, forms the motion vectors of each inter macroblock from its neighbours, fetches reference
tiles through a 64-tile cache and an AXI4 read master, filters them with six-tap or bilinear filters in twelve lanes,
and sends predicted 4x4 blocks to reconstruction on a 128-bit stream. It is built flat on IHP SG13G2 with the
sg13g2_stdcell library and fifteen single-port SRAMs, for 128 MHz at the slow corner (1.08 V, 125 C).

![layout](doc/layout.png)

The layout of run 07 (commit 8707300): macros, the keep-out in red and the standard cells coloured by unit (legend in
[doc/layout.rst](doc/layout.rst), Pictures).

## Release 1.1 candidate (run 07)

The figures below come from run 07 ([runs/07_release.rst](runs/07_release.rst)): a fresh clone of commit 8707300
with an empty `build/`, taken by `make signoff` from synthesis to a routed, filled GDS, the hand-off views, one whole
sign-off run and the project's own scripts. The RTL (frozen at 8fd6c70), the constraints and the outline are those of
release 1.0. Sign-off ended in **SIGNOFF FAIL**: 27 checks passed, and the slack check failed on setup at the slow
corner by 0.111 ns at 4 endpoints. The release bars were not run, so **release 1.1 is not cut**, and release 1.0
(commit ef1c436, run 06, SIGNOFF PASS and release bars passed) stays the released design.

After release 1.0 the rule report's reading of a clock segment was restated ([doc/checks.rst](doc/checks.rst), Rule
report). The old reading counted every via landing that passed a cell's outline, which depends only on how near the
cell edge a pin lies. The restated one takes the via stack on one pin as pin access, within the reach that each
layer's minimum area needs, and still counts every wire on Metal1 to Metal3 beyond it. Release 1.0's layout has 1,015
clock shapes under the old reading and 97 under the restated one.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock, slow corner (1.08 V, 125 C) | 7.8125 ns, setup and hold in both modes at every corner | setup **-0.111 ns** (4 endpoints, functional mode, slow corner), hold +0.040 ns | sign-off, run 07 (open) |
| Throughput, sustained workload | at most 523 cycles a macroblock | 140 (unsplit 81, fully split 231) | sign-off bench (test=workload and test=throughput), run 07 |
| Cells | about 100,000 planned, `LANES` 4 to 12 | 84,653 synthesized at `LANES` 12; 105,667 placed | sign-off size and placement, run 07 |
| Die area | at most 6,490,000 um2 (goal) | 6,488,788 um2 (2899.68 x 2237.76 um, 1.296:1) | sign-off goals, run 07 |
| Utilization at the floorplan | 55% | 54.88% | own check, run 07 |
| Static IR drop, current density | at most 3% per rail, LEF DC limits | 0.14%; worst segment 15.7% of its limit | sign-off and own check, run 07 |
| Router and antenna violations, DRC, LVS | none | none | sign-off, run 07 |
| Slew, capacitance, fanout, port buffers | Liberty's and the SDC's limits | none over | sign-off, run 07 |
| Rule report | four counts of zero | clock shapes on Metal1 to Metal3 **20** (restated reading); unpadded cells 0; reserved-track shapes 0; keep-out objects 0 | own check, run 07 (open) |
| Scan flush, four-state reset check | every chain, no unknown control output | 16 chains, 15,163 flops; passed | own checks, run 07 |
| Hand-off abstract | reserved strips and keep-out open, clock pins on Metal4 | passed | own check, run 07 |
| Bench, coverage, mutants, gate simulation | every run; 90% lines and branches; 85% and 70% of mutants | 12 of 12 runs; 99.5% and 98.8%; 100% of both; 24 of 24 | sign-off, run 07 |
| Equivalence of the final netlist, sign-off | proved | proved equal to the synthesized netlist. Against the RTL, 48,732 of 49,947 compare points proved and the other 1,215 (the lanes' product registers) matched only over 20,000 random cycles | sign-off equiv and rtl checks, run 07 |
| Equivalence to the RTL, full proof | proved | proved for the synthesized netlist and for run 07's routed and final databases | own check `make equivalence` ([tools/README.rst](tools/README.rst), Equivalence), on run 07's databases |
| Power on the workload | no limit | 106.5 mW | sign-off, run 07 |

Closed: the restated clock-segment reading with its two new failing self-test cases, the clock ports on Metal4 (with
the floorplan and abstract checks that hold them there), the full-size RTL, bench, model and constraints of both
modes, the flow to GDS with its ECO stage and hand-off views, drop, DRC, LVS, the clock fanout, the reserved-track
spacing, the SRAM clock offset (restated in the plan) and every finding of the design review.

Open, both in `signoff/pending`:

- Setup at the slow corner, -0.111 ns. The failing paths start below a clock gate whose feed net,
  `clknet_3_1__f_clk`, the ECO's trunk rounds moved through the street between the bank columns. The layout of the
  same flow without those rounds (trial 07a) passed sign-off's parasitics and slack checks with +0.089 ns, but has 41
  clock shapes and has not had a whole sign-off run.
- The rule report's clock shapes, 20 on that one net, in the street between the bank columns. Padding the clock tree
  cells, holding vias inside their pins and routing trunk jogs again inside windows took release 1.0's 97 down to 20;
  the trials that went further traded the jogs against shapes beside the reserved strips
  ([runs/07_release.rst](runs/07_release.rst)).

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
