R14 register polarity and fanout copies in synthesis
====================================================

Release 1.0 synthesizes 103,204 cells, 17,473 of them registers, and
places 110,390. The next release must place at most 99,000 cells and draw
at most 66.5 mW at the same outline, with every target of the
specification kept, the fanout limit of 24 loads counted through buffers
among them, and with the proof against the RTL as complete as in R11. The
budget record (Area and power budget of release 1.0, Register polarity and
Registers kept by the keep policy) named two sources of cells in the
register rules of synthesis. Every register stores the RTL value, so the
kit's QN-only flops need 8,248 inverters on their outputs. The keep policy
holds the RTL's 2,706 fanout copies, which the free policy joins.

R14 asks whether synthesis can let registers store the complement while the
copies stay, or join the copies and copy again up to the fanout limit. It
is synthesis only, on the RTL of release 1.0.1 (commit 4f8578c), which is
that of the RTL freeze. Nothing was placed.

Trials
------

Each trial is a synthesis of the release RTL with some register rules
changed (Tools, Budget trials), on 4 threads, with the stages that guide the
proof. ``scripts/register_loads.py`` counted each netlist: loads are the
input pins and ports behind a register output, through buffers and
inverters, as the fanout report counts them after routing. The changes are:

============  ==================================================================
change        rule
============  ==================================================================
free          registers that are equal or constant from reset may be joined,
              and may store the complement
equal         with free, registers that equal others are kept
polarity      the rule that every register stores the RTL value is dropped
fanout        a register with more than 24 loads is copied until each copy has
              at most 24
unreset       registers without a reset may be copied too
============  ==================================================================

=========================  =======  =========  ======  =========  =======  =======  ==========  ==========
changes                    cells    registers  copies  output     largest  outputs  complement  clock miss
                                                       inverters  loads    over 24  flops       (ps)
=========================  =======  =========  ======  =========  =======  =======  ==========  ==========
none (release)             103,204  17,473     0       8,248      22       0        0           78
free equal                 101,095  17,475     0       8,078      21       0        0           95
free equal polarity        101,095  17,475     0       8,078      21       0        0           95
free                       95,128   14,778     0       6,592      503      287      1           117
free polarity              92,638   14,778     0       5,011      504      268      4,613       98
free fanout                95,903   14,805     27      6,347      385      266      1           77
free fanout polarity       93,852   14,805     27      5,054      508      265      5,287       86
free fanout unreset        100,631  15,894     1,217   7,024      59       231      1           147
free fanout unreset        101,859  15,916     1,239   6,192      73       191      5,024       111
polarity
=========================  =======  =========  ======  =========  =======  =======  ==========  ==========

The clock miss is synthesis's own estimate of the layout. The trial without
any change equals the release build byte for byte, the stages included, and
free equal polarity equals free equal.

Polarity with the copies kept
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

No setting of synthesis keeps the RTL's registers by name and lets them
store the complement. Under the keep policy the polarity rule changes
nothing (budget record). Under the free policy with equal registers kept,
the copies stay (17,475 registers, 21 loads at most), but no register
stores the complement with or without the rule, and the two netlists are
the same. That build is 2,109 cells smaller than the release, mostly from
how the free policy builds arithmetic (678 more full adders against 1,135
fewer XOR and XNOR cells and 521 fewer majority cells). Only 170 output
inverters go, and the clock miss grows from 78 to 95 ps.

Joining and copying again
~~~~~~~~~~~~~~~~~~~~~~~~~

Once the copies are joined, the bank and kernel selects drive hundreds of
loads (503 from ``u_bank_if.col_pick[0][3]``). The budget record's figure
of 66 pins counted only the data and enable pins of registers on one net.
The copy rule with the limit of 24 made only 27 copies, because it leaves
registers without a reset single (393 of them, such as
``u_quant_rate.lambda``) and those of the configuration port's crossing.
Allowed to copy registers without a reset, it made 1,217 copies, but 231
register outputs still have more than 24 loads (59 at most, and 46 on the
copies themselves), the build is back to 100,631 cells and the clock miss
grows to 147 ps. With the polarity rule dropped as well it is larger still.

The only combination that keeps the fanout target is therefore free equal.
At the release's growth in layout (7,186 cells) it would place about
108,300 cells, against 99,000. Its 170 fewer output inverters are about
0.04 mW at the release's power per inverter of that class (estimate).

Proof against the RTL
---------------------

The checker's part of the cut proof (record R11) ran by hand on two trial
netlists with its budget of 30 minutes, against the reference of the
release RTL. Free equal had 4 threads, free polarity 3 and its bad input 1
beside it. The bit lists came from free equal, in which
each of the 134 cut and 1,602 observed bits of the ADST8 instances has a
flop of its own name. The stand-in's part was not run on any trial.

=============================  ===========  =======  ============================================
netlist                        stages cut   time     result
=============================  ===========  =======  ============================================
free equal                     27 of 27     30 min   no answer, 12,183 points undecided
free polarity, record given    28 of 28     30 min   no answer
free polarity, one bit's       28 of 28     28 min   no answer, no relation between the
polarity wrong in the record                         registers found (must fail, and did)
=============================  ===========  =======  ============================================

