18: stronger supply grids, and both levels sign off
===================================================

Run 15 showed that most of the top's 2.2% drop at the banks lay in the
bank's own M6 supply pin next to the one node that takes the bank's load.
The resistance probes of run 15 were repeated with M6 scaled: with M6 at half
its resistance the banks read 11.14 mV (1.59%), and with M6 and M7 both
halved 9.69 mV (1.38%). The grids were changed to match:

* the bank's M6 supply pins from 0.288 um to 0.544 um, the widest the
  layer's width table allows, still a pair every 5.4 um;
* the top's M7 pairs every 12 tracks (was 24), which leaves the scan pins
  359 places on the south edge for their 237;
* the top's M8 pairs every 5 um (was 10 um), at 1.5 um wide, because two
  1.6 um straps with 0.9 um between them broke the wide-metal spacing of
  1.0 um (136 router violations on the first try).

``make signoff-bank`` on the rebuilt bank (the files of commit cc61131)::

  SIGNOFF PASS compactor_bank: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

``make signoff-top`` on the top built against it, 26 minutes::

  SIGNOFF PASS compactor: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

==========================  ===========  ===========
Figure                      Run 17       Run 18
==========================  ===========  ===========
Bank setup WNS, SS          +33.4 ps     +43.1 ps
Bank hold WNS               +12.6 ps     +10.9 ps
Bank IR drop                1.14%        1.06%
Top setup WNS, SS           +42.5 ps     +23.9 ps
Top hold WNS                +17.6 ps     +16.8 ps
Top IR drop                 2.21%        0.92%
IR sum, VDD                 3.35%        1.98%
Flat setup WNS, func, SS    +29.2 ps     +23.4 ps
Flat hold WNS, func, FF     +13.0 ps     +11.4 ps
Clock, farthest from mean   45.6 ps      52.5 ps
==========================  ===========  ===========

``make project-checks`` passes seven of its eight checks. The clock check
fails at SS::

  FAIL clock: SS: skew 84.6 ps over 37988 registers, insertion 487.8 to 572.4 ps (mean 519.9; by level top 523.5, u_bank0 526.1, u_bank1 525.1, u_bank2 512.1, u_bank3 514.1), farthest 52.5 ps from the mean, at most 50

The rebuilt bank spreads its flops over 70 ps (266 to 336 ps from its pin),
and the north banks' pins are reached 13 ps after the south banks' (229.9
and 228.8 ps against 215.9 and 217.9 ps), so the north banks' latest flops
stand 52.5 ps after the mean of all registers. The scan shift of all 118
chains, the floorplan check and flat timing in both modes pass.

A try at the clock spread
-------------------------

The delay buffer in front of each bank's clock pin was sized, from BUFx2 to
BUFx24, to bring each pin nearest the four banks' mean arrival on placement
estimates. It chose BUFx12f for the north banks and BUFx3 and BUFx5 for the
south ones, and after routing the pins stood within 7 ps of each other
against the banks' timing views. Flat timing disagreed::

  clk arrival at the registers, SS (late)   count      min     mean      max
    top                                       4868    501.0    517.2    545.4
    u_bank0                                   8280    486.5    510.9    557.1
    u_bank2                                   8280    506.8    531.2    577.4

The timing view gives the bank's clock input a small pin load, but flat, a
small buffer drives the bank's whole clock root and is slow. The south banks
came 20 ps late, the latest register stood about 59 ps after the mean of all
registers by the figures above, and the change was undone. The rebuilt top
equals the one signed off above (same final DEF and GDS). The clock spread
stays open at 52.5 ps, listed in signoff/pending.
