Cilacap-TXS specification
=========================

Cilacap-TXS is the inter transform-type search engine of a 4K60 encoder. For
every 4x4, 4x8, 8x4 or 8x8 residual block it computes all sixteen AV1
combinations of row and column transform, keeps the two with the smallest sum
of absolute coefficients, quantizes both, and returns the one with the lower
rate-distortion cost in a 96-bit decision record. It is one flat macro,
``txs``, on ASAP7, clocked by ``clk_core`` at 893 ps, with four
``fakeram7_64x256`` first-pass banks.

The chapters of this specification are:

* the arithmetic chapter, which fixes every kernel, rounding and width;
* the interface chapter, which states what is seen at the ports and
  registers;
* the microarchitecture chapter, with the units, the bank map and the cycle
  schedule;
* this chapter, with the targets, clocks, resets, modes, floorplan, power
  grid and clock tree.

Targets
-------

All timing targets hold at SS, 0.63 V, 100 C with 5% OCV, and hold also at
FF.

===============================  ===============================================
target                           value
===============================  ===============================================
``clk_core``                     893 ps (1.12 GHz), uncertainty 30 ps setup,
                                 8 ps hold
``clk_cfg``                      4 ns, asynchronous, register port only
scan shift                       100 MHz on both clocks, 16 balanced chains
latency                          at most 72 cycles at two lanes (88 at one),
                                 the same for every block
throughput                       one 8x8 block per 32 cycles per column lane
clock insertion delay            at most 350 ps
clock skew                       at most 80 ps, bank clock pins included
stage use                        every row, column and quantize stage uses at
                                 least 70% of the period after routing
register fanout                  at most 24 loads, counted through buffers
SLVT share                       at most 28% of cells
static IR drop                   at most 2% per rail, 3 mW per bank
===============================  ===============================================

Sizing
------

The number of column lanes, ``COL_LANES`` in the package, is 1. The first
synthesis counted 146,640 cells at two lanes and 105,273 at one, and the
lane count is the one whose placed count lies nearest the planned 50,000.
At one lane each block takes a slot of 32 cycles, and its record is accepted
80 cycles after its last transfer, which leaves 8 cycles of the 88-cycle
limit for stages that timing closure may add. The RTL supports two lanes
unchanged (slot of 16 cycles, latency 68 of 72).

The widened survivor lane and quantize-rate unit (16 coefficients a cycle,
about 13,000 more cells) would save eight cycles of latency. The RTL meets
the latency limit at either lane count with three-stage kernels and eight
coefficients a cycle, so the widened datapath is not built.

Outline
-------

The RTL is frozen at commit a3144c1. From there on, every RTL change needs
a reason from a report, a review or a failing test, and is recorded in the
runs.

The outline is derived from the synthesized area of the frozen RTL. The
standard cells of the synthesized netlist take 14,817.2 um2 and the four
banks 6,224.4 um2, so a core of 38,966.0 um2 gives 54% utilization. At an
aspect ratio of about 1.6 the core is 247.158 um by 157.680 um (584 rows of
4,577 sites, aspect 1.57), and the die, with a margin of 2.16 um on every
side for the supply rings' vias and the pins, is 251.478 um by 162.000 um
(40,739 um2). The row count is a multiple of eight, so the core's top edge
lies on the M4 pitch and the bank pins, flush with the north edge, land on
tracks. Scan flops, the clock tree, hold buffers and timing repair raise
the placed utilization to about 61%.

Later RTL keeps this outline, whatever its synthesized area, so the
starting utilization falls as the cells shrink. Every pin also keeps the
place that release 1.0 gave it, so a parent keeps its abstract from one
release to the next.

Clocks
------

==========  ==============================  =======================================
clock       source                          registers
==========  ==============================  =======================================
clk_core    port at the southwest corner    all but the register port's own side
clk_cfg     port on the south edge          the register port's input, acknowledge
                                            and read-data registers, the reset
                                            synchronizers of that side
==========  ==============================  =======================================

