Release 1.0.1
=============

Release 1.0.1 of ``txs`` is commit 4f8578c. It keeps the RTL, constraints,
layout flow and hand-off views of release 1.0 (commit 72ed993) and changes
three things:

* the proof of the netlist against the RTL is one argument by cut points
  (record R11), which ``make signoff`` runs on the synthesized and the final
  netlist and CI runs in part on the placed one, so that every own check
  passes and ``make signoff`` exits with 0;
* the coverage check of the stand-in (``open_points.py``) takes every point
  that the checker's verdict and its diagnosis leave open, and fails on a
  report whose verdict counts more open points than it names;
* the hand-off timing models are written without the derates and clock
  uncertainty, which their writer had counted into the setup and hold
  checks alone (integration notes, timing models).

The layout, the netlist and every sign-off figure equal those of 1.0.

Release run R12
---------------

R12 is ``make signoff THREADS=6 RUN=R12 SIGNOFF_FLAGS=--release`` from a
fresh clone of commit 4f8578c beside the project's home, so that the lock
check ran, on 15 cores with 47 GB. The release bars fail any open item, and
the record check held the figures to ``runs/signoff.csv`` from R08.

::

  PASS  lock         3 of 3 items passed, 0 s
  PASS  equiv        6 of 6 items passed, 443 s
  PASS  slack        39 of 39 items passed, 1116 s
  PASS  rtl          7 of 7 items passed, 1900 s
  PASS  power        4 of 4 items passed, 2030 s
  PASS  gatesim      22 of 22 items passed, 3288 s
  PASS  drc          3 of 3 items passed, 4327 s
  PASS  mutants      2 of 2 items passed, 4414 s
  PASS  goals        4 of 4 items passed, 0 s
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS txs: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every one of the 19 recorded figures equals R08's to the last digit given
in ``runs/signoff.csv`` (setup +14.161 ps at SS, hold +10.99 ps at FF,
70.21 mW, 103,200 synthesized and 110,390 placed cells, 602,430 um of
wire). The final DEF, netlist and SPEF are byte for byte those of the R11
build of commit e48724e. The mutant run left the three survivors of R08.

Own checks
----------

Every own check passed, and ``make signoff`` exited with 0. The proof of
each netlist against the RTL:

===========  ================================  ======================  ============  =======  ===========
netlist      checker, 134 bits cut             stand-in, 134 bits      lists         time     open points
===========  ================================  ======================  ============  =======  ===========
synthesized  equivalent, 3,102 points decided  proved, 873 s           equal         21 min   0
final        equivalent, 3,102 points decided  proved, 933 s           equal         19 min   0
===========  ================================  ======================  ============  =======  ===========

::

  Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace, ...
  kernels: 134 register bits proved, 0 failed, 933 s
  cut proof: 134 register bits cut for the checker and proved by the stand-in

The four bad inputs of ``make eq-rtl-case`` failed as they must (record
R11). The other own checks gave R08's figures: the floorplan check (27 of
27), scan shift on all 16 chains of 1,091 to 1,092 flops, the four-state
run, latency 80 cycles for every block size and 32 cycles per block, SLVT
19.4%, no register output over 24 loads (largest 23), utilization 58.4%
placed and 59.0% final, clock insertion 274.2 ps and skew 57.8 ps with the
derates (25.2 ps without), and stage use from 83.2% to 93.5%. The hand-off
checks and the arc comparison passed, with the clock-to-output arcs of the
models 0.4 to 1.2 ps earlier than the block's own timing and the setup arcs
within 0.1 ps. The comparison later learnt to add the pin's own
capacitance to the load (record R15), and R12's models then read within
0.4 ps (integration notes).

The hand-off manifest of R12 (``make handoff``), for comparison with later
builds::

  commit    4f8578c5e7bec5f4e7ff939fee36f50dae4ba29f
  run       R12
  txs.lef              48251  b38c1ee87358e71fffc7815672963e86473b05145b19394f5032ae977a60dbc4
  txs.v             19337535  5b9cdb6a4990178bc3eaf38fbce81d87c3fdd5676025acdeebdb7d7a27908320
  txs_slow.lib        746753  e9b91359180f17d75fb4eb9cc462ca6978208977d2e1eefd9abbf91b29ccbbde
  txs_fast.lib        703744  7dbe42cc81cb1676e59bd243373ed0eaa24c5fae27a414e96afb27bdd5b967aa
  txs_slow.spef    104571628  cf5d2d123bc0324e1a3278ea547ffafef3899b6a6d1c791710fc63c996e00e59
  txs_func.sdc          6032  7ff0969dc17993cff3a493d417b57064a160b7ab284f554430cddc0be5c4f31c
  txs_shift.sdc         4229  4db52bbd5091de5ba151d359d6e938a4fad1d73d45f3c42961410ce64bbf5e23

The GDS (127,440,062 bytes) holds its write dates, so its checksum differs
from build to build.

Stage times
-----------

=======================  ===========  ===========
stage                    R10          R12
=======================  ===========  ===========
synthesis                under 1 min  under 1 min
layout to GDS            7 min        6 min
hand-off views           6 min        6 min
sign-off, four jobs      84 min       74 min
own checks               39 min       53 min
all                      2 h 17 min   2 h 20 min
=======================  ===========  ===========

CI
--

``bash .ci/run`` passed in 12 minutes 5 seconds on a clean clone of commit
e48724e, whose CI steps equal those of the release commit, with an empty
home. It proves the placed netlist against the synthesized one and, with the
checker's part of the cut proof, against the RTL (160 s). It leaves out the
stand-in's part and the proofs of the synthesized and final netlists, which
take about 35 minutes and run in ``make signoff``. That is the one row left
in ``signoff/pending``.

Design review
-------------

No row of the design review cites the proof against the RTL, so none
changed.
