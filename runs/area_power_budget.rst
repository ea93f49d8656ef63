Area and power budget of release 1.0
====================================

This is the starting budget for a later release that recovers area and
power at the same outline. Every release figure comes from the release run
R10 (Release 1.0, Release run R10), whose figures equal those of the
closing run R08. No RTL, constraint or flow file was changed for it.

The tables were made by ``make budget BUILD=<R10 build>/txs``, which runs
``scripts/area_power_budget.py`` on R10's synthesized netlist and register
record, its final netlist, and the per-instance power table and workload
activity of its sign-off run. Cell areas are the kit's Liberty areas at the
slow corner. Fill, tap and decap cells have no Liberty view and take their
LEF footprint. Power is sign-off's, at SS on the bench's sustained workload,
and includes the 3 mW that the limits assume for each bank.

The four trials are syntheses of R10's RTL into a build folder of their own
(Tools, Budget trials), counted by the same script with one ``--trial``
option for each trial folder. The keep-polarity trial drops the
same-polarity rule, the free trial sets the register policy free, the
free-polarity trial does both, and the gating trial adds inferred clock
gates to the free trial.

Units and classes
-----------------

The synthesized netlist is flat. Registers, clock gates and banks carry
their RTL path, and the unit is the top-level instance in that path
(``g_bank[*]`` counts as banks). Every other cell is counted under the
nearest register, bank or clock gate that reads it, and a cell that only
ports read goes to the nearest cell that drives it. The clock tree and the
scan enable tree are units of their own.

Each cell falls in exactly one class, decided in this order:

==============================  =================================================
class                           rule
==============================  =================================================
banks                           LEF class ``BLOCK``
tap, fill and decap             no Liberty view, LEF class ``CORE SPACER`` or
                                ``CORE WELLTAP``
registers                       Liberty ``ff`` or ``latch`` (the lockup latch too)
clock gates                     Liberty clock gating cell
clock tree cells                buffer or inverter between a clock pin and its
                                port or gate
hold cells                      named ``hold<N>`` by the flow's hold repair
inverters on register outputs   inverter whose input a register output drives
other inverters                 any other inverter
buffers                         any other buffer, the kit's hold-delay cells under
                                other names included
full and half adders            two outputs that give parity and carry of the
                                same inputs
multiplexers                    a two-way select
other logic                     the rest
==============================  =================================================

The kit has no multiplexer cell, so selects are built of AND-OR cells and
count as other logic.

Budget by unit
--------------

R10, synthesized and final netlists. Power in mW, share of the 70.21 mW
total.

====================  ===========  ==========  ===========  ==========  ======  ======
unit                  synthesized  area (um2)  final cells  area (um2)  power   share
                      cells
====================  ===========  ==========  ===========  ==========  ======  ======
banks                 292          6,082.2     764          6,125.6     25.39   36.2%
g_lane[0].u_col_lane  30,516       4,339.8     31,227       4,741.5     17.33   24.7%
u_surv_lane           21,440       3,187.9     22,056       3,539.0     7.68    10.9%
u_quant_rate          23,610       3,168.9     23,902       3,376.9     5.01    7.1%
u_row_unit            16,161       2,178.5     16,385       2,328.5     5.57    7.9%
u_bank_if             3,341        642.3       3,755        787.4       1.39    2.0%
u_cfg_port            1,864        343.7       2,065        417.1       0.09    0.1%
u_out_queue           1,539        346.4       1,594        393.6       0.14    0.2%
g_lane[0].u_scorer    2,901        362.1       2,930        372.1       0.89    1.3%
u_pruner              872          112.4       903          121.1       0.27    0.4%
u_input               258          51.2        576          84.0        0.18    0.2%
u_sequencer           275          45.6        295          55.0        0.16    0.2%
u_reset_ctrl          102          23.4        125          29.7        0.08    0.1%
top level             33           2.4         17           1.2         0.00    0.0%
scan enable           0            0.0         2,780        189.5       0.01    0.0%
clock tree            0            0.0         1,020        131.8       6.01    8.6%
fill, tap and decap   0            0.0         132,257      15,033.3    0.00    0.0%
all                   103,204      20,886.9    242,651      37,727.2    70.21   100.0%
====================  ===========  ==========  ===========  ==========  ======  ======

