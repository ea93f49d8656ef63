Integration
===========

The macro ``txs`` is a flat hard block on ASAP7 with one supply pair, two
clocks and three interfaces. The residual input lies on its west edge, the
decision output on its east edge, and the register port, the test pins and
both clocks on its south edge, with ``clk_core`` at the southwest corner
where the encoder's clock spine ends. Figures are those of the routed layout
that the closing run R36 built from commit 10f6004, and are marked with R36.
Figures that R36 does not give are those of R25, the closing run of release
1.1 (commit 9d59e68), and are marked with R25. Figures that rest on the
banks' typical-only model are marked as estimates. Where a figure moved from
release 1.0 (run R08), the text says by how much and why.

Outline and pins
----------------

=================  ===================================================
item               value
=================  ===================================================
die                251.478 um by 162.000 um, origin at the southwest
                   corner, long side east-west
core               247.158 um by 157.680 um, 2.16 um in from each edge
routing            M1 to M7 for signals, M8 and M9 only for the supply
                   grid
abstract           M1 to M8 closed over the whole macro, M9 open
                   between the supply pins
=================  ===================================================

Signal pins are 24 nm wide and 84 nm deep, on M4 at the west and east edges
and on M5 at the south edge. The north edge has no pins, because the four
banks lie flush with it.

=====================================  =====  =====  =====  ======================
pins                                   count  edge   layer  span (um)
=====================================  =====  =====  =====  ======================
``res_*`` (residual input)             93     west   M4     y 54.9 to 114.4
``dec_*`` (decision output)            98     east   M4     y 50.4 to 94.2
``clk_core``, ``rst_core_n``           2      south  M5     x 7.9 to 8.0
``scan_*``, ``test_mode``              34     south  M5     x 10.1 to 121.7
``clk_cfg``, ``rst_cfg_n``             2      south  M5     x 131.6 to 131.7
``cfg_*`` (register port)              75     south  M5     x 133.7 to 249.4
``VDD``, ``VSS``                       13+13  top    M9     full height, see Supply
=====================================  =====  =====  =====  ======================

The outline and every pin are those of release 1.0, and the floorplan check
of R36 holds its core to 247.158 um by 157.680 um. The outline is the one
fixed at RTL freeze (specification, Outline), and the floorplan places each
signal pin where release 1.0 placed it (``flow/txs/pins.tcl``), whatever the
netlist, so that a parent keeps its abstract. In R36 all 304 signal pins lie
at those places, and the abstract is the same file as those of release 1.0.1
and R25, with the same size and checksum in ``MANIFEST.txt`` (48,251 bytes,
sha256 ``b38c1ee87358e71fffc7815672963e86473b05145b19394f5032ae977a60dbc4``).

The functions of the ports are given in the interface chapter.

Clocks
------

The ``clk_core`` tree runs from the clock pin at the southwest corner to the
centroid of the sinks before it fans out, and it is built of SLVT buffers
(all 1,291 of its buffers in R36). The four bank clock pins hang on the
register tree, each behind one or two buffers of its own that clock the bank
near the median register arrival, and the tree is evened out once the banks
are on it. The buffers on the path of the latest register are then sized up
one step at a time, as long as each step narrows the spread of the register
arrivals. The SLVT share limit of the layout, which turns the SLVT cells
with the most slack into LVT ones, leaves every cell that drives a clock net
as it is. ``clk_cfg`` enters on the south edge next to the register port.
The two clocks are asynchronous, and no path is timed between them (the
crossings are bounded by ``set_max_delay``).

The parent balances its own sinks against the block's insertion delay. The
timing models carry it as the clock tree paths of the clock pins, and the
mean arrival at the block's registers is the reference of every port budget.

==========  =======  =====================  ===================  ==================
clock       corner   model, earliest (ps)   model, latest (ps)   mean arrival (ps)
==========  =======  =====================  ===================  ==================
clk_core    slow     212.8                  243.3                253.1
clk_core    fast     140.3                  164.0                163.8
clk_cfg     slow     87.3                   101.6                120.0
clk_cfg     fast     59.2                   69.2                 75.6
==========  =======  =====================  ===================  ==================

