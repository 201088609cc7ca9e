15: the top's first whole sign-off run
======================================

``signoff run signoff/compactor.toml --record -j 8`` (``make signoff-top``)
on the top built from commit 62aad7d, with the bank of run 13 rebuilt from
the same files (its GDS and final DEF hash as before, and its own whole run
again ended in ``SIGNOFF PASS compactor_bank: 27 passed``). 26 minutes, drc
and mutants the longest::

  OPEN  ir           0 of 2 items passed, 721 s
        fail drop/VDD: 2.2077 % (at most 1.5), 15.5 mV at u_bank2 (69.039, 70.976)
        fail drop/VSS: 2.2204 % (at most 1.5), 15.5 mV at u_bank3 (219.087, 68.66)
  FAIL  drc          3 of 4 items passed, 1501 s
        fail rule/V7.M7.EN.1: 26 of 'Min. enclosure of V7 by M7 on at least two opposite sides : 11nm' at (13.89, 345.78) ...
  SIGNOFF FAIL compactor (not signed off): 27 passed; failed: drc; open: ir; not applicable: frozen, antenna, rebuilt, faults, record

Every other check passed, among them slack (setup +38.0 ps, hold +17.5 ps),
clocks, electrical, routing, lvs, equiv, crossings, constrained, sdc,
bench, coverage, gatesim, mutants and levels.

Fixes that came before this run
-------------------------------

The first checks of run 14 and two tries with ``--only`` led to these
changes:

* The routing check still found M4 spacing faults at two write buffer
  macros. The router reached those pins with a via from M5, and the via's
  M4 pad (0.046 um long) comes within 0.022 um of the end of the kit's
  supply bar, which stops 0.024 um inside the pin. A router that only sees
  the bars once they are blocked keeps its first access points, so it
  could not mend them. An M5 blockage now covers each write buffer macro's
  pin edge, the pins are reached on M4 from the pin channel, and both
  detailed routings end with 0 violations.
* The ``lite_clk`` scan ports were first budgeted by a second
  set_input_delay after the one against ``clk``. The sign-off timing stops
  there, because a delay taken against the mean clock arrival cannot be
  replaced. The two sets of scan ports are now listed apart.
* The top's power grid got M7 pairs every 24 tracks and M8 every 10 um.
  The write buffer macros went from 2.38% to 1.06% of drop.

The drop at the banks
---------------------

The drop is at the banks, not at the write buffer macros. The command puts
each bank's 81.3 mW (116 mA at 0.7 V) on one node, at the bank's centre on
its M6 supply pins, and the current then spreads from that point through
the bank's own 0.288 um wide M6 pin. To find what the top's grid adds, the
sign-off's own IR script of this run was run again by hand with one layer's
resistance changed:

================================  ===========  ==============
Layer resistance                  Banks (mV)   Write buffer
================================  ===========  ==============
As in the kit                     15.45        7.40 mV
M6 near zero                      1.35         4.08 mV
M7 near zero                      9.00         5.23 mV
M7 halved (twice the straps)      13.42        6.49 mV
M7 and M8 halved                  12.13        5.71 mV
================================  ===========  ==============

The top's straps carry little of the drop. Most of it lies in the bank's M6
pin next to the one node that takes the whole load, which the bank's own run
(1.14%) counts with its load spread over its cells. Twice the M7 straps
would leave 13.4 mV, and only an M7 of almost no resistance reads under the
10.5 mV limit (9.0 mV), which would take every free M7 track over the banks
from the scan wires and the top's routes. The item is listed as open with
these figures, and the top's grid stays as it is.

Not judged: the drc check ran on 203 of the die's 1,015 windows.
