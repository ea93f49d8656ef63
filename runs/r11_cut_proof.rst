R11 proof against the RTL by cut points
=======================================

Three attempts at proving the netlist against the RTL came before this one
(R09 describes them). The equivalence checker, guided by the stages of
synthesis, decides the whole design except a few top bits of ADST8 outputs 2
and 5, and in a different instance from run to run (five points in R08, six
in R10). A clean rebuild of commit 9ed05ca left eight such points and, with
the search spent on them, 3,473 compare points undecided at the verdict, 16
of them the data cones of the lambda-weighted cost product in the
quantize-rate unit. The stand-in proof (``make eq-kernels``) proved every
ADST8 bit, but its coverage check read only the list of the guided search and
passed on that report.

R11 is the fourth attempt. Its trials ran on the synthesized and final
netlists of R10, which equal those of R08, and its results on a rebuild of
commit e48724e, whose layout equals R10's (110,394 cells with the banks,
setup and hold in the flow's own figures as in R10).

Argument
--------

The register bits whose cones the checker leaves open are cut: ADST8 outputs
2 and 5 and their sign copies in all four instances, 134 bits. Each cut bit
leaves its register in the RTL reference, in the netlist and in every stage
of synthesis that guides the checker, and the same input ``cut_state[i]``
drives it on all sides. The data input of a cut register then reaches no
compare point. The other 1,602 registers of the four instances stay in the
design and each also drives an output ``cut_observe[j]`` on both sides.

1. The checker proves the cut netlist equal to the cut reference, with no
   point undecided. That holds for every sequence on the cut inputs, so in
   particular for the sequence that the registers of the netlist hold. The
   ``cut_observe`` outputs are compare points, so the other registers of the
   instances hold the same values on both sides in every cycle.
2. The stand-in proves, for each cut bit, that the next state of the
   netlist's register equals that of the RTL register as a function of the
   instance's own registers (the cut bits and those of step 1), with
   ``scan_en`` at 0.
3. Both proofs list their bits, and the lists must be equal.

The checker lets the reference power up in whatever state serves, so its cut
registers may start with the netlist's values. By induction over the clock:
if the cut registers hold the same values in both designs in one cycle, step
1 gives equal outputs, the ``cut_observe`` outputs included, in that cycle,
and step 2 then gives equal next values of the cut registers. So the netlist
equals the RTL in function mode. The checker's part trusts the reference
that synthesis writes from the RTL, and its certificate is checked by the
checker's own proof checker. The stand-in trusts Yosys's lowering of the RTL
and ABC's decision diagrams. The cost product is not cut, so the checker
proves it in step 1. Scan shift is left to sign-off's scan and equivalence
checks, as before.

``make eq-rtl-synth`` and ``make eq-rtl-final`` run all three steps on
their netlist. CI runs step 1 on the placed netlist (``make
eq-rtl-placed``). ``scripts/cut_registers.py`` cuts the reference, the
netlist and the stages. It fails when a bit is missing from the reference or
the netlist, and when a netlist register does not hold the RTL value on its
inverted output. A stage in which a bit cannot be found is left out of the
guide, which only weakens the guide. In R11 every stage was cut.

Attempts
--------

The trials ran on R10's synthesized netlist with 4 threads for the checker
and a budget of 1,800 s, before the other registers of the instances were
brought out as outputs (the last row has them).

=======================================  ========  ======  ==========================
cut                                      stages    time    verdict
=======================================  ========  ======  ==========================
ADST8 bits (134)                         not cut   30 min  no answer, 6,148 points
                                                           open, first the squares
                                                           ``u_quant_rate.s3_dist``
ADST8 bits and the cost product (164)    not cut   30 min  no answer, 6,114 points
                                                           open, the same squares
ADST8 bits and the cost product (164)    cut       5 min   equivalent
ADST8 bits (134)                         cut       5 min   equivalent
ADST8 bits (134), 1,602 registers        cut       3 min   equivalent
brought out
=======================================  ========  ======  ==========================

