R19 to R24 closing attempts of release 1.1
==========================================

R19 and R20 were meant as the closing run of release 1.1, a clean
``make signoff THREADS=6 SIGNOFF_FLAGS=--record`` from a fresh clone beside
the project's home. Each was stopped once its sign-off run showed a check
that could not pass, and each led to an RTL change. R21 is the layout of the
changed RTL with the sign-off checks that the two runs had not reached or
had failed, run one group at a time by ``signoff run --only``. No closing
run of these ended. R24 was stopped on the own clock report, and its fixes
led to R25, the closing run (record R25).

R19, commit c23b99a
-------------------

R19 built the RTL of R18 with the outline of the RTL freeze and the pins of
release 1.0. Its layout places 105,935 cells, its hand-off views passed
their checks, and every sign-off check that ended before the run was
stopped passed, except one::

  PASS  equiv        6 of 6 items passed, 453 s
  PASS  lvs          7 of 7 items passed, 534 s
  PASS  slack        39 of 39 items passed, 1066 s
  ERROR rtl          0 of 1 items passed, 344 s
          error run: read_slang: these cells are in no Liberty file and no [[macro]]: $mem_v2

Sign-off's RTL reader took 13 stage arrays for memories. Each is an
unpacked array whose elements are loaded by different processes under
different gated clocks (the quantizer's stage 1 to 3 registers by lane
group, the survivor lane's picks and identity stages, the bank interface's
picks), and a memory with write ports on several clocks is left unmapped.
Commit a451c1f made them packed arrays, and b852a11 split the survivor
lane's identity stages into three registers so that their names keep the
stage. No memory is then left for the reader.

R19's clock tree also misses the skew target: ``make report-clock`` on its
final layout reads 80.3 ps with the derates (44.1 ps without) and an
insertion delay of 318.7 ps, to the column lane's ``pick[1][7][2]``. The
same flow gave 64.1, 61.1 and 65.5 ps for the netlists of R18, R20 and R21.
Setup was +17.0 ps at SS and hold +9.1 ps at FF by sign-off.

R20, commit b852a11
-------------------

R20's layout places 103,518 cells with 1,121 hold cells, and skew with the
derates is 61.1 ps. Its sign-off bench failed 6 of its 11 runs on record
mismatches::

  ERROR at 3015.214 ns, test settings: block 101 (size 2, seq 101) record mismatch

The packed arrays were still loaded by several processes, each under its
own gated clock, and the lane groups of a stage load in the same step. The
cause taken is that the bench build of sign-off writes back the whole
packed variable from each process, so that one group's update is lost. The generated simulator code was not read to
confirm it, but the failure went with the change below. The project's own
bench build (``make sim``) passed every run of R20's RTL. Commit f698d19 gives every register that a
gate of its own clocks a variable of its own, in the generate block of its
lane or pick, joined to the stage array by a continuous assignment. The
sign-off bench then passed 15 of 15, the RTL reader found no memory, and
every top-level output of the eleven bench runs stayed the same as before
the change in every cycle.

R21, commit f698d19
-------------------

R21 is ``make final THREADS=6`` of commit f698d19 in a clone of its own,
then the sign-off groups rtl, equiv, slack, electrical, power, ir and
gatesim in one run of ``signoff run --only``. The layout places 105,053
cells from 98,788 synthesized cells, with skew of 65.5 ps with the derates
(28.4 ps without) and an insertion delay of 297.7 ps::

  PASS  equiv        6 of 6 items passed, 753 s
  PASS  electrical   19 of 19 items passed, 1276 s
  PASS  slack        39 of 39 items passed, 1279 s
  PASS  power        4 of 4 items passed, 1280 s
  FAIL  gatesim      19 of 22 items passed, 1541 s
          fail synth/test=backpressure: fails from seed2, seed3: BENCH FAIL: 1 errors in test backpressure, after: ERROR at 123.680 ns, test backpressure: block 0 (size 0, seq 0) record mismatch
          fail synth/test=cfg_reset: fails from seed2, seed3: BENCH FAIL: 1 errors in test cfg_reset, after: ERROR at 657.694 ns, test cfg_reset: block 0 (size 0, seq 0) record mismatch
          fail final/test=backpressure: fails from seed1, seed2: BENCH FAIL: 1 errors in test backpressure, after: ERROR at 123.680 ns, test backpressure: block 0 (size 0, seq 0) record mismatch
  PASS  rtl          7 of 7 items passed, 1693 s
  PASS  ir           2 of 2 items passed, 1748 s
  PASS  clocks       16 of 16 items passed, 2346 s

