Release 1.2
===========

Release 1.2 of ``txs`` is commit 257ef78. It keeps the RTL, the outline,
the pins and the targets of release 1.1 and closes two of its gaps:

* ``scan_en`` is timed in the shift mode. The shift constraints make it an
  input of the tester with the shift mode's port budget (4 ns at most,
  minimum 0, from the mean clock arrival) instead of a case constant, so
  sign-off times its tree from the port to every scan flop's scan enable
  and every clock gate's test enable at SS, TT and FF (17,705 ends). The
  flow gives ``scan_en`` that minimum input delay in every repair after
  the clock tree, so the tree's hold is repaired like the scan inputs'
  (one hold buffer more than in release 1.1). The crossing entry for
  ``scan_en`` and ``test_mode`` says that ``scan_en`` changes between shift
  and capture in shift (closing run R29).
* The clock gates' reset terms are under test. The bench gained the
  ``power_up`` run, which catches the reset term of the scorer's clock gate
  (the control draw's survivor of release 1.1). ``make
  probe-gate-reset`` removes each of the 15 reset terms in turn and reruns
  every bench run; record R30 lists which runs catch each term and argues
  why no port shows the two read-pick terms of the bank interface. Design
  review row M1 names those runs.

Its closing run is R29 (commit 29dc7cc, record R29), whose figures are in
``runs/signoff.csv``. The commits after 29dc7cc change records, the README,
the design review, the integration notes, the interface and the
specification, and one case of the scan enable check's bad inputs
(``scripts/checks.mk``), which CI runs and ``make signoff`` does not.

Release run R31
---------------

R31 is ``make signoff THREADS=6 RUN=R31 SIGNOFF_FLAGS=--release`` from a
fresh clone of commit 257ef78 beside the project's home, on 15 cores with
47 GB. It started at 17:25 and ended at 18:43 (1 h 18 min), and ``make
signoff`` exited with 0. The release bars fail any open item, and the
record check held the figures to ``runs/signoff.csv`` from R29.

::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  crossings    10 of 10 items passed, 184 s
  PASS  bench        16 of 16 items passed, 819 s
  PASS  slack        39 of 39 items passed, 1019 s
  PASS  equiv        6 of 6 items passed, 1117 s
  PASS  exceptions   3 of 3 items passed, 1569 s
  PASS  ir           2 of 2 items passed, 1712 s
  PASS  gatesim      24 of 24 items passed, 1810 s
  PASS  drc          3 of 3 items passed, 2240 s
  PASS  mutants      2 of 2 items passed, 2283 s
  PASS  goals        4 of 4 items passed, 0 s
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS txs: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every one of the 17 recorded figures equals R29's to the last digit given
in ``runs/signoff.csv`` (setup +15.239 ps at SS, hold +9.712 ps at FF,
63.86 mW, 99,477 synthesized cells, 90,554 timed ends).

``scan_en`` in sign-off's timing
--------------------------------

The worst of the 17,705 ``scan_en`` ends at each corner, from sign-off's
shift timing (``timing/shift/CORNER/sta.tsv``; slack in ns)::

  SS  slack max setup 5.085336  u_bank_if.u_lo_gate.u_icg/SE               scan_en
  SS  slack min hold  0.043382  u_surv_lane.idt_stage1[102]$_DFF_P_/SE     scan_en
  TT  slack max setup 5.356071  u_bank_if.u_lo_gate.u_icg/SE               scan_en
  TT  slack min hold  0.029440  u_surv_lane.idt_stage1[102]$_DFF_P_/SE     scan_en
  FF  slack max setup 5.497256  u_bank_if.u_lo_gate.u_icg/SE               scan_en
  FF  slack min hold  0.019691  u_surv_lane.idt_stage1[102]$_DFF_P_/SE     scan_en

The whole shift mode: setup +647.2 ps at SS (+722.9 TT, +764.1 FF), hold
+25.3 ps at SS (+15.1 TT, +9.7 FF). The functional mode: setup +15.2 ps at
SS, +165.3 ps at TT and +219.1 ps at FF; hold +25.3, +15.1 and +9.7 ps.
The own scan enable report (``make report-scan-enable``, slow corner, final
layout) gives 802 cells in 9 levels, the last load 800.0 ps after the port,
setup +5,069.5 ps and hold +45.5 ps.

Layout against release 1.1
--------------------------

The layout changes only where the timing of ``scan_en`` called for it: its
hold at FF was short by 9.7 ps without the flow's repair (trial R27), and
the repair added one buffer to its tree. The routed hold repair that
follows placed 1,110 hold cells where release 1.1 placed 1,138.

=========================  =================  =================
figure                     R25 (1.1)          R29 and R31
=========================  =================  =================
placed cells               103,682            103,654
hold cells                 1,138              1,110
scan enable tree           801 in 9 levels    802 in 9 levels
setup, func, SS            +16.1 ps           +15.2 ps
hold, func, FF             +9.7 ps            +9.7 ps
shift setup                +645.2 ps          +647.2 ps
shift hold                 +9.7 ps            +9.7 ps
power, SS, workload        63.86 mW           63.86 mW
skew with OCV (without)    66.9 (29.8) ps     67.2 (30.5) ps
insertion, latest sink     292.2 ps           292.4 ps
static IR drop             1.08%              1.08%
wire length                626,748 um         627,509 um
timed endpoints            72,849             90,554
=========================  =================  =================

Reset terms of the clock gates
------------------------------

From probe R30 (commit cfe6512; the runs of ``design.json``, 12 with
``power_up``, which starts from random register and memory values at
``+verilator+seed+24``), the runs that catch each term stuck off:

==============================  ==============================================
unit and gate                   runs that catch the term
==============================  ==============================================
row unit                        no gate with a reset term, and no
                                synchronously reset register behind a gate
column lane                     the same
scorer, sum gate                power_up
pruner, count gate              core_reset, short_core_reset, power_up
survivor lane, first pick       power_up
survivor lane, second pick      core_reset, power_up
quantize-rate unit, scale,      9 of the 12 runs each
step and lambda gates
bank interface, write pick      core_reset, power_up
bank interface, column and      none: no port can show them (record R30)
survivor read picks
register port, rate entry       core_reset, cfg_reset, short_core_reset, both
                                random
register port, qstep, qscale,   core_reset, short_core_reset, both random
qround, lambda
==============================  ==============================================

Mutants in R31's sign-off: 30 of 30 caught (one other proved equivalent,
one set aside by sign-off's rule), control 20 of 20 caught. The control
draw's scorer mutant, ``g_lane[0].u_col_lane.rst_n stuck at 1 in
'~rst_n', in the logic of g_lane[0].u_scorer.u_sum_gate.enable``, was
caught by ``test=power_up`` at ``+verilator+seed+24``.

Own checks
----------

Every own check passed. The proof of each netlist against the RTL:

===========  ========================  ======================  =====
netlist      checker, 134 bits cut     stand-in, 134 bits      lists
===========  ========================  ======================  =====
synthesized  equivalent                proved, 686 s           equal
final        equivalent                proved, 579 s           equal
===========  ========================  ======================  =====

The bad inputs of ``make eq-rtl-case`` failed as they must. The other own
checks: the floorplan check (28 of 28), scan shift on all 16 chains of
1,095 to 1,096 flops (256 bits through each after its length), the
four-state run, latency 80 cycles for every block size and 32 cycles per
block, SLVT 22.1%, no register output over 24 loads (largest 22),
utilization 57.29% placed and 57.81% final, clock insertion 292.4 ps and
skew 67.2 ps with the derates (30.5 ps without), stage use from 82.5% to
92.2% over 15 stages, and the scan enable tree above. The hand-off checks
and the arc comparison passed. The abstract has the checksum of release
1.1's (``b38c1ee8...``), since outline and pins are unchanged.

The hand-off manifest of R31 (``make handoff``)::

  commit    257ef781a7a13d18a878dcefa411269cdd4a95f4
  run       R31
  txs.lef              48251  b38c1ee87358e71fffc7815672963e86473b05145b19394f5032ae977a60dbc4
  txs.v             18641702  860721124831518d46e85757eee9fb022d007b7c729dbb3937a755d76e6f1a6f
  txs_slow.lib        724084  772153c7634465a464f0c52ac825b27610fd7931baf52d43f58f1e1e5403f046
  txs_fast.lib        703768  f17d874dad51a06e5357fb7e743efb59bfc8846f97ed1a95a5f2409cdf78b4d6
  txs_slow.spef    104240991  a909f90600f5eab28b51e4d6ca1b458318dcab2f36cf44a78e1bdd5dae4fbe86
  txs_func.sdc          6064  e49dc4122c6b6b38a427a01f93e6d21f70f92a143a92c05728cc578ba6426536
  txs_shift.sdc         4445  ded59fa942b788470469a8e621a76110c3362fdf31a01aa1cd2566fd1a1edc8f

The layout picture in the README (``doc/layout.png``) is of R31's final
layout.

Stage times
-----------

=======================  ===========  ===========
stage                    R29          R31
=======================  ===========  ===========
layout to GDS            8 min        4 min
hand-off views           6 min        3 min
sign-off, four jobs      76 min       38 min
own checks               59 min       33 min
all                      2 h 29 min   1 h 18 min
=======================  ===========  ===========

R31's first 9 minutes ran beside CI.

CI
--

``bash .ci/run`` passed in 538 s (8 min 58 s) on a clean clone of the
release commit with an empty home: 10 steps passed, 0 failed. It leaves out
the stand-in's part of the cut proof and the proofs of the synthesized and
final netlists, which run in ``make signoff``. That is the one row left in
``signoff/pending``.

Release 1.1 stays buildable from its commit 62a28c5 (releases table of the
README), whose own figures are those of its release run R26.
