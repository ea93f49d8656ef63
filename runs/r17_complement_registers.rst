R17 registers written as their complement in the RTL
=====================================================

Every flop of the kit has only a QN output, and synthesis keeps each
register in the polarity that the RTL gives it (Tools, Synthesis). A
register whose readers want its value therefore needs an inverter behind
the flop. R14 showed that no setting of synthesis lets registers store the
complement while the RTL's copies are kept. R17 asks how many cells go when
the RTL itself declares a register as the complement (``x_n <= ~next`` with
readers using ``~x_n``). Such a register is stored as written, so the
same-polarity rule and sign-off's register pairing still hold.

R17 is synthesis only, on the RTL of commit 12de90f (that of release
1.0.1). Nothing was placed. The variants are not committed.

Where the inverters are
-----------------------

The release netlist has 8,248 inverters on register outputs and 6,766 on
adder outputs (Area and power budget of release 1.0, Budget by class). Each
cell below is counted under the register that reads it first, and the
kernels under their own instance.

==========================  =======  ==========  ==========
unit or kernel family       cells    register    adder
                                     output      output
                                     inverters   inverters
==========================  =======  ==========  ==========
ADST8 (4 instances)         26,453   1,269       2,160
DCT8 and DCT4 (5)           14,973   1,303       1,472
ADST4 (5)                   11,226   674         736
u_quant_rate                23,607   1,469       1,736
u_bank_if                   3,361    674         0
u_cfg_port                  1,729    455         0
lanes and row unit, rest    15,374   1,930       351
other units                 6,481    474         311
all                         103,204  8,248       6,766
==========================  =======  ==========  ==========

Only 541 adder inverters drive a register directly. The rest sit inside the product and rounding trees, where
register polarity does not reach them.

The register output inverters fall into three kinds:

=============================================  =========  ===================================
kind                                           inverters  largest groups
=============================================  =========  ===================================
copy, every load a register data pin           2,045      ``idt`` of both lanes (512), the
                                                          kernels' ``even_y`` and
                                                          ``early_y`` (632), the pick
                                                          registers (489)
register read only through its inverter        1,724      ``u_quant_rate.rate`` (375),
                                                          ``u_bank_if.bank_wdata`` (256),
                                                          ``surv_pick`` and ``col_pick`` (256)
register read in both polarities               4,479      ADST8 ``d`` and ``f``, DCT8 ``b``
                                                          and ``d``, ``u_quant_rate``
=============================================  =========  ===================================

A copy inverter goes when the copy alternates polarity, and a register read
only through its inverter goes when its data input can take the inversion.
The third kind cannot go by polarity, because the constant products read
both the value and its complement.

Variants
--------

==============  ===========================================================
variant         registers written as the complement
==============  ===========================================================
dct8 even       DCT8 ``even_y`` and DCT4 ``early_y``, which ``y`` copies
dct8 even d     as dct8 even, and ``d`` and ``d_copy``
adst4           ADST4 ``early_y``, which ``y`` copies
adst8 f         ADST8 ``f``
idt             the middle identity stage of both lanes, between two
                stages of the value
kernels         dct8 even d, adst4 and adst8 f
kernels idt     kernels and idt
no adst8        dct8 even d, adst4 and idt
==============  ===========================================================

Also tried on the kernels alone and dropped, because no cell went: DCT8
``b`` (60 to 100 cells more), ADST8 ``d`` (no change), ADST4 ``q`` and
``x2`` (10 cells more).

Results
-------

Synthesis draws its gates in an order that any change of the RTL text
redraws, and the whole design moves by some 2% between draws. Four draws of
the release RTL gave 101,077 to 103,204 cells, so one build per variant
cannot resolve a few hundred cells. Each variant was built at up to four
draws on 2 threads (draw 0 is the release setting). The clock miss is
synthesis's estimate of the layout. In every build its latest path is the
output queue's port path to ``dec_data``, which no variant touches.

===========  =====  =======  =================  =========  =========  =========  ===========
variant      draws  cells,   cells, mean        inverters  register   adder      clock miss
                    draw 0   (range)            (mean)     output     output     (ps), mean
                                                           inverters  inverters  (range)
===========  =====  =======  =================  =========  =========  =========  ===========
release      4      103,204  102,193            22,606     8,157      6,688      90 (77-120)
                             (101,077-103,204)
dct8 even    1      101,132  101,132            22,255     7,784      6,918      100
dct8 even d  2      102,898  101,903            22,268     7,780      6,734      81 (76-85)
adst4        1      99,285   99,285             21,616     7,769      6,857      148
adst8 f      1      102,414  102,414            22,823     8,296      6,898      84
idt          4      101,263  100,752            21,753     7,609      6,605      94 (83-103)
kernels      4      100,257  101,361            21,922     7,506      6,739      87 (83-89)
kernels idt  4      100,816  100,782            21,517     6,982      6,810      88 (78-104)
no adst8     2      102,270  101,215            21,664     6,982      6,856      88 (81-95)
===========  =====  =======  =================  =========  =========  =========  ===========