On the release netlist the same part closes in about 3 minutes (R11). On
free equal the checker's guided search stopped at 90 points, the data
inputs of the first-stage registers ``f[2]``, ``f[6]`` and ``f_sign`` of
``u_surv_lane.u_adst8``. The free policy builds the kernels' arithmetic
otherwise, and the points that the checker cannot decide move from outputs
2 and 5 to the kernel's first stage. The cut would have to move with them,
and the stand-in's list too. That was not tried, so the proof does not
close for free equal as it stands.

In free polarity 791 of the 1,736 register bits of the ADST8 instances are
held by flops that store the complement, and 96 are joined to an equal
register (the sign copies ``y_sign``, ``f_sign`` and ``d_sign``, and top
bits of ``f`` and ``d``). The cut script drove each cut flop's output net
through an inverter, which is right only for a flop that stores the RTL
value, and its check of each flop (a lone QN that is the complement of the
D value taken) is a property of the cell, which passes either way. On this
netlist it stopped at the joined bits::

  FAIL  the netlist has no flop for g_lane[0].u_col_lane.u_adst8.y_sign[5], g_lane[0].u_col_lane.u_adst8.y_sign[2], g_lane[0].u_col_lane.u_flip8.y_sign[5], g_lane[0].u_col_lane.u_flip8.y_sign[2]

``scripts/cut_registers.py --record`` now takes the register record of the
build. The record gives for every bit the flop that holds it and whether
that flop's output carries the bit or its complement. A cut input drives a
flop's output net through a buffer where the flop stores the complement and
through an inverter otherwise, an observed output reads it the same way,
and a bit joined to a cut register takes that register's cut input in the
reference. The script fails when a bit has no flop in the record, when the
record names another pin, and when a cut flop also holds a bit that is not
cut::

  stages cut: 28, left out: none
  cut 134 register bits and observed 1602 from build/txs/eq/reference.v and build/trials/free_polarity/txs.v
  FAIL  the flop g_lane[0].u_col_lane.u_adst8.y[35]$_DFF_P_ also holds g_lane[0].u_col_lane.u_adst8.y_sign[0], which is not cut

The last line is from a copy of the record in which ``y_sign[0]`` was moved
onto the cut flop of ``y[35]``. Without ``--record``, and with the record of
the release build, the script writes the same reference, netlist and stages
as before, byte for byte, so the make targets were left as they are.

With the record, the checker on free polarity stopped at 32 points of the
same kernel register ``f[2]`` that free equal left open. The checker
compares with free registers, so it needs no partner of the same name and
polarity for each register, and the last stages of synthesis still hold
the registers with the RTL value. It followed the registers that store the
complement once the cut had the right polarity. With one cut bit's
polarity wrong (``u_col_lane.u_adst8.y[35]``) it found no relation
between the registers at all and gave no answer. That input fails, as it
must, but as no answer rather than as a difference.

Sign-off's RTL comparison
-------------------------

Sign-off's RTL comparison pairs the final netlist with the RTL register by
register. Its help names renamed, merged and cloned registers among what
it follows, and registers that store the complement are not among them,
which is why the release keeps the same-polarity rule (Tools, Synthesis).
Registers that it cannot follow go into the ``[[retimed]]`` table of the
configuration by name pattern, and everything that they feed then rests on
sign-off's 64 random runs of 20,000 cycles instead of a proof.

Free equal keeps every register of the release and two more bits
(``stage_first[1]`` and ``stage_first[2]`` of the column lane), and none
stores the complement, so it should need no entry. In free polarity the
4,613 flops that store the complement lie in every unit but the bank
wrappers, so the table would have to name twelve units::

  [[retimed]]
  registers = ["g_lane[0].u_col_lane.*", "g_lane[0].u_scorer.*", "u_bank_if.*",
               "u_cfg_port.*", "u_input.*", "u_out_queue.*", "u_pruner.*",
               "u_quant_rate.*", "u_reset_ctrl.*", "u_row_unit.*",
               "u_sequencer.*", "u_surv_lane.*"]
  reason = "synthesis stores registers as their complement where that saves inverters"

Nearly all of the design would then rest on the random runs, so the
comparison would be less complete than now. Sign-off was not run on any
trial.

Not run
-------

* No trial was placed, routed or timed by sign-off, so placed cells, power
  and slack are not known. The placed figure of free equal is the release's
  growth added to its synthesized cells, an estimate.
* The stand-in's part of the cut proof was not run on any trial, and
  ``scripts/prove_kernels.py`` still takes each register bit from a flop of
  its own name in the RTL's polarity. On a netlist with joined bits its
  listing fails, and on one whose flops store the complement its cones
  would be built in the wrong polarity. It needs the record too before a
  proof of such a netlist could hold.
* The checker's part did not close on either trial. Cutting the kernels'
  first stage was not tried.
* Where the copy rule's own count of loads and the count of the fanout
  target part, after the copies are made, was not found.
* The full cut proof of the release netlist (``make eq-rtl-synth``) was not
  run again. Its figures are those of R11.
