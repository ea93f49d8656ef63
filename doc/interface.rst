Interface
=========

The macro ``txs`` has three interfaces on ``clk_core`` and ``clk_cfg``: the
residual input on the west edge, the decision output on the east edge and the
register port on the south edge. The numbers of the search itself are given
in the arithmetic chapter.

Ports
-----

=============  =====  ====  ========  ==================================================
port           dir    bits  clock     function
=============  =====  ====  ========  ==================================================
clk_core       in     1               core clock, 893 ps
rst_core_n     in     1     async     core reset, active low
clk_cfg        in     1               register port clock, 4 ns, asynchronous to the core
rst_cfg_n      in     1     async     register port reset, active low
res_valid      in     1     clk_core  a transfer is offered
res_ready      out    1     clk_core  the input can take a transfer
res_first      in     1     clk_core  the transfer is the first of a block
res_size       in     2     clk_core  block size, sampled with ``res_first``
res_data       in     88    clk_core  eight 11-bit residuals, sample ``n`` in bits ``11n+10:11n``
dec_valid      out    1     clk_core  a record is offered
dec_ready      in     1     clk_core  the receiver takes the record
dec_data       out    96    clk_core  decision record
cfg_req        in     1     clk_cfg   access request, four-phase
cfg_we         in     1     clk_cfg   1 for a write
cfg_addr       in     8     clk_cfg   register address
cfg_wdata      in     32    clk_cfg   write data
cfg_ack        out    1     clk_cfg   access done
cfg_rdata      out    32    clk_cfg   read data, valid while ``cfg_ack`` is high
scan_en        in     1     clk_core  scan shift enable, 0 in functional mode;
                                      timed on the shift clock in shift
test_mode      in     1     async     test mode, 0 in functional mode
scan_in        in     16    clk_core  scan chain inputs
scan_out       out    16    clk_core  scan chain outputs
=============  =====  ====  ========  ==================================================

A transfer or record moves at a rising edge of ``clk_core`` where both valid
and ready are high. No output depends combinationally on an input.

Residual input
--------------

A block is sent as 2, 4, 4 or 8 transfers for the sizes 4x4, 4x8, 8x4 and 8x8
(``res_size`` 0 to 3, width by height). A transfer of an 8-wide block holds
one row, sample ``n`` in column ``n``. A transfer of a 4-wide block holds two
rows, samples 0 to 3 the upper one. Rows are sent top first.

=================================  =========================================
case                               outcome
=================================  =========================================
``res_first`` outside a block      starts a block of size ``res_size``
no ``res_first`` outside a block   accepted and discarded
no ``res_first`` inside a block    next rows of the block; the block ends
                                   with its last transfer
``res_first`` inside a block       starts a new block; the unfinished one
                                   is discarded without a record and its
                                   bank slot and queue entry pass to the
                                   new block
=================================  =========================================

``res_ready`` is a register and depends on no input of the same cycle. It is
low:

* in the cycle after an accepted transfer, so transfers are at least two
  cycles apart;
* outside a block, while the eight entries of the record queue are reserved
  (an entry is reserved when a block's first transfer is accepted, and freed
  when its record is accepted, or by a core reset);
* inside a block, when the next transfer would be the block's last and would
  be accepted fewer than 16 edges (32 at one lane) after the edge that
  accepted the previous block's last transfer;
* in every cycle after the second ``clk_core`` edge that follows the fall of
  ``rst_core_n``, until the core has left reset.

It is high in every other cycle. A transfer with ``res_first`` offered inside
a block while the third rule holds waits like any other transfer.

Decision output
---------------

Records leave in the order of the blocks' last transfers, one for every
block that was not discarded. A record is offered from the cycle in which it
is due until it is accepted, and records held back by ``dec_ready`` follow
each other without a gap. ``dec_data`` holds while ``dec_valid`` is high and
``dec_ready`` low. The record queue holds eight records, and the input
reserves an entry for every block, so back-pressure stops the input and never
loses a record.

The latency of a block is the number of ``clk_core`` edges from the edge that
accepts its last transfer to the edge that accepts its record. With
``dec_ready`` held high it is the same for every block and every size: 68
cycles at two lanes (80 at one).

Register port
-------------

An access is a four-phase handshake on ``clk_cfg``:

1. The master drives ``cfg_we``, ``cfg_addr`` and ``cfg_wdata``, then raises
   ``cfg_req``, and holds all four until ``cfg_ack`` rises.
2. The access takes place in the core. ``cfg_ack`` rises with ``cfg_rdata``.
3. The master drops ``cfg_req``, and may then change the fields.
4. ``cfg_ack`` falls. The master raises ``cfg_req`` for the next access only
   after it has seen ``cfg_ack`` low.

The fields may be driven in the cycle in which ``cfg_req`` rises and changed
in the cycle in which it falls.

