Microarchitecture
=================

The block is a fixed-latency pipeline that never stalls. Each block takes one
slot of 16 cycles at two column lanes (32 at one), whatever its size, and the
schedule below is counted from the ``clk_core`` edge that accepts the block's
last transfer. Cycle ``k`` is the cycle that begins at that edge plus ``k``,
so a register loaded at edge ``k`` shows its value in cycle ``k``. The
figures are for two lanes. At one lane everything from the column reads on
moves as noted.

Units
-----

==================  ==================  ===================================================
unit                module              function
==================  ==================  ===================================================
input               txs_input           admission, framing, transfer register, block tags
row unit            txs_row_unit        DCT, ADST, identity in the first cycle of a
                                        transfer, flipped ADST in the second
kernels             txs_dct8,           three-stage pipelined AV1 kernels, shared by the
                    txs_adst8,          row unit, the column lanes and the survivor lane
                    txs_adst4
bank interface      txs_bank_if         write register, bank input registers, two read
                                        selects
bank                txs_bank            wrapper of one ``fakeram7_64x256``
column lane         txs_col_lane        transpose staging (two tiles) and all four column
                                        kernels on one column a cycle
scorer              txs_scorer          sums of absolute coefficients for one lane
pruner              txs_pruner          keeps the two smallest keys of a block
survivor lane       txs_surv_lane       survivor staging (two tiles) and the survivor's
                                        column kernel
quantize-rate unit  txs_quant_rate      quantizer, bit cost, distortion, cost, decision,
                                        record register, active settings
sequencer           txs_sequencer       column and survivor read commands
record queue        txs_out_queue       eight records, reservations, output handshake
register port       txs_cfg_port        ``clk_cfg`` registers, shadow settings, apply
reset control       txs_reset_ctrl      synchronizers, handshake blocking, reset trees
wrappers            txs_sync,           synchronizer, reset synchronizer and clock gate
                    txs_reset_sync,
                    txs_clock_gate
==================  ==================  ===================================================

Block tag
---------

Every block carries a tag from its last transfer to its record:
``{seq[7:0], size[1:0], slot[1:0], bank[1:0]}``. Block ``n`` since the last
core reset (counting blocks whose first transfer was accepted and that were
not replaced) has bank ``n mod 4``, slot ``(n div 4) mod 4`` and ``seq`` ``n
mod 256``. A block that replaces an unfinished one keeps its number.

Bank map
--------

A bank word holds 16 coefficients of one row type, coefficient ``i`` in bits
``16i+15:16i``. For an 8-wide block, word ``g`` holds rows ``2g`` (coefficients
0 to 7) and ``2g+1`` (8 to 15). For a 4-wide block it holds rows ``4g`` to
``4g+3``, four coefficients each. The address is ``{slot, row type, g}``.

Schedule
--------

========================================  ==========================================
step                                      cycles
========================================  ==========================================
last transfer in the transfer register    0 and 1
row kernels, first phase                  input 0, output 3
row kernels, second phase (flip ADST)     input 1, output 4
bank writes of the last row group         bank input register loaded at edges 4
                                          (DCT), 5 (ADST), 6 (identity), 7 (flip
                                          ADST); the SRAM writes one edge later
column reads, 16, tile ``t`` word         bank input register at edge ``8+4t+g``,
``g``                                     data in cycle ``9+4t+g``, staging loaded
                                          at edge ``10+4t+g``
column streaming, tile ``t``              columns 0 to 7 in cycles ``13+4t`` to
                                          ``20+4t``, on lane ``t mod 2``
column kernel outputs                     cycles ``16+4t`` to ``23+4t``
scores of tile ``t``                      cycle ``24+4t``
survivors                                 cycle 37
survivor reads, 8                         bank input register at edges 38 to 45
                                          (survivor 0 words 0 to 3, then
                                          survivor 1), data in cycles 39 to 46
survivor streaming                        cycles 43 to 58, survivor 0 first
survivor kernel outputs                   cycles 46 to 61
quantize-rate stages                      edges 62 to 65, the last with
                                          accumulation
cost                                      edge 66
decision, record register                 edge 67, ``dec_valid`` in cycle 67
record accepted                           edge 68
========================================  ==========================================

At one lane, tile ``t`` is read at edges ``8+8t+g`` and streamed from cycle
``13+8t`` on lane 0, tile buffer ``t mod 2``, and every later step is 12
cycles later (record accepted at edge 80).

