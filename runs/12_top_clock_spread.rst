12: bank clock delays by the banks' mean, and the top's scan shift
=================================================================

The top of run 09 gave ``u_bank0`` and ``u_bank1`` one delay buffer in
front of the clock pin and ``u_bank2`` and ``u_bank3`` two. Each bank was
balanced alone, and a buffer moves a bank by 20 to 30 ps, so the tie went
different ways and the south banks ended 25 ps after the north ones. Flat
timing (run 10) then put the latest bank flop 53.9 ps after the mean of all
registers, against the project's window of 50 ps.

The first fix chose the number of buffers, the same for every bank, that
brought the farthest register nearest the mean on placement estimates. It
chose none, and after routing the top's latest leaves (in the write buffer
and response FIFO, east of centre) stood 61 ps after the mean. Routing moved
the means of both levels alike (about 22 ps earlier) but not those leaves.
The rule now matches the banks' mean latency to the top's, again with one
count for all four banks, and chose one buffer. Ports that meet a bank pin
also get a port buffer now, which removes the unbuffered ``scan_out[102]``
of run 09.

``make flat-timing`` on the rebuilt top (commit 48f133a)::

  clk arrival at the registers, SS (late)   count      min     mean      max
    top                                       4868    487.0    510.0    548.3
    u_bank0                                   8280    485.3    517.2    556.6
    u_bank3                                   8280    482.3    514.1    553.5
    all levels: spread 74.4, insertion 482.3 to 556.6

===============================  ===========  ===========
Figure                           Run 10       Run 12
===============================  ===========  ===========
Bank delay buffers (N / S)       1 / 2        1 / 1
Farthest register from mean, SS  53.9 ps      41.7 ps
Flat setup WNS, func, SS         +22.9 ps     +36.0 ps
Flat hold WNS, func, FF          +13.0 ps     +13.0 ps
===============================  ===========  ===========

``make scan-shift-top`` (commit 5ab0e6e) shifted all 118 chains of both
levels through the top's ports, with the routed top and four copies of the
repaired bank, and passed; ``make scan-shift-top-fault`` swapped two scan
inputs of the top's chains 0 and 1, and those two chains failed. The scan
wires of the top pass through about 3,500 hold buffers and no inverter.

Not judged here: the write buffer macros' clock pins stand 40 to 70 ps
before the top's registers at SS, which only paths through the macros see,
and those are estimates.