Sign-off's RTL comparison passes on the gated RTL. Setup is +19.7 ps at SS
and hold +8.2 ps at FF, the block draws 63.92 mW at the slow corner on the
workload (registers 14.97 mW, logic 19.27 mW, clock network 4.91 mW, banks
24.78 mW with the 12 mW assumed for them), and the static IR drop is 1.16%
(7.3 mV). The gate-level runs fail on the first block
after reset when the flops start from some random states, and pass from
others and from all ones. In the failing runs one of the two survivors of
block 0 differs from the model's (type 12 in place of 13, or 6 in place of
8), so the pruner's choice of that block was made on other scores or
types. Release 1.0 passed all 22 runs (R12). Built as sign-off builds its
bench, the RTL of commit a9b75a8 passed the backpressure run from three
random states (``+verilator+rand+reset+2``, with assertions off, since one
assertion of the bank interface fires on random states in the RTL of
release 1.0 as well), so the difference lies in how the netlist starts.
The final netlist's failing backpressure run was built again with a
waveform dump (outside the repository) and compared with its passing run
from all ones. The scorer's restart flags agree in both runs from reset on,
but its sums for block 0 differ from about 80 ns on. Going back along the
data, the only bank write that differs between the two runs is bank 0's
ADST word of group 0 at 56.7 ns, the first ADST row of block 0. The row
unit's phase copies ``second_phase`` select the reversed samples for the
second ADST phase, and the first cycle of a transfer reads them before the
phase gate has opened. In release 1.0 they loaded the idle zero in every
cycle, but behind the gate they keep their power-up state until the first
transfer, so from a random state the first row could run its first phase
on reversed samples. Commit a30309b puts the 16 copies back on the
free-running clock, and every gate-level run of R23 then passed.

R22, commit a9b75a8
-------------------

R22 is ``make final THREADS=6`` of commit a9b75a8, which adds a copy of the
ADST4 kernel's ``x2``, then the own reports and the sign-off groups slack,
electrical, clocks and power. ``x2[10]`` of the row unit's ADST4 had driven
24 inputs and its scan successor in R21's layout, 25 loads against the
limit of 24. The layout places 105,333 cells from 99,792 synthesized cells
and 1,360 hold cells, with skew of 64.4 ps with the derates (29.6 ps
without), an insertion delay of 289.5 ps, an SLVT share of 21.1% and stage
use from 79.3% to 93.2%. The fanout report fails again, on another
register::

  25     1  g_lane[0].u_col_lane.short_x[3][8]$_DFF_P_/QN
  24     1  g_lane[0].u_col_lane.column_x[7][11]$_DFF_P_/QN
  FAIL  fanout/registers  1 register outputs over 24 loads, the largest 25

Every register now also drives its scan successor, so a register that
synthesis gives 24 loads ends at 25. Synthesis moves its load counts from
one netlist to the next, so the copies of the RTL need a margin of two
loads below the limit, or the layout a copy of each register that ends
over it. That is open.

Sign-off reads +15.2 ps of setup at SS and +8.3 ps of hold at FF, with
its slack and electrical checks passing. Its clocks check had not ended
when the run was stopped, so it is unchecked for R22::

  PASS  electrical   19 of 19 items passed, 1215 s
  PASS  slack        39 of 39 items passed, 1218 s

