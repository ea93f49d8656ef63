# Cilacap-TXS

Cilacap-TXS is the AV1 inter transform-type search engine of a 4K60 encoder,
implemented as one flat macro, `txs`, on ASAP7 at 1.12 GHz (893 ps). For each
4x4, 4x8, 8x4 or 8x8 residual block it computes all sixteen row and column
transform combinations, keeps the two with the smallest sum of absolute
coefficients, quantizes both, and returns the cheaper one in a 96-bit
decision record. Four `fakeram7_64x256` banks hold the first-pass results.

Version 1.0.1 (releases below).

![layout of txs, run R08, which R12 repeats](doc/layout.png)

The block is signed off. Release 1.0.1, commit 4f8578c, ended its release
run R12 (a fresh clone built with `make signoff SIGNOFF_FLAGS=--release` as
described below) with SIGNOFF PASS under the release bars: all 29 checks of
the sign-off command passed, and its 19 recorded figures equal those of the
closing run R08 in `runs/signoff.csv`. Every own check passed, the proof of
the synthesized and the final netlist against the RTL included, and
`make signoff` exited with 0 (`runs/release_1.0.1.rst`).

Release 1.0.1 keeps the layout, netlist and figures of release 1.0 (commit
72ed993, release run R10) and makes the proof against the RTL complete: the
equivalence checker proves the design with the 134 register bits of ADST8
outputs 2 and 5 cut alike in the RTL reference and the netlist, with no
point undecided, and the stand-in proves the cones of exactly those bits
(record R11). The hand-off timing models are now written without the
derates that their writer counted into the setup and hold checks alone
(integration notes, timing models). The table gives each target against
the figures of R12, which are those of R08. Runs are described in `runs/`,
and the releases table below names each release by its commit.

