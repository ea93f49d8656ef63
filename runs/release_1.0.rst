Release 1.0
===========

Release 1.0 of ``txs`` is the design of the RTL freeze (commit a3144c1)
with the layout flow of commit 0f3e242, tagged ``v1.0``. Its figures come
from the closing run R08, a clean ``make signoff`` of commit 0f3e242
(``runs/r08_closing_run.rst``), and ``runs/signoff.csv`` holds them. The
release commit adds the records, the corrected pending list, the deeper
scan trace of commit 2260961 and the opt-in split proof of R09, none of
which changes the layout.

Contents
--------

The RTL, constraints, flow and checks that rebuild the macro with
``make signoff``, and the hand-off views that ``make handoff`` writes from
the final layout: GDS, abstract LEF, Liberty at the slow and fast corners,
netlist, SPEF, the SDC of both modes and a manifest. The integration notes
are ``doc/integration.rst``.

Status
------

In R08 all 27 checks of the sign-off command passed. The verdict was SIGNOFF
FAIL only because two goal rows of the earlier two-lane limits were still
pending after the goals passed. The rows are removed in this release.

Open:

* The proof of the netlist against the RTL with the equivalence checker
  leaves ADST8 points undecided (``signoff/pending``, record R09), so the
  project's own ``eq-synth`` check fails and ``make signoff`` exits with a
  failure.
