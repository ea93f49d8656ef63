R13 scan enable tree and hold cells
===================================

R13 is an area recovery trial of the layout flow. It starts from the
synthesized netlist of the R11 build of commit 4f8578c (103,204 cells, the
same netlist bit for bit at six threads) and runs ``make final THREADS=6``
to GDS twice: R13.1 with the hold cells barred outside hold repair, and
R13.2 with the scan enable net also kept out of the placer's own repair,
which is the flow of commit 887a8a6. That commit was run a second time and
gave the R13.2 layout byte for byte. The figures are the flow's own after
extraction (``summary.txt``), the hold cells by ``make hold-buffers`` and
the clock figures by ``make report-clock``. The trees, cell groups and scan
hops were counted from the stage databases by short read-only scripts in
the router's shell, which are not kept. ``make report-scan-enable``, added
since, gives the same tree for the final layout of the R11 build (2,780
cells in 20 levels, 17,570 loads).

Cause
-----

The R11 layout holds 110,390 placed cells (110,394 in ``summary.txt``,
which counts the four banks), against about 50,000 planned. Its scan_en net
drives 17,570 loads (16,749 SDFHx1, 717 SDFHx2, one SDFHx3 and 103 clock
gate SE pins) through a tree of 2,780 cells in 20 levels:

==================  ======  ======  ======
master              place   CTS     final
==================  ======  ======  ======
HB2xp67             1,438   1,870   1,870
HB1xp67             950     894     894
BUFx2               284     10      10
BUFx3               7       0       0
inverters           7       6       6
all                 2,686   2,780   2,780
==================  ======  ======  ======

All but three of its cells are named ``rebuffer<N>``, as the fanout
repair names its buffers. The place stage's own ``repair_design`` added 25
buffers in 18 nets, so the tree was built by the repair inside the
timing-driven global placement. At CTS the setup repair, which sizes every
cell for slack and area before routing, left 10 of the tree's 284 BUFx2,
and the tree grew to 2,780 cells, all but 16 of them hold-delay cells.
Route, ECO and finish left it alone.

``read_constraints`` freed the hold cells for every step
(``unset_dont_use $::hold_cells``). HB1xp67 is the kit's narrowest buffer
(0.216 um against 0.270 um for BUFx2), so fanout repair and area recovery
chose it wherever the delay did not count. The scan enable has no input
delay in the functional mode and is a constant in shift, so nothing weighed
the delay of its tree. Outside hold repair the R11 layout holds 3,365
hold-delay cells: 2,764 on scan_en, 402 more repair buffers, 171 port
buffers and 28 others. ``buffer_ports`` had taken HB1xp67 for all 268 port
buffers.

Fix
---

The hold cells stay on the don't-use list. ``flow/txs/repair.tcl`` frees
them around ``repair_timing -hold`` in the CTS and route stages, and the
ECO stage frees them around the router's routed repair, which takes setup
and hold in one call. In R13.1 no hold-delay cell is left outside hold
repair, but the placer's repair then built scan_en from inverter pairs:
1,539 cells (1,515 inverters and 24 buffers) in 21 levels.

The place stage therefore puts ``set_dont_touch`` on the scan_en net for
``global_placement`` and lifts it before ``repair_design``, which builds
790 buffers in 8 levels (R13.2: 693 BUFx3, 54 BUFx4, 40 BUFx2, two BUFx5
and one BUFx8). The fanout limit of 24 needs at least 733 drivers for
17,570 loads, so the tree lies within 8% of that floor. ``buffer_ports``
now takes BUFx3 (SLVT) for the port buffers.

Results
-------

====================================  ==============  =============  =============
figure                                R11 build of    R13.1          R13.2
                                      commit 4f8578c
====================================  ==============  =============  =============
cells, place stage (``summary.txt``)  107,205         105,851        105,620
cells, final (``summary.txt``)        110,394         109,529        109,988
scan_en tree, final                   2,780           1,539          790
hold-delay cells outside hold repair  3,365           0              0
hold cells (``make hold-buffers``)    2,662           3,084          3,365
setup WNS, SS                         +10.6 ps        +10.9 ps       +10.4 ps
hold WNS, FF                          +11.7 ps        +10.9 ps       +11.2 ps
hold WNS, SS                          +29.6 ps        +28.3 ps       +28.4 ps
clock insertion, latest sink          274.0 ps        286.1 ps       272.4 ps
clock skew without derates            25.1 ps         23.8 ps        27.9 ps
clock skew with 5% derates            57.8 ps         60.4 ps        60.8 ps
SLVT share                            19.4%           19.6%          20.4%
utilization, place / final            58.4% / 59.0%   58.1% / 58.9%  58.2% / 59.0%
====================================  ==============  =============  =============