| target | limit | measured | run | status |
|---|---|---|---|---|
| setup, func, SS / TT / FF | slack >= 0 at 893 ps | +14.2 / +189.9 / +240.3 ps | R12 sign-off | met |
| hold, func, SS / TT / FF | slack >= 0 | +29.5 / +17.8 / +11.0 ps | R12 sign-off | met |
| setup and hold, shift | slack >= 0 at 10 ns | setup +622.2 ps, hold +11.0 ps | R12 sign-off | met |
| latency, one lane | at most 88 cycles, equal for every block | 80 min, 80 max | R12 sign-off bench and report | met |
| throughput, one lane | one 8x8 block per 32 cycles | 32.0 cycles per block | R12 sign-off bench and report | met |
| locked goals | 32 cycles, 88 cycles, die at most 40,740 um2 | 32, 80, 40,739 um2 | R12 sign-off `goals` | met |
| clock insertion delay | at most 350 ps | 274.2 ps latest sink, 248.1 ps sign-off mean | R12 report | met |
| clock skew, bank pins included | at most 80 ps | 57.8 ps with 5% derates, 25.2 ps without | R12 report | met |
| stage use after routing | at least 70% of the period | 83.2% to 93.5% over 15 stages | R12 report | met |
| register fanout | at most 24 loads through buffers | 0 register outputs over 24, largest 23 | R12 report | met |
| SLVT share | at most 28% of cells | 19.4% | R12 report | met |
| static IR drop, 3 mW per bank | at most 2% per rail | 1.06% (6.7 mV) at 70.2 mW | R12 sign-off | met |
| utilization | 54% at the start | 54.0% from the synthesized cells, 58.4% placed, 59.0% final | R12 report | met |
| cells | about 50,000 planned, synthesis at most 150,000 | 103,200 synthesized, 110,390 placed, 2,662 of them hold cells | R12 sign-off and report | size check met, twice the plan |
| scan | 16 chains balanced within one flop | 1,091 to 1,092 flops, shift simulation clean on all chains | R12 report | met |
| DRC, LVS, routing | no marker beyond a stock block's | 0 violations, LVS clean, 0 router violations | R12 sign-off | met |
| gate-level simulation, equivalence, RTL | every run, every point | 22 of 22, final against synthesized proved, final against RTL passed | R12 sign-off | met |
| equivalence checker, netlist against RTL | every point proved | synthesized and final netlists proved by cut points, 0 points open; placed netlist (checker's part) in CI | R12 own checks, R11 | met |
| mutants | 85% of 30, 70% of 20 control | 28 of 30, 19 of 20 | R12 sign-off | met |
| coverage | 90% lines and branches | 100% and 100% | R12 sign-off | met |

## What is closed and what is open

R12 is a whole `make signoff` from a fresh clone of the release commit:
synthesis, the layout to GDS, the hand-off views, the sign-off command and
the project's own checks. The closing run R08, a clean `make signoff` of
commit 0f3e242 (`runs/r08_closing_run.rst`), wrote the main figures into
`runs/signoff.csv`, against which later runs are compared, and R10 and R12
repeated them. The changes since R06 are in `runs/r07_hold_and_skew.rst`: hold is
repaired with a margin taken from the measured spread between the
global-route estimate and extraction and then on the routed, extracted
layout by an ECO stage (13,391 hold cells in R06, 2,662 now), and the clock
tree uses SLVT buffers, is evened out after the banks are hung on it, and
feeds the banks for the median register arrival (skew with derates 78.6 ps
in R06, 57.8 ps now).

The RTL is frozen at commit a3144c1, and the outline derived from it is
given in the specification: core 247.158 um by 157.680 um, die 251.478 um by
162.000 um.

The proof of the netlist against the RTL is complete from release 1.0.1 on
(record R11). Without cuts the equivalence checker leaves a few top bits of
ADST8 outputs 2 and 5 undecided, in a different instance from run to run,
and with its search spent on them it has also left the lambda-weighted cost
product of the quantize-rate unit open. With those 134 register bits cut to
the same free inputs in the reference, the netlist and the synthesis stages
that guide it, and the other registers of the four ADST8 instances brought
out as outputs, it proves every point in about 5 minutes. The stand-in
(`scripts/prove_kernels.py`, decision diagrams) proves the cones of exactly
those 134 bits register to register in 12 to 16 minutes, and the target
fails unless both pass and the two lists of bits are equal. The checker's
part trusts the reference that synthesis writes from the RTL; the stand-in
trusts Yosys's lowering of the RTL.

Open, as listed in `signoff/pending`: nothing that sign-off judges. The
list keeps one row of the project's own:

* CI runs the checker's part of the cut proof on the placed netlist only.
  The stand-in's part and the proofs of the synthesized and final netlists
  take about 40 minutes and run in `make signoff`.

Weak points: the banks' timing and power rest on a typical-only, abstract
view, so every figure on a bank path is an estimate. Setup at the slow
corner has 14.2 ps of slack and hold at the fast corner 11.0 ps. `scan_en`
is a constant in both modes, so no check times its tree, which in R12 is
2,780 of the kit's hold-delay cells in 20 levels and reaches its last load
2,157 ps after the port at the slow corner (`make report-scan-enable`,
integration notes). The block places 110,390 cells, about twice the
planned 50,000, and the area and power recovery of the next release has
begun (below).

## Work after release 1.0.1

The next release recovers area and power at the 1.0 outline: at most 99,000
placed cells and 66.5 mW at the slow corner on the workload, with every
target of 1.0 kept. Release 1.0.1 places 110,390 cells and draws 70.2 mW.
The work so far, on top of commit 4f8578c:

* `runs/area_power_budget.rst` counts cells and power by unit and by class
  (`make budget`): 103,204 synthesized cells with 8,248 inverters on
  register outputs, 17,473 registers drawing 19.6 mW, and a scan enable
  tree of 2,780 hold-delay cells added by placement.
* R13 (`runs/r13_scan_enable.rst`) changes the layout flow so that hold
  cells serve hold repair alone and the scan enable tree is built of
  ordinary buffers after placement. The tree falls to 790 buffers in 8
  levels, but hold cells rise from 2,662 to 3,365, so the final layout
  places 109,984 cells against 110,390. A clean `make signoff` of that flow
  (R15, `runs/r15_scan_enable_signoff.rst`) stopped in the hand-off views
  on a `res_ready` model arc 13.3 ps earlier than the block's own timing.
  The model was right: the arc comparison read its tables without the
  4.8 fF that the pin carries from a port driver placed 31 um away, and it
  now adds the pin's capacitance as a parent's timer does. The flow went
  back to that of release 1.0.1 before the cause was found, so the current
  commit builds R12's layout, and the R13 flow returns with a whole
  `make signoff`.
* R14 (`runs/r14_register_polarity.rst`) tried the register rules of
  synthesis. No setting lets registers hold their complement while the
  fanout copies stay, and joined registers drive up to 503 loads, so the
  inverter count cannot fall at synthesis alone under the 24-load target.

R16 (`runs/r16_head_signoff.rst`), a clean `make signoff` of commit 9779578
with this work, ended with SIGNOFF PASS and R08's figures. Release 1.0.1
stays buildable from its commit.

## Lane count and the locked goals

The first synthesis counted 146,640 cells at two column lanes and 105,273 at
one, so `COL_LANES` is 1, the value nearest the planned 50,000. At one lane
the specification accepts one 8x8 block per 32 cycles and a latency of at
most 88 cycles. The locked goals first stated the two-lane figures (16 and
72 cycles). The limit was corrected to the one-lane figures, not the design,
and sign-off now passes both goals. A third locked goal holds the die to the
outline of the RTL freeze, 40,740 um2.

## Hand-off

`make handoff` writes the views for chip integration into
`build/txs/handoff`, from the final layout:

| view | file |
|---|---|
| layout, merged with the kit's cells | `txs.gds` |
| abstract, pins on the floorplan's edges and layers, supply pins on M9 | `txs.lef` |
| timing models, slow and fast corner, each written in a session of its own | `txs_slow.lib`, `txs_fast.lib` |
| netlist | `txs.v` |
| parasitics at each corner, from the kit's one set of extraction rules | `txs_slow.spef`, `txs_fast.spef` |
| constraints of both modes, self-contained | `txs_func.sdc`, `txs_shift.sdc` |
| sizes, checksums, commit and run | `MANIFEST.txt` |

It then checks the abstract and the constraint copies against the layout and
compares a few arcs of each timing model with the block's own timing.
`make reports`, which `make signoff` runs, writes the stage balance
(`stage_balance.rpt`), register fanout (`fanout.rpt`) and measured latency
(`latency.rpt`) there too. The integration notes
(`doc/integration.rst`) give the outline, pins, clock entry and insertion
delay, port budgets, resets, scan hookup, supply and power, and what was not
checked.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file, package `txs_pkg` |
| `sim/` | simulation models of the bank macro and the kit's clock gate |
| `tb/` | reference model, top-level testbench, scan and four-state benches |
| `tests/` | unit benches of the RTL (`tests/unit`), inputs written for this project (`tests/cases`) |
| `constraints/` | SDC of the `func` and `shift` modes |
| `flow/` | Tcl flow library: floorplan, power grid, scan, placement, clock tree, routing, ECO, finish, hand-off |
| `scripts/` | the project's own checks and reports |
| `signoff/` | sign-off configuration, locked limits and open items |
| `doc/` | specification, interface, arithmetic, microarchitecture, design review, integration notes |
| `runs/` | table of runs and a record of each run that decided something |
| `tools/` | everything that names the installed tools, with their versions |

## Tools

The project needs the `signoff` command, which is its sign-off, and the
tools listed in `tools/README.rst` (versions, and which tool runs each step)
for synthesis, simulation, equivalence and the physical flow, with
OpenROAD, KLayout and Verilator for pictures, the GDS merge and simulation
builds. The ASAP7 platform is read from `$FLOW_HOME/platforms/asap7`.

## Use

| command | what it does |
|---|---|
| `bash .ci/run` | the test command: sign-off's lock, design, bench, mutants and coverage checks, the unit benches, synthesis, the flow through global placement, the placed netlist proved against the synthesized one and, with the ADST8 bits cut, against the RTL, the early sign-off check, the floorplan check and every own check on its bad input |
| `make unit` | the unit benches of the datapath and control units |
| `make sim` | the testbench in Verilator |
| `make synth` | synthesis at the slow corner |
| `make floorplan`, `place`, `cts`, `route`, `eco`, `final` | the layout stage by stage, each from the saved database of the one before; `final` ends with the GDS |
| `make handoff` | the hand-off views and their checks (above) |
| `make reports` | the project's own reports of targets that sign-off does not measure |
| `make signoff` | a clean rebuild of every stage, the hand-off views, the whole sign-off and the project's own checks |
| `make hold-buffers` | hold cells of the final layout by the class of the ends that they delay |
| `make report-scan-enable` | the scan enable tree of the final layout and its delay from the port at the slow corner, which neither mode times |
| `make budget` | cells, area and power of the synthesized and final netlists by unit and by class, from the last sign-off run's power report |
| `make eq-split` | the proof against the RTL split at the ADST8, on a synthesis of its own (record R09); it fails while points stay undecided |
| `make eq-rtl-synth`, `eq-rtl-final` | the proof of the synthesized or final netlist against the RTL by cut points (record R11): the equivalence checker with the 134 register bits of ADST8 outputs 2 and 5 cut alike on both sides, the stand-in on the cones of the same bits, and the two lists held together |
| `make eq-rtl-placed` | the checker's part of that proof on the placed netlist, as CI runs it |
| `make eq-rtl-case` | the bad inputs of the cut proof, each of which must fail |
| `make eq-synth` | the whole-design proof against the RTL without cuts, kept for comparison; it leaves ADST8 points undecided |
| `make eq-kernels` | the stand-in alone, held against the open points of the last `eq-synth` report |

`build/` holds every generated file and is never committed; make it a link to
a scratch folder if the checkout lives on a small disk.

## Rebuilding a release

From a fresh clone checked out at a release's commit (releases table below), with
the tools above on the path and `FLOW_HOME` set:

```
make signoff
```

rebuilds everything and holds the sign-off figures against
`runs/signoff.csv`, within 2% (a slack within 2% of the period). In R12 on
15 cores with 47 GB it took 2 hours 20 minutes: synthesis under a minute,
the layout to GDS 6 minutes, the hand-off views 6 minutes, the sign-off
command 74 minutes with four jobs, and the own checks 53 minutes, 40 of them
the cut proofs of the synthesized and final netlists.
After a change
that moves the figures, `make signoff SIGNOFF_FLAGS=--record` renews that
file, and `SIGNOFF_FLAGS=--release` applies the release bars, under which an
open item fails.

## Releases

A release is named by its commit; a clone carries no tags.

| version | commit | release run | verdict | `make signoff` exit status |
|---|---|---|---|---|
| 1.0 | 72ed993 | R10 (`runs/release_1.0.rst`) | SIGNOFF PASS | 1: the own proof against the RTL left ADST8 points undecided |
| 1.0.1 | 4f8578c | R12 (`runs/release_1.0.1.rst`) | SIGNOFF PASS | 0 |
