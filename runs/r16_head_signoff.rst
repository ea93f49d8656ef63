R16 clean make signoff after release 1.0.1
==========================================

R16 is ``make signoff THREADS=6 RUN=R16`` from a fresh clone of commit
9779578 beside the project's home. That commit carries the work after
release 1.0.1 (the budget script, the trial scripts of R14, the scan enable
report, and the layout flow of 1.0.1 again after R15), so R16 checks that
it still builds and signs off the release's layout.

::

  PASS  lock         3 of 3 items passed, 0 s
  PASS  rtl          7 of 7 items passed, 2382 s
  PASS  ir           2 of 2 items passed, 2648 s
  PASS  gatesim      22 of 22 items passed, 3860 s
  PASS  goals        4 of 4 items passed, 0 s
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS txs: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every recorded figure equals R08's, and every hand-off view but the GDS
equals R12's byte for byte (the GDS holds its write dates). The sign-off
command took 83 minutes, longer than in R12 because CI ran beside it.

Every own check passed, and ``make signoff`` exited with 0 after 2 hours 37
minutes. The cut proofs decided every point: the stand-in proved the 134
bits in 978 s on the synthesized netlist and 929 s on the final one, and the
lists were equal. The four bad inputs of the cut proof failed as they must.
``make report-scan-enable`` ran for the first time in a whole build and
gave the tree of R12's layout (2,780 cells in 20 levels, 17,570 loads,
2,157.0 ps to the last).

The comparison of the hand-off arcs in R16 is that of commit 9779578. The
fix of commit e260b24, which adds each output pin's own capacitance, was
run on R12's stored models and arcs, not in a whole build.
