R09 equivalence split at the eight-point ADST
=============================================

CI proves the placed netlist against the synthesized one. The proof of the
synthesized netlist against the RTL (``make eq-synth``) does not end within
CI's time, so it runs in ``make signoff`` with a budget of 30 minutes. Two
attempts at that proof came before this run. A plain proof of the whole
netlist left the 136 points of the quantizer's Booth products open after 90
and 180 minutes. Once that product was written as a plain multiplication,
the whole netlist was proved in one run of three in 5 minutes, and the
other runs left 2 to 6 points open in the top bits of ADST8 outputs 2 and
5, in a different kernel instance from run to run. R06 left six of them
after 30 minutes.

R09 is the third attempt. It splits the proof at the eight-point ADST, on a
synthesis of its own that the layout does not read. ``make eq-split``
rebuilds the synthesis and proof results below into
``build/txs/synth_split`` and ``build/txs/eq_split``, and ``make
eq-split-case`` the bad inputs.

Split synthesis
---------------

Keeping ``txs_adst8`` as a hierarchy of its own inside the flat build did
not serve. The stages that synthesis writes to guide the checker are flat,
so none of them fits a reference with the ADST as a black box, and with the
ADST in place and boxed the rest of the design left 3,904 points open after
20 minutes.

The ADST is therefore built apart. The split synthesis builds the design
with ``txs_adst8`` as a black box, one box for each of its three sets of
parameters, and then builds each set alone against the kernel constraints
(``constraints/txs_adst8.sdc``). Each part has stages of its own, so each
proof is guided. The kernel constraints give the inputs 150 ps of input
delay, because the lanes pick the kernel inputs through a multiplexer
behind their registers, and the outputs none, because they leave from
registers.

==============================  ========  =========  ===================
part                            cells     registers  setup, estimate
==============================  ========  =========  ===================
design with ADST8 boxed         76,130    15,737     -83 ps
row build                       5,659     412        +3 ps
(``IN_W=11 PRESHIFT=3``)
survivor build                  7,197     436        +4 ps
(``IN_W=16 POSTSHIFT=3``)
column build, used twice        7,159     444        +11 ps
(``IN_W=16 POSTSHIFT=3``,
``SIGN_COPY=1``)
==============================  ========  =========  ===================

The flat build of ``make synth`` has 103,204 cells and misses the clock by
78 ps in the same estimate.

Results
-------

The design around the kernels is proved against a reference with the same
boxes, and each kernel build against a reference of ``txs_adst8`` alone
with the parameters of its box. The kernel proofs run side by side with two
threads each and a budget of 300 s.

===========================  =======  ==============================  ==============================
proof                        time     proved                          open
===========================  =======  ==============================  ==============================
design with ADST8 boxed      79 s     all                             none
row build                    293 s    142 of 144 outputs              2: ``y[5]`` bits 15, 16
survivor build               293 s    134 of 136 outputs              2: ``y[5]`` bits 14, 15
column build                 293 s    133 of 136 outputs              3: ``y[5]`` bits 14, 15,
                                                                      ``y_sign[5]``
===========================  =======  ==============================  ==============================

Seven points stay open over the three builds, which stand for the four ADST
instances of the design. All of them lie in the register of ``y_next[5]``
and, in the column build, its sign copy. They are of the kind that the
whole-design proof left open, now in a fixed place. In trials on one build,
its two points also stayed open with a budget of 600 s, with the checker's
settled mode, and with the ADST built without the rewrites that are hard to
prove, at low effort and without late forms. Three runs of ``make
eq-split`` with 6 threads took 407 to 424 s (split synthesis about 40 s,
the boxed proof about 80 s, the kernel proofs 293 s) and each ended::

  kernels: 0 of 3 proved
  split proof: FAIL

The figures match those of the first runs of the split, which gave the same
seven points in two runs and 81 s for the boxed proof.

