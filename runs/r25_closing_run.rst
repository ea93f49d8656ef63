R25 closing run of release 1.1
==============================

R25 is the closing run of release 1.1: a clean ``make signoff THREADS=6
SIGNOFF_FLAGS=--record`` of commit 9d59e68 from a fresh clone beside the
project's home, with ``build/`` linked to an empty scratch folder. It
rebuilt synthesis, the layout to GDS, the hand-off views, the whole
sign-off and the project's own checks, and the record option wrote the
run's figures into ``runs/signoff.csv``.

Commit 9d59e68 carries the two clock tree fixes of R24. Its synthesized
netlist is that of R23 and R24 (99,481 cells), and its final layout is byte
for byte that of the trial of those fixes in R24.

Result
------

Sign-off ended with SIGNOFF PASS: 28 checks passed, and frozen, antenna,
rebuilt, levels, faults and record did not apply (record wrote its 17
figures to ``runs/signoff.csv``)::

  PASS  equiv        6 of 6 items passed, 532 s
  PASS  lvs          7 of 7 items passed, 667 s
  PASS  power        4 of 4 items passed, 1330 s
  PASS  slack        39 of 39 items passed, 1618 s
  PASS  ir           2 of 2 items passed, 1859 s
  PASS  rtl          7 of 7 items passed, 2015 s
  PASS  bench        15 of 15 items passed, 2174 s
  PASS  clocks       16 of 16 items passed, 2533 s
  PASS  gatesim      22 of 22 items passed, 2878 s
  PASS  drc          3 of 3 items passed, 3796 s
  PASS  mutants      2 of 2 items passed, 3837 s
  SIGNOFF PASS txs: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The mutant draw caught 30 of 30 and 19 of 20 of the control draw. The
survivor is the one known since the gating (the reset term of the scorer's
gate enable stuck off). The rtl check compared the RTL with the
synthesized netlist, 4,585 of its 57,277 points by 20,000 random cycles
rather than by proof.

The project's own checks ran after the sign-off command, and every one
passed: the floorplan check (28 of 28), the cut proofs of the synthesized
and the final netlist against the RTL (the checker equivalent with 134
ADST8 bits cut, the stand-in proving the same 134 bits in 897 s and 841 s),
the four bad inputs of the cut proof, each failing as it must, and the
reports. ``make signoff`` exited with 0 after 2 hours 7 minutes. The
reports of a layout read the same as on the trial build of R24's fixes,
whose synthesized netlist, final DEF and final netlist have the same
checksums as R25's::

  clk_core: 17475 sinks (4 bank clock pins)
    latest     292.2 ps  u_surv_lane.g_pick[1].second[40]$_DFF_P_/CLK
    earliest   225.3 ps  g_lane[0].u_col_lane.g_tile[0].g_word[0].word[10]$_DFF_P_/CLK (early derate)
  pass  clk_core/skew  66.9 ps with OCV (29.8 ps without), limit 80 ps
  pass  slvt/share  22.1% of cells, limit 28%
  pass  latency  80 cycles at most, limit 88 at 1 lane(s)
  SCAN PASS: 16 chains, 256 bits each after the chain length
  801 cells in 9 levels, 17705 loads
  reports: all passed

Before and after
----------------

R08 is the closing run of release 1.0, whose figures release 1.0.1 kept.
Cell classes and power by part come from ``make budget`` on each run's
build and sign-off power report, the other figures from sign-off and the
own reports.

