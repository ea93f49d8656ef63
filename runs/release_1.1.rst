Release 1.1
===========

Release 1.1 of ``txs`` is commit 62a28c5. It recovers area and power of
release 1.0 at the same outline, pins, latency and targets:

* clock gating by stage valid in every unit, 180 clock gates for 80% of
  the registers (record R18), with every gated register a variable of its
  own (R19, R20) and the row unit's phase copies on the free-running clock
  (R21);
* scores of 19 bits instead of 21 (arithmetic chapter, Score width);
* scan chains stitched again by clock leaf, a scan enable tree of buffers
  and a routed hold repair that pads only the ends under its margin (R18);
* the floorplan of the RTL freeze with every pin where release 1.0 has it;
* a clock network that keeps its SLVT cells under the share limit, and the
  buffers above the latest registers sized up while the spread narrows
  (R24).

Its closing run is R25 (commit 9d59e68, record R25), whose figures are in
``runs/signoff.csv``. The release commit adds R25's figures in that file,
the records, the README, the integration notes, the design review and the
layout picture of R25, and changes no RTL, constraint or flow file.

Release run R26
---------------

R26 is ``make signoff THREADS=6 RUN=R26 SIGNOFF_FLAGS=--release`` from a
fresh clone of commit 62a28c5 beside the project's home, on 15 cores with
47 GB. The release bars fail any open item, and the record check held the
figures to ``runs/signoff.csv`` from R25.

::

  PASS  lock         3 of 3 items passed, 0 s
  PASS  lvs          7 of 7 items passed, 595 s
  PASS  equiv        6 of 6 items passed, 901 s
  PASS  bench        15 of 15 items passed, 958 s
  PASS  slack        39 of 39 items passed, 1469 s
  PASS  rtl          7 of 7 items passed, 1994 s
  PASS  clocks       16 of 16 items passed, 2565 s
  PASS  power        4 of 4 items passed, 2700 s
  PASS  ir           2 of 2 items passed, 3114 s
  PASS  gatesim      22 of 22 items passed, 3306 s
  PASS  drc          3 of 3 items passed, 3952 s
  PASS  mutants      2 of 2 items passed, 4062 s
  PASS  goals        4 of 4 items passed, 0 s
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS txs: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every one of the 17 recorded figures equals R25's to the last digit given
in ``runs/signoff.csv`` (setup +16.051 ps at SS, hold +9.656 ps at FF,
63.855 mW, 99,477 synthesized cells, 626,748 um of wire). The final DEF and
netlist are byte for byte those of R25, and the mutant run left R25's one
survivor of the control draw.

Own checks
----------

Every own check passed, and ``make signoff`` exited with 0 after 2 hours
1 minute. The proof of each netlist against the RTL:

===========  ========================  ======================  =====  ===========
netlist      checker, 134 bits cut     stand-in, 134 bits      lists  open points
===========  ========================  ======================  =====  ===========
synthesized  equivalent                proved, 848 s           equal  0
final        equivalent                proved, 748 s           equal  0
===========  ========================  ======================  =====  ===========

::

  kernels: 134 register bits proved, 0 failed, 748 s
  cut proof: 134 register bits cut for the checker and proved by the stand-in

The four bad inputs of ``make eq-rtl-case`` failed as they must. The other
own checks gave R25's figures, and the stage balance, fanout and latency
reports are the same files as R25's: the floorplan check (28 of 28), scan
shift on all 16 chains of 1,095 to 1,096 flops, the four-state run, latency
80 cycles for every block size and 32 cycles per block, SLVT 22.1%, no
register output over 24 loads (largest 22), utilization 57.3% placed and
57.8% final, clock insertion 292.2 ps and skew 66.9 ps with the derates
(29.8 ps without), and stage use from 82.4% to 92.5%. The hand-off checks
and the arc comparison passed. The abstract has the checksum of release
1.0.1's, since outline and pins are unchanged.

The hand-off manifest of R26 (``make handoff``), for comparison with later
builds::

  commit    62a28c56101fdd1cadf1d8644e673c4b051be18f
  run       R26
  txs.lef              48251  b38c1ee87358e71fffc7815672963e86473b05145b19394f5032ae977a60dbc4
  txs.v             18643268  dd02a6a9bae480e0d699e1628c5353058d91cfbd103c592a3ff0fa9dd790c232
  txs_slow.lib        725709  1199b3b74ebdb7e32572e6180a0b6e6a18368dd51666695fbbc38953e64eeb7f
  txs_fast.lib        703602  9b3ee839e6459ae0b1f73ed8905ddc5c62c3a8ecf3d0a3ebe7596b01dac595ba
  txs_slow.spef    104433672  dc7ee88b3a864e7ac547643f9864f1e482797144448defa6889f1a0a531e5c45
  txs_func.sdc          6049  ef1e5d38e0f00f8e2f37b087e95c1ac921b40dcb79dc32220ccef7b8fb7c9bf9
  txs_shift.sdc         4246  d78a12eff0d3e885287196a4419599ddb59ac6c70a39d150143d3a934b930437

The GDS (123,901,312 bytes) holds its write dates, so its checksum differs
from build to build. The slow and fast SPEF are one file, since the kit
has one set of extraction rules.

Stage times
-----------

=======================  ===========  ===========
stage                    R25          R26
=======================  ===========  ===========
synthesis                under 1 min  under 1 min
layout to GDS            6 min        6 min
hand-off views           5 min        4 min
sign-off, four jobs      64 min       68 min
own checks               52 min       43 min
all                      2 h 7 min    2 h 1 min
=======================  ===========  ===========

R26's sign-off ran beside CI for 14 minutes, from its 40th minute on.

CI
--

``bash .ci/run`` passed in 14 minutes 21 seconds on a clean clone of the
release commit with an empty home: 10 steps passed, 0 failed. It leaves out
the stand-in's part of the cut proof and the proofs of the synthesized and
final netlists, which run in ``make signoff``. That is the one row left in
``signoff/pending``.

Targets of the release
----------------------

=====================================  ============  ==============  ==================================
target                                 limit         R26             status
=====================================  ============  ==============  ==================================
placed cells                           99,000        103,682         missed after three attempts
power at SS on the workload            66.5 mW       63.86 mW        met
setup, func, SS                        +14 ps        +16.1 ps        met
hold, func, FF                         6 ps          +9.7 ps         met
skew with derates                      72 ps         66.9 ps         met
every target of release 1.0            as in 1.0     see README      met
=====================================  ============  ==============  ==================================

The cell count is limited by the 22,838 inverters that the kit's QN-only
flops and inverting adders need, and by the 4,205 cells that the layout
adds (record R25).
