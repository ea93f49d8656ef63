R07 hold cells and clock skew
=============================

R07 is a series of layout trials from the synthesized netlist of R06
(103,204 cells), each a variant of the flow of commit 4bc58bc or 9543594 in
a folder of its own, run through detailed routing, the routed ECO stage and
extraction. They are numbered R07.1 to R07.7. The flow's own figures are
read after extraction, the clock figures with the clock report
(``make report-clock``), the hold cells with ``make hold-buffers``. Only
R07.7 was also timed by the sign-off command (slack and electrical).

Hold cells
----------

R06 placed 119,752 cells, 13,391 of them hold cells. By the class of the
ends that each chain of hold cells delays:

===========================  =======  ========
class of end                 R06      R07.7
===========================  =======  ========
scan input                   11,022   1,524
register data                856      630
scan input and logic         813      4
logic                        408      182
bank data                    282      286
bank address and control     10       36
all hold cells               13,391   2,662
placed cells                 119,752  110,390
===========================  =======  ========

Scan inputs took 82% of them. A scan input between two flops on one leaf of
the tree had about 17 ps of hold slack at the fast corner with no cell in
between, and the 20 ps margin of the repair on global routes asked for one
buffer of 12 ps on nearly every such hop. The margin had been chosen as a
round figure after R05, where one bank data pin read 0.2 ps short after
extraction.

The margin is now taken from the spread between the global-route estimate
and extraction. The route stage writes the hold slack of every register
data input, scan input and bank input as estimated, the ECO stage writes it
again after extraction, and ``scripts/hold_correlation.py`` tables the two
(``eco/hold_correlation.txt``). From R07.7, ends within 40 ps of a miss:

::

  class            ends   near  worst est  worst ext     min    0.1%      1%  median     max
  bank input       1056    810        9.3        4.0   -20.5   -20.5    -9.2     1.6    25.7
  register data   18347   5611       12.2       11.2    -7.2    -4.6    -2.5     0.4    11.5
  scan input      17466  17331        8.0        7.9    -8.3    -3.1    -1.7     0.1    10.5

R07.3 and R07.4 gave 7.0 and 4.4 ps at the 0.1% point of the register ends
and 3.7 and 3.5 ps for scan inputs. The margin on global routes is 8 ps,
which covers 99.9% of those ends in every trial. The bank inputs spread to
about 20 ps, and their few misses are left to the routed ECO stage rather
than paid for at every end. On the R06 routes, with the platform's wire
values in place of the extraction rules, the same spread was 8.7 ps for
register ends and 5.9 ps for scan inputs, so the estimates now run on the
extraction rules in every stage.

The routed ECO stage (``make eco``) extracts with the kit's rules, repairs
setup and hold at both corners on that database, routes the changes and
extracts again. It aims at 10 ps of setup and of hold slack, 4 ps above the
6 ps that a parent's flat timing may take from a block. In R07.7 it raised
the worst hold slack from 4.0 ps to 11.7 ps and setup from 5.8 ps to
10.7 ps, with 1,021 new cells. In R07.3 it also moved the clocks of late
registers, which took the skew from 31.5 ps to 38.4 ps without derates, so
the stage now keeps every clock net and its driver as they are.

The kit's hold-delay cells (HB1xp67 to HB4xp67) were freed from the
don't-use list. At the fast corner HB4xp67 gives about 30 ps in one cell
against 12 ps for BUFx2. Of R07.1's 2,388 hold cells, 1,895 were HB1xp67.
The bank clock lead went from 15 ps to none, for the skew (below). The bank
inputs then took 322 hold cells in R07.7 against 292 in R06. Slower
launching flops for the bank inputs were not tried.

Clock skew
----------

R06's skew with the 5% derates was 78.6 ps against 80 ps. It runs from the
latest late arrival to the earliest early one, so it grows with the
insertion delay as well as with the spread of the arrivals. Three causes
were found and mended.

* The banks were fed for 15 ps ahead of their nearest leaf. In R06 bank 0
  was the earliest sink of all. With no lead they became the latest in
  R07.1, because the leaves beside the banks are among the latest of the
  tree. They are now fed for the median register arrival.
* The tree's levels left the register arrivals about 30 ps apart. The
  router's own repair of a standing tree now evens it out once the banks
  hang on it, with a bound of 20 ps.
* LVT clock buffers gave an insertion delay of 312 to 317 ps. With SLVT
  buffers it is 274 ps, and the part of the skew that the derates make of
  it falls with it. The 1,020 clock buffers are 0.9% of the cells, and the
  SLVT share stays far under its limit.

Trials
------

=======  ==========================================  =======  =====  ======  ======  ==========  ========
run      change against the one before               placed   hold   setup   hold    insertion   skew
                                                     cells    cells  SS      FF      (ps)        OCV (ps)
=======  ==========================================  =======  =====  ======  ======  ==========  ========
R06      clean rebuild, margin 20 ps                 119,752  13,391 +12.5   +15.4   293.7       78.6
R07.1    margin 8 ps, estimates on the rules,        110,685  2,388  +5.4    +10.0   317.0       72.6
         hold-delay cells, no bank lead, ECO stage
R07.2    R07.1 on the platform's wire values         110,297  2,643  +12.2   +10.0   307.3       75.5
R07.3    R07.1, banks fed for the median arrival     110,619  2,321  +7.3    +10.0   322.7       77.5
R07.4    R07.3, tree evened out                      110,156  1,858  +8.6    +8.0    312.2       68.8
R07.5    R07.4, SLVT clock buffers                   109,889  2,161  +5.7    +9.9    274.2       57.8
R07.6    R07.4, ECO at 10 ps, clock tree kept        111,573  3,275  +11.9   +11.8   312.3       68.8
R07.7    R07.5 and R07.6 together (commit 9543594)   110,390  2,662  +10.6   +11.7   274.2       57.8
=======  ==========================================  =======  =====  ======  ======  ==========  ========

Setup and hold are the flow's own figures after extraction, at SS and FF.
Sign-off's slack check on R07.7 read +14.2 ps of setup at SS and +11.0 ps
of hold at FF, and passed its electrical check. Its clock check was
stopped by the time limit of that run and is not read here. R07.1 and
R07.2 were run before the ECO stage kept the clock tree and before the
correlation table read extracted wires, so their tables are not used.