The two clocks are asynchronous. Three signals cross them, each through a
two-flop synchronizer: the registered request into ``clk_core``, the core
acknowledge into ``clk_cfg``, and ``rst_core_n`` into ``clk_cfg``. The
request's fields and the read data are held stable across the handshake and
are taken as qualified data.

Resets
------

Each domain has an active-low reset pin, asserted asynchronously into a
reset synchronizer of two flops. Two plain flops of the domain follow it and
force the domain's handshake outputs low, so those outputs change only at an
edge of their own clock. The rest of the domain is then reset synchronously
through a tree of register copies, each with at most 24 loads, and the tree
is released before the handshake outputs are enabled again. ASAP7 has no
scan flip-flop with an asynchronous reset, so only the reset synchronizer
flops and the first stage of the register port's request synchronizer have
one, and they are kept off the scan chains. That stage is cleared at once
by either pin through the reset synchronizers, so that no request raised in
a reset reaches the core. The synchronized reset is
ORed into the enable of every clock gate whose registers it resets.

Modes
-----

=====  ==========================  ===========================================
mode   settings                    clocks
=====  ==========================  ===========================================
func   scan_en 0, test_mode 0      clk_core 893 ps, clk_cfg 4 ns
shift  scan_en 1 while shifting,   both 10 ns, in phase from the tester
       0 in capture; test_mode 1
=====  ==========================  ===========================================

In ``shift`` the reset pins bypass the synchronizers, every clock gate is
open, and the 16 chains shift. The one chain that holds both ``clk_cfg`` and
``clk_core`` flops has a lockup latch where it passes from one to the other.

Floorplan
---------

The macro is a rectangle of about 1.6:1, long side east-west, at 54%
utilization over cells and banks. The residual pins are on the west edge,
the decision pins on the east edge and the register port on the south edge,
east half. Scan and test pins are on the south edge, west half, and the
clocks and resets at the southwest corner.

The four banks (33.25 x 46.8 um each) form a 2x2 cluster flush with the
north edge, from about x = 30 um to x = 127 um. The west pair is mirrored so
that its pins face east, the east pair faces west, and the channel of about
30 um between them holds the bank interface with room for the hold buffers of
the bank inputs. The row unit lies west of the cluster, the column lanes and
scorers east of it with the staging nearest the channel, the survivor lane
in the strip south of the cluster, and the quantize-rate unit and output
queue on the east side, next to the decision pins and the register port.

Signals use M1 to M7.

Power grid
----------

The grid has M1 and M2 rails, M5 and M6 straps at a pitch of 5.4 um with M5
over the banks to reach their M4 supply pins, M7 straps of 0.544 um at
16.2 um, and M8 and M9 straps of 1.6 um at 20 um. Each layer is joined to the
next wherever their straps cross, so every M8 strap reaches the lower grid
through M7. The block's supply pins are its M9 straps. The static drop
budget is 2% of the supply on each rail, with 3 mW in each bank.

A grid with M5-to-M8 via stacks in place of M7 straps lost the stacks that
met an M6 strap of the other net, so whole M8 straps were left floating and
the south edge dropped 11% on VDD. The floorplan stage now stops on any grid
via that the grid generator reports as not placed.

Clock tree
----------

The ``clk_core`` tree starts at the southwest corner with a trunk on M6 and
M7 under a rule of double width and double spacing, runs to the centroid of
the sinks, and feeds the bank clock pins and the register groups from there.
The bank clock pins are fed at the median register arrival, by one or two
buffers from a net on the path of the nearest leaf. The leaves beside the
banks are among the latest of the tree, and a bank clocked with them was the
latest sink of all, which the skew counts in full. Hold at the bank inputs
is left to hold repair. The feeds are timed with the extraction rules,
which foretell the routed bank arrivals to within a few picoseconds. Once
the tree is evened out, the buffers above the latest registers are sized up
one step at a time while the spread of register arrivals narrows, and the
cells of the clock network keep their SLVT flavour when the flow holds the
SLVT share. Clock gates sit with their register groups.