A bank is single-port. In every cycle the writes of the block at the input,
the column reads of the block after its last transfer and the survivor reads
of the block before it go to three different banks, because the last
transfers of two blocks are at least one slot apart.

Unit contracts
--------------

The datapath units have no reset and no stall. Control inputs come with a
valid bit, and tags travel with the data. Latencies are fixed and stated in
``txs_pkg``.

``txs_row_unit``
  Inputs ``in_valid`` (first phase of a transfer this cycle), ``in_data``
  (88 bits, held for this cycle and the next) and ``in_width8``. Outputs
  ``p0_valid`` with ``row_dct``, ``row_adst`` and ``row_idt`` three cycles
  after the first phase, and ``p1_valid`` with ``row_flip`` three cycles
  after the second. Each output is eight 16-bit coefficients in the order of
  the transfer's samples (two 4-point rows side by side for a 4-wide block).

``txs_col_lane``
  Load port ``load_valid``, ``load_tile`` (tile buffer), ``load_group``
  (word ``g``), ``load_last`` (the tile's last word), ``load_word`` (256
  bits) and ``load_tag`` (block tag and row type). The word is loaded at the
  end of the cycle. After the cycle with ``load_last`` the lane streams the
  tile's eight columns on its own, one a cycle, and presents
  ``out_valid``, ``out_first`` (column 0), ``out_last`` (column 7),
  ``out_tag`` and ``out_coef`` (four kernels by eight rows of 16 bits)
  ``COL_LAT`` cycles later, with ``out_mask`` marking the coefficients that
  lie inside the block (row below the height, column below the width), and
  ``out_sign`` repeating the sign bit of every coefficient from a separate
  register.

``txs_scorer``
  Takes a lane's outputs and presents ``score_valid``, ``score_tag`` and four
  19-bit sums, one per column kernel, one cycle after the tile's last column.

``txs_pruner``
  Takes both scorers' outputs and, one cycle after a block's fourth tile,
  presents ``surv_valid`` (six equal copies), ``surv_tag`` and for each
  survivor its row type, column kernel and AV1 type.

``txs_surv_lane``
  Like a column lane, with one kernel per tile given by the load tag. After
  survivor 0's last word it streams survivor 0's eight columns and then
  survivor 1's, sixteen cycles without a gap, and presents ``SURV_LAT``
  cycles later ``out_valid``, ``out_surv``, ``out_first``, ``out_last``,
  ``out_tag``, ``out_coef`` (eight rows) and ``out_mask``.

``txs_quant_rate``
  Takes the survivor lane's outputs, the shadow settings and an apply
  request, and presents ``rec_valid`` and ``rec_data`` ``QR_LAT`` cycles
  after survivor 1's last column. An apply request places a marker at the
  next block boundary of its input, or at once when no block is inside.
  Each stage that reads a setting loads its own copy of that setting from the
  shadow when the marker passes, and ``apply_done`` pulses when the marker
  leaves the last such stage. The unit stages QSCALE, QROUND and their bias
  products for two cycles behind the shadow, so the shadow must hold its
  value for two cycles before ``apply_req`` rises. The register port always
  leaves more, because an APPLY is an access of its own.

``txs_out_queue``
  Eight entries. While it is empty, a new record drives ``dec_valid`` and
  ``dec_data`` in the cycle of ``rec_valid``.

Fanout
------

No register drives more than 24 loads. Settings, tags, kernel selects and
reset copies that reach more are duplicated in the RTL, one copy per group
of loads, with the copies kept by synthesis.

A copy has the same next-state logic as the register it copies and a fixed
share of the loads, chosen so that synthesis gives it about 20 and the
layout at most 24. A two-input select costs two loads per bit, the
select and its complement, so a select that steers a 16-bit coefficient is
copied for each byte. A sign bit spreads over the sign extension of every
product it feeds, and over all fifteen bits of a magnitude, so the kernels
copy the sign bits of their stage registers and outputs. The column lane
passes the output sign copies on in ``out_sign``, and the scorer takes the
upper seven magnitude bits from them.

All copies of ``second_phase`` load from the row unit's ``in_valid``, which
must itself stay within the limit. The four-point ADST kernels therefore
take the eight-point kernel's reversed samples, so in the second phase each
of them holds the other row, and the one-hot output selects cross their
results over.

The pruner compares each pair of fresh keys once and takes the other order
as its complement, which is exact because no two keys are equal. This
halves the comparator loads on the scorers' sums.

