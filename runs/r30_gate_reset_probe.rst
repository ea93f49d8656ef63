Probe of the reset terms of the clock gates
===========================================

A unit that resets registers behind a clock gate ORs its synchronized reset
into the gate's enable, so the gate opens for the reset (specification,
section Resets). Fifteen source lines of the RTL carry such a term, in the
register port, the bank interface, the scorer, the pruner, the survivor lane
and the quantize-rate unit. A line inside a generate block serves every
instance of it. The row unit, the column lanes, the input stage, the
sequencer and the output queue have no such gate, and no register behind any
of their gates has a synchronous reset.

The closing run R25 left one control mutant alive, the term of the scorer's
``u_sum_gate`` stuck off. This probe removes each of the fifteen terms in
turn and reruns the testbench, from a zero start and from random starts, on
commit 05e5779.

Method
------

``scripts/probe_gate_reset.py`` copies the RTL to ``build/probe/GATE/``,
removes one term, builds the testbench with the Makefile's simulator rule and
runs every run of ``design.json`` and those given in ``EXTRA_RUNS``. The
unmutated RTL runs first and must pass every run. Two mutants run at a time
with two build threads each. A run that fails or runs past its 40 s limit
catches the mutant.

The runs drop the RTL's assertions, because the mutant check of sign-off
reads the RTL without them. With the assertions kept, the scorer's mutant is
caught from a zero start by 10 of the 11 runs, every time by the scorer's
own check::

  %Error: txs_scorer.sv:124: Assertion failed in txs_tb.dut.g_lane[0].u_scorer: txs_scorer: first column out of order

Without the term, ``restart`` keeps its start value of 0 through the reset,
while ``sum`` is also 0, so the sums and every port stay as in the design.

A random start is given by ``+verilator+rand+reset+2 +verilator+seed+N``.
With the assertions kept, the unmutated RTL failed ``core_reset`` at all
eight seeds tried (1 to 8). The assertions of the bank interface, the pruner
or the scorer fired at 446 ps or 1,339 ps, at the first or second clock
edge, before the reset tree reached them. Without them it passed all 132
random-start runs below.

Results
-------

The counts are of failing runs. The zero start runs the 11 runs of
``design.json``. The random start runs the same 11 at seeds 1, 2 and 3, 33
runs in all.

=======================================  ========================  =============================  ===============
gate                                     term                      zero start                     random start
=======================================  ========================  =============================  ===============
``txs_cfg_port.g_rate.u_entry_gate``     ``~entry_rst_n``          core_reset, cfg_reset,         15 (5, 5, 5)
                                                                   short_core_reset, both random
``txs_cfg_port.u_qstep_gate``            ``~core_rst_n[1]``        core_reset, short_core_reset,  12 (4, 4, 4)
                                                                   both random
``txs_cfg_port.u_qscale_gate``           ``~core_rst_n[2]``        the same four                  12 (4, 4, 4)
``txs_cfg_port.u_qround_gate``           ``~core_rst_n[3]``        the same four                  12 (4, 4, 4)
``txs_cfg_port.u_lambda_gate``           ``~core_rst_n[4]``        the same four                  12 (4, 4, 4)
``txs_bank_if.g_write_pick.u_gate``      ``~rst_n``                core_reset                     24 (7, 10, 7)
``txs_bank_if.g_read_pick.u_col_gate``   ``~rst_n``                none                           none
``txs_bank_if.g_read_pick.u_surv_gate``  ``~rst_n``                none                           none
``txs_scorer.u_sum_gate``                ``~rst_n``                none                           7 (0, 0, 7)
``txs_pruner.u_count_gate``              ``~rst_n``                core_reset, short_core_reset   15 (2, 2, 11)
``txs_surv_lane.g_pick.u_first_gate``    ``~reset_n[1]``           none                           28 (9, 9, 10)
``txs_surv_lane.g_pick.u_second_gate``   ``~reset_n[1]``           core_reset                     33 (11, 11, 11)
``txs_quant_rate.g_scale.u_gate``        ``~reset_n[RESET_LOAD]``  all but apply_idle, cfg_reset  24 (8, 8, 8)
                                                                   and short_core_reset
``txs_quant_rate.g_step.u_gate``         ``~reset_n[RESET_LOAD]``  the same eight                 24 (8, 8, 8)
``txs_quant_rate.u_lambda_gate``         ``~reset_n[RESET_LOAD]``  the same eight                 17 (1, 8, 8)
=======================================  ========================  =============================  ===============

Each of the 284 failing runs of the random-start probe failed on a record or
a read that differed from the model, and none on its time limit. Three
examples::

  ERROR at 4715.371 ns, test core_reset: read of 0x00 returned 0x000005ea, expected 0x00000028
  ERROR at 3522.438 ns, test core_reset: block 6 (size 1, seq 0) record mismatch
  ERROR at 3344.731 ns, test core_reset: block 0 (size 3, seq 0) record mismatch

The last line is the scorer's mutant from a random start (seed 3).

What each term guards
---------------------

The register-port terms return the shadow settings and the rate table to
their reset values at a core reset, as the interface specification states
under Resets. A read after the reset shows them, and so does every record
after an ``APPLY`` that follows the reset without writing each setting
again. The quantize-rate terms do the same for the active settings, which
every record after a reset or a power-up shows until the next ``APPLY``.

