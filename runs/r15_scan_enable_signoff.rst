R15 clean make signoff of the R13 flow
======================================

R15 is ``make signoff THREADS=6 RUN=R15`` from a fresh clone of commit
5c46755, whose layout flow is that of trial R13 (hold cells only for hold
repair, a scan enable tree of ordinary buffers). It stopped after 15
minutes in the hand-off views, before the sign-off command, because the
timing model's ``res_ready`` clock-to-output arc came out earlier than the
block's own timing:

::

  FAIL  clock_to_output/res_ready/late  model 512.8 ps, layout 526.1 ps, -13.3 ps (clock transition 0, load 4 fF), optimistic
  arcs at slow: 1 failed
  FAIL  clock_to_output/res_ready/late  model 299.4 ps, layout 306.0 ps, -6.6 ps (clock transition 0, load 4 fF), optimistic
  arcs at fast: 1 failed

``make handoff`` fails when a model arc is more than 5 ps or 2% optimistic.
The layout itself repeated R13.2 (109,988 cells in ``summary.txt``, setup
+10.4 ps at SS and hold +11.2 ps at FF by the flow's own extraction).

Diagnosis
---------

=====================================  =========  =========  =========  =========
arc, slow corner (ps)                  R12 model  R12 block  R15 model  R15 block
=====================================  =========  =========  =========  =========
``res_ready`` clock to output, late    567.6      568.4      512.8      526.1
``res_ready`` clock to output, early   465.1      466.3      448.2      459.6
``dec_valid`` clock to output, late    487.0      487.9      496.1      496.1
=====================================  =========  =========  =========  =========

The worst ``res_ready`` path of R15 starts at ``u_reset_ctrl.core_hold2``
and ends in the port driver ``output3318`` (BUFx2), placed 31 um from the
pin on the west edge, where R12's driver (an HB1xp67) sits 2.3 um from it.
The router's own timer, on its database with the same parasitics and the
model's constraints, gives 526.0 ps for the path and the comparison's timer
526.1 ps, so the layout figure stands.

The model is right and the comparison read it wrong. The writer gives the
port net's own wire as the pin's capacitance (``capacitance : 4.8023`` on
``res_ready``) and indexes the clock-to-output tables by the whole net,
from 4.8023 fF up. ``compare_arcs.py`` looked the tables up at the external
load alone, 4 fF, below the first index, and extrapolated to 512.8 ps and
448.2 ps, exactly the reported figures. A timer that reads the model in a
parent adds the pin's capacitance to the load: with the model cell in a
small test top, both the router and OpenROAD indexed it at 8.802 fF and
gave 526.34 ps and 459.22 ps. R12's pins carry 0.16 fF, which explains its
0.4 to 1.2 ps of the same sign. Dropping the wire delay of the net after
``rebuffer2792``, another path, and the clock tree were ruled out by
measurement. These measurements were made by short scripts of the router's
shell and a test top, which are not kept.

Action
------

The comparison now reads the tables at the external load plus the pin's
own capacitance, and fails on a load beyond a table instead of
extrapolating (commit e260b24). On R15's stored models and arcs every arc
then agrees within 0.3 ps, and on R12's within 0.4 ps. ``make handoff`` was
not run again on R15's layout.

The flow went back to that of release 1.0.1 (commit 76823c0) before the
cause was found, so the current commit builds R12's layout. The R13 flow
stays in commit 887a8a6. Its sign-off command, own checks and power were
never run, so it returns only with a whole ``make signoff``.