==================  ===================================  ======  ==============================================
unit                register                             copies  share of the loads
==================  ===================================  ======  ==============================================
row unit            ``second_phase``                     16      one per half sample of the ADST input select
row unit            ``width_idt``                        16      one per byte of each identity result
row unit            ``width_middle``                     2       DCT width selects, ADST output selects
row unit            ``adst_eight``, ``adst_straight``,   8 each  one per sample of the one-hot ADST output
                    ``adst_crossed``                             select
kernels             ``b_sign``, ``f_sign``               1 each  sign of the second product of each pair
kernels             ``d_copy``                           1 each  the second product of DCT ``d4`` to ``d7``
kernels             ``x2_copy``                          1 each  the third output sum of ADST4
column kernels      ``y_sign``                           1 each  sign for the upper seven magnitude bits in
                                                                 the scorer
lanes               ``short_x``, ``identity_x``          4 rows  rows 0 to 3 for the four-point ADST and for
                                                                 the identity (``short_flip_x`` for the
                                                                 column lane's flipped ADST)
lanes               ``pick``, ``first_pick``,            24      one per byte of each staging select
                    ``second_pick``
lanes               ``wide_gate``                        4       one per half of the picks of a tile
lanes               ``column_tall``                      9       one per byte of identity rows 0 to 3, one
                                                                 for the output selects
column lane         ``stage_tall``, ``output_tall``      3, 46   one per byte of each kernel row's output
                                                                 select
column lane         ``tag_enable``                       2       ``out_tag.seq``, the rest of the tag
scorer              ``restart``                          12      one per seven bits of each sum
pruner              ``surv_valid``                       6       survivor read address, bank and step,
                                                                 tag number, tag position, survivor 0,
                                                                 survivor 1
pruner              ``rowtype``                          2       candidates 0 and 1, candidates 2 and 3
quantize-rate unit  ``reset_n``                          41      two RATE entries, one staged copy, QSTEP,
                                                                 LAMBDA or the load enable each
quantize-rate unit  ``reset_root_n``                     3       a third of ``reset_n`` each
quantize-rate unit  ``staged_qscale``                    4       one per six bits of QROUND in the bias, one
                                                                 per four lanes
quantize-rate unit  ``staged_qround``                    2       one per byte of QSCALE in the bias
quantize-rate unit  ``bias``, ``bias_signed``            2 each  lanes 0 to 3, lanes 4 to 7
quantize-rate unit  ``qscale``                           16      two per lane, for bits 7:0 (and the sign
                                                                 row) and bits 14:8 of the folded coefficient
quantize-rate unit  ``lambda``                           2       one per half of B
quantize-rate unit  ``bits``                             2       one per byte of LAMBDA
quantize-rate unit  ``s2_error_copy``                    16      two per lane, one factor of each cross
                                                                 product of the squared error
quantize-rate unit  ``s3_first``                         4       each half of the distortion, each copy of B
==================  ===================================  ======  ==============================================

Clock gating
------------

Data registers are clocked through ``txs_clock_gate``, whose test enable is
``scan_en``, so every flop is clocked in shift. A gate is enabled in the
cycles in which its registers load valid data, and the enable is a register
or a few gates of logic after registers, never an input port. Valid bits,
counters and registers with a reset stay on the free clock. A register that
loads under a condition is gated with that condition, and the condition is
kept in the register only where the gate has to use a wider one.

A gated register keeps its old value where a free-running one took whatever
its input carried. Every reader of such a register either reads it with the
valid of the same stage or cannot tell the difference:

* The one-hot picks of the survivor lane and of the bank interface are
  clocked while a one is in them or entering them. Otherwise they hold zero
  and would load zero, so they keep exactly the values they had. Their gates
  are also open while the unit is in reset, so they clear as before.
* The survivor lane clears its output selects outside valid columns, so
  ``out_coef`` is zero there, as it was when the kernels ran on the zero
  columns between survivors. ``out_mask`` and the column flags stay on the
  free clock, so every output of the lane keeps its value in every cycle.
* The bank pins, ``col_word`` and ``surv_word`` keep their values in every
  cycle.

The four-row copies are ``short_x`` and ``identity_x``, with
``column_tall`` and ``column_kernel``. The read picks are ``col_pick`` and
``surv_pick``, the column read stage is ``col_tile1``, ``col_group1`` and
``col_tag1``, and the input framing is ``size`` and ``count``. The tables
give the bits of the RTL. Synthesis drops the few pick, tag and
load bits that nothing reads, and the kernel bits are those of the
synthesized netlist.

Survivor lane
~~~~~~~~~~~~~

Each kernel instance has one gate, because its registers share one clock
pin. It is open while any of the kernel's three stages loads a valid column,
that is while ``column_valid`` or ``stage_valid[1:0]`` is high.

=====================================  ===========================================  =====  ======
registers                              enable                                       gates  bits
=====================================  ===========================================  =====  ======
staging words                          ``load_valid`` with the word's tile and      8      2,048
                                       group
stream size, width, tag and types      ``start``                                    1      28
``first_pick``                         ``start``, or ``active`` at positions 1 to   2      168
                                       7, or reset
``second_pick``                        ``active`` at positions 7 to 15, or reset    2      192
``column_x``                           ``start | active``                           1      128
four-row copies, their selects         ``start | active``                           1      139
``u_dct8``, ``u_adst8``, ``u_adst4``   ``column_valid | stage_valid[0] |            3      1,140
                                       stage_valid[1]``
``idt_stage1`` to ``idt_stage3``       ``column_valid``, ``stage_valid[0]``,        3      384
                                       ``stage_valid[1]``
``out_tag``, ``out_types``             ``stage_first[1] & ~stage_surv[1]``          1      22
=====================================  ===========================================  =====  ======

Bank interface
~~~~~~~~~~~~~~

==============================  ================================================  =====  ======
registers                       enable                                            gates  bits
==============================  ================================================  =====  ======
``half1``, ``place1``           ``xfer_valid``                                    1      7
``half2``, ``place2``           ``valid1``                                        1      7
``half3``, ``place3``           ``valid2``                                        1      7
write register                  ``valid3`` or ``valid4`` with the half            4      896
``write_place``                 ``first_write``                                   1      6
``write_pick``, by feed         the feed's ``pair2`` copy, ``write_now`` or       2      128
                                reset
``bank_addr[b]``                a write, column read or survivor read of bank b   4      24
``bank_wdata``                  ``write_now``                                     1      256
read picks, by feed             the feed's ``col_read`` or ``surv_read`` copy     4      256
                                or the group's first copy nonzero, or reset
==============================  ================================================  =====  ======

Sequencer and input unit
~~~~~~~~~~~~~~~~~~~~~~~~

The sequencer gates each survivor register group with the copy of the
pruner's ``surv_valid`` that loads it. The input unit keeps ``completes``
inside its block tag register and gates it with ``in_block``, since
``completes`` follows ``res_valid`` from the port.

=======================================  ===============================  =====  ====
registers                                enable                           gates  bits
=======================================  ===============================  =====  ====
``col_tag.seq``                          ``col_start[1]``                 1      8
``col_tag`` size, slot and bank          ``col_start[2]``                 1      6
column read stage                        ``col_valid``                    1      18
``col_load_*`` but ``col_load_valid``    ``col_valid1``                   1      20
``sv_tag.seq``                           ``surv_valid[2]``                1      8
``sv_tag`` size, slot and bank           ``surv_valid[3]``                1      6
survivor 0 row type, kernel and type     ``surv_valid[4]``                1      8
survivor 1 row type, kernel and type     ``surv_valid[5]``                1      8
``sv_load_*`` but ``sv_load_valid``      ``sv_valid1``                    1      6
input transfer and framing               ``ready_q``                      1      101
input ``block_tag``                      ``in_block``                     1      14
=======================================  ===============================  =====  ====

Scorer and pruner
~~~~~~~~~~~~~~~~~

``score_valid`` and the six ``surv_valid`` copies stay on the free clock,
because each must fall in the cycle after it rises. Every other register of
the two units is gated (102 of 103 in the scorer, 74 of 80 in the pruner).

==========================================  ==============================  =====
registers                                   enable                          gates
==========================================  ==============================  =====
scorer sums and restart flags               ``in_valid``, or reset          1
scorer tag and row type                     ``in_valid & in_last``          1
pruner tile count and row type copies       ``fresh``, or reset             1
pruner held pair                            ``fresh``                       1
pruner survivor tag                         ``last_tile``                   1
==========================================  ==============================  =====

Row unit
~~~~~~~~

Cycle 0 of a transfer is the cycle of ``in_valid`` and
``valid_delay[k]`` is high in cycle ``k+1``. Each kernel instance has its own
gate, open in every cycle in which one of its three stages holds a row of
the transfer. The ADST kernels stay open one cycle longer for the second
phase. The kernel has a single clock pin, so the eight-point kernels are the
largest gated groups.

=====================================  ==========================  =============================================  ====
gate                                   open in                     registers                                      bits
=====================================  ==========================  =============================================  ====
``g_kernel_gate[0].u_dct_gate``        cycles 0 to 2               ``u_dct8``                                     446
``g_kernel_gate[1:2].u_dct_gate``      cycles 0 to 2               ``u_dct4_low``, ``u_dct4_high``                176
``g_kernel_gate[0].u_adst_gate``       cycles 0 to 3               ``u_adst8``                                    412
``g_kernel_gate[1:2].u_adst_gate``     cycles 0 to 3               ``u_adst4_low``, ``u_adst4_high``              202
``u_phase_gate``                       cycles 0 and 1              ``width_first``, ``width_middle``              3
``u_held_gate``                        cycle 1                     ``held_data``, ``width_idt``                   104
``u_identity_gate``                    cycle 2                     ``idt``, ``width_out``                         136
``u_select_gate``                      cycles 2 and 3              ``adst_eight``, ``adst_straight``,             24
                                                                   ``adst_crossed``
=====================================  ==========================  =============================================  ====

``valid_delay`` and the 16 phase copies ``second_phase`` stay on the free
clock, so 1,881 of the unit's 1,900 registers are gated. The first cycle of
a transfer reads the phase copies before the phase gate has opened, so they
must hold the zero that every idle cycle loads, from power-up on as well.

Quantize-rate unit
~~~~~~~~~~~~~~~~~~

The wide stages have a gate for each group of
lanes. The first group also holds the stage's tag bits (``first``,
``last``, ``surv``) and, in stage 3, ``s3_bit_sum``. The settings gates
follow the apply marker, and each is also open while ``reset_n[RESET_LOAD]``
is low, so the settings take their reset values. The RATE and QSTEP copies
load straight from the shadow registers of the register port, which sit
behind small gates of their own, so their groups are kept small enough to
be clocked about as early. Larger groups get a later clock, and hold repair
then adds cells on these paths.