The model columns are the rising-edge clock tree paths of the Liberty views
at an ideal clock transition, without derates (R36). The mean arrival is the
sign-off figure, midway between the early and late arrivals with the 5%
derates and with the constraints' ``BUFx4_ASAP7_75t_L`` driving the clock
pin, so it can lie beyond the model's latest sink (R36). The latest
``clk_core`` sink with the late derate, bank clock pins included, is 278.1
ps at the slow corner, against the limit of 350 ps. The skew is 56.1 ps
with the derates and 22.2 ps without them, against the limit of 80 ps and
the 72 ps of release 1.1. On ``clk_cfg`` the latest of its 61 sinks is
128.9 ps, and the skew 26.6 ps with the derates and 11.6 ps without (R36,
``make report-clock``). In R25 they were 292.2 ps, 66.9 ps and 29.8 ps on
``clk_core``, and 101.9 ps, 24.2 ps and 8.9 ps on ``clk_cfg``.
In release 1.0 (R08) the latest sink was 274.2 ps and the skew 57.8 ps with
the derates (25.2 ps without). The skew grew because the gates add their
delay to most sinks but not to those that stay on the free clock, and in the
trials of release 1.1 it moved between 61 and 80 ps with the derates from
one netlist to the next (records R18 and R19 to R23).

Registers are clocked through 180 clock gates (R36), against 103 in release
1.0, and each gate is enabled from registers of the block, never straight
from an input port (microarchitecture, Clock gating). The test enable of
every gate is ``scan_en``, so in shift every gate is open and every flop is
clocked. A gate sits between the tree and its registers, so its delay is
part of the insertion delay of every sink behind it, and the figures above
and the models' clock tree paths include it. At the slow corner the model's
latest ``clk_core`` path is 243.3 ps and the mean arrival 253.1 ps (R36). In
R25 they were 255.7 ps and 260.2 ps, 16.4 ps and 12.1 ps more than in release
1.0 (R08), because most registers now sit behind a gate. The gating steps of
record R18 added 7 to 19 ps of insertion delay in the same way.

Block timing
------------

Sign-off times the routed layout in both modes at three corners, with the
extracted parasitics, the 5% derates and the clock uncertainty of the
constraints. The table gives the worst slack over all timed paths (R36, an
estimate where a path touches a bank). The typical corner (TT) is timed
beside the slow and fast ones that the timing models cover.

=====  ======  ============  ============
mode   corner  setup (ps)    hold (ps)
=====  ======  ============  ============
func   SS      +20.2         +25.3
func   TT      +200.5        +14.8
func   FF      +246.2        +9.6
shift  SS      +607.5        +25.3
shift  TT      +697.4        +14.8
shift  FF      +744.9        +9.6
=====  ======  ============  ============

Setup at the slow corner has 20.2 ps of slack (R36), against 16.1 ps in R25
and 14.2 ps in release 1.0 (R08), and above the +15.2 to +19.7 ps that
sign-off read on the trial layouts of release 1.1 (R18 to R22). Hold at the
fast corner has 9.6 ps (R36), against 11.0 ps in release 1.0, because the
routed hold repair now pads only the ends under its 10 ps margin, where that
of release 1.0 also padded ends just above it (record R18).

Port budgets
------------

Every budget counts from the mean clock arrival at the block's registers, so
the parent's clock at the block's registers, not at its clock pin, sets the
time that the block leaves to the outside. In the hand-off constraints this
reference is one register clock pin, named with ``-reference_pin``, whose
arrival is nearest the mean at both corners. In R36 these are
``u_surv_lane.u_dct8.g_eight.d[5][4]$_DFF_P_/CLK`` for ``clk_core`` and
``u_cfg_port.field_wdata[3]$_DFF_P_/CLK`` for ``clk_cfg``, in the
functional and in the shift copy alike. The register nearest the mean is
found again for every layout, so it changes from one release to the next
(``u_row_unit.idt[6][3]`` and ``u_reset_ctrl.cfg_rst_n`` in release 1.0).

