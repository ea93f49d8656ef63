R18 area and power recovery trials
==================================

R18 collects the changes of release 1.1 one at a time, each measured at
synthesis and through the routed layout before the next, and then the
layout of all of them together. It starts from commit 12de90f, whose
layout is that of release 1.0 (R08, R12 and R16). The budget record (Area
and power budget of release 1.0) named the causes: 10,596 registers without
a clock gate, scores two bits wider than any value, 2,780 cells in the scan
enable tree and 2,662 hold cells, 1,524 of them on scan inputs.

Each step was built with ``make synth`` and ``make final`` in a clone of
its own at three, four or six threads. A repeat of the release at three and
at four threads gave R08's layout cell for cell, and the integrated layout
at four and at six threads gave the same stage figures, so the thread
count does not move these figures. Layout figures are the flow's own after
extraction (``summary.txt``), hold cells by ``make hold-buffers`` and the
clock figures by ``make report-clock``. Sign-off's figures were taken only
for the integrated layout, by ``signoff run --only`` into folders of their
own. Synthesis moves untouched units by several hundred cells between
builds whose RTL differs anywhere (R17 measured 101,077 to 103,204 cells
for the release RTL alone), so the cell figures of single builds carry that
spread.

Changes
-------

==============================  ==================================================================
change                          what it does
==============================  ==================================================================
clock gating, survivor lane,    every stage gated by the valid of the data it loads, the kernel
bank interface, sequencer,      instances by any valid in their three stages, the one-hot picks
input unit                      while a one is in them, the output selects cleared outside valid
                                columns so ``out_coef`` keeps its zeros (64d68d1 to 5b313b9)
clock gating, row unit and      each kernel and stage gated in the cycles of a transfer that it
quantize-rate unit              works on, the quantizer stages by lane group, the settings copies
                                by the apply marker, RATE and QSTEP in eight groups of 76 flops
                                (b7ab5db to fff74f0)
score width and scorer          scores 19 bits from the bound of the arithmetic chapter (Score
                                width), guarded by assertions, scorer and pruner gated, one adder
                                tree per kernel in the scorer (c04de95 to fb257c4)
scan chains by clock leaf       chains dealt out again leaf by leaf in the order of the tree after
                                the clock tree (69b3517)
scan enable tree                the flow of R13 again: hold-delay cells only in hold repair, a tree
                                of buffers (da356ce)
routed hold repair              the ECO stage pads only the ends that miss its hold margin (a759548)
==============================  ==================================================================

Every top-level output of the gated RTL was compared with that of release
1.0.1 in every ``clk_core`` and ``clk_cfg`` cycle of the eleven bench runs,
by dumps of the simulator outside the repository, and was the same
throughout. Each comparison was seen to fail once on a changed design (a
record gate opened on ``cost_valid`` alone, a changed ``scan_out``).

Step by step
------------

========================  =========  =======  =====  ==========  =========  =========  ===========
build                     synthesis  placed   hold   setup SS    hold FF    insertion  skew with
                          cells      cells    cells  (own, ps)   (own, ps)  (ps)       (without)
========================  =========  =======  =====  ==========  =========  =========  ===========
release (12de90f)         103,204    110,390  2,662  +10.6       +11.7      274.2      57.8 (25.2)
gating, four units        100,127    108,588  3,241  +12.0       +12.0      282.1      70.1 (34.2)
gating, row and quantize  99,990     109,336  3,319  +11.1       +11.7      281.3      63.5 (27.0)
score width, scorer       101,066    n/a      n/a    n/a         n/a        n/a        n/a
chains by leaf            103,204    109,544  1,566  +10.7       +12.0      274.6      58.3 (24.0)
and scan enable tree      103,204    108,127  1,941  +11.2       +11.8      267.9      60.6 (27.9)
and routed hold repair    103,204    107,583  1,397  +11.2       +10.0      267.9      60.6 (27.9)
all together              100,636    105,693  1,446  +10.6       +10.1      292.3      64.1 (26.7)
========================  =========  =======  =====  ==========  =========  =========  ===========

