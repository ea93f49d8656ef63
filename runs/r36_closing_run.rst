Runs R32 to R38: the register port's reset window, assertions in shift, the column register's stage use
======================================================================================================

The RTL mend of the register port moves the netlist, so the macro was laid
out again by the unchanged flow. R36 is ``make signoff THREADS=6 RUN=R36
SIGNOFF_FLAGS=--record`` from a fresh clone of commit 10f6004 beside the
project's home, on 15 cores with 47 GB. It started at 02:58, reached the
sign-off command after 12 minutes and its verdict after 98, and then ran
the own checks. R38 repeats it on the head, 2f49f51.

What changed since release 1.2
------------------------------

* The first stage of the request synchronizer (``u_cfg_port.req_stage1``,
  on ``clk_core``) has an asynchronous clear from the register port's
  synchronized reset, which either pin asserts at once. The core therefore
  sees no request from the fall of either reset pin until the register port
  takes requests again. Before, the request register took ``cfg_req`` at
  every ``clk_cfg`` edge until the reset tree cleared it at the fourth edge
  after the fall, so requests raised in a ``rst_cfg_n`` reset were
  performed, and after a minimum ``rst_core_n`` the core, out of reset
  about 12 ns after the fall, saw an acknowledged write's request again and
  performed it twice. The request register is also closed by ``cfg_block``,
  the read data register loads only outside ``cfg_block``, and the core
  starts no access while ``core_block`` is high.
* The assertions of the bank interface, scorer, pruner and quantize-rate
  unit are off while ``test_mode`` is 1 and until the unit's reset has
  acted after it. This leaves the synthesized netlist byte-identical.
* The stage-use report judges the lanes' column register with its copies
  (``column_x``, ``short_x``, ``short_flip_x``, ``identity_x``) against
  70%, as ``column/register`` and ``survivor/register``.
* The bench's ``cfg_reset``, ``short_core_reset`` and ``core_reset`` runs
  end with the new cases (below). The bench keeps twelve runs.
* The scan stitch finds a synchronizer's first stage through its clear gate
  too, so the clk_cfg flops of chain 12 never end on one ahead of the
  lockup latch.

Trials on the way
-----------------

R32 (4f5bd3a) built the layout of the first mend, which gated the request
register with the first plain flop after the reset synchronizer, and ran
sign-off's timing and the stage-use report on it: setup +14.7 ps at SS,
hold +9.3 ps at FF, column register 76.7% and survivor lane's 77.3% (both
estimates, their longest paths start at a bank).

R33 (185d9f5) was a ``make signoff`` of that state, stopped after 25
groups had reported. Two failed::

  FAIL  design       13 of 14 items passed
        fail bench/runs: 16 runs (at most 12)
  FAIL  crossings    8 of 10 items passed
        fail synchroniser/u_cfg_port.core_ack*: ... stage 1 of 2
             (u_cfg_port.u_ack_sync.stage1) must feed one flip-flop of its
             own clock and nothing else, and feeds scan_lockup_12, ...
        fail reset/rst_core_n: rst_core_n to u_reset_ctrl.cfg_hold1: stage 1
             of 2 (u_reset_ctrl.cfg_hold1) must feed one flip-flop of its own
             clock and nothing else, and feeds u_cfg_port.req_q, ...

``cfg_hold1`` samples the asynchronous fall of the pins, so it is a first
stage and may not feed the request register, and no clk_cfg flop that
samples the fall can close the request register before the second edge
without that hazard. The bench's four new runs were folded into the three
runs above, and the stitch's first-stage search was found to miss the
acknowledge synchronizer, whose input passes its clear gate.

R34 (c5f5b95) cleared the request register ``req_q`` asynchronously
instead. Sign-off's crossings then failed ``reset/rst_core_n`` again, now
on ``req_q`` as the first stage of a reset chain that feeds the clk_core
synchronizer, and the lockup latch still followed the acknowledge
synchronizer. R35 (8acce7e) moved the clear to the synchronizer's own first
stage and mended the stitch's search. Its crossing check passed every
synchroniser and reset item and listed two crossings without an entry, the
two reset synchronizers' outputs into ``req_stage1``. They are listed as a
reset crossing in 10f6004, and the same check on R35's layout then passed
11 of 11 items. R35 was stopped before its sign-off ended, and R36 rebuilt
everything from 10f6004.

New bench cases
---------------

Each fails on the RTL of release 1.2 (a86d8fd) and passes on 10f6004:

* ``cfg_reset``, last part, 24 cases: ``rst_cfg_n`` falls at three phases;
  just after the first ``clk_cfg`` edge a write of QSTEP = 100 or a read of
  QSCALE is raised and dropped after edge 2, 3 or 4, or held through the
  reset. QSTEP must read 40 after the reset (100 after a held write),
  ``cfg_ack`` stays low, ``cfg_rdata`` keeps its value, and a held request
  is acknowledged once. On a86d8fd: ``read of 0x00 returned 0x00000064,
  expected 0x00000028`` (12 of 24 cases fail).
* ``short_core_reset``, last part, 220 cases: a QSTEP write is
  acknowledged, ``rst_core_n`` falls 0.3 to 11.1 ns later for 8 to 17
  cycles while ``cfg_req`` is held 2 or 3 more ``clk_cfg`` edges. QSTEP
  must read 40. On a86d8fd the same message (16 of 220 cases fail).
* ``core_reset``, last part: six blocks in flight, both clocks to 10 ns, a
  200-cycle shift and shifts of 1 to 40 cycles, each with a capture cycle,
  both resets as ``test_mode`` falls, the functional clocks again and
  blocks checked against the model, with the assertions on. On a86d8fd:
  ``%Error: txs_bank_if.sv:410: Assertion failed`` in the first shift.