======================================  =====  ============  ===================  ==================
ports                                   mode   clock         outside delay (ps)   inside (ps)
======================================  =====  ============  ===================  ==================
``res_valid``, ``res_first``,           func   clk_core      360 max, 0 min       533 input
``res_size``, ``res_data``
``res_ready``                           func   clk_core      360 max, 0 min       533 output
``dec_ready``                           func   clk_core      450 max, 0 min       443 input
``dec_valid``, ``dec_data``             func   clk_core      450 max, 0 min       443 output
``cfg_req``, ``cfg_we``, ``cfg_addr``,  func   clk_cfg       1800 max, 0 min      2200 input
``cfg_wdata``
``cfg_ack``, ``cfg_rdata``              func   clk_cfg       1800 max, 0 min      2200 output
``scan_in``                             func   none          ``set_max_delay``    893 to any
                                                             893                  register
``scan_out``                            func   clk_core      446 max, 0 min       447 output
``rst_core_n``                          func   none          ``set_max_delay``    893 to the
                                                             893                  synchronizers
``rst_cfg_n``                           func   none          ``set_max_delay``    4000 to the
                                                             4000                 synchronizers
data, test and register ports           shift  both, 10 ns   4000 max, 0 min      6000
======================================  =====  ============  ===================  ==================

Inputs are constrained with a ``BUFx4_ASAP7_75t_L`` driver, outputs with a
load of 4 fF, and the decision outputs with 10 fF, because mode decision
lies farther away. No output depends combinationally on an input, and the
models of R36 hold no combinational arc. Hold at the ports is met with a
minimum outside delay of 0 ps at both corners (R36).

