Run R39: the closing run of the head after release 1.2
=======================================================

R39 is ``make signoff THREADS=6`` from a fresh clone of commit 22f5231 (the
RTL, constraints and flow of 2f49f51, which R38 laid out), run with no other
run on the machine (15 cores, 47 GB). Without ``--record`` the record check
holds its figures to ``runs/signoff.csv`` of R38. It started at 06:47,
reached the sign-off verdict at about 08:20 and ended at 10:05.

Sign-off verdict
----------------

Excerpt of the sign-off command's output (``build/signoff/txs``)::

  N/A   frozen       the configuration freezes nothing
  PASS  lock         2 of 2 items passed, 0 s
  N/A   rebuilt      no [[rebuilt]] view is listed
  N/A   antenna      the kit has no antenna rules
  PASS  size         2 of 2 items passed, 84 s
  PASS  placement    4 of 4 items passed, 99 s
  PASS  structure    7 of 7 items passed, 110 s
  PASS  design       14 of 14 items passed, 114 s
  PASS  grid         7 of 7 items passed, 129 s
  PASS  crossings    11 of 11 items passed, 346 s
  PASS  equiv        6 of 6 items passed, 560 s
  PASS  lvs          7 of 7 items passed, 681 s
  PASS  macros       7 of 7 items passed, 712 s
  PASS  bench        16 of 16 items passed, 1752 s
  PASS  electrical   19 of 19 items passed, 1882 s
  PASS  parasitics   3 of 3 items passed, 1884 s
  PASS  slack        39 of 39 items passed, 1894 s
  PASS  corners      11 of 11 items passed, 1894 s
  PASS  rtl          7 of 7 items passed, 1977 s
  PASS  coverage     3 of 3 items passed, 2254 s
  PASS  power        4 of 4 items passed, 2538 s
  PASS  exceptions   3 of 3 items passed, 2963 s
  PASS  clocks       16 of 16 items passed, 2963 s
  PASS  constrained  19 of 19 items passed, 2964 s
  PASS  sdc          23 of 23 items passed, 2964 s
  PASS  routing      6 of 6 items passed, 3255 s
  PASS  ir           2 of 2 items passed, 3433 s
  PASS  gatesim      24 of 24 items passed, 4057 s
  PASS  drc          3 of 3 items passed, 4654 s
  PASS  mutants      2 of 2 items passed, 4770 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        4 of 4 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS txs: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its figures equal R38's (``runs/signoff.csv``, unchanged): setup at SS
+20.2 ps, TT +200.5 ps, FF +246.2 ps; hold at SS +25.3 ps, TT +14.8 ps, FF
+9.6 ps; shift setup +607.5 ps at SS; 98,777 synthesized cells, 103,787
placed; 64.18 mW at SS on the workload; static IR drop 1.05% (6.59 mV);
0 DRC and router violations; 90,552 timed ends.

Own checks
----------

Every report passed (floorplan check 28 of 28; scan 16 chains, 17,524 of
17,524 flops; stage use 17 stages from 75.8% to 92.1%, column register
75.8% and survivor lane 76.5%, estimates from a bank; clk_core insertion
278.1 ps, skew 56.1 ps with OCV; scan enable setup +5,172.1 ps, hold
+51.4 ps), and so did every bad input of the cut proof. The cut proof of
the final netlist passed: the equivalence checker proved it equal to the
RTL with 134 register bits cut, and the stand-in proved the cones of the
same 134 bits in 2,413 s, its slowest group in 2,392 s, 8 s under its
limit.

The cut proof of the synthesized netlist failed (``make: *** [eq-rtl-synth]
Error 1``, ``make signoff`` exited with 2): the equivalence checker's part
passed, but the stand-in proved 120 of 134 bits and left the group of 14
bits of ``g_lane[0].u_col_lane.u_adst8`` (from ``y_sign[2]``) undecided
at 2,400 s. The machine ran no other job, so the limit was not missed by
contention, as R36's record had left open.

The stand-in's mend (837522a)
-----------------------------

The stand-in collapsed each group's miter in one fixed variable order, the
register bits most significant first. The two AIGs of the undecided group
(574 inputs, 2,246 and 1,540 AND nodes) were collapsed again in other
ways, by hand:

=====================================  ==========================
method                                 result
=====================================  ==========================
fixed order, most significant first    no answer in 2,400 s (R39)
fixed order, least significant first   proved in 690 s
dynamic reordering (both orders)       no answer in 13 minutes
``iprove``, ``dprove``                 no answer in 15 minutes
=====================================  ==========================

Least significant first was faster for both groups of the row unit and
group 1 of the survivor lane too (81 to 324 s against 259 to 900 s), and
slower for the other four groups (no answer in 16 minutes against 974 to
1,539 s), with 13 to 15 processes on the machine. The stand-in now collapses each
group in both fixed orders at once, and the first diagram to finish
decides; the other is stopped. Either diagram is a complete proof.

R39b: the cut proofs again on R39's build
-----------------------------------------

``make -k eq-rtl-synth eq-rtl-final eq-rtl-case THREADS=6`` at commit
100a6fe, in R39's clone and build folder, started at 10:28 and exited with 0
at 11:17. The synthesized and final netlists, the reference and the placed
DEF are those of R39 (the same MD5 before and after). Results::

  synthesized: checker EQUIVALENT, 134 bits cut
  synthesized: stand-in 134 register bits proved, 0 failed, 1149 s
               (u_col_lane.u_adst8 group 1: 697 s, least significant first)
  final:       checker EQUIVALENT, 134 bits cut
  final:       stand-in 134 register bits proved, 0 failed, 1100 s
  eq_rtl_lists, eq_rtl_cover, eq_rtl_inside, eq_rtl_outside: failed as expected

With R39's sign-off verdict (SIGNOFF PASS, 29 checks) and its other own
checks, every own check of the head's layout has now passed. The stand-in
was run again on an unchanged build, not in one ``make signoff`` with the
rest; a complete ``make signoff`` of the new stand-in from a fresh clone
has not been run.
