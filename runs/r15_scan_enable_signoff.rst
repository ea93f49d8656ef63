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
and passes an ``INVx2`` of the placer's repair (``rebuffer2792``), which
drives 17.1 fF over a net that adds 17.2 ps of wire delay before the
``AND3x1`` that follows. The router's own timer, on its database with the
same parasitics and the model's constraints, gives 526.0 ps for the path,
and the comparison's timer 526.1 ps, so both timers agree and the model
writer alone gives 13 ps less. The other arcs agree within 0.4 ps. That
the writer takes this net without its wire delay is likely but was not
shown. R12's worst ``res_ready`` path has no such net.

Action
------

The flow goes back to that of release 1.0.1 (commit 76823c0), so that the
current commit builds R12's layout, and the R13 flow stays in commit
887a8a6 for the next trial. Before it is taken again, the cause of the
optimistic arc must be found and either the writer's input or the path
changed. The sign-off command, the own checks and power were not run on the
R13 layout.