The write-pick term of the bank interface clears the byte picks of a write
that a core reset cuts short. Without it the ones left in the picks add
other rows to the first bank write after the reset, and that block's record
is wrong (block 6 above).

The scorer's term sets ``restart`` while the lane is idle in a reset. From a
zero start ``restart`` is 0 only between two columns of a tile, which the
lane sends back to back, and the lane's valid falls one cycle after the
scorer's reset because the lane takes its own reset copy. So in every reset
that finds ``restart`` at 0, ``in_valid`` opens the gate anyway. From a
random start ``restart`` can be 0 with ``sum`` nonzero and the lane idle,
and the first tile after the reset then adds the old sum. The first block's
record differs only when that changes the two survivors. This happened at
seeds 3, 5, 6, 7, 8, 10 and 12 of 1 to 12, in 40 of 132 runs, and never in
``workload``, ``backpressure``, ``short_core_reset`` or ``random`` with
``+seed=1``.

The survivor lane's first-pick term clears the ones that a reset leaves in
survivor 0's pick chain. None of the core resets in the runs of
``design.json`` leaves ones there, but ``short_core_reset`` with
``+seed=8``, ``24``, ``27`` or ``30`` does (seeds 2 to 30 tried), and then
catches the mutant from a zero start::

  ERROR at 7376.626 ns, test short_core_reset: block 25 (size 3, seq 0) record mismatch

The two read-pick terms of the bank interface change no port. All copies
of a pick group load the same ``col_read`` (or ``surv_read``) at the same
gated edge, and the gate also opens while the first copy is nonzero. So
without the term a group can keep a nonzero value through a reset only if
its copies differ, which no state after a load allows. ``col_word`` and
``surv_word`` are read only in a load-valid cycle, two cycles after the read
command. The feed is then nonzero in the cycle before, so the gate opened
and every copy took the feed at the edge that starts the cycle. Any
difference is therefore confined to the words in cycles that no lane reads.
The terms keep those words at zero while idle. Both mutants passed every
run of the probe, the 11 runs of ``design.json`` from a zero start and 132
random-start runs (seeds 1 to 12).

Runs of the probe
-----------------

All ran at 4 threads at most.

============================================  ==================  =========  =====
runs                                          gates               unmutated  total
============================================  ==================  =========  =====
``design.json``, zero start                   all 15              12 s       84 s
``design.json``, zero start, assertions kept  all 15              11 s       70 s
``design.json`` at seeds 1 to 3               all 15              41 s       326 s
``design.json`` at seeds 4 to 12              scorer, read picks  104 s      314 s
``core_reset`` and ``short_core_reset`` at    scorer, first pick  35 s       73 s
``+seed=2`` to ``+seed=30``, zero start
============================================  ==================  =========  =====

The last two rows ran before the probe printed the number of failing runs
in its verdict lines. Their verdicts are unchanged by that.

Open points
-----------

The ``power_up`` run is not in this commit and was not probed. With the
RTL's assertions kept, as in the bench check of sign-off, it can be expected
to fail from a random start as the runs above did. Which seeds catch the
scorer's mutant in it is still to be found with the probe. The mutant check
of sign-off simulates the RTL as Yosys reads it, and the random initial
values that it draws for a seed were not compared with the ones seen here.

The design review (row M1) says that the reset is ORed into every clock
gate's enable and that ``core_reset`` covers it. The design follows the
specification's rule instead (gates whose registers the reset resets), and
``core_reset`` catches 11 of the 15 terms.

The probe ran on the RTL only. Netlists and sign-off's mutant check were
not rerun.

Run R30: the probe with the power_up run
----------------------------------------

R30 reran the probe (``make probe-gate-reset``) on the RTL of commit
cfe6512, which adds the ``power_up`` run to ``design.json`` (12 runs; that
run starts from random register and memory values at ``+verilator+seed+24``).
The other runs start from zero. Failing runs by gate:

=======================================  ==============================================
gate                                     runs that catch the term stuck off
=======================================  ==============================================
``txs_cfg_port.g_rate.u_entry_gate``     core_reset, cfg_reset, short_core_reset,
                                         both random
``txs_cfg_port`` qstep, qscale, qround,  core_reset, short_core_reset, both random
lambda gates
``txs_bank_if.g_write_pick.u_gate``      core_reset, power_up
``txs_bank_if.g_read_pick.u_col_gate``   none (argument above)
``txs_bank_if.g_read_pick.u_surv_gate``  none (argument above)
``txs_scorer.u_sum_gate``                power_up
``txs_pruner.u_count_gate``              core_reset, short_core_reset, power_up
``txs_surv_lane.g_pick.u_first_gate``    power_up
``txs_surv_lane.g_pick.u_second_gate``   core_reset, power_up
``txs_quant_rate`` scale, step, lambda   9 of the 12 runs each
=======================================  ==============================================

By unit: the row unit and the column lanes have no reset term in any gate
enable and no synchronously reset register behind a gate, so there is no
term to remove. The scorer's term is caught by ``power_up`` alone, and only
at some seeds (about half of those tried), because the mutant changes a
port only when ``restart`` starts at 0 with a nonzero sum. The survivor
lane's first-pick term is likewise caught by ``power_up`` alone from the
runs of ``design.json``. Both are weak points. The two read-pick terms of
the bank interface survive every run; the argument above says why no port
can show them. The probe log of R30 is not kept in the repository.

In the closing run R29 sign-off's own mutant check caught all 30 mutants
and all 20 of the control draw, the scorer's gate term included.
