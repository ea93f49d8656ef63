Release 1.0
===========

Release 1.0 of ``txs`` is commit 72ed993: the design of the RTL freeze
(commit a3144c1) with the layout flow of commit 0f3e242. Its figures come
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

Release run R10
---------------

R10 is ``make signoff SIGNOFF_FLAGS=--release`` from a fresh clone of the
release commit 72ed993 beside the project's home, following
the README alone. The release bars fail any open item, and without
``--record`` the figures are held against ``runs/signoff.csv`` from R08.

::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  slack        39 of 39 items passed, 1208 s
  PASS  gatesim      22 of 22 items passed, 3806 s
  PASS  drc          3 of 3 items passed, 4785 s
  PASS  mutants      2 of 2 items passed, 4879 s
  PASS  goals        4 of 4 items passed, 0 s
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS txs: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every figure of its report equals R08's except the time of the RTL
simulation (3.2 s against 3.3 s). The hand-off manifests of the two runs
give the same size and checksum for every view but the GDS, and the two
GDS files differ in 1,176 bytes, all inside the write dates of the library
and structure records.

=======================  ===========  ===========
stage                    R08          R10
=======================  ===========  ===========
synthesis                under 1 min  under 1 min
layout to GDS            9 min        7 min
hand-off views           6 min        6 min
sign-off, four jobs      89 min       84 min
own checks               40 min       39 min
=======================  ===========  ===========

Open:

* The proof of the netlist against the RTL with the equivalence checker
  leaves ADST8 points undecided (``signoff/pending``, record R09), so the
  project's own ``eq-synth`` check fails and ``make signoff`` exits with a
  failure. An open-tool stand-in (``make eq-kernels``) proves the points
  that R08 and R10 left open, but it is not yet part of ``make signoff``
  and no single certificate covers both proofs.

The own checks of R10 passed as in R08: floorplan check, the final netlist
equal to the synthesized one, scan shift on all 16 chains, the
four-state run, and every layout and latency report. ``eq-synth`` ended
with no answer after 30 minutes, six ADST8 points open, so ``make signoff``
exited with a failure, as in R08. The stand-in proof of the tools page
covers all six (record R09). R10 took 2 hours 17 minutes in all.