The gating steps take 2,000 to 3,000 cells off synthesis, because a gated
register no longer needs the select that kept its value, but the layout
gives part of it back. A register fed by a register behind another gate is
clocked at another time, and hold repair pads that path. In the first
quantizer layout 740 hold cells sat on the RATE copies, whose four gates of
152 flops had two buffer levels below them while the shadow registers that
feed them hang on small gates without buffers. Eight gates of 76 flops
brought those to 241. The gates also add an ICG delay to most sinks, so the
insertion delay rose by 7 to 19 ps.

Restitching the chains after the clock tree cut the hops between clock
leaves from 1,786 to 1,003, 885 of them between leaves of one parent
buffer, and the scan input hold cells from 1,524 to 394. The R13 flow then
builds the scan enable tree of 790 buffers in 8 levels instead of 2,688
hold-delay cells in 27, but hold cells rose by 375, mostly at the bank data
inputs and on scan hops launched by SLVT flops. The ECO stage's own hold
repair had padded every end that met its 10 ps margin narrowly as well,
625 cells for 71 ends under the margin. Padding only the ends under it took
81 cells, and hold at FF stays above the 6 ps target.

Integrated layout
-----------------

The integrated layout (all changes, six threads) holds 105,693 placed
cells, 4,697 fewer than release 1.0:

=============================  =========  ==========
figure                         R08        R18
=============================  =========  ==========
synthesized cells              103,204    100,636
registers                      17,473     17,461
clock gates                    103        180
placed cells                   110,390    105,693
hold cells                     2,662      1,446
scan enable tree               2,780      786
setup, func, SS (sign-off)     +14.2 ps   +16.5 ps
hold, func, FF (sign-off)      +11.0 ps   +8.2 ps
skew with derates (without)    57.8 ps    64.1 ps
                               (25.2)     (26.7)
clock insertion                274.2 ps   292.3 ps
SLVT share                     19.4%      21.0%
wire length                    602 mm     623 mm
power at the workload, SS      70.21 mW   64.32 mW
=============================  =========  ==========

The hold cells now fall on register data (700), bank data (368), scan
inputs (188), logic (155) and bank address and control (35). Every own
report passed on this layout: scan shift through all 16 chains, the
four-state run, latency 80 cycles for every block size at 32 cycles a
block, fanout (largest 23), utilization (58.2% placed, 59.0% final), clock,
stage use and the scan enable tree. Sign-off's slack, electrical and power
checks passed, and the hand-off views were written and their arcs agreed
with the layout's timing within 1 ps.

The floorplan, placement density, bank feeds and clock tree settings were
kept. Global routing left 8 gcell edges one track over their adjusted
capacity, all in the channel between the bank pairs and all with free
tracks, and the picture shows the logic packed around the banks with empty
rows in the middle of the core and at the east corners, as the lower
utilization leaves them. The gates' clocks did not move skew past the
target, and the setup slack rose. Nothing in the paths called for new
values.

Register polarity (R17) and the register rules of synthesis (R14) were the
other two attempts at the cell count. Neither was adopted.

The floorplan of these layouts still sized the core from each synthesis, at
54% of the synthesized area. For the gated RTL that gave a die of 252.072 um
by 159.840 um instead of the 251.478 um by 162.000 um of release 1.0, and
the pin placer moved 273 of the 304 signal pins along their edges. The
floorplan now keeps the outline of the RTL freeze and places every pin
where release 1.0 has it (commits 7309230 and c23b99a), and the floorplan
check fails the R18 layout on its outline. The figures above are therefore
those of a slightly smaller core, and the closing run is the layout of
record.

What was not run
----------------

The whole sign-off and the proof of the final netlist against the RTL ran
only in the closing run. No step but the integrated layout had sign-off's
slack or power, and sign-off's clocks check, started beside them, was left
to the closing run. The budget script was not run on the new netlists.
