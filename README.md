# Cilacap-TXS

Cilacap-TXS is the AV1 inter transform-type search engine of a 4K60 encoder,
implemented as one flat macro, `txs`, on ASAP7 at 1.12 GHz (893 ps). For each
4x4, 4x8, 8x4 or 8x8 residual block it computes all sixteen row and column
transform combinations, keeps the two with the smallest sum of absolute
coefficients, quantizes both, and returns the cheaper one in a 96-bit
decision record. Four `fakeram7_64x256` banks hold the first-pass results.

![layout of txs](doc/layout.png)

The design is **not signed off**. A clean `make signoff` of commit 095fa55
(run R06) ends with SIGNOFF OPEN: every check of the sign-off command passes
except the two locked goals, which state the two-lane figures (see below),
and every own check of a target passes on its layout. `make signoff` itself
still exits with a failure, on the open proof against the RTL and, at that
commit, on the latency report's missing bench log, which is fixed since. The table gives each target of the
block implementation specification against the figure of that run. Runs are
described in `runs/`.

| target | limit | measured | run | status |
|---|---|---|---|---|
| setup, func, SS / TT / FF | slack >= 0 at 893 ps | +20.4 / +193.6 / +240.6 ps | R06 sign-off | met |
| hold, func, SS / TT / FF | slack >= 0 | +28.0 / +23.0 / +14.0 ps | R06 sign-off | met |
| setup and hold, shift | slack >= 0 at 10 ns | setup +630.6 ps, hold +14.0 ps | R06 sign-off | met |
| latency, one lane | at most 88 cycles, equal for every block | 80 min, 80 max | R06 sign-off bench and report | met |
| throughput, one lane | one 8x8 block per 32 cycles | 32.0 cycles per block | R06 sign-off bench and report | met |
| locked goals (two-lane figures) | 16 cycles, 72 cycles | 32, 80 | R06 sign-off `goals` | open, see below |
| clock insertion delay | at most 350 ps | 293.7 ps latest sink, 261 ps sign-off mean | R06 report | met |
| clock skew, bank pins included | at most 80 ps | 78.6 ps with 5% derates, 44.5 ps without | R06 report | met |
| stage use after routing | at least 70% of the period | 77.8% to 92.8% over 15 stages | R06 report | met |
| register fanout | at most 24 loads through buffers | 0 register outputs over 24, largest 23 | R06 report | met |
| SLVT share | at most 28% of cells | 18.4% | R06 report | met |
| static IR drop, 3 mW per bank | at most 2% per rail | 1.06% (6.7 mV) at 71.3 mW | R06 sign-off | met |
| utilization | 54% at the start | 54.0% at the floorplan, 58.2% placed, 61.1% final | R06 report | met |
| cells | about 50,000 planned, synthesis at most 150,000 | 103,200 synthesized, 119,752 placed | R06 sign-off | size check met, twice the plan |
| scan | 16 chains balanced within one flop | 1,091 to 1,092 flops, shift simulation clean on all chains | R06 report | met |
| DRC, LVS, routing | no marker beyond a stock block's | 0 violations, LVS clean, 0 router violations | R06 sign-off | met |
| gate-level simulation, equivalence, RTL | every run, every point | 22 of 22, final against synthesized proved, final against RTL passed | R06 sign-off | met |
| mutants | 85% of 30, 70% of 20 control | 28 of 30, 19 of 20 | R06 sign-off | met |
| coverage | 90% lines and branches | 100% and 100% | R06 sign-off | met |

## What is closed and what is open

R06 is a whole `make signoff` from a fresh clone of commit 095fa55:
synthesis, the layout to GDS, the hand-off views, the sign-off command
(26 checks passed, the goals open, lock not applicable outside the
project's home) and the project's own checks. Short excerpts of its reports
are in `runs/r05_clean_rebuild.rst`, and `runs/signoff.csv` holds its main
figures, against which later runs are compared.

The RTL is frozen at commit a3144c1, and the outline derived from it is
given in the specification: core 247.158 um by 157.680 um, die 251.478 um by
162.000 um.

Open, each listed in `signoff/pending`:

* the two locked goals, which state the two-lane figures (see below);
* the proof of the synthesized and placed netlists against the RTL with the
  equivalence checker, which leaves two to six points of the ADST8 kernels
  undecided from run to run. CI proves the placed netlist against the
  synthesized one, and sign-off's own RTL comparison of the final netlist
  passes.

Weak points: the skew margin is 1.4 ps with the derates, the fast-corner
hold margin is 14 ps, and the 20 ps hold margin of the repair on global
routes placed about 10,700 more cells than R05, most of them hold buffers,
where a hold repair after detailed routing would need fewer. The commit after 095fa55 that makes the latency report
run the workload itself was checked on the R06 layout only, outside
`make signoff`.

## Lane count

The first synthesis counted 146,640 cells at two column lanes and 105,273 at
one, so `COL_LANES` is 1, the value nearest the planned 50,000. At one lane
the specification accepts one 8x8 block per 32 cycles and a latency of at
most 88 cycles. The two locked goals state the two-lane figures (16 and 72
cycles), so they stand in `signoff/pending` with that reason.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file, package `txs_pkg` |
| `sim/` | simulation models of the bank macro and the kit's clock gate |
| `tb/` | reference model, top-level testbench, scan and four-state benches |
| `tests/` | unit benches of the RTL (`tests/unit`), inputs written for this project (`tests/cases`) |
| `constraints/` | SDC of the `func` and `shift` modes |
| `flow/` | Tcl flow library: floorplan, power grid, scan, placement, clock tree, routing, finish |
| `scripts/` | the project's own checks and reports |
| `signoff/` | sign-off configuration, locked limits and open items |
| `doc/` | specification, interface, arithmetic, microarchitecture, design review |
| `runs/` | table of runs and a record of each run that decided something |
| `tools/` | everything that names the installed tools, with their versions |

## Tools

The project needs the `signoff` command, which is its sign-off, and the
tools listed in `tools/README.rst` for synthesis, simulation, equivalence
and the physical flow, with OpenROAD, KLayout and Verilator for pictures,
the GDS merge and simulation builds. The ASAP7 platform is read from
`$FLOW_HOME/platforms/asap7`.

## Use

| command | what it does |
|---|---|
| `bash .ci/run` | the test command: sign-off's lock, design, bench, mutants and coverage checks, the unit benches, synthesis, the flow through global placement, equivalence of the placed netlist against the synthesized one, the early sign-off check and the floorplan check |
| `make unit` | the unit benches of the datapath and control units |
| `make sim` | the testbench in Verilator |
| `make synth` | synthesis at the slow corner |
| `make final` | the layout to GDS |
| `make handoff` | the hand-off views in `build/txs/handoff`: GDS, abstract LEF, Liberty at the slow and fast corners, netlist, SPEF and the SDC of both modes |
| `make signoff` | a clean rebuild of every stage and the whole sign-off, then the project's own checks |

`build/` holds every generated file and is never committed; make it a link to
a scratch folder if the checkout lives on a small disk.