R36
---

::

  PASS  crossings    11 of 11 items passed, 487 s
  PASS  slack        39 of 39 items passed, 2239 s
  PASS  bench        16 of 16 items passed, 2634 s
  PASS  coverage     3 of 3 items passed, 3258 s
  FAIL  exceptions   2 of 3 items passed, 3620 s
        fail paths: 2 of 33 exceptions match no path in any mode: set_max_delay
             at constraints/txs_shift.sdc:75, set_false_path at
             constraints/txs_shift.sdc:77
  FAIL  gatesim      23 of 24 items passed, 4289 s
        fail final/test=short_core_reset: fails from seed1, seed2, seed3, ones:
             ERROR at 20117.057 ns, test short_core_reset: res_ready not low
             at clk_core edge 3 of a core reset
  PASS  drc          3 of 3 items passed, 5168 s
  PASS  mutants      2 of 2 items passed, 5192 s
  SIGNOFF FAIL txs (not signed off): 26 passed; failed: gatesim, exceptions;
  not applicable: frozen, antenna, rebuilt, levels, faults, record

The two shift exceptions bound the new path from the reset synchronizers to
the request synchronizer's clear. With ``test_mode`` at 1 the pins drive the
resets past the synchronizers, so the path does not exist in that mode; the
lines were removed from the shift constraints in 8ea4b1e (CI's early
sign-off of 10f6004 failed the same two lines).

The gate-level failure is a race of the bench. The last part of
``short_core_reset`` drops ``rst_core_n`` at computed delays after a
``clk_cfg`` edge, and one of them, at 20,115.271 ns, fell in the same time
step as a ``clk_core`` edge. The RTL's synchronizer saw the fall ahead of
that edge, the routed netlist's flops, clocked through the tree's buffers,
after it, so the bench counted ``res_ready`` low one edge late. The
interface counts edges after the fall, which a fall at the edge leaves
open. From 2f49f51 on the bench moves every core reset fall placed at a
computed phase off the rising edges of both clocks by 0.2 ns, and the run
passes on R36's routed netlist at gate level (seed 1, 87 s) and on the RTL,
while it still fails on the RTL of release 1.2.

R37 (8ea4b1e) was stopped in sign-off once the bench race was known.

Figures
-------

R36, against release 1.2's R31. The final DEF, final netlist and
synthesized netlist of R36 and R37 are byte-identical, as neither later
change reaches the flow.

=========================  ==============  ==============
figure                     R31 (1.2)       R36
=========================  ==============  ==============
synthesized cells          99,477          98,777
placed cells               103,654         103,787
setup, func, SS            +15.2 ps        +20.2 ps
setup, func, TT / FF       +165.3 /        +200.5 /
                           +219.1 ps       +246.2 ps
hold, func, SS / TT / FF   +25.3 / +15.1   +25.3 / +14.8
                           / +9.7 ps       / +9.6 ps
shift setup, SS / hold FF  +647.2 /        +607.5 /
                           +9.7 ps         +9.6 ps
power, SS, workload        63.86 mW        64.18 mW
static IR drop             1.08%           1.05%
timed endpoints            90,554          90,552
=========================  ==============  ==============

Own checks of R36: the floorplan check passed (28 of 28); every report
passed: scan shift through the 16 chains, the four-state run, latency (80
cycles for every size, 32 per block), SLVT 24.3%, largest fanout 22,
utilization 57.1% placed and 57.8% final, clock (latest ``clk_core`` sink
278.1 ps, skew 56.1 ps with the derates and 22.2 ps without), the scan
enable tree (810 cells, setup +5,172.1 ps, hold +51.4 ps at SS) and the
stage use (below); every bad input of the cut proof failed as it must. The
cut proof of the synthesized netlist failed: the equivalence checker's part
passed, but the stand-in left one group of 14 bits of
``g_lane[0].u_col_lane.u_adst8`` undecided at its 2,400 s limit and proved
120 of the 134 bits. Its other groups took 350 to 1,574 s, against 12 to 16
minutes for the whole stand-in in R29, while R38's sign-off and CI shared
the machine, so the limit may have been met by contention alone; that is
not shown. The stand-in on the final netlist was stopped unfinished.

Stage use after routing, R36 (``stage_balance.rpt``)::

  column/register             320       676.9   75.8%  estimate, from a bank
  survivor/register           256       683.5   76.5%  estimate, from a bank
  17 stages judged, 75.8% to 92.1%, target at least 70% each

The longest path into the column register starts at a bank's read data, so
the figure rests on the banks' typical-only view.

R38
---

R38 is ``make signoff THREADS=6 RUN=R38 SIGNOFF_FLAGS=--record`` from a
fresh clone of the head, 2f49f51, started at 04:42. Its final DEF, final
netlist and synthesized netlist are byte-identical to R36's. The sign-off
command ended with SIGNOFF PASS (28 checks passed)::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  crossings    11 of 11 items passed, 1096 s
  PASS  bench        16 of 16 items passed, 1417 s
  PASS  slack        39 of 39 items passed, 2314 s
  PASS  exceptions   3 of 3 items passed, 3535 s
  PASS  clocks       16 of 16 items passed, 3536 s
  PASS  gatesim      24 of 24 items passed, 4430 s
  PASS  drc          3 of 3 items passed, 4648 s
  PASS  mutants      2 of 2 items passed, 4833 s
  SIGNOFF PASS txs: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its own checks were still running when the project's state was landed, and
were stopped there, so R38 is not a complete closing run. The closing run
of the head remains open in ``signoff/pending``.
