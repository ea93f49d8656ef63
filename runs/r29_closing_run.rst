Closing run R29: scan_en timed in shift
=======================================

R29 is ``make signoff THREADS=6 RUN=R29 SIGNOFF_FLAGS=--record`` from a
fresh clone of commit 29dc7cc beside the project's home, on 15 cores with
47 GB. It started at 09:56 and ended at 12:25 (2 h 29 min): GDS after 8
minutes, hand-off views after 14, the sign-off command after 90, the own
checks after 149. ``make signoff`` exited with 0.

What changed since release 1.1
------------------------------

* The shift constraints no longer hold ``scan_en`` at 1. It is an input
  of the tester with the shift budget (4,000 ps max, 0 min from the mean
  clock arrival), so sign-off times its tree to every scan enable and clock
  gate test enable at SS, TT and FF (17,705 more timed ends).
* The flow gives ``scan_en`` that minimum input delay in every repair after
  the clock tree, so its hold is repaired like that of the scan inputs.
  Trial R27 (the 1.1 flow with the new constraints) missed shift hold by
  5.3 ps at SS and 9.7 ps at FF on two ``scan_en`` ends. R28 and R29 with
  the flow change pass; one hold buffer was added to the tree (802 cells in
  9 levels).
* The crossing entry for ``scan_en`` and ``test_mode`` now says that
  ``scan_en`` changes between shift and capture in shift.
* The bench gained the ``power_up`` run (12 runs).

Sign-off
--------

::

  PASS  slack        39 of 39 items passed, 1294 s
  PASS  crossings    10 of 10 items passed, 740 s
  PASS  exceptions   3 of 3 items passed, 2752 s
  PASS  gatesim      24 of 24 items passed, 3462 s
  PASS  drc          3 of 3 items passed, 4504 s
  PASS  mutants      2 of 2 items passed, 4573 s
  SIGNOFF PASS txs: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Mutants: 30 of 30 caught, control 20 of 20 caught.

``scan_en`` ends in sign-off's shift timing (``timing/shift/*/sta.tsv``,
worst end of 17,705 each)::

  SS  slack max setup 5.085336  u_bank_if.u_lo_gate.u_icg/SE               scan_en
  SS  slack min hold  0.043382  u_surv_lane.idt_stage1[102]$_DFF_P_/SE     scan_en
  FF  slack max setup 5.497256  u_bank_if.u_lo_gate.u_icg/SE               scan_en
  FF  slack min hold  0.019691  u_surv_lane.idt_stage1[102]$_DFF_P_/SE     scan_en

Before and after
----------------

======================  ===========  ===========
figure                  R25 (1.1)    R29
======================  ===========  ===========
placed cells            103,682      103,654
hold cells              1,138        1,110
setup, func, SS         +16.1 ps     +15.2 ps
hold, func, FF          +9.7 ps      +9.7 ps
shift setup / hold      +645.2 /     +647.2 /
                        +9.7 ps      +9.7 ps
power, SS, workload     63.86 mW     63.86 mW
skew with OCV (without) 66.9 (29.8)  67.2 (30.5)
insertion, latest sink  292.2 ps     292.4 ps
wire length             626,748 um   627,509 um
timed endpoints         72,849       90,554
======================  ===========  ===========

Own checks: all passed (scan tree report: setup +5,069.5 ps, hold
+45.5 ps at the slow corner; SLVT 22.1%; largest fanout 22; utilization
57.3% placed, 57.8% final; latency 80 cycles, 32 per block).