``make eq-split-case`` adds an inverter in front of ``cfg_ack`` in the
design netlist and in front of ``y[0]`` in the column build. The boxed
proof ended not equivalent (exit 1) in 155 and 159 s over two runs, at
``cfg_ack``, and the kernel proof in 13 and 14 s, at ``y[0]``. The cases
change an output because, in an earlier trial, an ``AND2x2`` turned into an
``OR2x2`` inside the logic of a placed netlist ended with no answer (exit
2) rather than 1. The checker then found no relation between the registers
of the two netlists.

Layout trial
------------

Before the decision below, the kernel builds were joined into one flat
netlist under the instance names of the flat build, and that netlist was
placed. It was 96 cells larger, and placement came out no worse:

=====================================  ==============  ==============
figure                                  flat build      ADST8 apart
=====================================  ==============  ==============
synthesized cells                       103,204         103,300
placed cells                            107,205         106,661
placed setup WNS, slow corner           +24.4 ps        +32.4 ps
placed TNS                              0               0
placed hold WNS, fast / slow corner     -12.8 / +22.3   -13.1 / +22.8
=====================================  ==============  ==============

Placement of the joined netlist first stopped in the scan stitch, because
timing-driven global placement left 33 buffers between ``scan_en`` and the
flop ``u_input.row_data[0]``, and the flow's walk from a net back to its
driver then gave up after 32. The flow now follows up to 64. The joining
step is not kept, so no target rebuilds these layout figures.

Decision
--------

The split is not adopted for the layout. With the seven points open, a
layout on the split build would have put a proof into CI that fails on
every landing. The layout stays on the flat synthesis of ``make synth``,
whose netlist this run leaves unchanged (``cmp`` found it equal byte for
byte to the netlist of the last release build). CI keeps the proof
of the placed netlist against the synthesized one (``make eq``), and
``make signoff`` keeps ``make eq-synth``. ``make eq-split`` stays outside
both and fails while any point is undecided.

Not run: the clock tree, routing and sign-off on the joined netlist, and
CI as a whole. The split proof covers the split synthesis only and says
nothing about the netlist that is placed.

Stand-in for the open points
----------------------------

The checker was seen to fail on these points in every attempt, so an open
tool stands in for them on the flat netlist itself (``make eq-kernels``,
described on the tools page). It proves every bit of ADST8 outputs 2 and 5
and their sign copies in all four instances, 134 register bits, register to
register against the RTL by decision diagrams: in 29 minutes with four jobs
on the synthesized netlist and in 31 minutes with three on a placed one.
Held against the report of R08's ``eq-synth``::

  open points of build/txs/eq/synth/report.json: 5, register bits proved by the stand-in: 134
  pass  _10085_[14]@1 = u_surv_lane.u_adst8.y[94]: proved
  pass  _10085_[15]@1 = u_surv_lane.u_adst8.y[95]: proved
  pass  _10184_[14]@1 = g_lane[0].u_col_lane.u_flip8.y[94]: proved
  pass  _10184_[15]@1 = g_lane[0].u_col_lane.u_flip8.y[95]: proved
  pass  _10187_[2]@1 = g_lane[0].u_col_lane.u_flip8.y_sign[2]: proved
  open points: 5 covered, 0 not covered

The proved list came from a synthesized netlist
equal byte for byte to R08's. The checker's 12,044 undecided compare points
lie behind these five, and it was not run again with them given, so no
single certificate covers the whole netlist. R10's ``eq-synth`` left six
points, ``_10085_[14]``, ``_10085_[15]``, ``_10157_[15]``, ``_10184_[15]``,
``_10160_[2]`` and ``_10187_[2]``, and the same list covers all six. ``eq-kernels`` is not yet part
of ``make signoff`` or CI, and the equivalence row stays in
``signoff/pending``. A changed gate in an output 2 cone and an empty list of
proved bits both fail it (``make eq-kernels-case``).
