# Cilacap-TXS

Cilacap-TXS is the AV1 inter transform-type search engine of a 4K60 encoder,
implemented as one flat macro, `txs`, on ASAP7 at 1.12 GHz (893 ps). For each
4x4, 4x8, 8x4 or 8x8 residual block it computes all sixteen row and column
transform combinations, keeps the two with the smallest sum of absolute
coefficients, quantizes both, and returns the cheaper one in a 96-bit
decision record. Four `fakeram7_64x256` banks hold the first-pass results.

Version 1.2 (releases below). Release 1.2 times the scan enable in the
shift mode and puts the clock gates' reset terms under test. Its closing
run R29, a clean `make signoff SIGNOFF_FLAGS=--record` of commit 29dc7cc
from a fresh clone (`runs/r29_closing_run.rst`), ended with SIGNOFF PASS at
`txs` (28 checks passed), every own check passed, and `make signoff` exited
with 0. Release 1.2 is commit 257ef78. Its release run R31, a clean `make
signoff SIGNOFF_FLAGS=--release` of a fresh clone of that commit
(`runs/release_1.2.rst`), ended with SIGNOFF PASS under the release bars
(29 checks, the record check holding all its figures to those of R29),
every own check passed, and `make signoff` exited with 0.

The head after release 1.2 mends three faults (design review F1 to F3,
section After release 1.2 below). Its RTL change moves the netlist, so the
macro was laid out again from a clean build. R39, the closing run of the
head, a whole `make signoff` of commit 22f5231 from a fresh clone
(`runs/r39_closing_run.rst`), ended with SIGNOFF PASS at `txs` (29 checks
passed, the record check holding its figures to R38's in
`runs/signoff.csv`), and every own check passed except the stand-in proof
of the synthesized netlist, which left 14 cut bits undecided at its limit.
The stand-in was mended (commit 837522a: two variable orders at once), and
run R39b of the cut proofs on R39's unchanged build proved both netlists.
The head is not released: no release run of it has been made, and no single
`make signoff` has yet passed with the mended stand-in. The table below
gives release 1.2's figures; the head's are in section After release 1.2.

![layout of txs, release run R31 of release 1.2](doc/layout.png)

Release 1.2 changes the layout only where the timing of `scan_en` called
for it: one buffer more on its tree, and 1,110 routed hold cells instead of
1,138 (`runs/release_1.2.rst`). The next two paragraphs are release 1.1's.

Release 1.1 recovers area and power at the outline, pins, latency and
targets of release 1.0. Its closing run R25, a clean `make signoff
SIGNOFF_FLAGS=--record` of commit 9d59e68 from a fresh clone
(`runs/r25_closing_run.rst`), ended with SIGNOFF PASS at `txs`: all 28
checks that apply to the block passed, and its figures are now those of
`runs/signoff.csv`. Every own check of R25 passed, the cut proofs of the
synthesized and the final netlist against the RTL included, and `make
signoff` exited with 0. Release 1.1 is commit 62a28c5. Its release run R26,
a clean `make signoff SIGNOFF_FLAGS=--release` of a fresh clone of that
commit (`runs/release_1.1.rst`), ended with SIGNOFF PASS under the release
bars (29 checks, the record check holding all its figures to those of R25),
every own check passed, and `make signoff` exited with 0.

Against release 1.0 (closing run R08) the block places 103,682 cells
instead of 110,390 and draws 63.86 mW instead of 70.21 mW at the slow
corner on the workload. Setup at SS keeps +16.1 ps of slack and hold at
FF +9.7 ps. The placed-cell target of release 1.1 is missed (below).

The table gives each target against the figures of release 1.2's release
run R31, which are those of its closing run R29.

