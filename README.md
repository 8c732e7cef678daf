# vp8_inter

`vp8_inter` is the inter-prediction engine of a web-video decoder SoC: it takes VP8 macroblock headers from entropy
decode on a 64-bit stream, forms the motion vectors of each inter macroblock from its neighbours, fetches reference
tiles through a 64-tile cache and an AXI4 read master, filters them with six-tap or bilinear filters in twelve lanes,
and sends predicted 4x4 blocks to reconstruction on a 128-bit stream. It is built flat on IHP SG13G2 with the
sg13g2_stdcell library and fifteen single-port SRAMs, for 128 MHz at the slow corner (1.08 V, 125 C).

![layout](doc/layout.png)

The layout of run 08 (commit 7253363): macros, the keep-out in red and the standard cells coloured by unit (legend in
[doc/layout.rst](doc/layout.rst), Pictures).

## Release 1.1 (run 08) stays the released design

Release 1.1 is cut from run 08 ([runs/08_clock_structure.rst](runs/08_clock_structure.rst)): a fresh clone of commit
7253363, beside the specification's lock, with an empty `build/`, taken by `make signoff` from synthesis to a routed,
filled GDS, the hand-off views, one whole sign-off run and the project's own scripts (sign-off at aac44c5, whose
changes are the pending list, documents and a refactor of the views script that gives the same views). The table
below gives its figures. Sign-off ended in **SIGNOFF PASS** (29 checks) and the release bars passed (30 checks), but
its rule report counts 32 clock shapes on Metal1 to Metal3, so the delivery is not accepted on the rule report.
`make`, `make handoff` and `make signoff` build, hand off and sign off release 1.1 (`RELEASE` in the Makefile).

The landing ECO of run 10 ([runs/10_landing_eco.rst](runs/10_landing_eco.rst), commit fb4ac5a) is the candidate for
release 1.2 and is **not cut**. `make RELEASE=landing signoff` rebuilds release 1.1's layout byte for byte and routes
45 clock nets again, of a scope of 65 fixed before the first round, while every other net holds still. Its rule report
has **four counts of zero** (32 clock shapes in release 1.1), no cell is added, removed, resized or moved, no trunk wire
loses its double spacing (no TAPER place in any of its routes), and the frozen check holds. But the rerouted trunks run
28% longer on Metal4 and Metal5, and one branch of `clknet_0__001233_` now clocks the reader's `fill_entry` flops
0.2 ns later: sign-off misses hold at the fast corner by **0.003 ns** on 2 endpoints in each mode, so its sign-off
ends in **SIGNOFF FAIL** (29 passed, failed: slack), and the release bars on the same build fail on the same miss
alone (30 passed). Run 09's candidate (5 shapes, 7 TAPER places) is superseded.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock, slow corner (1.08 V, 125 C) | 7.8125 ns, setup and hold in both modes at every corner | setup +0.150 ns, hold +0.099 ns (fast corner) | sign-off, run 08 |
| Throughput, sustained workload | at most 523 cycles a macroblock | 140 (unsplit 81, fully split 231) | sign-off bench (test=workload and test=throughput), run 08 |
| Cells | about 100,000 planned, `LANES` 4 to 12 | 84,653 synthesized at `LANES` 12; 106,301 placed | sign-off size and placement, run 08 |
| Die area | at most 6,490,000 um2 (goal) | 6,488,788 um2 (2899.68 x 2237.76 um, 1.296:1) | sign-off goals, run 08 |
| Utilization at the floorplan | 55% | 54.88% | own check, run 08 |
| Static IR drop, current density | at most 3% per rail, LEF DC limits | 0.07%; worst segment 14.2% of its limit | sign-off and own check, run 08 |
| Router and antenna violations, DRC, LVS | none | none | sign-off, run 08 |
| Slew, capacitance, fanout, port buffers | Liberty's and the SDC's limits | none over | sign-off, run 08 |
| Clock tree | insertion delay at most 2.0 ns, register skew at most 0.40 ns (plan, Clock structure) | latency 1.81 ns, skew 0.60 ns (sign-off); SRAM clocks 0.72 to 0.99 ns early | sign-off and `make clock-insertion`, run 08 (skew open) |
| Rule report | four counts of zero | clock shapes on Metal1 to Metal3 **32**, all pin landings; unpadded cells 0; reserved-track shapes 0; keep-out objects 0 | own check, run 08 (open); four zeros on the landing ECO's layout, run 10, which misses hold |
| Scan flush, four-state reset check | every chain, no unknown control output | 16 chains, 15,163 flops; passed | own checks, run 08 |
| Hand-off abstract | reserved strips and keep-out open, clock pins on Metal4 | passed | own check, run 08 |
| Bench, coverage, mutants, gate simulation | every run; 90% lines and branches; 85% and 70% of mutants | 12 of 12 runs; 99.5% and 98.8%; 100% of both; 24 of 24 | sign-off, run 08 |
| Equivalence of the final netlist, sign-off | proved | passed (equiv and rtl checks) | sign-off, run 08 |
| Equivalence to the RTL, full proof | proved | proved on run 07's routed and final databases and on run 10's landing ECO database (203 s); not run by hand on run 08's (CI runs `make equivalence` on its own build) | own check `make equivalence` ([tools/README.rst](tools/README.rst), Equivalence) |
| Power on the workload | no limit | 105.7 mW (clock 14.1 mW) | sign-off, run 08 |

