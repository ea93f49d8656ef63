# Cilacap-TXS

Cilacap-TXS is the AV1 inter transform-type search engine of a 4K60 encoder,
implemented as one flat macro, `txs`, on ASAP7 at 1.12 GHz (893 ps). For each
4x4, 4x8, 8x4 or 8x8 residual block it computes all sixteen row and column
transform combinations, keeps the two with the smallest sum of absolute
coefficients, quantizes both, and returns the cheaper one in a 96-bit
decision record. Four `fakeram7_64x256` banks hold the first-pass results.

![layout of txs](doc/layout.png)

The design is **not signed off**. The table below gives each target of the
block implementation specification against the figure measured, with the run
that measured it. Runs are described in `runs/`.

| target | limit | measured | run | status |
|---|---|---|---|---|
| setup, func, SS / TT / FF | slack >= 0 at 893 ps | +28.2 / +182.0 / +229.8 ps | R03 sign-off | met |
| hold, func, SS / FF | slack >= 0 | +18.4 / +8.2 ps | R03 sign-off | met |
| setup and hold, shift | slack >= 0 at 10 ns | setup +596.7 ps, hold -39.1 ps at ten scan inputs (R03); slack met in both modes after the scan-input hold repair of 7b73475 (+23.7 ps setup, +6.9 ps hold) | R03 sign-off; sign-off slack run on the 7b73475 layout, not recorded in runs/ | met at 7b73475, to be recorded |
| latency, one lane | at most 88 cycles, equal for every block | 80 min, 80 max | bench `workload` | met |
| throughput, one lane | one 8x8 block per 32 cycles | 32.0 cycles per block | bench `workload` | met |
| locked goals (two-lane figures) | 16 cycles, 72 cycles | 32, 80 | bench `workload` | open, see below |
| clock insertion delay | at most 350 ps | 269 ps (sign-off mean arrival), 309.5 ps latest sink | R03 sign-off, R04 report | met |
| clock skew, bank pins included | at most 80 ps | 80.5 ps with 5% derates, 44.7 ps without; sign-off 34 ps | R04 report, R03 sign-off | open (with derates) |
| stage use after routing | at least 70% of the period | 83.2% to 90.3% over 15 stages | R04 report | met |
| register fanout | at most 24 loads through buffers | 325 register outputs over 24, largest 68 | R04 report | open |
| SLVT share | at most 28% of cells | 21.7% | R04 report | met |
| static IR drop, 3 mW per bank | at most 2% per rail | 11.3% VDD, 6.8% VSS at 68.1 mW | R03 sign-off | open |
| utilization | 54% at the start | 54.0% at the floorplan, 58.1% placed, 59.0% final | R04 report | met |
| cells | about 50,000 planned, synthesis at most 150,000 | 99,708 synthesized, 105,867 placed | R03 sign-off | size check met, twice the plan |
| scan | 16 chains balanced within one flop | 988 to 989 flops, shift simulation clean on all chains | R04 report | met |
| DRC, LVS, routing | no marker beyond a stock block's | 0 violations, LVS clean, 0 router violations | R03 sign-off | met |
| mutants | 85% of 30, 70% of 20 control | 28 of 30, 19 of 20 | sign-off `mutants` | met |
| coverage | 90% lines and branches | 100% and 100% | sign-off `coverage` | met |

## What is closed and what is open

Runs: R03 is a sign-off run of the structure, crossing, size, timing,
layout and deck checks on the layout built at 19:36 from the RTL of commit
d5f2fec (flow scripts committed afterwards in 658f049 to 97700f4). R04 is
the project's own reports on the layout of 20:29 from the same RTL and the
committed flow. Both are recorded in `runs/`.

Closed, in the runs named above: the function checks (bench with eleven
runs, mutants, coverage), functional setup and hold at every corner, clock
insertion, stage use, SLVT share, utilization, scan chains, structure,
constraints, exceptions, clocks, electrical rules, DRC, LVS, routing and
placement. The crossing check failed in R03 only on the shift-mode entry of
the resets, which was corrected after the run and has not been run again.

Open, each listed in `signoff/pending`:

* static IR drop: 11.3% on VDD against 2%, so the grid needs more feed
  points and wider straps;
* register fanout: 325 register outputs over 24 loads counted through
  buffers;
* clock skew: 80.5 ps when the 5% derates are applied to the earliest and
  the latest sink (44.7 ps without);
* the two locked goals, which state the two-lane figures (see below);
* equivalence of the synthesized netlist against the RTL, which gave no
  answer after 90 minutes and again after 3 hours, with the 136 points of
  the quantizer's hand-written Booth products open (the quantize-rate unit
  alone proves in 12 minutes). CI proves the placed netlist against the
  synthesized one, which takes under a minute.

Not run yet: gate-level simulation and sign-off's own equivalence and RTL
checks on a routed database, and a whole `make signoff` from a clean
checkout. RTL freeze has not been declared.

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
| `bash .ci/run` | the test command: sign-off's lock, design, bench, mutants and coverage checks, synthesis, the flow through global placement, equivalence, the early sign-off check and the floorplan check |
| `make sim` | the testbench in Verilator |
| `make synth` | synthesis at the slow corner |
| `make final` | the layout to GDS |
| `make handoff` | the hand-off views in `build/txs/handoff`: GDS, abstract LEF, Liberty at the slow and fast corners, netlist, SPEF and the SDC of both modes |
| `make signoff` | a clean rebuild of every stage and the whole sign-off, then the project's own checks |

`build/` holds every generated file and is never committed; make it a link to
a scratch folder if the checkout lives on a small disk.
