# vp8_inter

`vp8_inter` is the inter-prediction engine of a web-video decoder SoC: it takes VP8 macroblock headers from entropy
decode on a 64-bit stream, forms the motion vectors of each inter macroblock from its neighbours, fetches reference
tiles through a 64-tile cache and an AXI4 read master, filters them with six-tap or bilinear filters in twelve lanes,
and sends predicted 4x4 blocks to reconstruction on a 128-bit stream. It is built flat on IHP SG13G2 with the
sg13g2_stdcell library and fifteen single-port SRAMs, for 128 MHz at the slow corner (1.08 V, 125 C).

![layout](doc/layout.png)

The layout of run 08 (commit 7253363), from which release 1.2 differs in the wiring of 45 clock nets alone: macros,
the keep-out in red and the standard cells coloured by unit (legend in [doc/layout.rst](doc/layout.rst), Pictures).

## Release 1.2 (run 11) is the released design, and the acceptance is met

Release 1.2 is cut from run 11 ([runs/11_landing_eco.rst](runs/11_landing_eco.rst)): a fresh clone beside the
specification's lock, with an empty `build/` and `HOME`, built release 1.1's layout byte for byte (commit 50ea812)
and, moved to commit 7a216e7, ran `make signoff RELEASE=landing` with `--record`: the landing ECO, the hand-off views,
one whole sign-off run and the project's own scripts. Sign-off ended in **SIGNOFF PASS** (30 checks), the release bars
on the same build passed (31 checks, record 19 of 19), the own checks passed, no route of the ECO wrote a TAPER place, and the
rule report has **four counts of zero**. That is the acceptance: one full sign-off run at the targets with a clean
rule report (run 11, commit 7a216e7). `make`, `make handoff` and `make signoff` build, hand off and sign off release
1.2 (`RELEASE` in the Makefile defaults to `landing`); `RELEASE=final` gives release 1.1.

The landing ECO is metal-only: on release 1.1's layout it routes 44 clock nets again from end to end, and only the
landing of `clknet_0__001233_` (its trunk held), while every other net holds still; no cell is added, removed, resized
or moved, and a timing guard judges every round. Run 10's ECO, which routed that trunk whole too, missed hold by
0.003 ns; run 11 keeps +0.030 ns. The table gives run 11's figures.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock, slow corner (1.08 V, 125 C) | 7.8125 ns, setup and hold in both modes at every corner | setup +0.150 ns, hold +0.030 ns (fast corner) | sign-off, run 11 |
| Throughput | at most 523 cycles a macroblock on average; at twelve lanes and on cache hits an unsplit macroblock every 80 cycles and a fully split one within 160 (120 and 240 at eight lanes, scaled inversely with the lanes) | 140 cycles a macroblock in the workload run (first frame beat to last prediction beat over all 297 macroblocks, intra included; memory latency 40 cycles, 42% of windows missing). Throughput run, six-tap, memory latency 40 cycles, from the first to the last macroblock completed, so later misses are included: unsplit 81, fully split 231. Fully split macroblocks miss 160: their 216 window-buffer entries are read one a cycle whatever the lane count, so they keep the eight-lane 240. The unsplit figure on hits alone is not measured; its bound is 68 entries plus the pipeline fill | sign-off bench (test=workload, test=throughput), run 11 |
| Cells | about 100,000 planned, `LANES` 4 to 12 | 84,653 synthesized at `LANES` 12; 106,301 placed | sign-off size and placement, run 11 |
| Die area | at most 6,490,000 um2 (goal) | 6,488,788 um2 (2899.68 x 2237.76 um, 1.296:1) | sign-off placement, run 11 |
| Utilization at the floorplan | 55% | 54.88% | own check, run 11 |
| Static IR drop, current density | at most 3% per rail, LEF DC limits | 0.07%; worst segment 14.2% of its limit | sign-off and own check, run 11 |
| Router and antenna violations, DRC, LVS | none | none | sign-off, run 11 |
| Slew, capacitance, fanout, port buffers | Liberty's and the SDC's limits | none over | sign-off, run 11 |
| Clock tree | insertion delay at most 2.0 ns, register skew at most 0.40 ns (plan, Clock structure) | latency 1.82 ns, skew 0.59 ns (sign-off); SRAM clocks 0.72 to 1.00 ns early | sign-off and `make clock-insertion`, run 11 (skew open) |
| Rule report | four counts of zero | clock shapes 0, unpadded cells 0, reserved-track shapes 0, keep-out objects 0 (release 1.1: 32 clock shapes) | own check, run 11 |
| Scan flush, four-state reset check | every chain, no unknown control output | 16 chains, 15,163 flops; passed | own checks, run 11 |
| Hand-off abstract | reserved strips and keep-out open, clock pins on Metal4 | passed | own check, run 11 |
| Bench, coverage, mutants, gate simulation | every run; 90% lines and branches; 85% and 70% of mutants | 12 of 12 runs; 99.5% and 98.8%; 100% of both; 24 of 24 | sign-off, run 11 |
| Equivalence of the final netlist, sign-off | proved | passed (equiv and rtl checks) | sign-off, run 11 |
| Equivalence to the RTL, full proof | proved | proved on run 11's landing ECO database (171 s), and on runs 07 and 10 | own check `make equivalence` ([tools/README.rst](tools/README.rst), Equivalence), run 11 |
| Power on the workload | no limit | 105.7 mW (clock 14.1 mW) | sign-off, run 11 |