Closed: sign-off's setup at the slow corner (+0.150 ns, from -0.111 ns in run 07), the flow's last timing set up as
sign-off's (setup read 0.074 ns below sign-off's, hold within 1 ps), the clock structure planned from the floorplan
(no net above the region roots in the street or within 20 um of the keep-out), the reviewed plan (C1 to C13 in the
design review), the cause of each of release 1.1's 32 counted landings (`make clock-landings`), and a landing ECO
that clears all 32 with the trunks' double spacing kept (run 10: four zeros, no TAPER place, 45 nets of a 65-net
scope, frozen check and every goal passing, equivalent to the RTL).

Open:

- The rule report's clock shapes in the released design: 32 in release 1.1 (`signoff/pending`).
- Release 1.2: the landing ECO's sign-off misses hold at the fast corner by 0.003 ns (2 endpoints in each mode,
  the reader's `fill_entry` flops), because its rerouted trunk `clknet_0__001233_` is 776 um longer and one of its
  branches clocks those flops 0.2 ns later. A trial that leaves that net out keeps hold at +0.031 ns in the flow with
  one clock shape left; routing only the part of each trunk near its landing, so that latencies stay, is the next
  step ([runs/10_landing_eco.rst](runs/10_landing_eco.rst)).
- The clock skew budget of the plan (0.40 ns): sign-off reads 0.60 ns, set by the assembler's `bank_data` flops
  behind a gate in the channel against the descriptor FIFO in the lane field. Setup and hold pass with it.
- Clock gates whose registers span regions (the filter lanes') keep one gate, so 13 nets of their trees pass within
  20 um of the keep-out. Cloning them per region is left open.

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
| `make synth`, `make place`, `make cts`, `make route`, `make final` | the flow up to a stage; `final` is release 1.1's layout |
| `make landing`, `make landing-scope` | the landing ECO on the final layout, to `landing.odb`, `landing.def` and `landing.gds`; the nets it may route again, to `flow/landing_scope.txt` |
| `make handoff` | GDS, LEF, Liberty by corner, netlist, SPEF and SDC, from the released layout (release 1.1's final layout; `RELEASE=landing` for the landing ECO's) |
| `make signoff` | the whole sign-off run of the released layout's configuration (`signoff/vp8_inter.toml`; with `RELEASE=landing`, `signoff/vp8_inter_eco.toml` and its frozen check against the final layout) and the project's own scripts on that layout (`SIGNOFF_FLAGS=--record` appends the figures to `runs/signoff.csv`) |
| `make clock-landings`, `make clock-nets` | the cause of each counted clock landing; the upper clock nets by level |
| `make sram-timing`, `make doc-pictures` | the SRAM clock offset and pin slack from sign-off's output; the pictures in `doc/` |
| `python3 tests/gen_cases.py` | rebuilds the bench's cases from the reference model |
