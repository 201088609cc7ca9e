35: ECO rehearsals with placed spares
=====================================

Run 35 is the two ECO rehearsals of run 33 again, on a fresh build of main
whose routed levels give the release's figures (flat ``func`` at FF +221.6
and +8.1 ps, clock arrivals at FF 247.9 to 299.2 ps, as in run 32). The
ECO stage's choice of spares is new (commits de2be8b and 9ae1591), and
both rehearsals now end in SIGNOFF PASS with their frozen tables. The runs
were made with ``SIGNOFF_FLAGS=--record``, which renews their rows in
runs/signoff.csv.

What changed in the stage
-------------------------

Run 33 chose every spare near one centre of the whole change. The top's
new register took a flip-flop in the middle of the band, and the response
net that sets it gained a load 114 um from its weak driver (0.495 ns of
slew against 0.32 ns). The stage now places each new cell by a small
quadratic placement of the change's nets, with the released drivers of the
cut nets and the sinks held at twice the weight. Each cell takes the
nearest free spare of its kind, and cells are then moved or swapped while
the nets' bounding boxes shrink. The stage also checks slew, load and
fanout on every touched net at SS and FF, and stops on a miss.

That check failed once, as it should. The first placement without the
moves spread the bank's counter over five groups, and a spare flip-flop
drove 60 um of new wire::

  u_line_directory.g_slot[42].u_slot.tag[8]$_DFF_P_/SI  320.00  330.97  -10.97 (VIOLATED)
  spare_11_flop_0/QN                    320.00  330.24  -10.24 (VIOLATED)

With the moves the bank's wire fell from 865 to 709 um and every limit was
met. The first whole run of the top on the new choice passed every slew
(worst 0.291 ns at SS) and failed ``port_buffers``: three AXI4-Lite address
inputs were tapped straight from their ports, whose nets have the earliest
arrival. A net on a port is now never tapped, and a new register takes
only a spare flip-flop on its own clock.

Bank, hold_gap
--------------

The stage's report, with the path figures from the database of commit
234c0d1 (see below)::

  spare cells taken: 26 (1 aoi22, 4 flop, 5 inv, 6 nand2, 8 nor2, 2 xor2)
  groups used: 4
  wire of the new logic, bounding boxes with held ends counted twice: 865 um on the nearest spares, 709 um after moves and swaps
  eco def: 39 nets touched, 39 with changed wiring (1 left with one pin)
  eco final: 0 router violations in the patched layout
  worst slack through the new cells at SS setup 248.6 ps, goal 50.0 ps met on 10 paths
  worst slack through the new cells at FF hold 22.2 ps, goal 5.0 ps met on 10 paths
  slew, load and fanout at SS limits met on the 39 touched nets
  slew, load and fanout at FF limits met on the 39 touched nets
  equivalence: the patched netlist of compactor_bank equals the rtl

The spares are in groups 5, 8, 10 and 11. Sign-off of the patched bank
took 51 minutes::

  PASS  frozen       10 of 10 items passed, 273 s
  PASS  electrical   13 of 13 items passed, 526 s
  PASS  mutants      2 of 2 items passed, 3032 s
  PASS  goals        4 of 4 items passed, 0 s
  SIGNOFF PASS compactor_bank_hold_gap: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Frozen: 0 cells added, removed, resized or moved, 39 nets rerouted against
a goal of at most 39. Setup +61.3 ps and hold +7.9 ps (released +62.4 and
+7.9), worst slew 0.278 ns at ``spare_11_nand2_3/A``. Coverage 100% of
lines and branches, mutants 93.3% (all) and 75% (control).

Top, error_status, on the patched bank
--------------------------------------

The stage's report, path figures as above::

  cells needed: 1 flop, 5 inv, 9 nand2, 8 nor2
  spare cells taken: 23 (1 aoi22, 1 flop, 5 inv, 8 nand2, 7 nor2, 1 oai22)
  groups used: 5
  wire of the new logic, bounding boxes with held ends counted twice: 1861 um on the nearest spares, 1404 um after moves and swaps
  eco def: 48 nets touched, 48 with changed wiring (1 left with one pin)
  eco final: 0 router violations in the patched layout
  worst slack through the new cells at SS setup 227.0 ps, goal 40.0 ps met on 5 paths
  worst slack through the new cells at FF hold 72.8 ps, goal 5.0 ps met on 5 paths
  slew, load and fanout at SS limits met on the 48 touched nets
  slew, load and fanout at FF limits met on the 48 touched nets