Every target still holds in R13.2: register fanout at most 23, stage use
from 77.6% up, the floorplan check (27 of 27) and the scan shift simulation
on all 16 chains. The router reported no violations and no antenna
faults, and the final netlist was proved equal to the synthesized one. The worst hold path at FF is a bank data input in all three layouts,
held above the ECO stage's 10 ps aim::

  Startpoint: u_bank_if.bank_wdata[187]$_DFF_P_
  Endpoint: g_bank[1].u_bank.u_ram
   140.43  140.43   clock network delay (propagated)
   166.72  166.72   clock network delay (propagated)
            11.20   slack (MET)

In the shift mode, timed on the extracted final layout by a short script
of the router's shell and not by sign-off, hold at FF is +11.2 ps
(R11 +11.7 ps) and setup at SS +632.9 ps (R11 +617.3 ps).

Where the cells went
--------------------

The tree lost 1,990 cells, but the final layout only 406, by these groups
of the final cells:

==========================================  ========  ========  ========
group                                       R11       R13.1     R13.2
==========================================  ========  ========  ========
synthesized cells left                      101,971   101,057   102,331
logic rebuilt by the setup repair           0         836       0
scan_en tree                                2,780     1,539     790
other repair buffers                        1,660     1,725     2,212
hold cells                                  2,662     3,084     3,365
clock tree and bank feeds                   1,020     1,010     1,003
port buffers                                267       267       267
other                                       30        7         16
all                                         110,390   109,525   109,984
==========================================  ========  ========  ========

The setup repair of the CTS stage removed 706 buffers and added 270 in
R11, removed 558 and added 139 in R13.1, and took its buffering step back
in R13.2. With 227 more repair buffers from placement, R13.2 keeps 912 more
synthesized cells and repair buffers than R11. Hold cells rose by 703. By
class:

==========================  ======  ======  ======
class                       R11     R13.1   R13.2
==========================  ======  ======  ======
scan input                  1,524   1,815   1,928
register data               630     573     662
bank data                   286     401     497
logic                       182     258     240
bank address and control    36      36      37
mixed                       4       1       1
==========================  ======  ======  ======

The rise follows the clock tree and the threshold choices of the setup
repair, not the port buffers (243 hold cells behind input ports in R11,
235 in R13.2). A scan hop between two flops of one clock leaf needs a hold
cell almost only when the launching flop is an SLVT SDFHx1 or SDFHx4.
R11 has 1,761 such hops with 272 cells, R13.2 has 1,974 with 463, and the
13,200 to 13,500 hops from LVT flops take none in either. On the worst
hold path the bank clock pin arrives 26.3 ps after the clock of the
launching flop at FF in R13.2, against 22.1 ps in R11, so the bank data
inputs need more delay. 251 of R13.2's hold cells are ordinary buffers
(71 in R11), 185 of them placed by the hold passes inside the setup repair,
where the hold cells are barred.

Scan inputs
-----------

The chains are stitched as vertical slabs about 15 um wide, while a clock
leaf drives about 20 flops within 50 um, so most leaves are split over two
or more chains. Of the 17,451 hops between flops:

==============================  ========  ==============  ==========  ================
hop between                     R11 hops  R11 hold cells  R13.2 hops  R13.2 hold cells
==============================  ========  ==============  ==========  ================
flops of one leaf               15,665    272             15,587      464
leaves under one parent buffer  765       314             840         379
other leaves                    1,021     930             1,024       1,067
==============================  ========  ==============  ==========  ================

A hop between leaves pays the 5% derates on the clock path below the point
where the two leaves part, so 10% of the hops take 81% of the scan input
hold cells. The 982 leaves need only about 980 crossings if each chain
takes whole leaves in the order of the tree, so that most crossings are
between leaves of one parent buffer. At R11's rates of 0.41 and 0.91 cells
per crossing that would save about 800 hold cells. The balance of the
chains stays exact, since only one leaf per chain boundary is split. This
was not tried: it needs the chains restitched after the clock tree, and
the shift simulation, chain and floorplan checks run again.

What was not done
-----------------

The goal of at most 99,000 placed cells is not reached, and no change of
the layout flow alone can reach it, because synthesis gives 103,204 cells.
``make signoff`` and the sign-off command were not run, so timing at TT,
electrical limits, IR drop, DRC and LVS by sign-off are unchecked, and so
are power, the hand-off views and the proof of the final netlist against
the RTL. The figures rest on the flow's own extraction, and paths into the
banks on their typical-only view. R13.1 and R13.2 are single layouts, and
the spread of hold cells and repair buffers from one placement to the next
was not measured.