=============================  =============  =============
figure                         R08            R25
=============================  =============  =============
synthesized cells (sign-off)   103,200        99,477
placed cells (sign-off)        110,390        103,682
registers                      17,474         17,532
inverters on register outputs  8,099          7,922
other inverters                14,801         14,916
full and half adders           11,063         11,886
other logic                    51,415         47,688
buffers (scan enable tree)     3,753 (2,780)  1,279 (801)
hold cells                     2,662          1,138
clock tree cells               1,020          1,141
clock gates                    103            180
cell area                      16,624 um2     16,160 um2
power at the workload, SS      70.21 mW       63.86 mW
registers                      19.61 mW       14.89 mW
combinational logic            19.72 mW       19.00 mW
clock network                  6.11 mW        5.19 mW
four banks                     24.77 mW       24.77 mW
leakage, included above        2.90 mW        3.03 mW
setup, func, SS                +14.2 ps       +16.1 ps
hold, func, FF                 +11.0 ps       +9.7 ps
skew with derates (without)    57.8 (25.2)    66.9 (29.8)
clock insertion, latest sink   274.2 ps       292.2 ps
static IR drop                 1.06%          1.08%
SLVT share                     19.4%          22.1%
wire length                    602 mm         627 mm
utilization, placed / final    58.4% / 59.0%  57.3% / 57.8%
=============================  =============  =============

The placed-cell target of 99,000 is missed by 4,682 cells. Synthesis
gives 3,723 cells fewer than in R08: 3,728 fewer cells of other logic, from
the narrower scores and the gated stage registers, which need no hold
multiplexer, and 840 fewer inverters, against 823 more adder cells. The
layout adds 4,205 cells instead of 7,190. The scan enable tree is 801
buffers instead of 2,780 hold-delay cells, and the hold repair pads 1,138
ends instead of 2,662, while the clock network grew by 121 buffers and 77
gates. The 22,838 inverters of the final netlist stay, 7,922 of them on
register outputs, and they are what keeps the count over the target.

Power falls by 6.35 mW. The registers draw 4.72 mW less, since 80% of them
are gated now, against 39% in R08. The clock network draws 0.92 mW less
although it has more buffers, because the gated branches idle.

Worst paths
-----------

The five worst setup paths at SS and hold paths at FF in the functional
mode, from sign-off's timing reports (slack in ps)::

  setup, SS
    +16.1  g_lane[0].u_col_lane.short_flip_x[0][2] -> g_lane[0].u_col_lane.u_flip4.u2[24]
    +17.0  g_lane[0].u_col_lane.u_flip8.d[6][3] -> g_lane[0].u_col_lane.u_flip8.f_sign[6]
    +17.2  g_lane[0].u_col_lane.u_flip8.d[6][3] -> g_lane[0].u_col_lane.u_flip8.f[6][15]
    +17.4  g_lane[0].u_col_lane.short_flip_x[0][2] -> g_lane[0].u_col_lane.u_flip4.u2[23]
    +17.5  g_lane[0].u_col_lane.u_flip8.f[5][1] -> g_lane[0].u_col_lane.u_flip8.y[75]
  hold, FF
     +9.7  g_lane[0].u_col_lane.u_flip4.x2[8] -> g_lane[0].u_col_lane.u_flip4.x2[5]
     +9.7  u_surv_lane.idt_stage3[127] -> u_surv_lane.idt_stage3[107]
     +9.8  u_surv_lane.idt_stage3[47] -> u_surv_lane.idt_stage3[41]
     +9.8  u_quant_rate.g_s1[0].level[13] -> u_quant_rate.g_s1[0].level[12]
     +9.9  u_quant_rate.g_s1[4].level[12] -> u_quant_rate.g_s1[4].level[13]

The setup paths lie in the column lane's flipped ADST kernels (``u_flip4``
and ``u_flip8``), whose stages use 91% to 93% of the period. The hold paths are hops between
registers of one kernel stage.

What was not run
----------------

Sign-off ran every check that applies to the block. The kit has no
antenna rules and no LVS deck, so no antenna was checked and LVS traced the
GDS's metal and vias to the cells' pins without extracting devices. The
DRC deck ran on 89 of the die's 442 windows, as sign-off draws them. The
banks' timing and power rest on their typical-only view. ``scan_en`` is
untimed in both modes (801 buffers, last load at 816.0 ps from the port).
The figures of the own reports come from R25's own checks.
