Design review
=============

The plan was reviewed against the requirements before design work, and a
second set of cases was raised on the plan later. Faults found in the design
after release 1.2 come last. Each row gives the failing case, its severity,
the change made, and the test or run that covers it. Testbench runs are named by their ``+test`` plusarg. Layout figures are
those of release 1.1, from its closing run R25.

Plan review
-----------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - An apply written while no block is in flight waits for a block
       boundary that never comes, and the master hangs.
     - serious
     - The copy is made at once when no block is in the quantize-rate unit,
       otherwise at the next block boundary.
     - ``apply_idle`` (after reset before traffic, and after back-pressure
       has drained the pipeline, with an asserted bound)
   * - S2
     - A core reset in mid-block leaves the input counting the old block's
       tail with the next block's head, so every later block is misframed.
     - serious
     - ``res_first`` marks a block's first transfer. Transfers without it
       outside a block are discarded, and a ``res_first`` inside a block
       starts a new one.
     - ``core_reset`` (reset mid-block with the generator still sending)
   * - S3
     - Handshake outputs stay high into a reset, so a transfer or an
       acknowledge is taken that the reset then drops.
     - serious
     - Outputs are forced low from the reset synchronizers, and the internal
       reset starts only once they are low. Second review case 1 moved the
       forcing to the second edge after the reset.
     - ``core_reset`` and ``cfg_reset`` assertions at several phases of
       traffic
   * - S4
     - One reset synchronizer drives over 1,000 registers, against the
       fanout limit of 24.
     - serious
     - Each reset is distributed through a tree of register copies of at
       most 24 loads. ``cfg_rdata`` is not reset.
     - reset trees in the RTL; the register fanout report of run R25 has
       no register output over 24 loads (the largest 22, its scan
       successor included, against 23 in R08), reset copies included
   * - S5
     - The one-lane margin was 3 cycles, not 19.
     - serious
     - Schedule recounted: 68 of 72 at two lanes, 80 of 88 at one.
     - ``workload`` latency figures of run R25 (80 cycles for every
       block at the one lane built), stage-use report of run R25 (82.4%
       to 92.5% after routing, 83.2% to 93.5% in R08)
   * - S6
     - Widening the survivor lane alone saves no latency.
     - serious
     - Both the survivor lane and the quantize-rate unit would be widened.
       Not needed, because the RTL reaches 68 cycles (specification,
       Sizing).
     - ``workload`` latency figures
   * - S7
     - Latency was counted to the record register, not to the accepted
       record.
     - serious
     - Latency is counted at the output handshake, and the record register
       drives the output while the queue is empty.
     - ``workload`` latency figures
   * - S8
     - Cost, comparison and record in four stages cannot each use 70% of the
       period.
     - serious
     - Two stages, with the distortion folded into the cost adder.
     - stage-use report of run R25 (cost stage 87.1%, record stage 82.4%
       after routing, against 91.8% and 83.2% in R08, each layout
       placing its paths anew)
   * - M1
     - A register group behind a closed clock gate never takes its
       synchronous reset.
     - minor
     - The synchronized reset is ORed into the enable of every clock gate
       whose registers it resets (specification, Resets); 15 such terms.
     - probe R30: ``core_reset`` catches 11 of the 15 terms; the others
       are caught by ``power_up`` (scorer, survivor first pick) or by no
       run (the bank interface's two read-pick terms, which no port can
       show; record R30)
   * - M2
     - Register-port inputs reached only ``clk_core`` flops, so their budget
       constrained nothing.
     - minor
     - The request and its fields are registered on ``clk_cfg`` first.
     - port budgets in the sign-off timing
   * - M3
     - Small blocks take a whole slot.
     - minor
     - The throughput target is stated for 8x8 blocks.
     - ``workload`` interval figure
   * - M4
     - The bank write register and the SRAM read stage use well under 70%
       of the period.
     - minor
     - They are bank-interface stages, reported apart.
     - stage-use report, bank-interface stages listed apart
   * - M5
     - Hold buffers at 1,056 bank inputs may move the cell count by
       thousands.
     - minor
     - Lane count set from the placed count; bank clock pins balanced early.
     - cell counts at synthesis and placement (runs R01 to R03): one lane;
       hold-cell report of run R25: 196 hold cells at the bank inputs of
       1,138 in all, 103,682 placed cells (R08: 322 of 2,662, and
       110,390; record R18 gives the changes of release 1.1 that lower
       them)
   * - M6
     - The configuration estimate could not hold shadow and active table
       copies.
     - minor
     - Estimate raised to 3,000 cells.
     - cell counts at synthesis

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Handshake outputs cleared asynchronously by a reset change in
       mid-cycle, into neighbours that keep running, which can go
       metastable.
     - serious
     - Two plain flops of the domain follow each reset synchronizer and
       force the outputs, so they change only after an edge of their own
       clock. The internal reset starts after the outputs are low.
     - ``core_reset`` and ``cfg_reset`` assertions
   * - R2
     - A core reset of eight cycles, just after a write's acknowledge rose,
       lets the old acknowledge reach ``cfg_ack`` after the reset, and it
       then answers the next access.
     - serious
     - During a core reset the ``clk_cfg`` acknowledge synchronizer and
       register are cleared and the forwarded request is held low until the
       core's acknowledge is seen low. The first stage of the request
       synchronizer is cleared asynchronously as soon as either reset pin
       falls, so the core, which
       leaves a minimum reset before the ``clk_cfg`` side's tree has acted,
       never sees the old request.
     - ``short_core_reset``, whose last part has 220 cases of reset start,
       length and request drop after an acknowledged write
   * - R3
     - Equal sums or equal costs have no defined winner, so the hardware and
       a model can disagree.
     - serious
     - The lower AV1 transform type wins a tie, in the pruner and in the
       decision.
     - ``ties``

Faults found after release 1.2
------------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - F1
     - A request raised after ``rst_cfg_n`` falls, at any of the first four
       ``clk_cfg`` edges, is forwarded to the core and performed, because
       the request register is reset only at the fourth edge.
     - serious
     - The first stage of the request synchronizer (``clk_core``) has an
       asynchronous clear from the register port's synchronized reset,
       asserted by either pin at once. The read
       data register and the core side's access start are closed by
       ``cfg_block`` and ``core_block``.
     - ``cfg_reset``, whose last part has 24 cases (a write or read dropped
       at edge 2, 3 or 4, or held through the reset, at three fall phases)
   * - F2
     - Scan shift with blocks in flight, and the state that it leaves
       before a reset has acted, stop the simulation on assertions of the
       bank interface, pruner, scorer and quantize-rate unit.
     - minor
     - The assertions are off while ``test_mode`` is 1 and until the unit's
       reset has acted after it. The netlist does not change.
     - ``core_reset``, whose last part has a 200-cycle shift, then shifts
       of 1 to 40 cycles, each with capture, both resets and the return to
       functional clocks
   * - F3
     - The stage-use check judged the column register of the lanes (the
       input register of the column kernels) against no target.
     - minor
     - The column and survivor lanes' registers, with their copies, are
       judged stages of the stage-use report.
     - stage-use report of each ``make signoff``
