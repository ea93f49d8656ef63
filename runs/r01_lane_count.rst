R01 lane count from the first synthesis
=======================================

The first synthesis of the full RTL at the slow corner, LVT cells only, gave
these counts.

=========  ========  =========  ===============  ===============================
lanes      cells     registers  area (um2)       estimated clock miss (ps)
=========  ========  =========  ===============  ===============================
2          146,640   20,810     26,340           81
1          105,273   16,462     20,918           77
=========  ========  =========  ===============  ===============================

Areas include the four banks (6,070 um2). The per-unit split at two lanes
was: column lane 32,524 cells each, survivor lane 23,034, quantize-rate unit
20,041, row unit 19,544, bank interface 5,363, each scorer 3,276, the rest
under 2,500 each. About a fifth of the cells are the inverters behind the
flip-flops, since every ASAP7 flip-flop and scan flip-flop has only a QN
output and the synthesis keeps each register's polarity.

The count rule takes the lane count whose placed count lies nearest 50,000,
so ``COL_LANES`` was set to 1. At one lane the specification accepts one
8x8 block per 32 cycles and a latency of at most 88 cycles. The locked goals
of 16 cycles and 72 cycles state the two-lane figures, so they stand as
pending items with that reason.

Not checked here: the placed counts of both variants (the two-lane netlist
was placed once by the layout flow, the one-lane netlist not yet).