The banks unit holds the four bank wrappers, so it has the macros and the
logic and hold cells in front of their pins. The top level holds the tie
cells and the port buffers of constant outputs.

Budget by class
---------------

R10, synthesized and final netlists. Power in mW.

=============================  ===========  ==========  ===========  ==========  ======  ======
class                          synthesized  area (um2)  final cells  area (um2)  power   share
                               cells
=============================  ===========  ==========  ===========  ==========  ======  ======
registers                      17,473       5,106.1     17,474       6,389.0     19.61   27.9%
inverters on register outputs  8,248        382.1       8,099        373.5       1.86    2.6%
other inverters                14,706       672.2       14,801       662.5       2.41    3.4%
full and half adders           11,063       2,258.2     11,063       2,258.2     3.34    4.8%
multiplexers                   0            0.0         0            0.0         0.00    0.0%
other logic                    51,412       6,354.8     51,415       6,351.7     11.63   16.6%
buffers                        195          16.7        3,753        257.3       0.23    0.3%
hold cells                     0            0.0         2,662        162.7       0.25    0.4%
clock tree cells               0            0.0         1,020        131.8       6.01    8.6%
clock gates                    103          27.0        103          37.7        0.10    0.1%
tap, fill and decap            0            0.0         132,257      15,033.3    0.00    0.0%
banks                          4            6,069.6     4            6,069.6     24.77   35.3%
all                            103,204      20,886.9    242,651      37,727.2    70.21   100.0%
=============================  ===========  ==========  ===========  ==========  ======  ======

Without fill, tap, decap and banks the final netlist holds 110,390 placed
cells in 16,624.3 um2, which are sign-off's placed cell count and cell area.
The power table sums to 58.21 mW (39.91 internal, 15.41 switching and
2.90 leakage), and the 12.00 mW assumed for the banks brings it to the
70.21 mW of sign-off. Registers, combinational classes and the clock tree
with its gates add up to sign-off's own groups (19.61, 19.72 and 6.11 mW).
The bank power is an estimate, because the bank view is typical only and
half of it is the assumed figure.

Where the cells and the power go
--------------------------------

Synthesis gives 103,200 standard cells, about twice the specification's
estimate of 50,000. The first estimates of the plan (Cilacap-TXS
architecture, Data flow) add up to 52,500 cells at two lanes. At one lane the column lane
alone has 30,516 cells, and the quantize-rate unit (23,610 against 8,000)
and the survivor lane (21,440 against 6,000) are furthest over their
estimates. Half of the synthesized cells are other logic: 23,559 AND-OR
cells, 15,071 simple gates, 9,578 XOR and XNOR cells and 3,202 majority
cells. Inverters are 22,954 (22%), of which 8,248 sit on register outputs
and 6,766 on adder outputs, because every flip-flop of the kit has only a
QN output and the full adder gives inverted sum and carry.

The layout adds 7,190 cells: 3,558 buffers, 2,662 hold cells and 1,020
clock tree cells. Of the buffers, 2,780 form the scan enable tree, and
2,764 of those are the kit's hold-delay cells (HB1xp67, HB2xp67) that
timing-driven placement inserted. The scan swap and later sizing make the
registers 25% larger (5,106.1 to 6,389.0 um2).

Of the 70.21 mW, the banks take 24.77 mW, the registers 19.61 mW and the
clock tree 6.01 mW. The registers without a clock gate draw 18.13 mW of the
19.61 mW, although they are 61% of the registers. The column lane, busy on
97% of the cycles, draws 17.33 mW, a quarter of the total.

Recovery estimates
------------------

===============================  ===============  ==========  ===============  ================================
cause                            cells            area (um2)  power (mW)       source
===============================  ===============  ==========  ===============  ================================
register polarity                2,490            103.4       about 0.45       free-polarity trial against
                                                                               the free trial