Closed: the acceptance (run 11: SIGNOFF PASS with four zeros in the rule report), sign-off's setup at the slow corner
(+0.150 ns, from -0.111 ns in run 07), the landing ECO's hold (+0.030 ns, from run 10's -0.003 ns) by holding the
trunk whose whole route had delayed a branch, a timing guard on every round of the ECO (seen failing on run 10's
layout), the flow's last timing set up as sign-off's (setup read 0.074 ns below sign-off's, hold within 7 ps in runs
08, 10 and 11), the clock structure planned from the floorplan (no net above the region roots in the street or within 20 um of
the keep-out), the reviewed plan (C1 to C13 in the design review), and CI's steps run side by side (2,538 s on a
clean clone at commit 2aee9d7, from 5,171 s; [doc/checks.rst](doc/checks.rst)).

Open:

- The clock skew budget of the plan (0.40 ns): sign-off reads 0.59 ns, set by the assembler's `bank_data` flops
  behind a gate in the channel against the descriptor FIFO in the lane field. Setup and hold pass with it.
- Clock gates whose registers span regions (the filter lanes') keep one gate, so 13 nets of their trees pass within
  20 um of the keep-out. Cloning them per region is left open.
- CI's aim of 30 minutes: the flow alone takes 31 minutes at eight threads.
- Fully split macroblocks at twelve lanes miss the scaled 160 cycles (231; reason in the throughput row above and
  design review, R9).
- The landing ECO still routes 44 trunks whole, 4.3 mm longer than before over the 45 routed nets; its cut landings
  (the method that keeps a trunk) failed on spacing where a landing needs a blocking trunk moved (run 11's trials).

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
| `make synth`, `make place`, `make cts`, `make route`, `make final` | the flow up to a stage; `final` is release 1.1's layout, on which release 1.2's ECO runs |
| `make landing`, `make landing-scope` | the landing ECO on the final layout, to `landing.odb`, `landing.def` and `landing.gds`; the nets it may route again, to `flow/landing_scope.txt` |
| `make handoff` | GDS, LEF, Liberty by corner, netlist, SPEF and SDC, from the released layout (release 1.2, the landing ECO's; `RELEASE=final` for release 1.1's) |
| `make signoff` | the whole sign-off run of the released layout's configuration (`signoff/vp8_inter_eco.toml`, with its frozen check against the final layout; with `RELEASE=final`, `signoff/vp8_inter.toml`) and the project's own scripts on that layout (`SIGNOFF_FLAGS=--record` appends the figures to `runs/signoff.csv`) |
| `make clock-landings`, `make clock-nets` | the cause of each counted clock landing; the upper clock nets by level |
| `make sram-timing`, `make doc-pictures` | the SRAM clock offset and pin slack from sign-off's output; the pictures in `doc/` |
| `python3 tests/gen_cases.py` | rebuilds the bench's cases from the reference model |