| target | limit | measured | run | status |
|---|---|---|---|---|
| placed cells, release 1.1 | at most 99,000 | 103,654 (103,682 in R25, 110,390 in R08) | R31 sign-off | missed after three attempts (below) |
| power at SS on the workload, release 1.1 | at most 66.5 mW | 63.86 mW (70.21 in R08) | R31 sign-off `power` | met |
| setup, func, SS | slack >= 0 at 893 ps; at SS at least +14 ps from release 1.1 | +15.2 ps (+16.1 in R25 of release 1.1) | R31 sign-off | met |
| setup, func, TT / FF | slack >= 0 at 893 ps | +165.3 / +219.1 ps | R31 sign-off | met |
| hold, func, FF | slack >= 0; at FF at least 6 ps | +9.7 ps | R31 sign-off | met |
| hold, func, SS / TT | slack >= 0 | +25.3 / +15.1 ps | R31 sign-off | met |
| setup and hold, shift, `scan_en` timed from its port | slack >= 0 at 10 ns, port budget 4 ns (minimum 0) | setup +647.2 ps, hold +9.7 ps; `scan_en` ends setup +5,085.3 / +5,497.3 ps and hold +43.4 / +19.7 ps at SS / FF | R31 sign-off | met |
| latency, one lane | at most 88 cycles, equal for every block | 80 min, 80 max | R31 sign-off bench and report | met |
| throughput, one lane | one 8x8 block per 32 cycles | 32.0 cycles per block | R31 sign-off bench and report | met |
| locked goals | 32 cycles, 88 cycles, die at most 40,740 um2 | 32, 80, 40,739 um2 | R31 sign-off `goals` | met |
| outline and pins | those of release 1.0 | core 247.158 x 157.680 um, every pin where 1.0 has it | R31 floorplan check | met |
| clock insertion delay | at most 350 ps | 292.4 ps latest sink (292.2 in R25) | R31 report | met |
| clock skew, bank pins included | at most 80 ps; at most 72 ps from release 1.1 | 67.2 ps with 5% derates, 30.5 ps without | R31 report | met |
| stage use after routing | at least 70% of the period | 82.5% to 92.2% over 15 stages | R31 report | met |
| register fanout | at most 24 loads through buffers | 0 register outputs over 24, largest 22 | R31 report | met |
| SLVT share | at most 28% of cells | 22.1% | R31 report | met |
| static IR drop, 3 mW per bank | at most 2% per rail | 1.08% (6.83 mV, VSS; VDD 1.04%) at 63.86 mW | R31 sign-off | met |
| utilization | 54% at the start | 57.3% placed, 57.8% final, at the 1.0 outline | R31 report | met |
| synthesized cells | synthesis at most 150,000 | 99,477 | R31 sign-off `size` | met |
| scan | 16 chains balanced within one flop | 1,095 to 1,096 flops, shift simulation clean on all chains | R31 report | met |
| DRC, LVS, routing | no marker beyond a stock block's | 0 violations, LVS clean (metal traced to the cells' pins), 0 router violations | R31 sign-off | met |
| gate-level simulation, equivalence, RTL | every run, every point | 24 of 24 runs, final against synthesized proved, RTL against synthesized passed (4,585 of 57,277 points rest on 20,000 random cycles) | R31 sign-off | met |
| equivalence checker, netlist against RTL | every point proved | synthesized and final netlists proved by cut points, 0 points open; placed netlist (checker's part) in CI | R31 own checks | met |
| mutants | 85% of 30, 70% of 20 control | 30 of 30, 20 of 20 | R31 sign-off | met |
| coverage | 90% lines and branches | 100% (1,262 lines) and 100% (257 branches) | R31 sign-off | met |

## What is closed and what is open

R29, like R25 before it, is a whole `make signoff` from a fresh clone:
synthesis, the layout to GDS, the hand-off views, the sign-off command and
the project's own checks, and so is the release run R31, whose 17
recorded figures equal R29's. The picture above is R31's layout; it
differs from R25's by the scan enable tree's repair (one hold buffer more)
and the hold buffers that the routed repair placed (1,110 against 1,138).
The runs before R25 (R19 to R24, `runs/r19_closing_attempts.rst`) were stopped on a check that
could not pass, and each led to a fix in the RTL or the flow.

The head's closing run R39 (commit 22f5231) is also a whole `make signoff`
from a fresh clone, with SIGNOFF PASS; its one failed own check, the
stand-in proof of the synthesized netlist, passed in R39b on the same build
after the stand-in's mend. CI (`.ci/run`, clean clone, empty HOME) passed
on 100a6fe: 10 passed, 0 failed, 12 min 40 s.

The RTL freeze fixed the outline: core 247.158 um by 157.680 um, die
251.478 um by 162.000 um. The floorplan keeps it and places every pin where
release 1.0 placed it (`flow/txs/pins.tcl`), and the floorplan check fails
any other core size, so a parent keeps the abstract of release 1.0.

The proof of the netlist against the RTL is complete from release 1.0.1 on
(record R11). Without cuts the equivalence checker leaves a few top bits of
ADST8 outputs 2 and 5 undecided, in a different instance from run to run.
With those 134 register bits cut to the same free inputs in the reference,
the netlist and the synthesis stages that guide it, it proves every point
in about 5 minutes. The stand-in (`scripts/prove_kernels.py`, decision
diagrams built in two fixed variable orders at once, the first to finish
deciding) proves the cones of exactly those 134 bits register to register,
and the target fails unless both pass and the two lists of bits are equal.
The checker's part trusts the reference that synthesis writes from the RTL;
the stand-in trusts Yosys's lowering of the RTL.

Open, as listed in `signoff/pending`, one row of the project's own:

* CI runs the checker's part of the cut proof on the placed netlist only.
  The stand-in's part and the proofs of the synthesized and final netlists
  take about 40 minutes and run in `make signoff`.

Missed target of release 1.1:

* Placed cells: 103,654 in R29 (103,682 in R25) against the 99,000 of the
  target, after three attempts (R14 register rules of synthesis, R17
  registers written as their complement, R18 gating, widths and layout).
  Synthesis gives 99,477 cells, and the layout adds about 4,200: in R25
  1,141 clock tree cells, 1,138 hold cells, 801 scan enable buffers, and
  about 1,100 port and repair cells (R29: 1,110 hold cells, 802 scan
  enable cells). The rest of the gap sits in the 22,800 inverters that the kit's
  QN-only flops and inverting full adders need, which neither synthesis
  setting nor the complement form removed at a useful scale.

Weak points:

* The banks' timing and power rest on a typical-only, abstract view, so
  every figure on a bank path is an estimate.
* Setup at the slow corner has +15.2 ps of slack and hold at the fast
  corner +9.7 ps (R29).
* The skew of the gated clock tree depends on the netlist. It read 61 to
  82 ps with the derates in R18 to R24. In R23 and R24 the flow's SLVT
  limit had moved 266 clock buffers to LVT (record R24). The limit now
  leaves the clock network alone, and the flow sizes up the buffers above
  the latest sinks, but the margin to the 72 ps of the release target is
  4.8 ps (67.2 ps in R29).
* `scan_en` is timed in the shift mode from release 1.2 on: the tester
  changes it between shift and capture on the shift clock, with the port
  budget of the shift mode (4 ns, minimum 0). Its worst ends in R29's
  sign-off: setup +5,085.3 ps at SS and +5,497.3 ps at FF, hold +43.4 ps
  at SS and +19.7 ps at FF. Its hold margin at FF rests on the flow's
  repair, which added one buffer to the tree; without it (trial R27) two
  ends missed by 5.3 ps at SS and 9.7 ps at FF.
* The largest register fanout is 22 of 24 loads. Every register also
  drives its scan successor, and synthesis moves load counts by a few from
  one netlist to the next, so an RTL change can push a register over.
* The reset term of the scorer's clock gate enable, and that of the
  survivor lane's first pick, are caught only by the `power_up` run from a
  random start, at some seeds (record R30). The two read-pick terms of the
  bank interface survive every run; the record gives why no port shows
  them.
* The enable of the RTL's assertions starts unknown at power-up, so from
  a random start they can fire before the first reset (seeds 7 and 24 of
  a trial). The bench keeps them off until its first reset, as it did
  before.
* The RTL has no scan chains, so the shift of the `core_reset` run opens
  the clock gates but loads no arbitrary state. Only its gate-level run in
  sign-off shifts real chains before the reset and checks the blocks after
  it.
* The bench reads "`cfg_rdata` is not reset" as keeping its value through
  a register port reset until the next acknowledge, which the interface
  does not state. An access whose request was raised before a reset is
  never performed in part, and no test shows that for an `APPLY`.
* The column register's stage use is an estimate, because its longest
  path starts at a bank, whose timing view is typical only.
* The stand-in's time per group depends on the netlist's structure, not
  only on the RTL: in R39 one group of the final netlist took 2,392 s of
  its 2,400 s in the single order, and its slowest group in R39b took
  1,125 s. A later netlist may again leave a group undecided in both
  orders; the proof then fails, as it must.
* R39's own checks and the stand-in's rerun R39b are two runs on one build:
  no single `make signoff` of the mended stand-in from a fresh clone has
  been made.

## After release 1.2

Three faults were found against the specification after release 1.2 and
are mended in the head (design review F1 to F3):

* The register port forwarded `cfg_req` to the core for up to four
  `clk_cfg` edges after a reset pin fell, because the request register was
  cleared only by the reset tree. Requests raised in a `rst_cfg_n` reset
  were performed, and after a minimum `rst_core_n` the core performed an
  acknowledged write a second time. The first stage of the request
  synchronizer (`u_cfg_port.req_stage1`, on `clk_core`) now has an
  asynchronous clear from the register port's synchronized reset, which
  either pin asserts at once, so the core sees no request from the fall
  until the register port takes requests again. The read data register and
  the core's access start are closed during the handshake block as well.
* The RTL's assertions in the bank interface, scorer, pruner and
  quantize-rate unit stopped the simulation in scan shift with blocks in
  flight. They are now off while `test_mode` is 1 and until the unit's reset
  has acted after it. The netlist does not change.
* The stage-use report now judges the lanes' column register with its
  copies against 70%.

The bench's `cfg_reset`, `short_core_reset` and `core_reset` runs end with
the cases that found them, and each fails on the RTL of release 1.2
(record R36).

![layout of txs, run R36 of commit 10f6004](doc/layout_r36.png)

| figure | release 1.2 (R31) | head (R36 of 10f6004; R39 of 22f5231 equal) |
|---|---|---|
| synthesized cells | 99,477 | 98,777 |
| placed cells | 103,654 | 103,787 |
| setup, func, SS / TT / FF | +15.2 / +165.3 / +219.1 ps | +20.2 / +200.5 / +246.2 ps |
| hold, func, SS / TT / FF | +25.3 / +15.1 / +9.7 ps | +25.3 / +14.8 / +9.6 ps |
| setup / hold, shift, SS / FF | +647.2 / +9.7 ps | +607.5 / +9.6 ps |
| power at SS on the workload | 63.86 mW | 64.18 mW |
| static IR drop | 1.08% | 1.05% (6.59 mV) |
| utilization, final | 57.8% | 57.8% |
| stage use, column register (lanes / survivor lane) | not judged | 75.8% / 76.5%, estimates (longest paths from a bank); 17 stages from 75.8% to 92.1% |
| clock insertion / skew with OCV | 292.4 / 67.2 ps | 278.1 / 56.1 ps |
| coverage, mutants | 100% / 100%, 30 of 30, 20 of 20 | 100% / 100%, 30 of 30, 20 of 20 |
| sign-off | SIGNOFF PASS | R39 of the head 22f5231, same layout: SIGNOFF PASS, 29 checks; own checks passed, the synthesized netlist's stand-in proof in R39b (below); R36: SIGNOFF FAIL, gatesim and exceptions |

R36 failed two checks. In the shift constraints the two exceptions from the
reset synchronizers to `clk_core` matched no path, because `test_mode`
bypasses the synchronizers in that mode (mended in 8ea4b1e).
On the routed netlist the `short_core_reset` run counted a core reset that
fell in the same time step as a `clk_core` edge one edge late, a race of
the bench that the RTL hides (mended in 2f49f51: computed reset falls are
moved off both clocks' edges). The layout of the head is byte-identical to
R36's (final DEF, netlist and synthesized netlist), because neither mend
reaches the flow. R38, a whole `make signoff` of the head 2f49f51 from a
fresh clone, ended with SIGNOFF PASS, 28 checks passed (record R36), but
its own checks were stopped unfinished. R39, the same run of 22f5231 on an
otherwise idle machine, ended with SIGNOFF PASS, 29 checks passed, the
record check included, on the same layout and figures. Its own checks all
passed but one: the stand-in left the group of 14 bits of
`g_lane[0].u_col_lane.u_adst8` in the synthesized netlist undecided at
2,400 s in its single variable order, a group that the reversed order
proves in under 12 minutes. With the stand-in mended to build both orders
at once, R39b ran the cut proofs again on R39's build (netlists unchanged,
commit 100a6fe): both netlists proved, 134 of 134 bits each, and every bad
input failed as it must (record R39).

## Release 1.2

Release 1.2 keeps the RTL, the outline and the pins of release 1.1. Its
changes (records R29 and R30):

* The shift constraints make `scan_en` an input of the tester with the
  shift mode's port budget instead of a case constant, so sign-off times
  its tree to every scan flop and clock gate test enable at every corner
  (17,705 more timed ends, 90,554 in all). The flow repairs that tree's
  hold like the scan inputs'. The crossing entry for `scan_en` and
  `test_mode` says that `scan_en` changes between shift and capture.
* The bench gained the `power_up` run, a core reset from a random start
  with blocks following the reset at once; it catches the reset term of
  the scorer's clock gate, the control draw's survivor of R25 (20 of 20
  now).
* `make probe-gate-reset` removes each of the 15 reset terms of the clock
  gate enables in turn and reruns the bench; record R30 lists which runs
  catch each, and design review row M1 now names them.

## Release 1.1

Release 1.1 started from the budget of release 1.0
(`runs/area_power_budget.rst`, `make budget`), which counts cells and power
by unit and by class. Its changes, each measured on its own in records R17
and R18:

* Clock gating by stage valid in every unit: 180 clock gates instead of
  103, and 80% of the registers gated instead of 39%. Every top-level
  output stays the same as in release 1.0.1 in every cycle of the eleven
  bench runs. Registers that a gate of their own clocks are variables of
  their own (R19, R20). The row unit's ADST phase copies stay on the
  free-running clock, because the first cycle of a transfer reads them
  before their gate opens (R21).
* Scores of 19 bits instead of 21, from the bound derived in the
  arithmetic chapter (Score width), with assertions that the unit benches
  drive past the limit.
* Scan chains stitched again by clock leaf after the clock tree, a scan
  enable tree of 801 buffers instead of 2,780 hold-delay cells, and a
  routed hold repair that pads only the ends under its margin: 1,138 hold
  cells instead of 2,662.
* The clock network keeps its SLVT cells when the flow holds the SLVT
  share, and the buffers above the latest sinks are sized up while the
  spread narrows (R24).
* Two attempts at the register output inverters were measured and not
  taken: the register rules of synthesis (R14) and registers written as
  their complement in the RTL (R17).

| figure | R08 (release 1.0) | R25 (release 1.1) |
|---|---|---|
| synthesized cells | 103,200 | 99,477 |
| placed cells | 110,390 | 103,682 |
| hold cells | 2,662 | 1,138 |
| clock tree cells and gates | 1,020 and 103 | 1,141 and 180 |
| power at the workload, SS | 70.21 mW | 63.86 mW |
| registers / logic / clock network | 19.61 / 19.72 / 6.11 mW | 14.89 / 19.00 / 5.19 mW |
| setup, func, SS | +14.2 ps | +16.1 ps |
| hold, func, FF | +11.0 ps | +9.7 ps |
| skew with derates (without) | 57.8 (25.2) ps | 66.9 (29.8) ps |
| clock insertion, latest sink | 274.2 ps | 292.2 ps |
| static IR drop | 1.06% | 1.08% |
| SLVT share | 19.4% | 22.1% |
| wire length | 602 mm | 627 mm |
| utilization, final | 59.0% | 57.8% |

The run record `runs/r25_closing_run.rst` gives the cells by class, the
power by part and the worst five setup and hold paths.

Release 1.0.1 stays buildable from its commit (releases table below), and
its figures are those of its release run R12.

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
| `make report-scan-enable` | the scan enable tree of the final layout and its setup and hold slack from the port with the shift constraints at the slow corner, beside sign-off's timing of the shift mode |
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
`runs/signoff.csv`, within 2% (a slack within 2% of the period). In R29 on
15 cores with 47 GB it took 2 hours 29 minutes: the layout to GDS 8
minutes, the hand-off views 6 minutes, the sign-off command 76 minutes with
four jobs, and the own checks 59 minutes, about 35 of them the cut proofs
of the synthesized and final netlists (R25: 2 hours 7 minutes). The
release run R31 took 1 hour 18 minutes: the layout to GDS 4 minutes, the
sign-off command 38 minutes and the own checks 33.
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
| 1.1 | 62a28c5 | R26 (`runs/release_1.1.rst`) | SIGNOFF PASS | 0 |
| 1.2 | 257ef78 | R31 (`runs/release_1.2.rst`) | SIGNOFF PASS | 0 |
