R02 first full pass
===================

The one-lane netlist was taken through the whole flow to GDS and a sign-off
run of the timing, layout, structure and crossing checks was made on that
layout (decks, equivalence, gate simulation and the function checks were not
in that run). The layout is 249.4 x 157.7 um, 104,717 placed cells, 59.0%
utilization, and routed with no router violation.

=============================  ============  ======================================
item                           figure        cause
=============================  ============  ======================================
setup, func, SS                -725 ps       scan_in[12] to a clk_cfg flop's scan
                                             input, timed against clk_core
hold, func, SS                 -125 ps       lockup latch into a clk_core flop's
                                             scan input
removal, shift, SS             -68 ps        rst_core_n at the synchronizers
every other setup and hold     met           worst functional path not listed by
                                             the run
clock latency, skew (sign-off) 260 ps, 35 ps slow corner
IR drop, VDD and VSS           8.1%, 9.5%    grid too thin for 68 mW
port buffers                   2 missing     res_valid, rst_core_n
structure                      1 latch       scan lockup latch not listed
crossings                      1 failure     clk_cfg reset root sampled the
                                             synchronizer beside the first
                                             blocking flop
exceptions                     14 unmatched  resets and register port crossings
=============================  ============  ======================================

The sign-off lines that decided the fixes::

  fail setup/func/SS: -0.72523 ns (at least 0), scan_in[12] to u_reset_ctrl.cfg_hold1$_SDFF_PP1_/SI
  fail hold/func/SS: -0.12545 ns (at least 0), scan_lockup_12/Q to g_lane[0].u_col_lane.u_flip8.y[37]$_DFF_P_/SI
  fail removal/shift/SS: -0.067651 ns (at least 0), rst_core_n to u_reset_ctrl.u_core_sync.stage1$_DFF_PN0_/RESETN
  fail reset/rst_core_n: rst_core_n to u_reset_ctrl.cfg_root_n: stage 1 of 2 (u_reset_ctrl.cfg_root_n) must feed one flip-flop of its own clock and nothing else
  fail drop/VDD: 8.1178 % (at most 2), 51.1 mV
  fail drop/VSS: 9.4584 % (at most 2), 59.6 mV

Fixes that followed: in functional mode the scan inputs and the lockup latch
are bounded like the register port crossings, since scan_en is 0 there and
they reach only scan inputs; in shift mode the resets are held inactive; in
the RTL each reset synchronizer is followed by two plain flops in series and
the tree hangs off the second. The grid, the port buffers and the latch
listing belong to the physical flow and the sign-off configuration.

The project's own reports on the same layout: clock insertion 307.3 ps,
skew 86.3 ps with the 5% derates applied to the earliest and latest sinks
(49.3 ps without them), every row, column and quantize stage between 79.9%
and 92.0% of the period, 299 register outputs over 24 loads counted through
buffers (worst 68, the pruner's survivor valid), SLVT 21.2% of cells, and
16 scan chains of 987 or 988 flops shifting a pattern without error.

Not run on this layout: DRC, LVS, equivalence, gate simulation, power and
drop with a measured bank power (the banks count 3 mW each by assumption).