================================  =============================  ===============================================  ==========
gate                              enable                         registers                                        bits
================================  =============================  ===============================================  ==========
``g_wide_gate[g].u_s1_gate``      ``in_valid``                   stage 1, lanes ``4g`` to ``4g+3``                135, 132
``g_error_gate[g].u_s2_gate``     ``s1_valid``                   stage 2, lanes ``2g`` and ``2g+1``               137, 134,
                                                                                                                  134, 134
``g_wide_gate[g].u_s3_gate``      ``s2_valid``                   stage 3, lanes ``4g`` to ``4g+3``                141, 124
``u_s4_gate``                     ``s3_valid``                   ``distortion``, ``bits``, ``s4_surv``            67
``u_cost_gate``                   ``s4_final``                   ``cost_weighted``, ``cost_distortion``,          83
                                                                 ``cost_bits``, ``cost_surv``
``u_first_gate``                  ``cost_valid & ~cost_surv``    ``first_cost``, ``first_bits``                   53
``u_record_gate``                 ``cost_valid & cost_surv``     ``rec_data``                                     96
``u_block_gate``                  ``in_valid & in_last &         ``block_seq``, ``block_size``, ``block_type``    18
                                  in_surv``
``g_scale[c].u_gate``             ``place``                      ``qscale`` of lanes ``4c`` to ``4c+3``,          184 each
                                                                 ``bias[c]``, ``bias_signed[c]``
``g_step[g].u_gate``              ``marker[0]``                  ``qstep`` of lane ``g``, RATE entries ``8g``     76 each
                                                                 to ``8g+7``
``u_lambda_gate``                 ``marker[3]``                  ``lambda``                                       32
================================  =============================  ===============================================  ==========

The staged copies of the shadow (``staged_qscale``, ``staged_qround``) and
the two bias products stay on the free clock, because the shadow gives no
sign of a write and they must follow it within two cycles. With the reset
tree, the marker and the valid bits, they are the 201 ungated registers of
the unit, so 2,396 of its 2,597 registers are gated.

A register behind a closed gate keeps its last value. No reader takes such
a value: the bank interface takes the row results only with ``p0_valid``
and ``p1_valid``, each quantize-rate stage reads the stage before it only
in cycles in which its own gate is open, and the decision reads the cost
stage only with ``cost_valid``. The distortion and bit sums add valid
columns only. This gives the same sums as adding in every cycle, because a
survivor's eight columns arrive without a gap and the sum restarts at its
first column.
