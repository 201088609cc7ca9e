07: the top through scan, clock tree and routing
================================================

The top's own 5,251 flip-flops were swapped to scan flops and stitched in 18
chains (15 on ``clk`` of at most 303 flops, 3 on ``lite_clk`` of at most 238).
``clk`` and ``lite_clk`` were built as separate trees. The tree builder took
the banks' clock pins as sinks with the insertion delay from their timing
views, which puts the top's registers about 500 ps after the clock port at
SS. ``lite_clk`` got nine buffers at its root, which brings it within 5 to
30 ps of ``clk`` at both corners. The five write-buffer macros were joined to
the ``clk`` tree after it was built. Commit f21ccea, four threads.

============================  ===========  ===========  ============  ===========
Figure                        Placement    Clock tree   Global route  Routed
============================  ===========  ===========  ============  ===========
Setup WNS, SS                 +17.2 ps     +0.3 ps      +2.9 ps       -2.0 ps
Setup TNS, SS                 0            0            0             -2.9 ps
Hold WNS, FF                  n/a          +10.0 ps     +8.7 ps       +0.5 ps
``clk`` at top registers, SS  ideal        550 ps       535 ps        504 ps
Skew at top registers, SS     ideal        67 ps        75 ps         63 ps
``clk`` at bank pins, SS      ideal        196-209 ps   180-191 ps    166-174 ps
Cells                         18,737       20,533       23,843        23,843
Router violations             n/a          n/a          n/a           0
============================  ===========  ===========  ============  ===========

The remaining miss, in setup at SS and nearly in hold at FF, is one path
from the ``m_axi_awready`` input (550 ps budget) through four gates to the
write-buffer macros' read enables. Layout cannot fix it: the input must load
only registers. The routed top holds 3,895 hold buffers, 1,177 of them on
scan inputs; a skew bound of 30 ps in the tree builder made the latency and
the buffer count worse and was dropped. The reserved M7 tracks carry no top
shape after routing.
