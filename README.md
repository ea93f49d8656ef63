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
planned 50,000, and release 1.1 recovers part of that (below).

## Release 1.1, in progress

Release 1.1 recovers area and power at the outline, pins, latency and
targets of release 1.0. Its own targets are at most 99,000 placed cells
(R08: 110,390), at most 66.5 mW at the slow corner on the workload (R08:
70.2 mW), setup at SS of at least +14 ps, hold at FF of at least 6 ps, and
skew with the derates of at most 72 ps. The head commit carries all of its
changes. The closing run has not ended yet, so the figures below are those
of trial layouts of the head's RTL, marked with their run, and
`runs/signoff.csv` still holds R08's figures.

* Budget (`runs/area_power_budget.rst`, `make budget`): cells and power of
  release 1.0 by unit and by class.
* Clock gating by stage valid in every unit (R18): 180 clock gates instead
  of 103, and 80% of the registers gated instead of 39%. Every top-level
  output stays the same as in release 1.0.1 in every cycle of the eleven
  bench runs. Registers that a gate of their own clocks are variables of
  their own, since sign-off's RTL reader stopped on stage arrays written
  under several gated clocks (R19) and its bench build lost updates of
  packed arrays written by several processes (R20).
* Scores of 19 bits instead of 21, from the bound derived in the
  arithmetic chapter (Score width), with assertions that the unit benches
  drive past the limit (R18).
* Scan chains stitched again by clock leaf after the clock tree, the scan
  enable tree of buffers of R13, and a routed hold repair that pads only
  the ends under its margin (R18): hold cells from 2,662 to about 1,500 and
  the scan enable tree from 2,780 hold-delay cells to about 790 buffers.
* The floorplan keeps the outline of the RTL freeze and places every pin
  where release 1.0 has it (`flow/txs/pins.tcl`), so a parent keeps its
  abstract. The first layouts of the gated RTL had sized the core again
  from their smaller synthesis (R18).
* Two attempts at the register output inverters were measured and not
  taken: the register rules of synthesis (R14) and registers written as
  their complement in the RTL (R17).

| figure | R08 (release 1.0) | trial | run |
|---|---|---|---|
| synthesized cells | 103,204 | 99,792 | R22 |
| placed cells | 110,390 | 105,333 | R22 |
| hold cells | 2,662 | 1,360 | R22 |
| power at the workload, SS | 70.2 mW | 63.48 mW | R22 sign-off `power` |
| setup, func, SS | +14.2 ps | +15.2 ps | R22 sign-off `slack` |
| hold, func, FF | +11.0 ps | +8.3 ps | R22 sign-off `slack` |
| skew with derates (without) | 57.8 (25.2) ps | 64.4 (29.6) ps | R22 `make report-clock` |
| clock insertion, latest sink | 274.2 ps | 289.5 ps | R22 `make report-clock` |

Open in release 1.1:

* Placed cells stay above the 99,000 of the target after three attempts
  (R14, R17, R18). Synthesis gives about 99,800 cells, and the layout adds
  about 5,500 (clock tree, clock gates' trees, hold cells, port and repair
  buffers, the scan enable tree). The rest of the gap sits in the
  inverters that every QN-only flop and full adder of the kit needs, which
  neither synthesis setting nor the complement form removed at a useful
  scale.
* Gate-level simulation failed 3 of its 22 runs on R21's netlists: from
  some random start states the first block after reset took another
  survivor than the model. The cause was the row unit's ADST phase copies,
  which the first cycle of a transfer read before their gate had opened.
  They are back on the free-running clock (commit a30309b,
  `runs/r19_closing_attempts.rst`). All 22 gate-level runs then passed
  (R23).
* The fanout report fails on R22's layout: one register of the column lane
  drives 24 inputs and its scan successor, 25 loads against the limit of
  24. The copies of the RTL need a margin that holds from one netlist to
  the next.
* The closing run and the release run of release 1.1 are still to be
  made, after the items above. The skew of the gated clock tree moved between 61 and 80 ps with
  the derates from one netlist to the next in R18 to R22 (R19: 80.3 ps,
  over the target), so the layout of record is judged as the closing run
  builds it.
* One mutant of the control draw survives on the gated RTL (CI of commit
  f698d19): the reset term of the scorer's gate enable stuck off, which no
  run of the bench shows. The locked testbench is not changed in this
  release, so no test answers it yet. A clock gate's test enable stuck at 0
  is set aside by sign-off's rule for scan mode.
* The integration notes and the design review still give the figures of
  release 1.0.1, which the head does not build. They move to release 1.1
  with its closing run.

Release 1.0.1 stays buildable from its commit, and its figures are those of
the table at the top.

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