The fewest cells came with the largest clock miss (adst4 at draw 0, and
draw 2 of the release at 101,077 cells and 120 ps), because synthesis
trades area against its estimate differently in each draw. The register
output inverters follow the edits closely. The cell totals do not, so the change of each edited instance, averaged over the four draws of
the kernels idt variant against those of the release, is the better
measure:

==============================  ============  ==========================
instances                       cells         register output inverters
==============================  ============  ==========================
DCT8 and DCT4 (5)               -228          -343
ADST4 (5)                       -375          -300
ADST8 (4)                       -214          -6
identity stages of both lanes   -541          -517
other units                     -52           -9
all                             -1,410        -1,175
==============================  ============  ==========================

Each kernel alone, synthesized at eight draws with the kernel constraints,
agrees in sign. The ADST8 gains there are larger and come from how
synthesis rebuilds the products, not from inverters.

==================  =======  ===========  ===========
kernel              release  variant      change
==================  =======  ===========  ===========
DCT8, column        4,298    4,200        -98
DCT8, survivor      4,284    4,164        -120
DCT8, row           3,323    3,218        -105
DCT4, row           1,004    929          -75
ADST4, column       1,987    1,945        -42
ADST4, row          1,446    1,380        -66
ADST8, column       7,142    6,956        -186
ADST8, row          5,702    5,583        -119
==================  =======  ===========  ===========

The ideal worst slack of each kernel alone moved by less than the spread
between draws. The row DCT8 with ``d`` complemented gained 8 ps (-50 to
-42 ps).

Checks
------

On the kernels idt variant the lint, the unit benches of the three
kernels, the row unit and both lanes, and every run of the bench passed
(11 of 11).

The cut proof (R11 proof against the RTL by cut points, Argument) was run
on its synthesized netlist with 2 threads. The cut and observed lists
were found as before, because ``y`` keeps its name and polarity::

  stages cut: 20, left out: none
  cut 134 register bits and observed 1602 from build/txs/eq/reference.v and build/txs/synth/txs.v

The checker's part passed. It found the two equal at all 3,102 compare
points in 593 s with 4.9 GB. The stand-in's part did not
pass. The cone of output 5 of the column ADST8 gave no decision diagram
within the limit of 20 million nodes, and that of the flipped ADST8 had no
answer after 24 minutes, against 238 to 804 s for every group in R11::

  FAIL  g_lane[0].u_col_lane.u_adst8 group 0: undecided in 233 s, 20 register bits from g_lane[0].u_col_lane.u_adst8.y_sign[5]: no decision diagram (exit 0)
  pass  g_lane[0].u_col_lane.u_adst8 group 1: proved in 482 s, 14 register bits from g_lane[0].u_col_lane.u_adst8.y_sign[2]: the miter is constant 0

The output 2 groups of the column and flipped ADST8 and both groups of the
row ADST8 were proved. The run was stopped after 28 minutes, before the
survivor ADST8 ended. The stand-in was then run on the 17 bits of output 5
of the column ADST8 alone, on both netlists::

  pass  g_lane[0].u_col_lane.u_adst8 group 0: proved in 600 s, 17 register bits from g_lane[0].u_col_lane.u_adst8.y_sign[5]: the miter is constant 0
  FAIL  g_lane[0].u_col_lane.u_adst8 group 0: undecided in 242 s, 17 register bits from g_lane[0].u_col_lane.u_adst8.y_sign[5]: no decision diagram (exit 0)

The first line is the release netlist and the second the variant, so the
failure comes from the variant and not from the run's settings. With ``f`` written as the complement the proof is
therefore less complete than now. The no adst8 variant leaves the ADST8
RTL as it is, but its proof was not run.

Judgment
--------

Complement registers remove the copy inverters and some of the inverters
of registers read only through them, about 2,000 to 3,000 synthesized
cells in the whole design, and at most the 3,769 of both kinds. The kernels
and the identity stages give 1,400 of these (mean of four draws), and about
1,200 without the ADST8. At the release growth in layout (7,186 cells) the
99,000 placed cells of release 1.1 need about 91,800 synthesized, 11,400
fewer than the release. Polarity can close a fifth to a quarter of that
gap, and a third at the very most. The largest groups left are the rate
table (375), the bank write data and selects (512) and the pick registers
(489), none of them in a kernel.

Each such register reads as ``~x_n`` at every use, and a missing ``~`` is
caught only by the benches. The stage use report names the stage registers
of the row, column and survivor stages by pattern (``even_y``,
``early_y``, ``u_adst8.f``, ``idt``), so each renamed register must be added
to it, or its stage would be judged without those registers. A complement
of the ADST8 outputs ``y[2]`` or ``y[5]`` would also rename the cut list
and the bad input of the cut proof.

Not run
-------

* No variant was placed, so placed cells and slack are not known.
* The stand-in's part on the no adst8 variant, and on any variant the
  survivor ADST8 and the output 5 group of the flipped ADST8 to the end.
* The bench, unit benches and proof on any variant but kernels idt.
* Sign-off's RTL comparison on any variant.
* The rate table, the bank write data and the pick registers.
