01 and 02: bank misses setup from ``drain_ready``
==================================================

The first bank run went to routing clean but missed setup after the clock
tree (-48.6 ps, TNS -7,826 ps) and after routing (-57.3 ps, TNS -9,689 ps).
Every failing path started at the ``drain_ready`` input port, which has
420 ps inside the bank under its 550 ps budget, and ended at the slots'
``waiting`` registers and clock-gate enables. The port reached the data and
mask macro read enables and addresses, the picker's registers, the slot
release, the free count and the predecessor compares of all 128 slots.

The drain path was given a read stage, a skid register and an output
register. The pipeline behind the skid register now advances on a
registered "skid empty" signal, and ``drain_ready`` loads only the output
register, the skid register's valid bit and the release register. A slot is
now freed one edge after its second beat's handshake; ``status_waves`` keeps
its timing, so a line is never missing from both the bank's report and the
top's wave count.

============================  ============  ==============
Bank, after the clock tree    Before        After
============================  ============  ==============
WNS                           -48.6 ps      +17.6 ps
TNS                           -7,826 ps     0
Worst ``drain_ready`` path    -48.6 ps      +60.8 ps
Cells at synthesis            32,064        33,802
============================  ============  ==============

The same run found that the kit's macro abstract ends its M4 supply bars
0.024 um from the M4 signal pins. Detailed routing stalled at 1,500 to 3,500
violations, almost all M4 spacing at the macro pin edges. Layout reads a
copy made at build time whose bars start 0.144 um in, under the macro's
obstruction, and routes with no violation. The sign-off checks read the kit's
own abstract; whether they accept the routing at the pin edges is not yet
known.