An access takes about 5 ``clk_cfg`` cycles from ``cfg_req`` to ``cfg_ack``
(two synchronizer stages each way). A write to ``APPLY`` takes longer while
blocks are in the quantize-rate unit: its acknowledge follows the copy
described below, at most 60 ``clk_core`` cycles plus the synchronizers.

Register map
~~~~~~~~~~~~

Writes go to shadow settings. A write keeps the low bits of ``cfg_wdata``
that the register holds. Reads return the shadow value, zero-extended.

=========  =======  ====  ===================  ==============================
address    name     bits  reset value          function
=========  =======  ====  ===================  ==============================
0x00       QSTEP    12    40                   quantizer step
0x01       QSCALE   16    1638                 quantizer scale, about
                                               65536 / QSTEP
0x02       QROUND   12    13                   dead-zone rounding offset
0x03       LAMBDA   16    32                   rate weight
0x04       APPLY    0     0                    write: copy every shadow value
                                               to the active settings; reads
                                               return 0
0x40-0x7F  RATE[n]  8     min(4n + 4, 255)     bit cost of level ``n``
                                               (``n`` = address - 0x40)
others              0     0                    writes ignored, reads 0
=========  =======  ====  ===================  ==============================

Every access is acknowledged, including those to unmapped addresses.

When settings take effect
~~~~~~~~~~~~~~~~~~~~~~~~~

The active settings are used by the quantize-rate unit. A write to ``APPLY``
copies the shadow settings to the active settings at the boundary between two
blocks in that unit, at once if no block is in it, and ``cfg_ack`` follows the
copy. As a result:

* a block whose first transfer is accepted after ``cfg_ack`` rises uses the
  new settings;
* a block whose record was accepted before ``cfg_req`` rose used the old
  ones;
* any other block uses either the old or the new set, never a mix. Which one
  is not specified.

Shadow writes without ``APPLY`` change no block.

Resets
------

Each reset pin is taken asynchronously by the synchronizer of its own domain
and released synchronously. The domain's handshake outputs are forced low from
the second edge of its clock after the fall, and the rest of the domain is
reset after that. A pin must be held for at least eight cycles of its clock.

``rst_core_n`` alone:

* ``res_ready`` and ``dec_valid`` are low in every cycle after the second
  ``clk_core`` edge that follows the fall of the reset. The reset passes a
  synchronizer and two plain flops before it reaches them, so they change
  only at an edge of their own clock. A transfer accepted at either of those
  two edges is discarded with its block, and a record accepted at either of
  them is lost.
* Every block in flight is discarded without a record, the record queue is
  emptied and all reservations are freed. ``SEQ`` starts again at 0.
* Shadow and active settings return to their reset values.
* ``cfg_ack`` is forced low on the ``clk_cfg`` side in every cycle after the
  second ``clk_cfg`` edge that follows the fall of the reset, and the request
  is not forwarded to the core until the core has left reset and its
  acknowledge is seen low. An access still waiting for its acknowledge is
  therefore performed again, in full, after the reset. Every write
  acknowledged before ``cfg_ack`` is forced low is undone by the reset.
* ``res_ready`` rises again at the ninth ``clk_core`` edge after
  ``rst_core_n`` rises (the seventh with ``test_mode`` at 1), and the first
  transfer accepted after that is handled as after power-up.

``rst_cfg_n`` alone:

* ``cfg_ack`` is low in every cycle after the second ``clk_cfg`` edge that
  follows the fall of the reset.
* The core sees no request while the reset lasts. A write that the core has
  already performed stays performed. An access not yet acknowledged when ``rst_cfg_n`` falls may or may not be
  performed, never in part (an ``APPLY`` copies at one block boundary), and
  if its request is still high after the reset it is then performed in full.
  Settings, blocks and records are not touched.
* ``cfg_rdata`` is not reset.

Both resets may be asserted together, with the same results.

The request forwarded to the core is cleared as soon as either reset pin
falls, and none is forwarded until the register port takes requests again,
so the core performs no request raised while a reset lasts.

After a reset, the register port takes a request that is already high at the
tenth ``clk_cfg`` edge after the last rise of either reset pin (the eighth
with ``test_mode`` at 1), and the access then runs as any other, so a read or
a plain write to an idle core sees ``cfg_ack`` rise three or four
``clk_cfg`` edges later at the functional clocks, and an ``APPLY`` to an idle
core five.

Test mode
---------

In functional mode ``scan_en`` and ``test_mode`` are 0. With ``test_mode`` at
1 the reset pins drive the resets directly, without the synchronizers. With
``scan_en`` at 1 every clock gate is open and the 16 scan chains shift on
``clk_core``, chain ``n`` from ``scan_in[n]`` to ``scan_out[n]``. In the RTL
``scan_out`` is tied low, and the chains are stitched in the layout. The tester
changes ``scan_en`` on the shift clock between the shift and the capture
cycles, within the shift mode's port budget (4 ns, minimum 0), and sign-off
times it from the port in that mode.
