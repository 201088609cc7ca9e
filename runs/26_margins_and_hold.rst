26: setup margin, clock spread and hold buffers
===============================================

Release 1.0 (run 24) signed off with thin margins: +16.6 ps of setup at the
top, the top's latest register 48.1 ps from the mean of both levels, and
9,049 hold buffers in the assembled design. Run 26 is the series of layouts
that recovered them on the same outline, function and testbench. Every
layout below was built in full from synthesis, judged at the clock tree
stage and after the repairs on extracted wires, and the kept ones were
judged by the sign-off command's slack, clocks, sdc, equiv and rtl checks
and by flat timing.

The setup loss between runs 22 and 23
-------------------------------------

The layouts of commits fc7fc37 (run 22) and 7380e3a (the M7 straps moved,
before the macro clock rule) were built again. The worst path of both is
``m_axi_bvalid`` into the enable of the write data's clock gate. Its data
part grew from 165.2 ps to 195.9 ps, and 28.7 ps of that is one hold buffer
between the port and its port buffer. The clock gate and the budget's
reference register moved together, 13 ps earlier. The hold buffer serves
the input's short paths into ``response_valid`` and ``response_error``,
whose leaf moved when the strap shift changed the placement:

==============================  ===============  ===============  ====================
Layout                          Capture flops    Top mean         Flow setup slack
==============================  ===============  ===============  ====================
run 22 (fc7fc37)                504.1 / 226.9    510.2 / 235.1    +43.9 ps
straps moved (7380e3a)          525.3 / 247.0    497.8 / 233.6    +17.8 ps
run 24 (77d6e9a)                522.6 / 245.3    496.0 / 232.8    +12.8 ps
==============================  ===============  ===============  ====================

Times are clock arrival at SS and FF in ps. Late capture flops against a
minimum input delay of 0 asked for hold padding, and the repair put it on
the port net that the setup-critical path shares. The macro clock rule of
commit 3bf845b did not cause the loss. It did pile eight macro buffers on
one BUFx8 feed at the end of a chain of four BUFx4 delay buffers, which put
the write buffer's pointer registers at 525 to 531 ps and the data macros
at 544 ps, 48 ps after the top's mean.

Causes and fixes
----------------

Macro clocks. Macro clock pins now stand in clusters of facing macros, each
on one BUFx12 beside its pins, hung on the tree net (driving buffers only)
that brings the cluster nearest 20 ps ahead of the registers' mean, with
delay buffers in front when that helps. No register net carries a macro's
load. In the bank the macros reach 290 to 314 ps at SS against a target of
300 ps. The setup into the macros (+66.3 ps before, an estimate) pays for
it, and the bank's setup repair keeps 55 ps.

Clock gates. The top's tree builder may now copy clock gates, so that each
copy clocks a nearby register group from the last levels of the tree. The
skew between gated groups had drawn most of the top's register-to-register
and port hold buffers. DC clock gates are left out at both levels: they ask
about 60 ps of enable setup at SS against 37 ps for the plain ones. The
original write data gate kept its early clock, and ``m_axi_bvalid`` into its
enable stayed the one path under the flat goal (+37.8 ps), so the enables of
the W and AW output registers no longer come from the AXI4 inputs (design
review R14).

Bank tree. The bank's tree skew is bounded at 40 ps. Unbounded, the routed
bank's registers spread over 51 ps at SS; with the bound, 40 ps.

Bank pins. The top's delay buffers in front of the bank pins now count the
offset of the banks' mean at SS and FF together, and a finer step (one more
buffer of the size that comes nearest) follows the whole buffers when it
helps.

Minimum delays. Flat timing of run 24 put the broadcast and ``drain_ready``
at every bank pin at least 56.6 ps after the bank's mean register clock at
FF. The bank now counts on 40 ps in both modes, and the top's hold check
against the bank's views holds the top to it. The top's own ports keep a
minimum delay of 0, because the locked limits bound the constraints' minimum
input delay at 0. The cost of that is in the class table below (ray-result
inputs).