register output inverters, all   8,248            382.1       1.86             R10
registers kept only by the       2,706 registers  993.8       4.35, upper      free trial, register area and
keep policy                                                   figure           power of R10
spare pruner sum bits            56               8.5         0.02             R10, bits 19 and 20 with their
                                                                               own fan-in
clock gating, enables that       977 bits gated,  118.1 more  up to 1.12       gating trial, internal power of
synthesis sees                   1,235 cells                                   those registers in R10
                                 more
clock gating, every stage        10,596 ungated   unknown     about 5.77,      R10 with the workload's valid
by its valid                     registers                    estimate         duty
hold cells on scan inputs        1,524            89.4        0.06             R10
hold cells, all                  2,662            162.7       0.25             R10
===============================  ===============  ==========  ===============  ================================

Cells and area are synthesized for the trials and final otherwise. The
causes overlap, so the rows do not add up. The trials ran synthesis only,
so their layout figures are not known.

Register polarity
~~~~~~~~~~~~~~~~~

Every register of R10 stores the RTL value and drives its readers from QN,
and 8,222 of the 17,473 synthesized registers have an inverter on that
output (3,211 are read only through it). These 8,248 inverters are 8.0% of
the synthesized cells, 382.1 um2 and, in the final netlist, 1.86 mW.

Without the same-polarity rule the release synthesis is unchanged, byte for
byte (keep-polarity trial), because the keep policy pairs every register
with the RTL as written. The rule only matters under the free register policy. There,
dropping it lets 4,612 registers store the complement and saves 2,490
cells and 103.4 um2 against the free trial (95,128 to 92,638 cells), with
1,581 fewer inverters on register outputs and 1,740 fewer other
inverters, against 1,108 more other logic. At R10's power per cell of each
class that is about 0.45 mW. The rule is set because the equivalence check
and sign-off's RTL comparison do not follow a register that holds its
complement.

Pruner sum width
~~~~~~~~~~~~~~~~

The scores are 21 bits wide (``SCORE_W``), from 64 coefficients of at most
23,170 each. The coefficients cannot all be that large at once. The
residuals of an 8x8 block have an L2 norm of at most 8,192, each
eight-point kernel raises the norm by at most a factor of 2, the row
prescale multiplies by 8 and the column shift divides by 8. The
coefficients' norm is therefore at most 32,768, and their sum of
magnitudes at most 8 times that, 262,144 (2^18), plus roundings of a few
hundred. Saturation only lowers it. A score needs 19 bits, so bits 19 and
20 of the four scorer sums and of the two held pruner keys never change.
R10's surviving mutant on bit 27 of ``next_held[1]``, which is sum bit 19,
agrees.

The 12 registers of those bits and the 44 cells that feed only them are
8.5 um2 of the synthesized netlist and 0.02 mW in R10. The top two bits of
the 14 key comparisons and of the held-pair selects share their cells with
lower bits and were not counted. At about three cells for each bit of a
comparison they add some 100 cells. Smaller blocks give smaller scores.

Registers kept by the keep policy
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Under the free policy the design has 2,695 fewer registers (14,778),
95,128 cells and 19,812.0 um2, that is 8,076 cells and 5.1% of the area
fewer than R10. The cell figure also holds logic that synthesis builds
differently under that policy, such as 3,931 more full adders. No register
goes for being constant. The 2,706 register bits of R10 that the trial
joins drew 4.35 mW in R10:

===========================  =====  ==========  ==========
joined as                    bits   area (um2)  power (mW)
===========================  =====  ==========  ==========
copy of its own register     2,229  815.7       3.31
equal to another register    477    178.1       1.03
all                          2,706  993.8       4.35
===========================  =====  ==========  ==========

All of them are the RTL's fanout copies (Microarchitecture, Fanout). The
477 under another name are the per-kernel staging registers of the column
and survivor lanes (``short_x``, ``short_flip_x`` and ``identity_x``, equal
to ``column_x``, 320 bits), the kernels' sign copies, and the copies of the
configuration write data. Without the copies one net of the trial drives
66 register inputs against 24 in R10, and the synthesis estimate misses
the clock by 117 ps against 78 ps. The 4.35 mW is therefore an upper
figure, since buffers or a placed copy would take over part of the load.

