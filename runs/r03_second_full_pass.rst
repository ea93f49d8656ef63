R03 and R04 second full pass
============================

After the fixes of R02 the one-lane netlist (99,708 cells) was laid out
again. R03 is a sign-off run of the structure, crossing, size, timing,
layout and deck checks on the layout of 19:36; R04 is the project's own
reports on the layout of 20:29, which the committed flow builds.

============================  ==============  ==============
item                          R02             R03 / R04
============================  ==============  ==============
setup, func, SS               -725 ps         +28.2 ps
hold, func, SS / FF           -125 ps         +18.4 / +8.2 ps
hold, shift, SS               -68 ps          -39.1 ps
crossings                     1 failure       1 failure, a stale entry
port buffers                  2 missing       none missing
DRC, LVS                      not run         0 violations, clean
IR drop VDD / VSS             8.1% / 9.5%     11.3% / 6.8%
clock skew with derates       86.3 ps         80.5 ps
registers over 24 loads       299             325
============================  ==============  ==============

Lines from the sign-off report of R03::

  PASS  drc          3 of 3 items passed
  PASS  lvs          7 of 7 items passed
  fail hold/shift/SS: -0.039103 ns (at least 0), scan_in[0] to u_row_unit.u_adst8.d[5][0]$_DFF_P_/SI; 10 of 32688 endpoints miss
  fail drop/VDD: 11.333 % (at most 2), 71.4 mV at clkbuf_leaf_201_clk_core (150.12, 6.75)
  fail drop/VSS: 6.8371 % (at most 2), 43.1 mV at g_bank[0].u_bank.u_ram (46.649, 133.968)

The functional mode now meets setup and hold at every corner. The shift
misses are the paths from the scan input pins to the first flop of ten
chains, with an input delay of 0 ns and no hold buffer, because the flow
repairs hold with the functional constraints only. The crossing failure was
the shift-mode entry of the resets, which no longer matched once the resets
were held inactive in shift; the entry was removed after the run.

The drop grew on VDD although the grid gained M8 connections, and its worst
point lies at a clock buffer in the south-east, far from the straps that
carry block pins. The grid is fed only from the M9 straps' pins, so more
pins along the straps and wider M8 and M9 straps are the next step.

Not run: the function checks (they pass in CI on the same RTL), gate-level
simulation, sign-off's equivalence and RTL checks, and the goals.