The power check passed, and the block draws 63.48 mW at the slow corner on
the workload, 5.9% below R08's 70.21 mW.

R23, commit a30309b
-------------------

R23 is ``make final THREADS=6`` of commit a30309b, with the phase copies on
the free-running clock, and sign-off's gatesim group alone. The layout
places 103,850 cells from 99,481 synthesized cells, with setup at +10.5 ps
and hold at +10.1 ps by the flow's own extraction.

Every gate-level run passed, from random states and from all ones, on the
synthesized and the final netlist::

  PASS  gatesim      22 of 22 items passed, 484 s

No other sign-off check ran on R23. Its own reports were run later, while
R24 was building the same layout: the fanout report passes with the
largest register at 22 loads, and the clock report fails (R24 below).

R24, commit 2a6ade0
-------------------

R24 is a closing run, a clean ``make signoff THREADS=6
SIGNOFF_FLAGS=--record`` of commit 2a6ade0 from a fresh clone. Its RTL is
that of R23, and its synthesized netlist, final DEF and final netlist are
byte for byte those of R23. The own clock report, run on R23's layout while
R24's hand-off was being written, fails the skew::

  clk_core: 17475 sinks (4 bank clock pins)
    latest     308.8 ps  u_bank_if.g_write_shift[23].pick[2]$_DFF_P_/CLK
    earliest   226.9 ps  g_lane[0].u_col_lane.g_tile[1].g_word[0].word[8]$_DFF_P_/CLK (early derate)
    spread of late arrivals 46.2 ps, skew with OCV 81.9 ps
  FAIL  clk_core/skew  81.9 ps with OCV (46.2 ps without), limit 80 ps

R24 was stopped as its sign-off began, after the grid and design checks
had passed. The run's own clock skew would have failed ``make signoff``.

Cause. The flow holds the SLVT share to 24% by moving the SLVT cells with
the most slack back to LVT. Cells of the clock network time no data, so
they read no slack and were sorted first. In R23's layout this moved 361
cells at the tree stage and 143 after global routing, and 266 of the tree's
1,134 buffers ended as LVT, among them the gated branches of the bank
interface's write shift. R22 had stayed under the share without a move, and
its tree had kept every buffer in SLVT. This is why the skew moved between
netlists in R18 to R23.

Fixes, tried on R23's placement with ``make final THREADS=6``:

* The flavour limit skips every cell that drives a clock net (commit
  6eb3dbd). All clock buffers stay SLVT, and the final skew without
  derates falls from 46.2 to 40.4 ps.
* The latest sinks then were 107 column lane registers behind two BUFx8
  leaves under one BUFx12, 20 ps after the bulk of the tree, which the
  tree repair keeps. After the repair, the buffers on the latest sink's
  path are sized up one step at a time while the spread of register
  arrivals narrows (commit 9d59e68). Two steps were kept::

    clock tail: spread 33.6 ps
    clock tail: clkbuf_leaf_59_clk_core to BUFx16f_ASAP7_75t_SL, spread 31.7 ps
    clock tail: clkbuf_5_3__f_clk_core to BUFx8_ASAP7_75t_SL, spread 29.9 ps

With both, the final layout places 103,686 cells, the flow reads +12.3 ps
of setup at the slow corner and +10.0 ps of hold at the fast one, and the
own clock report passes with 66.9 ps of skew with the derates (29.8 ps
without) and 292.2 ps of insertion. The largest register fanout stays 22.

What was not run
----------------

None of R19 to R24 judged one layout with every check at once, and none
renewed ``runs/signoff.csv``. DRC, LVS, crossings and the sdc checks of R21
and R22, the bench, coverage and mutant checks of R22 (CI ran them on its
RTL and they passed), and the project's proofs of R21's to R24's netlists
against the RTL were not run. R25 ran all of them on its layout.
