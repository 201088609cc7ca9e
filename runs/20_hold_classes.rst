20: hold buffers sorted by class and fixed at their cause
=========================================================

Run 19's final databases held 18,708 hold buffers: 3,144 in each bank and
6,132 at the top. ``make hold-classes`` (scripts/hold_classes.tcl) now sorts
them. It follows each tree of hold buffers from its driver to its ends,
names the class from the two (a port buffer stands for its port), takes the
stage that added each buffer from the earlier stages' DEF files, and then
removes every hold buffer and times the ends again on placement parasitics
at SS and at FF. The "demand" below is minus that hold slack, so a positive
demand is a miss without the buffers. Extraction read hold up to 14 ps worse
than these estimates (runs/07), so a small negative demand still draws
repair at the margins of 10 ps (tree, bank global route, top repair stage)
and 20 ps (top global route).

Run 19, before
--------------

================================  =====  =======  ====================  ====================
Class (bank, one copy)            Trees  Buffers  Demand FF worst/mean  Demand SS worst/mean
================================  =====  =======  ====================  ====================
register to register, scan input  1,995  2,506    +33.6 / -8.5 ps       +37.7 / -38.9 ps
functional ports                  304    342      +0.6 / -21.5 ps       +19.7 / -7.3 ps
register to register, data input  220    252      +15.2 / -16.0 ps      +42.4 / -53.7 ps
macro paths                       39     39       -7.6 / -13.9 ps       -47.3 / -59.4 ps
scan port to chain head           5      5        -5.4 / -22.9 ps       +6.6 / -18.9 ps
================================  =====  =======  ====================  ====================

================================  =====  =======  ====================  ====================
Class (top)                       Trees  Buffers  Demand FF worst/mean  Demand SS worst/mean
================================  =====  =======  ====================  ====================
register to register, scan input  2,300  3,233    +15.5 / -11.7 ps      -0.5 / -43.8 ps
register to register, data input  966    1,759    +23.4 / -19.7 ps      +35.3 / -60.2 ps
functional ports                  266    892      +30.6 / +16.3 ps      +38.6 / +18.5 ps
macro paths                       153    202      +2.7 / -11.4 ps       -49.5 / -83.4 ps
chain tail to scan port           22     36       -63.2 / -79.3 ps      -72.0 / -107.4 ps
bank scan pins                    6      8        -135.1 / -142.5 ps    -213.5 / -226.3 ps
scan port to chain head           1      2        -67.0 / -67.0 ps      -86.3 / -86.3 ps
================================  =====  =======  ====================  ====================

The chains' own shift paths (a flop's QN straight to the next flop's SI)
held 4 x 2,506 + 3,233 = 13,257 of the 18,708. The scan wires from the
south-edge ports to the banks' chain heads held 2 buffers, and the bank
scan pins 8 more. Runs 07 and 12 put about 3,500 buffers on those wires,
which was wrong: the 3,233 were on the top's own chains.

Causes and fixes
----------------

Shift paths. Placement stitched each chain by place, so neighbours in a
chain often sat on different leaves of the clock tree. A shift path has no
logic, and its hold slack at FF is the launching flop's clock to output
(about 28 ps) less the 8 ps uncertainty, the SI hold time (3 to 7 ps), the
OCV on the unshared branch and whatever the capturing leaf lags. With
neighbours on one leaf that is about +12 ps; with the capturing leaf later
it is less, and repair at a margin of 10 or 20 ps padded nearly every link.
Once the tree stands, each chain is now stitched again over the same flops
(``order_chains_by_clock`` in flow/lib/scan.tcl): leaf net by leaf net, the
leaf with the latest clock first, by place within a leaf. The last flop
stays last, because repair may have shared its way to the port with
functional loads. The stage writes scan_chains_final.txt, which the scan
shift of the routed levels reads.

Macro clock pins. The top's ten write-buffer clock pins had each been hung
on the feed that brought the pin nearest the registers' mean, judged alone.
Once the banks' views changed, all ten went onto one net driven by a BUFx4,
and their load made the registers under it 70 ps late
(``u_drain_merge.beat_valid`` at 594 ps against a mean of 522 ps at SS). Each
pin now chooses among the feeds of its three nearest leaves, and the delay
that its buffer adds to a register under the feed counts three times against
it.

Run 20, after (commit 2a892ec)
------------------------------

