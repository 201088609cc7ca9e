05: clean build of both levels through placement
================================================

``make route-bank abstract-bank place-top`` from an empty build folder, four
threads, at commit 9193018. It took 1 min 37 s.

=====================  ===========  ===========  ===========
Figure                 Bank place   Bank route   Top place
=====================  ===========  ===========  ===========
WNS, SS, func          +37.7 ps     +2.7 ps      +52.2 ps
TNS                    0            0            0
Cells at synthesis     33,802       33,802       15,405
Cells as placed        36,540       37,615       18,737
SLVT cells             2,771        3,169        n/a
Utilization            0.469        0.491        0.210 (band)
Router violations      n/a          0            n/a
=====================  ===========  ===========  ===========

Cells as placed leave out taps (2,982 in a bank, 1,546 at the top), fillers
and macros. The top's hold is -18.0 ps with ideal clocks; the bank's hold
after routing is met. The bank's worst path at placement ends at
``scan_out[2]`` under its new 800 ps budget; after routing it starts at
``scan_in[14]``.

As placed, the compactor holds 4 x 36,540 + 18,737 = 164,897 cells against
the planned 106,000, with ``WAVES`` at its lowest allowed value of 4. The
line directory is most of the difference. In a hierarchical synthesis at
``WAVES`` = 8 a slot was 213 cells, 53 of them flip-flops (the 32-bit tag alone
is 32), so 128 slots took about 27,000 cells in each bank, against the 9,000
that the estimate gave the whole directory.
