R08 closing run
===============

R08 is ``make signoff THREADS=6 RUN=R08 SIGNOFF_FLAGS=--record`` from a
fresh clone of commit 0f3e242 beside the project's home, so that the lock
check ran: synthesis, the layout to GDS with the routed ECO stage, the
hand-off views, the whole sign-off run and the project's own checks. Its
layout equals that of trial R07.7 cell for cell (110,390 placed cells,
2,662 hold cells), since the flow repeats exactly at a fixed thread count.

Sign-off
--------

Every check passed. The verdict is still a failure, on the goals check
alone: the two goals that the earlier two-lane limits had left in
``signoff/pending`` passed under the corrected limits, and a pending row
under which nothing fails must be removed. The rows were removed after the
run. The limit had been corrected, not the design. The release run R10 of
the release commit then passed every check, with the same figures
(``runs/release_1.0.rst``).

::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  equiv        6 of 6 items passed, 666 s
  PASS  lvs          7 of 7 items passed, 697 s
  PASS  crossings    8 of 8 items passed, 741 s
  PASS  electrical   19 of 19 items passed, 2300 s
  PASS  slack        39 of 39 items passed, 2317 s
  PASS  ir           2 of 2 items passed, 3136 s
  PASS  clocks       16 of 16 items passed, 3853 s
  PASS  gatesim      22 of 22 items passed, 4176 s
  PASS  drc          3 of 3 items passed, 4960 s
  PASS  mutants      2 of 2 items passed, 5044 s
  FAIL  goals        4 of 6 items passed, 0 s
          fail pending/bench_block_interval_cycles: nothing fails under the pending row txs:goals:bench_block_interval_cycles: remove the row
          fail pending/bench_latency_max_cycles: nothing fails under the pending row txs:goals:bench_latency_max_cycles: remove the row
  N/A   record       17 figures were written to runs/signoff.csv, not compared
  SIGNOFF FAIL txs (not signed off): 27 passed; failed: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

The DRC deck ran on 89 of the die's 442 windows, as the command draws them,
and 47,843 markers in 13 rules that stock blocks break too were not judged.
The mutant run left three survivors that no port-level test can show at one
lane, as in earlier runs (scorer restart, pruner sum bit 27, survivor tag).

Worst paths
-----------

Setup in ``func`` at SS:

=========  ======================================  ==========================================  ============
slack      start                                   end                                         unit
=========  ======================================  ==========================================  ============
+14.2 ps   ``u_row_unit.u_dct8.g_eight.b[5][3]``   ``u_row_unit.u_dct8.g_eight.d[4][15]``      row DCT8
+14.2 ps   ``u_surv_lane.column_x[5][0]``          ``u_surv_lane.u_adst8.d_sign[5]``           survivor ADST8
+14.3 ps   ``u_row_unit.u_dct8.g_eight.b[5][3]``   ``u_row_unit.u_dct8.g_eight.d_copy[4][15]`` row DCT8
+14.3 ps   ``u_surv_lane.column_x[5][0]``          ``u_surv_lane.u_adst8.d[5][17]``            survivor ADST8
+14.7 ps   ``u_surv_lane.column_x[5][0]``          ``u_surv_lane.u_adst8.d[5][16]``            survivor ADST8
=========  ======================================  ==========================================  ============

Hold in ``func`` at FF:

=========  ==========================================  ==========================================  ==============
slack      start                                       end                                         unit
=========  ==========================================  ==========================================  ==============
+11.0 ps   ``u_bank_if.bank_wdata[5]``                 bank 0 data input                           bank interface
+11.4 ps   ``u_surv_lane.idt[2][7][15]``               ``u_quant_rate.s1_x[7][0]``                 quantizer
+11.8 ps   ``g_lane[0].u_col_lane.column_x[4][3]``     ``g_lane[0].u_col_lane.column_x[4][4]``     column lane
+11.8 ps   ``u_row_unit.u_dct8.g_eight.d_copy[7][4]``  ``u_row_unit.u_dct8.g_eight.d[7][4]``       row DCT8
+11.8 ps   ``u_surv_lane.u_adst4.y[54]``               ``u_surv_lane.u_adst4.y[3]``                survivor ADST4
=========  ==========================================  ==========================================  ==============

Paths into the banks rest on their typical-only view with the 10% derate,
so their slack is an estimate.

Against R06
-----------

================================  =============  =============
figure                            R06            R08
================================  =============  =============
placed cells                      119,752        110,390
hold cells                        13,391         2,662
setup, func, SS                   +20.4 ps       +14.2 ps
hold, func, FF                    +14.0 ps       +11.0 ps
clock skew with 5% derates        78.6 ps        57.8 ps
clock skew without derates        44.5 ps        25.2 ps
clock insertion, latest sink      293.7 ps       274.2 ps
power at the workload, SS         71.3 mW        70.2 mW
static IR drop                    1.06%          1.06%
SLVT share                        18.4%          19.4%
utilization, final                61.1%          59.0%
================================  =============  =============

Setup slack at SS is 6 ps below R06's. The routed ECO stage aims at 10 ps
of setup slack by its own extraction, which sign-off read as 14.2 ps. Setup
stays positive at every corner, with +189.9 ps at TT and +240.3 ps at FF.

Own checks
----------

The reports of targets that sign-off does not measure passed on the R08
layout: scan shift on all 16 chains (1,091 to 1,092 flops), the four-state
run, latency 80 cycles for every block size and 32 cycles per 8x8 block,
SLVT share 19.4%, register fanout 0 over 24 (largest 23), utilization,
clock insertion and skew, and stage use from 83.2% to 93.5%. The final netlist was proved
equal to the synthesized one in 33 s. The proof of the synthesized netlist
against the RTL with the equivalence checker ended with no answer after its
30-minute budget (exit 2), so ``make signoff`` exited with a failure. Five
points in the top bits of ADST8 outputs were left open, and the 12,044
compare points behind them with them::

  ladder: budget-exhausted: 5 compare points are not decided: _10085_[14]@1, _10085_[15]@1, _10184_[14]@1, _10184_[15]@1, _10187_[2]@1
  Verdict: INCONCLUSIVE (exit 2): budget-exhausted 12044 compare points are not decided: dec_data[34], ...

This is the open item of ``signoff/pending`` (record R09).

R08 took 2 hours 25 minutes: synthesis under a minute, the layout to GDS
9 minutes, the hand-off views 6 minutes, the sign-off command 89 minutes
with four jobs and the own checks 40 minutes, 30 of them the proof against
the RTL.
