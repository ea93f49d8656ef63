R05 and R06 clean rebuilds
==========================

Both runs are ``make signoff`` from a fresh clone: synthesis, the layout to
GDS, the hand-off views, the whole sign-off run and then the project's own
checks. R05 was built from commit 63fb354 and R06 from commit 095fa55.

Changes before R05
------------------

The R04 report counted 325 register outputs over 24 loads. The RTL now
holds copies of every register group that was over the limit, each copy
driving an explicit share of the loads (the fanout table of the
microarchitecture chapter lists them). The quantizer's stage 1 became a
plain product with its settings staged behind the shadow, so that each
product reads its own copy of QSCALE. Synthesis went from 99,712 to 103,051
cells.

The static drop of R03 (11.3% on VDD) came from the grid, not from the feed.
The M5-to-M8 via stacks were dropped wherever an M6 strap of the other net
lay under the M8 strap, 259 of them, so whole M8 straps reached nothing
below. M7 straps of 0.544 um at 16.2 um now join M6 and M8 at every crossing,
and the floorplan stage stops on any grid via that is not placed.

R05 results
-----------

Sign-off: 24 checks passed, crossings and slack failed, the two goals open.

::

  PASS  ir           2 of 2 items passed
  PASS  rtl          7 of 7 items passed
  PASS  gatesim      22 of 22 items passed
  PASS  mutants      2 of 2 items passed
  fail other/rst_core_n: rst_core_n, rst_cfg_n: matches no crossing that an earlier entry has not taken
  fail hold/func/FF: -0.000218 ns (at least 0), u_bank_if.bank_wdata[126]$_DFF_P_/QN to g_bank[0].u_bank.u_ram/wd_in[126]

Own checks: scan shift, four-state run, SLVT share (23.5%), utilization
and stage use passed. Three failed:

::

  FAIL  input  [Errno 2] No such file or directory: 'build/txs/sim/test_workload.log'
  FAIL  fanout/registers  1 register outputs over 24 loads, the largest 27
  FAIL  clk_core/skew  85.6 ps with OCV (54.8 ps without), limit 80 ps

Fixes that followed, each in its own commit:

* The shift-mode entry of the resets matched nothing, because shift holds
  both reset pins at 1 by case analysis. The entry was removed (f030753).
* Hold at the fast corner into a bank data pin read 0.2 ps short after
  extraction, where the flow's estimate on global routes read +0.9 ps. Hold
  is now repaired with 20 ps of margin (095fa55).
* The row unit's ADST8 d5 sign bit drove 27 loads. d4 to d7 now keep a sign
  copy for their second product (a3144c1).
* The clock tree was balanced on the M5 wire estimate, which read 25 ps late
  with 20 ps of spread from sink to sink. It is now built on the extraction
  rules (f11b772). This change came in after R05 was cloned.
* The latency report read a bench log that only ``make sim`` leaves. It now
  runs the workload itself (committed after R06 was cloned).

The equivalence proof of the synthesized netlist against the RTL was
stopped after 2 minutes of R05's own checks, because R06 was already running
on a newer RTL. The final netlist proved equal to the synthesized one.

=============================  ===============  ===============
item                           R03 / R04        R05
=============================  ===============  ===============
synthesized cells              99,708           103,047
placed cells                   105,867          109,028
setup, func, SS                +28.2 ps         +28.4 ps
hold, func, FF                 +8.2 ps          -0.2 ps
IR drop                        11.3% VDD        1.07%
registers over 24 loads        325              1
clock skew with derates        80.5 ps          85.6 ps
power                          68.1 mW          71.8 mW
=============================  ===============  ===============

R06 results
-----------

R06 carries every fix above but the latency report's. Synthesis counted
103,200 cells, and the outline derived from them (core 247.158 um by
157.680 um) is the one the specification gives at RTL freeze.

Lines from the sign-off report::

  PASS  slack        39 of 39 items passed
  PASS  crossings    8 of 8 items passed
  PASS  ir           2 of 2 items passed
  PASS  rtl          7 of 7 items passed
  PASS  gatesim      22 of 22 items passed
  PASS  drc          3 of 3 items passed
  PASS  mutants      2 of 2 items passed
  OPEN  goals        1 of 3 items passed
  SIGNOFF OPEN txs (not signed off): 26 passed; open: goals; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Lines from the project's own reports on the same layout::

  pass  fanout/registers  0 register outputs over 24 loads, the largest 23
  pass  clk_core/insertion  293.7 ps, limit 350 ps
  pass  clk_core/skew  78.6 ps with OCV (44.5 ps without), limit 80 ps
  pass  slvt/share  18.4% of cells, limit 28%
  pass  scan/balance  lengths 1091 to 1092
  SCAN PASS: 16 chains, 256 bits each after the chain length

The goals state the two-lane figures and stay open at one lane. The lock
check is not applicable in a clone outside the project's home, and the
record check had no figures to compare against: R06 wrote them to
``runs/signoff.csv``.

The own reports of R06 were run on its layout from the working tree,
because its ``make signoff`` would have failed on the latency report's
missing log. In its own checks, the final netlist proved equal to the
synthesized one in 20 seconds, and the proof of the synthesized netlist
against the RTL ended with no answer after its 30 minutes, with six points
open in the top bits of ADST8 outputs::

  Verdict: INCONCLUSIVE (exit 2): budget-exhausted
  ladder: budget-exhausted: 6 compare points are not decided: _10085_[14]@1, _10085_[15]@1, _10157_[15]@1, _10184_[15]@1, _10160_[2]@1, _10187_[2]@1

=============================  ===============  ===============
item                           R05              R06
=============================  ===============  ===============
synthesized cells              103,047          103,200
placed cells                   109,028          119,752
setup, func, SS                +28.4 ps         +20.4 ps
hold, func, FF                 -0.2 ps          +14.0 ps
crossings                      1 stale entry    pass
IR drop                        1.07%            1.06%
registers over 24 loads        1                0
clock skew with derates        85.6 ps          78.6 ps
power                          71.8 mW          71.3 mW
=============================  ===============  ===============