Margins. Hold repair aims at 5 ps on the tree and after routing, 10 ps on
the top's global routes (was 10, 10 and 20). Setup repair aims at 60 ps at
the top and 55 ps in the bank, past the sign-off goals of 40 and 50 ps. At
the top it keeps 20 ps more than the goal because flat timing counts the
top's port budgets from the mean of every register, which the banks' flops
put about 12 ps later than the top's own.

Sign-off of the kept layout
---------------------------

The first ``make record`` on commit 8ef52d7 failed the bank's routing check,
on three write data nets of one data macro that hold repair had buffered
after routing::

  FAIL  routing      5 of 9 items passed, 835 s
        fail rules/Metal_Spacing/M4: 9 in .../routing/violations.txt: VDD and net8570 at 38.285 117.756 um, ...
  SIGNOFF FAIL compactor_bank (not signed off): 27 passed; failed: routing

The ECO stage had routed the changed nets with the macros' bar-end
blockages in place from the start, and the router left 11 violations
without the flow stopping. The ECO stage now routes the changed nets first
without those blockages and then again with them, as the routing stage does,
and stops on any violation left (commit 1f64351). The bank's routing then
came out clean and nothing else changed. ``make record`` on that commit::

  SIGNOFF PASS compactor_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  figures: ... setup_slack_ns=0.064032 hold_slack_ns=0.010145 ...
  SIGNOFF PASS compactor: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
  figures: ... setup_slack_ns=0.065038 hold_slack_ns=0.009564 ...

Flat timing of the same databases gives +46.4 ps of setup in ``func`` at SS
and +10.0 ps of hold at FF, with every register within 27.9 ps of the mean
at SS and 22.6 ps at FF, and ``make project-checks`` passes all nine checks
(4,072 hold buffers).

Hold buffers by class
---------------------

``make hold-classes`` on run 24 rebuilt (before) and on the layout of run 27
(after). The demand is minus the hold slack of a class's ends with every
hold buffer removed, on placement parasitics, so a positive demand is a miss
without the buffers.

Before (run 24):

================================  =====  =======  ====================  ====================
Class (bank, one copy)            Trees  Buffers  Demand FF worst/mean  Demand SS worst/mean
================================  =====  =======  ====================  ====================
macro paths                         561      769  +35.1 / +6.9 ps       +3.6 / -60.3 ps     
functional ports                    296      430  -1.6 / -11.9 ps       +6.1 / -19.5 ps     
register to register, scan input    212      238  +31.0 / -15.8 ps      +37.0 / -49.1 ps    
register to register, data input    114      160  +28.9 / -14.1 ps      +38.0 / -54.5 ps    
scan port to chain head              11       13  +1.1 / -16.8 ps       +17.0 / -13.7 ps    
================================  =====  =======  ====================  ====================

================================  =====  =======  ====================  ====================
Class (top)                       Trees  Buffers  Demand FF worst/mean  Demand SS worst/mean
================================  =====  =======  ====================  ====================
register to register, data input    846    1,077  +34.9 / -23.3 ps      +33.6 / -66.4 ps    
functional ports                    263      650  +38.1 / +24.6 ps      +48.6 / +31.0 ps    
macro paths                         235      576  +39.7 / +18.9 ps      +24.8 / -20.7 ps    
register to register, scan input    214      259  -6.1 / -21.0 ps       -21.7 / -62.9 ps    
chain tail to scan port              31       46  -89.4 / -100.0 ps     -102.3 / -128.1 ps  
bank scan pins                        1        1  -105.1 / -105.1 ps    -147.8 / -147.8 ps  
================================  =====  =======  ====================  ====================

After (run 27):

================================  =====  =======  ====================  ====================
Class (bank, one copy)            Trees  Buffers  Demand FF worst/mean  Demand SS worst/mean
================================  =====  =======  ====================  ====================
macro paths                         283      283  +4.9 / -7.1 ps        -56.7 / -81.3 ps    
register to register, scan input    197      222  +7.0 / -17.5 ps       -1.5 / -56.3 ps     
register to register, data input     61       76  +13.8 / -27.5 ps      -14.3 / -98.4 ps    
scan port to chain head               9       24  +21.8 / +2.1 ps       +6.1 / -14.4 ps     
chain tail to scan port               4        4  -15.9 / -21.2 ps      -12.9 / -14.5 ps    
================================  =====  =======  ====================  ====================