``error_status`` takes the flip-flop ``spare_4_flop_0`` of group 4, at
x = 185 um between the band's centre and the AXI4 master (whose cells
stand around x = 274 um), and the read multiplexer and decode take groups
2 and 3 (x = 103 and 144 um) by the AXI4-Lite slave (around x = 126 um).
In run 33 the flip-flop was in group 3. Sign-off of the top on the patched bank's views and
stream took 77 minutes, 74 of them in DRC::

  PASS  frozen       12 of 12 items passed, 229 s
  PASS  electrical   13 of 13 items passed, 293 s
  PASS  mutants      2 of 2 items passed, 3720 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        10 of 10 items passed, 0 s
  SIGNOFF PASS compactor_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

Frozen: 0 cells added, removed, resized or moved, 48 nets rerouted against
48 touched, V6 to M9 unchanged. Setup +63.7 ps and hold +12.1 ps against
the patched bank's views (released +63.8 and +11.9), worst slew 0.287 ns at
``spare_2_nor2_2/A``, every port buffered. Coverage 100%, mutants 93.3%
(all) and 100% (control). The check of levels read the patched bank's run.

The assembled compactor
-----------------------

Flat timing of both patched levels, with the patched bank's netlist and
parasitics in all four placements::

  func   FF          222.0        0.0        8.1        0.0       84661        0      84779        0
  func   SS           64.1        0.0       24.4        0.0       84661        0      84779        0
  shift  FF         8478.8        0.0        8.1        0.0       86121        0      86121        0
  shift  SS         7489.1        0.0       24.4        0.0       86121        0      86121        0
  flat timing: PASS

The project checks on the patched levels passed but for the clock spread
at FF, which is open in the release as well, by 0.2 ps more::

  PASS hold_buffers: bank 587 x 4 copies + top 1686 = 4034 hold buffers in the assembled design, at most 5000
  PASS clock: SS: ... farthest 30.3 ps from the mean, at most 35
  FAIL clock: FF: skew 51.4 ps over 38149 registers, insertion 248.0 to 299.4 ps (mean 271.3; ...), farthest 28.1 ps from the mean, at most 25
  PASS ir: VDD 1.06 + 0.92 = 1.98 %, VSS 0.98 + 0.91 = 1.89 %, at most 3 % per rail
  PASS m7: 0 without a blockage, 0 shapes on them of 6091 on M7, none allowed
  PASS latency: bank0 6, bank1 6, bank2 6, bank3 6 cycles, at most 7
  project checks: FAIL, 1 of 9 failed

The first flat run on the patched levels read every clock arrival at FF
4 to 7 ps later than released (top mean 261.4 ps against 256.5, spread
29.9 ps) and func setup at SS +63.0 ps. The change did not cause it. The
stage read each patched level back from its DEF with the LEFs alone, and
that database had no layer or via resistance, which the flow's databases
get from the platform's RC settings. It extracted 23% more wire resistance
for the same wires: the released top's final DEF read back the same way
gave 1,964.8 ohm on ``clknet_0_clk`` against 1,597.5 in the flow's
parasitics, and all nets 15.97 Mohm against 13.07. Setting the platform's
values after the DEF is read (commit 234c0d1), in the units of the first
library as the flow does, gives 1,597.5 ohm again, and the figures above
are from that database. The patched DEFs, streams, the bank's LEF and its
timing views (written in a session of their own with those values) were
byte-identical before and after, so the two sign-off runs, which read
them and extract their own parasitics, stand. The stage's own path report
moved to the figures in the table below.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Run 33
     - Run 35
   * - Bank: spares, groups
     - 26, 2 (8, 11)
     - 26, 4 (5, 8, 10, 11)
   * - Bank: nets touched / rerouted
     - 36 / 36
     - 39 / 39
   * - Bank: new paths, SS setup / FF hold
     - +151.1 / +33.7 ps
     - +248.6 / +22.2 ps
   * - Bank: sign-off
     - SIGNOFF PASS
     - SIGNOFF PASS
   * - Top: spares, groups
     - 23, 2 (2, 3)
     - 23, 5 (2, 3, 4, 5, 10)
   * - Top: nets touched / rerouted
     - 45 / 45
     - 48 / 48
   * - Top: new paths, SS setup / FF hold
     - +157.9 / +50.3 ps
     - +227.0 / +72.8 ps
   * - Top: worst slew at SS
     - 0.495 ns (over 0.32)
     - 0.287 ns
   * - Top: sign-off
     - FAIL, electrical
     - SIGNOFF PASS
   * - Flat func SS setup / FF hold
     - not finished
     - +64.1 / +8.1 ps
   * - Clock spread SS / FF, patched levels
     - not finished
     - 30.3 / 28.1 ps

CI ran twice with an empty HOME, each time beside other runs: on the tree
of de2be8b beside the bank's sign-off run (22 steps passed, 0 failed, 29
minutes 39 seconds) and on a6a1543 beside flat timing at eight threads (22
passed, 0 failed, 29 minutes 30 seconds). The mutant lanes take 23 minutes
of that, and CI stays over its aim of about 20 minutes. Not run: ``make
lvs`` of the flow, which fails as installed.