================================  =====  =======  ====================  ====================
Class (bank, one copy)            Trees  Buffers  Demand FF worst/mean  Demand SS worst/mean
================================  =====  =======  ====================  ====================
macro paths                       561    769      +35.1 / +6.9 ps       +3.6 / -60.3 ps
functional ports                  296    430      -1.6 / -11.9 ps       +6.1 / -19.5 ps
register to register, scan input  212    238      +31.0 / -15.8 ps      +37.0 / -49.1 ps
register to register, data input  114    160      +28.9 / -14.1 ps      +38.0 / -54.5 ps
scan port to chain head           11     13       +1.1 / -16.8 ps       +17.0 / -13.7 ps
================================  =====  =======  ====================  ====================

================================  =====  =======  ====================  ====================
Class (top)                       Trees  Buffers  Demand FF worst/mean  Demand SS worst/mean
================================  =====  =======  ====================  ====================
register to register, data input  754    980      +13.0 / -22.3 ps      +25.8 / -63.7 ps
functional ports                  267    507      +29.5 / +18.5 ps      +34.8 / +18.9 ps
macro paths                       230    456      +20.7 / +1.2 ps       -19.3 / -58.5 ps
register to register, scan input  263    288      +3.8 / -17.0 ps       -5.8 / -50.3 ps
chain tail to scan port           33     48       -84.0 / -99.5 ps      -87.7 / -111.4 ps
bank scan pins                    1      1        -126.9 / -126.9 ps    -170.7 / -170.7 ps
================================  =====  =======  ====================  ====================

``make record`` on these files (both levels' whole sign-off runs, which
also renewed runs/signoff.csv)::

  SIGNOFF PASS compactor_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS compactor: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

``make flat-timing`` and ``make project-checks`` on the same databases::

  func   SS     setup +40.7 ps   hold +26.4 ps
  func   FF     setup +208.2 ps  hold +12.7 ps
  PASS clock: SS: skew 50.7 ps over 37988 registers, insertion 483.8 to 534.5 ps (mean 504.9; ...), farthest 29.6 ps from the mean, at most 50
  PASS clock: FF: skew 38.1 ps over 37988 registers, insertion 252.0 to 290.1 ps (mean 272.3; ...), farthest 20.3 ps from the mean, at most 50

``make scan-shift-top`` passed on all 118 chains with the final chain files.

================================  ================  ================
Figure                            Run 19            Run 20
================================  ================  ================
Hold buffers, bank (each)         3,144             1,610
Hold buffers, top                 6,132             2,280
Hold buffers, compactor           18,708            8,720
Shift-path hold buffers           13,257            1,240
Cells routed, bank                40,589            39,096
Cells routed, top                 28,333            24,775
Cells routed, compactor           190,689           181,159
Bank setup / hold WNS (sign-off)  +43.1 / +10.9 ps  +52.9 / +12.7 ps
Top setup / hold WNS (sign-off)   +27.2 / +17.8 ps  +44.6 / +16.8 ps
Flat setup SS / hold FF           +32.9 / +11.4 ps  +40.7 / +12.7 ps
Farthest from mean, SS / FF       47.5 / 37.7 ps    29.6 / 20.3 ps
Bank wire length                  378 mm            420 mm
Top wire length                   398 mm            407 mm
================================  ================  ================

Tried and not kept
------------------

* Top global-route hold margin 10 ps in place of 20: 3,148 hold buffers at
  the top against 3,045 with 20, because the repair stage on the extracted
  wires put them back.
* The tree builder's useful skew set to 0 at the top: the layout came out
  identical, so the late registers were not the builder's skew on purpose.
* The load cost with only the nearest leaf's feeds: one write-buffer macro
  had no feed near the mean, and the macros' clock pins spread from 464 to
  590 ps at SS.
* The new feed choice at the top and the old one in the bank: 922 hold
  buffers in the bank, but the top's views changed with it, its registers
  reached 583 ps against a mean of 523 ps and the flow's setup fell to
  +13.6 ps.

Still open
----------

The bank's macro paths grew from 39 to 769 hold buffers: with the load cost
the bank's macro clock pins come later, and the mean demand at FF is +6.9 ps.
The top's functional ports keep 507 buffers: the ray-result inputs have a
minimum input delay of 0 against the mean clock arrival, and the ray input
registers are clocked on average about 18 ps after the mean, which is a
real demand at the boundary. Clocking those registers early was not tried.
The demand figures rest on placement parasitics, and the macro paths on the
macro's typical-only view, so both are estimates.