Clock gating
~~~~~~~~~~~~

In R10 10,596 of the 17,473 registers (60.6%) have no clock gate. The
tenth percentile of the internal power of ungated SDFHx1 LVT registers is
1.16 uW, against 0.004 uW for gated ones, and it is taken as the power of
a running clock with the data at rest (likewise for each other register
cell). The idle estimate takes that figure for each ungated register,
times the share of cycles in which the busiest valid register of its unit
is low in the workload.

====================  =========  =======  ==========  ==========  ===========
unit                  registers  no gate  power (mW)  valid high  idle clock
                                                                  (mW)
====================  =========  =======  ==========  ==========  ===========
g_lane[0].u_col_lane  4,951      2,903    6.52        0.974       0.10
u_quant_rate          2,597      2,597    3.46        0.487       1.59
u_surv_lane           4,278      2,230    3.89        0.487       1.47
u_row_unit            1,900      1,900    2.96        0.198       1.87
u_bank_if             1,621      469      0.64        0.198       0.43
g_lane[0].u_scorer    111        111      0.20        0.122       0.12
u_sequencer           110        110      0.14        0.487       0.07
u_pruner              84         84       0.10        0.030       0.10
u_reset_ctrl          71         71       0.08        none        not estimated
u_out_queue           833        65       0.09        none        not estimated
u_input               137        41       0.05        0.198       0.04
u_cfg_port            780        15       0.01        none        not estimated
all                   17,473     10,596   18.13                   5.77
====================  =========  =======  ==========  ==========  ===========

Power is the total of the ungated registers. The 5.77 mW would need gates
that follow each stage's valid, before the gates' own power and without
the leaf buffers of the clock tree that such gates would also stop. Only
1,411 ungated registers have an enable that synthesis can see. Inferring
gates from those (gating trial, under the free policy) added 151 gates for
977 bits and 1,235 cells against the free trial. The 969 of those bits that
are ungated in R10 drew 1.12 mW of internal power there, 0.93 mW of it in
795 bits of the quantize-rate unit. The rest of the ungated registers load
every cycle in the RTL and need an enable written for them.

Hold cells
~~~~~~~~~~

R10 has 2,662 hold cells, 2.4% of the placed cells, 162.7 um2 and 0.25 mW.

========================  ==========  ==========  ==========
class of end              hold cells  area (um2)  power (mW)
========================  ==========  ==========  ==========
scan input                1,524       89.4        0.06
register data             630         38.8        0.03
bank data                 286         18.0        0.13
logic                     182         13.4        0.02
bank address and control  36          2.8         0.00
logic and scan input      4           0.2         0.00
========================  ==========  ==========  ==========

The cells are HB1xp67 (2,322), HB2xp67 (128), HB3xp67 (113), BUFx2 SLVT
(71) and HB4xp67 (28). Scan-input hops between neighbouring flops take 57%
of the cells and a quarter of the hold power. The bank data holds are a
tenth of the cells and half of the hold power.

Another 3,365 of the kit's hold-delay cells carry other names and count as
buffers, 2,764 of them in the scan enable tree. That tree, 2,780 cells and
189.5 um2, is larger than all the hold cells together, although it draws
only 0.01 mW.

What was not measured
---------------------

* No trial was placed, routed or timed by sign-off, so their placed cells,
  power and slack are not known. Their timing is synthesis's estimate only.
* No trial was proved equivalent to the RTL, and sign-off's RTL check was
  not run on them.
* The pruner width was bounded by hand and not synthesized at 19 bits,
  since the RTL was not changed. The comparator slices of the two spare
  bits were not counted. The widths of distortion (38 bits) and cost
  (39 bits) were not examined.
* The idle clock power assumes gates that follow each unit's busiest valid
  register. It leaves out the gates' own power, the clock tree, and units
  without a valid register.
* Power estimates for removed inverters scale R10's power per cell of
  their class. Activity comes from sign-off's run without cell delays, so
  glitch power is left out.
* The bank power is an estimate (typical-only view and 3 mW assumed per
  bank).
* Cells without an RTL path are counted by the nearest-reader rule, so a
  cell shared by two units counts under one of them.