================================  =====  =======  ====================  ====================
Class (top)                       Trees  Buffers  Demand FF worst/mean  Demand SS worst/mean
================================  =====  =======  ====================  ====================
functional ports                    267      873  +34.2 / +18.7 ps      +46.9 / +24.7 ps    
macro paths                         194      393  +11.8 / -3.1 ps       -37.0 / -70.4 ps    
register to register, data input    238      316  +25.6 / -20.9 ps      +39.5 / -59.8 ps    
register to register, scan input     45       47  +1.6 / -18.5 ps       +7.9 / -53.8 ps     
scan port to chain head               5        7  -59.0 / -66.7 ps      -78.4 / -90.3 ps    
================================  =====  =======  ====================  ====================

The bank's functional ports need no padding once the broadcast and
``drain_ready`` count on 40 ps, and its macro paths lose two thirds of
theirs with the macros 20 ps ahead. At the top, copied clock gates took
most of the register-to-register padding, and the macros moved from 48 ps
late to 17 to 22 ps early. The ray-result inputs keep the largest class,
873 buffers for a demand of +18.7 ps on average at FF, because their
minimum input delay stays 0 and most of their registers are clocked after
the top's mean. In all, 4 x 609 + 1,636 = 4,072 hold buffers against 9,049.

Attempts
--------

Hold buffers (bank and top) and the flow's own setup slack at the top, at
SS, after the repairs on extracted wires:

.. list-table::
   :header-rows: 1
   :widths: 52 12 12 12

   * - Layout
     - Bank
     - Top
     - Top setup
   * - run 24 rebuilt
     - 1,610
     - 2,609
     - +12.8
   * - macro clusters, 20 ps ahead
     - 1,192
     - 2,058
     - +21.7
   * - and DC clock gates out
     - 1,469
     - 2,744
     - +14.0
   * - and top skew bound 30 ps, hold margins 5/10/5, bank minimum delay
     - 776
     - 2,796
     - +23.8
   * - and hold repair told to keep 55 ps of setup (not kept)
     - 777
     - 2,341
     - +6.5
   * - top without a skew bound (same bank)
     - 776
     - 2,920
     - +17.0
   * - top with clock gates copied
     - 776
     - 1,222
     - +6.9
   * - top with copied gates and a skew bound of 30 ps
     - 776
     - 1,970
     - +15.3
   * - top with copied gates, setup repair to 50 ps
     - 776
     - 1,115
     - +46.3
   * - bank setup repair to 55 ps
     - 737
     -
     -
   * - bank skew bound 25 ps (not kept)
     - 1,716
     -
     -
   * - bank skew bound 40 ps
     - 801
     -
     -
   * - commit 8ef52d7, all of the kept changes
     - 609
     - 1,636
     - +62.2

Not kept, besides the rows marked so:

* The hold repair's setup margin did not keep hold buffers off the
  ``m_axi_bvalid`` net; the top's setup fell to +6.5 ps.
* A skew bound of 20 or 30 ps at the top balanced the tree (26.6 ps at the
  tree stage) but raised its latency from 511 to 593 ps at SS and moved the
  write data gate 150 ps ahead of the mean (-2.7 ps). Bounds of 40 to 60 ps
  gave one and the same tree, 50.7 ps of skew.
* Copying the bank's clock gates ran over 20 minutes on one thread in the
  tree builder and was stopped.
* One buffer in front of the top's own branches, to bring its registers to
  the banks' mean, added 31 to 39 ps against an offset of 10 to 14 ps.
* The response FIFO's credit without the same-cycle response was not
  tried: the workload's throughput of 31.88 bytes a cycle is 32 x 255/256,
  which the FIFO sets, and one cycle more per slot gives 31.75, under the
  goal of 31.8.
* Flat timing in the router's timer takes 10 s a session against about 8
  minutes in sta, but counts output delays from a reference pin otherwise
  (up to 49 ps apart) and picks another reference register, so sta stays.