Without the stages the checker does not read its guide, because the cut
input is a port that the stages lack, and the quantizer's squares stay open.
With the stages cut alike, both cuts are proved in 5 minutes.

The cost product could not go to the stand-in. Its cone is the sum of four
8-by-7 products over 60 register bits. The decision diagram of the miter
passed the limit of 20 million nodes after 141 s, and ABC's ``cec`` and
``&cec`` gave no answer in 1,100 s. The checker proves it once the ADST8 bits
are cut, so it stays in step 1.

Results
-------

R11-A is ``make eq-rtl-synth`` and R11-B ``make eq-rtl-final``, both on the
rebuild of commit e48724e with 6 threads for the checker and 8 jobs for the
stand-in, partly side by side. R11-C is CI's ``make eq-rtl-placed`` on a clean
clone of the same commit.

=======  ===========  ==============  =============  ===========  ======
run      netlist      checker, cut    stand-in       lists        total
=======  ===========  ==============  =============  ===========  ======
R11-A    synthesized  equivalent,     134 proved,    equal, 134   17 min
                      160 s           826 s
R11-B    final        equivalent,     134 proved,    equal, 134   17 min
                      190 s           729 s
R11-C    placed       equivalent,     not run (CI)   not run      CI 12 min
                      160 s
=======  ===========  ==============  =============  ===========  ======

Each checker run compared 3,102 points, among them 1,733 outputs (the
1,602 ``cut_observe`` bits included) and 1,060 bank pins, and decided all of
them, with 3.5 to 4.5 GB of memory. The stand-in's eight groups took 238 to
804 s on the synthesized netlist and 211 to 704 s on the final one. From R11-B::

  stages cut: 20, left out: none
  cut 134 register bits and observed 1602 from build/txs/eq/reference.v and build/txs/final/txs.v
  Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace, with
    registers free (not paired one to one), assuming inputs held at constants: scan_en=0; the
    golden powers up in whatever state serves; ...
  kernels: 134 register bits proved, 0 failed, 729 s
  cut proof: 134 register bits cut for the checker and proved by the stand-in

Open points: none in any of the three netlists. CI passed in 12 minutes 5
seconds on a clean clone of commit e48724e, the cut proof of the placed
netlist included.

Bad inputs
----------

``make eq-rtl-case`` on the rebuild of commit e48724e, 4 minutes. Each
input must fail, and each did.

* One gate changed inside a cut cone: the gate that drives
  ``u_surv_lane.u_adst8.y[94]``, XNOR2x2 turned into AND2x2. The stand-in
  calls the group different.
* One gate changed outside every cut cone: an inverter added in front of
  ``cfg_ack``. The checker ends with NOT-EQUIVALENT.
* A proved list one bit short of the cut list.
* A report written like the rebuild's of commit 9ed05ca, with its eight
  ADST8 bits given as proved.

::

  FAIL  u_surv_lane.u_adst8 group 0: different in 0 s, 16 register bits from u_surv_lane.u_adst8.y[95]: random patterns tell the two apart
  Verdict: NOT-EQUIVALENT (exit 1)
  Found difference for PO: cfg_ack (index 0)
  FAIL  the bits cut for the checker (build/txs/eq_rtl/case/cut.txt) and the bits the stand-in proved (build/txs/eq_rtl/case/proved.txt) differ
  FAIL  the verdict counts 3473 open points and names 8

The coverage check of ``make eq-kernels`` (``open_points.py``) now takes
every point that the verdict, its reasons, the guided search and the
diagnosis leave open, and fails when a count names more points than the
verdict lists. On the last input it printed ``8 covered, 0 not covered``
and passed before.

Not run here: a whole ``make signoff`` with these targets, which is the
release run R12, and the checker's part with the cost product cut on the
final netlist.
