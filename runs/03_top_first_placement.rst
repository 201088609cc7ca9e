03 and 04: the top on the real bank abstract
============================================

The first placement of the top with the real bank abstract missed setup by
756 ps (TNS -10,444 ps) and the global router reported 13,004 overflowed
cells. Repair had put buffers in the two 12 um channels between the banks,
and their wires crossed the banks; the scan pins on the south edge needed
horizontal jogs over the south banks, where only vertical M7 is free
(GRT-0116 in global routing).

Fixes, all in the top's floorplan and placement scripts: each scan port
stands on M7 directly below the bank pin it serves, on every other free
track; the channels carry no rows or taps; placement runs setup repair; the
west and east edge pins are on M4 only, since 20 ``ray_data`` pins beside M6
straps had no access point.

======================  ==========  ==========
Top, placement          Before      After
======================  ==========  ==========
WNS                     -756 ps     +31.5 ps
TNS                     -10,444 ps  0
Global route overflow   13,004      0
======================  ==========  ==========

After the clock tree the top missed by 162 ps (TNS -7.6 ns), worst on
``scan_in[106]`` to ``u_bank3/scan_in[13]``. In ``func`` the scan ports keep
the 500 ps budget, and their wires cross a whole bank from the south edge.
The bank's ``scan_in`` and ``scan_out`` budgets were changed from 500 to 800 ps,
so the bank keeps 170 ps and the top has about 300 ps for the wire. The clock
tree of the top has not been rebuilt since; its 430 ps of skew against the
banks' insertion delay is open.