The timing models have no input drivers, so the parent adds its own. They
are also written without the block's 5% derates and clock uncertainty, which
the parent's own constraints apply to the macro's arcs. The table compares a
few model arcs with the block's own timing of the routed layout in the same
conditions (no driver, the loads above, ideal transitions at the ports, no
derate and no uncertainty), and gives the block's figure with its derates and
setup uncertainty beside them (R36, the model read at the load and the
pin's own capacitance, below). The models have been written without the
derates since the release run R12 of release 1.0.1, as described below the
table.

======  ======================================  ===========  ===========  ============
corner  arc                                     block (ps)   model (ps)   derated (ps)
======  ======================================  ===========  ===========  ============
slow    ``dec_valid`` clock to output, late     505.4        506.1        530.7
slow    ``dec_valid``, early                    375.1        374.9        356.3
slow    ``res_ready``, late                     586.4        586.9        615.7
slow    ``res_ready``, early                    427.4        427.1        406.0
slow    ``res_data`` setup, worst bit           -85.3        -85.3        -38.0
slow    ``cfg_req`` setup                       3.7          3.7          41.5
fast    ``dec_valid``, late                     302.0        302.5        317.1
fast    ``dec_valid``, early                    227.9        227.9        216.5
fast    ``res_ready``, late                     352.1        352.4        369.7
fast    ``res_ready``, early                    259.7        259.5        246.7
fast    ``res_data`` setup, worst bit           -75.4        -75.4        -34.7
fast    ``cfg_req`` setup                       -10.0        -10.0        24.8
======  ======================================  ===========  ===========  ============

Each output pin of a model carries the capacitance of the block's own wire
from the port driver to the pin (0.55 fF on ``dec_valid`` and 4.78 fF on
``res_ready`` in R36, whose ``res_ready`` driver is placed 27.4 um in from
the west edge), and its clock-to-output tables are indexed by the whole net,
so the parent's timer adds that capacitance to its own load, as the
comparison does. A driver placed far from its pin raises the figure. In the
layout of R15, 31 um away, ``res_ready`` carried 4.8 fF. The clock-to-output
arcs of the models agree with the block's own timing within 0.7 ps, and the
setup arcs within 0.1 ps, well inside the limit below (R36). Such
differences lie between the router's timing, which writes the models, and
the timing of the comparison on the same layout. None of these paths passes
a bank. ``make handoff`` fails when a model arc is more than 5 ps or 2%
optimistic against the block's own timing, or when a load lies beyond a
model's table.

In R25, against release 1.0 (R08), the clock-to-output arcs at the slow
corner moved by -25.1 to +49.1 ps, and the worst setup arc of ``res_data``
went from -40.5 ps to -75.4 ps, because the gated RTL brings a new netlist,
placement and clock tree behind the same pins. In R36 that arc is -85.3 ps.

The models of R10 and earlier were written with the 5% derates of the
constraints still set. The model writer counts derates into its checks but
not into its delays and clock tree paths, so the clock-to-output arcs came
out nominal while every setup arc held the late derate of the path from the
port and the early derate of the capture clock path. The setup arcs asked
4.6 to 18.5 ps more than the block needs. The split below is taken from the
router's path reports of the worst bit (``res_data[49]``, captured by
``u_input.row_data[49]`` behind the input stage's clock gate) and of
``cfg_req`` with and without the derates.

======  ==================  =============  ==========  =============  ============
corner  arc                 R10 model      data path   capture clock  R12 model
                            (ps)           late (ps)   early (ps)     (ps)
======  ==================  =============  ==========  =============  ============
slow    ``res_data`` setup  -22.0          7.3         11.0           -40.4
slow    ``cfg_req`` setup   41.4           4.0         3.7            33.7
fast    ``res_data`` setup  -46.2          3.6         7.2            -57.0
fast    ``cfg_req`` setup   13.2           2.2         2.4            8.7
======  ==================  =============  ==========  =============  ============

In R12 at the slow corner the data path of ``res_data[49]`` was 146.8 ps
and its capture clock path 220.3 ps without the derates, against 154.1 ps
and 209.3 ps with them. The setup uncertainty enters only the minimum period
arcs, and the reconvergence pessimism is 0 on both paths, with and without
the derates. The writer and the comparison both take the propagated
clock from the clock pin, no input driver and ideal transitions at the clock
and data pins, which is the first entry of both axes of the setup table.

With the derates and the uncertainty removed, the other checks of the models
are nominal as well. From R10 to R12 the setup arcs of all inputs fell by
7.7 to 35.8 ps at the slow corner and 4.5 to 19.7 ps at the fast corner, the
hold arcs by 7.8 to 21.3 ps and 4.6 to 12.5 ps (first table entry), and the
minimum period of ``clk_core`` from 882.4 ps to 808.6 ps at the slow corner
and from 571.0 ps to 496.0 ps at the fast corner. In R36 that minimum period
is 806.1 ps and 499.8 ps. The parent's own derates and uncertainty must
cover these checks.

Resets
------

Each clock domain has its own active-low reset pin, asserted asynchronously
and released synchronously. A reset must be held for at least eight cycles of
its own clock, with that clock running. The pins may be asserted together
and released in either order.

==============  ============================================================
reset alone     effect
==============  ============================================================
``rst_core_n``  ``res_ready`` and ``dec_valid`` fall at the second
                ``clk_core`` edge after the fall. Blocks in flight and
                queued records are discarded, settings return to their
                reset values, and the register port holds ``cfg_ack`` low
                and forwards no request until the core is out of reset.
                ``res_ready`` rises at the ninth ``clk_core`` edge after the
                rise.
``rst_cfg_n``   ``cfg_ack`` falls at the second ``clk_cfg`` edge after the
                fall, and the core sees no request. Settings, blocks and
                records are kept, and ``cfg_rdata`` is not reset.
==============  ============================================================

After the last reset pin rises, the register port takes a request that is
already high at the tenth ``clk_cfg`` edge. An access that was waiting for its
acknowledge when ``rst_core_n`` fell is performed again after the reset. A
write acknowledged just before a core reset is undone by it, because the reset
returns every setting to its reset value. With ``test_mode`` at 1 the reset
pins bypass the synchronizers, and the releases come two edges earlier.

Register port
-------------

The register port is a four-phase handshake on ``clk_cfg``. The master
holds ``cfg_we``, ``cfg_addr`` and ``cfg_wdata`` with ``cfg_req`` until
``cfg_ack`` rises, drops ``cfg_req``, and raises it again only after it has
seen ``cfg_ack`` low. A read or a plain write takes about five ``clk_cfg``
cycles. A write to ``APPLY`` is acknowledged after the shadow settings have
been copied at a block boundary, at most 60 ``clk_core`` cycles plus the
synchronizers. The register map and the rules for which block sees new
settings are given in the interface chapter.
``clk_cfg`` may stop while the register port is idle and neither reset is
asserted.

Latency and throughput
----------------------

Mode decision schedules on a fixed latency. With ``dec_ready`` held high, a
block's record is accepted exactly 80 ``clk_core`` edges after the edge that
accepts its last residual transfer, for every block size, at the one column
lane that the block is built with. Sign-off's testbench measured 80 cycles
for every block on the sustained workload in R36, and so did the own
report by size (R36, ``make report-latency``):

======  ===========  ===========  ===========
size    blocks       min cycles   max cycles
======  ===========  ===========  ===========
4x4     36           80           80
4x8     44           80           80
8x4     43           80           80
8x8     277          80           80
======  ===========  ===========  ===========

The sustained interval is 32 cycles per 8x8 block (R36), and transfers of
one block are at least two cycles apart. When ``dec_ready`` is low, records
wait in an eight-entry queue and the input stops taking new blocks, so the
latency then grows by the stall.

Scan
----

The block has 16 scan chains, chains 0 to 3 of 1,096 flops and chains 4 to
15 of 1,095, chain ``n`` from ``scan_in[n]`` to ``scan_out[n]`` (R36). They
hold 17,524 flops, 57 more than the chains of release 1.0 (R08), which had
1,091 or 1,092. The gated RTL of release 1.1 has 58 more registers, and the
request synchronizer's first stage has since left the chains.
The chains are first stitched by location in vertical slabs, and each starts
and ends at the south edge next to the scan pins. Once the clock tree is
built, the flops between each chain's first and last ``clk_core`` flop are
restitched leaf by leaf in the order of the tree, so a chain follows
branches of the tree rather than a slab of the core. In R36, 16,276 of the
17,452 restitched hops join two flops of one clock leaf, 967 join two leaves
of one parent buffer, and 209 join other leaves. In ``shift`` mode the
tester holds ``test_mode`` at 1 and both resets at 1 and runs ``clk_core``
and ``clk_cfg`` in phase at 100 MHz. It drives ``scan_en`` to 1 while the
chains shift, which opens every clock gate, and to 0 for the capture
cycles, changing it on the shift clock between them. ``scan_en`` has the
shift mode's port budget: it may arrive up to 4 ns after the mean clock
arrival at the block's clock pins, and no earlier than that arrival
(minimum delay 0). From release 1.2 sign-off times its tree from the port
to every scan flop's scan enable and every clock gate's test enable at SS,
TT and FF (17,704 ends in R36). In R36 the worst ``scan_en`` end had
+5,183.4 ps of setup slack at SS and +5,533.9 ps at FF, and +49.2 ps of
hold slack at SS and +23.2 ps at FF. The register port's crossings between
``clk_cfg`` and ``clk_core`` are held to a maximum delay in shift but have
no hold check there, so capture patterns should take the receiving
registers of those crossings as unknown. ``scan_en`` and ``test_mode`` must be 0 in functional mode.

Chain 12 is the only chain on both clocks. It starts with the 56 ``clk_cfg``
flops of the register port, passes a lockup latch (``scan_lockup_*``, a
``DLLx1_ASAP7_75t_L``), and continues with 1,039 ``clk_core`` flops (R36).
A chain of odd length inverts the shifted data once, because the scan flop
has an inverting output, so chains 4 to 15 invert it and chains 0 to 3 do
not. The six reset synchronizer flops and the first stage of the register
port's request synchronizer (``req_stage1``, on ``clk_core``) have an
asynchronous clear and no scan twin, so these seven flops are on no chain
(R36). The shift simulation through every chain of the final netlist
passed, with 256 bits through each chain after its length (R36, ``make
scan-shift``).

Supply
------

``VDD`` and ``VSS`` are each 13 straps on M9, 1.6 um wide and 157.698 um
long, at a pitch of 20 um, with the first ``VDD`` strap at x = 8.16 um and
the first ``VSS`` strap at x = 5.36 um, as in release 1.0 (R36). The
parent's M9 grid lands on these straps. Below them the block's own grid runs
on M8 to M1.

The static IR-drop limit is 2% per rail over both levels. The block's own
drop is taken from ideal sources on its M9 pins to the worst cell at the
slow corner (R36, an estimate, with 3 mW for each bank), and the parent's
grid down to the M9 pins may drop the rest of the 2%.

=======  ==============  ===========  ==============
rail     block's drop    worst point  parent's share
=======  ==============  ===========  ==============
``VDD``  1.01% (6.4 mV)  bank 3       0.99%
``VSS``  1.05% (6.6 mV)  bank 2       0.95%
=======  ==============  ===========  ==============

In release 1.0 (R08) the drop was 1.02% on ``VDD`` and 1.06% on ``VSS``, both
at bank 2. It stays about the same although the logic draws less, because
the worst cell lies at a bank, whose assumed 3 mW has not changed.

Power
-----

At the slow corner on the sustained workload the block draws 64.2 mW (R36,
an estimate), 6.0 mW less than in release 1.0 (R08: 70.2 mW). Most of the
saving lies in the registers (19.6 mW in R08) and the clock network (6.1
mW), because a gated register group and its clock pins no longer toggle in
the cycles in which it holds.

==========================  ===========
part                        mW
==========================  ===========
registers                   14.7
combinational logic         19.3
clock network               5.3
four banks                  24.8
leakage, included above     3.1
==========================  ===========

The bank figure comes from their typical-only Liberty view and the assumed
3 mW each, and the activity comes from a run without cell delays, so glitch
power is left out.

Hand-off views
--------------

``make handoff`` writes the views into ``build/txs/handoff`` from the final
database, checks the abstract, the constraint copies and the timing models,
and lists the views with their sizes, checksums, the commit and the run in
``MANIFEST.txt``. ``make handoff RUN=name`` names the run there, and so
does ``make signoff RUN=name``, which passes the name on (the manifest of
R36 reads ``R36``). Without a name the manifest reads ``not named``.
``make reports`` adds the three reports.

=======================  ========================================================
file                     contents
=======================  ========================================================
``txs.gds``              layout merged with the kit's standard cells
``txs.lef``              abstract: pins, supply pins on M9, M1 to M8 closed
``txs.v``                routed netlist, fill, decap and tap cells included
``txs_slow.lib``         timing model at SS, 0.63 V, 100 C
``txs_fast.lib``         timing model at FF
``txs_slow.spef``        parasitics of the routed layout
``txs_fast.spef``        the same parasitics, named for the fast corner
``txs_func.sdc``         functional constraints
``txs_shift.sdc``        scan shift constraints
``MANIFEST.txt``         views, sizes, checksums, commit and run
``stage_balance.rpt``    stage delays after routing (``make reports``)
``fanout.rpt``           registers with more than 16 loads (``make reports``)
``latency.rpt``          measured latency and interval (``make reports``)
=======================  ========================================================

The kit ships one set of extraction rules (the platform's
``rcx_patterns.rules``), so the parasitics are extracted once and the same
SPEF serves both corners. The constraint files read nothing outside
themselves. The register that each port budget counts from is named in the
file, where the committed constraints find it with a script of the sign-off
install. They carry the block's own input drivers and output loads.

The banks have no layout in the kit. In the merged GDS of R36 the
``fakeram7_64x256`` cell holds only what its abstract gives: its outline on
layer 235/0, 643 pin shapes on M4 (40/251) and 523 pin labels (40/2). It has
no obstruction, no lower metal and no device, so DRC and LVS see the banks
as empty boxes with pins, and the bank layout must be merged in before
tape-out.

What was not checked
--------------------

* The banks' timing and power rest on a typical-only abstract model at every
  corner, with a doubled derate (10%) in place of corner data.
* The comparison covers clock-to-output and setup arcs only. The hold,
  pulse width and minimum period arcs of the models are not compared with
  the block's own timing.
* The timing models leave out path exceptions with ``-through`` or ``-to``,
  so they can be tighter than the block's own timing on the crossing paths of
  the register port.
* Flat timing of the block inside its parent, and hold with the parent's own
  clock tree, are the parent's checks.
* The GDS holds the banks as abstracts only, so no DRC or LVS of the bank
  contents was run. The kit has no LVS deck, so sign-off's LVS traces the
  GDS's metal and vias to the cells' pins and extracts no device, and it
  traces the banks to their pins only (R36).
* The clock trunk's nets run under a rule of double width and spacing, and
  sign-off's routing check holds them to the LEF's spacing, not to that
  rule's (R36).
* ``scan_en`` is timed in the shift mode from release 1.2 on, with a port
  budget of 4 ns and a minimum of 0 (Scan above). In R29 the tree
  was 802 cells in 9 levels and reached the last of its 17,705 loads (every
  scan flop and the test enable of every clock gate) 800.0 ps after the port
  at the slow corner (R29, ``make report-scan-enable``; 801 buffers and
  816.0 ps in R25). In R36 it is 810 cells in 11 levels and reaches the last
  of its 17,704 loads 671.6 ps after the port, with a worst setup slack of
  5,172.1 ps and hold slack of 51.4 ps at the slow corner (R36, ``make
  report-scan-enable``). The hold slack at FF, +23.2 ps in R36, rests on the
  flow's repair of that tree. In functional mode ``scan_en`` is a case
  constant at 0, and sign-off's crossing check takes it as static there,
  from the reason given in its configuration. In release 1.0 the tree was 2,780 of the kit's hold-delay cells in
  20 levels and took 2,157 ps, because every repair step then took the
  hold-delay cells as the smallest buffers. They are now kept for hold
  repair alone.
* The kit has no antenna rules, so sign-off checks no antennas and reports
  that check as not applicable (R36).
* R36's sign-off passed 26 checks and failed two, so it ended with SIGNOFF
  FAIL (R25's passed 28 checks, with SIGNOFF PASS). The gate-level run
  ``short_core_reset`` of the final netlist failed from every start state
  (``res_ready`` not low at the third ``clk_core`` edge of a core reset),
  while the same run passed on the synthesized netlist. That core reset fell
  in the same time step as a ``clk_core`` edge, which the testbench counted
  one edge off at gate level, and the testbench now moves such falls off the
  clock edges. The exceptions check failed the bound and the hold exception
  of the request synchronizer's clear in the shift constraints, which match
  no path there because ``test_mode`` takes the resets past the
  synchronizers, and the shift constraints no longer carry them. Six
  checks did not apply: antenna (above), frozen, rebuilt and faults
  (nothing of theirs is configured for this block), levels (no macro is a
  hardened block of the project), and record, whose 17 figures were written
  to ``runs/signoff.csv`` as the closing run's, not compared with it. Of
  the project's own checks, R36's floorplan check passed (28 of 28), every
  report passed (scan shift, the four-state run, latency, SLVT share 24.3%,
  fanout with at most 22 loads, utilization 57.1% placed and 57.8% final,
  clock, stage use and the scan enable tree), and so did every bad input of
  the cut-point proof, but the proof of the synthesized netlist failed
  (below). In R25 they all passed: the floorplan check, the
  cut-point proofs and their bad inputs, and every report (scan shift, the
  four-state run, latency, SLVT share 22.1%, fanout, utilization, clock,
  stage use and the scan enable tree), and ``make signoff`` exited with 0.
* In release 1.0 (R08, R10) the block's own proof of the synthesized netlist
  against the RTL stopped after 30 minutes with ADST8 points and about
  12,000 compare points behind them undecided. From release 1.0.1 on it is
  complete by cut points (record R11): the equivalence checker proves the
  design with 134 ADST8 register bits cut alike on both sides, and an
  open-tool stand-in proves the cones of those bits, whose proof trusts
  Yosys's lowering of the RTL. In R36 sign-off proved the routed netlist
  equal to the synthesized one with ``scan_en`` at 0 and the scan outputs
  left out, and its comparison of the RTL with the synthesized netlist
  passed with 4,602 of its 57,276 compare points resting on 20,000 random
  cycles rather than a proof. The block's own cut-point proofs of R25's
  synthesized and final netlists passed: the equivalence checker proved each
  equal to the RTL with 134 register bits cut, the stand-in proved the cones
  of the same 134 bits, and every bad input of the proof failed as it must.
  In R39, the closing run of the head, the stand-in proved the cones of
  the final netlist's 134 cut bits, but left one group of 14 bits in
  ``g_lane[0].u_col_lane.u_adst8`` of the synthesized netlist undecided at
  its limit of 2,400 s with the machine otherwise idle. The stand-in now
  builds each group's decision diagram in two fixed variable orders at
  once, and the first to finish decides. Run again on R39's build, with
  the netlists unchanged, it proved all 134 bits of both netlists (1,149 s
  and 1,100 s), and the equivalence checker proved both netlists equal to
  the RTL with those bits cut (record R39).
