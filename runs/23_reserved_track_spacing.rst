23: M7 straps clear of the reserved tracks
==========================================

The top's abstract for chip integration draws every M7 shape of the routed
top as an obstruction, and a look at those shapes next to the reserved
tracks showed that run 22 left 376 of the 1,501 reserved tracks unusable.
Each VSS strap on M7 spanned x = 0.048 to 0.080 um (plus 0.768k um), 0.016
um from the reserved wire at x = 0.000 to 0.032 um, where M7 needs 0.032 um
of spacing. A bus of the core on such a track breaks the spacing rule. The
track checks of the flow and of the project only looked for overlap, so
they passed.

The cause is in the top's grid script. The grid generator takes a stripe's
offset as the stripe's centre, and the offset had been written as the left
edge of the first free track, so both straps stood half a pitch west of
their tracks. The offset now names the free track (x = 0.080 um), and the
straps span 0.064 to 0.096 um and 0.128 to 0.160 um. The flow's track check,
the project's M7 check, the abstract writer and the abstract check now fail
on any shape within the layer's spacing of a reserved track. On run 22's
routed top the project's check fails with 752 strap segments; on the new
top it passes.

The 16 nm shift changed the top's placement, and its clock tree came out
otherwise. All eight data macros' clock buffers were hung on one BUFx4 net,
whose three leaves then clocked the write buffer's pointers 28 ps after the
rest of the top::

  clk registers, slow              479.7     497.8     555.6 ps (min mean max), skew 75.9 ps
  write buffer macros, rclk        500.6 to 528.9 slow, 236.7 to 244.5 fast ps
  555.56  u_write_buffer.credit[7]$_DFF_P_/CLK  clkbuf_leaf_73_clk/Y  BUFx8_ASAP7_75t_R

That put the top's latest register 72 ps after the mean of both levels,
beyond the window of 50 ps. A cap of two macro buffers on a net spread the
macros from 440 to 592 ps and was dropped. The rule kept is that a macro's
clock buffer (BUFx8) hangs only on a net driven by a buffer at least as
strong as itself. The bank keeps its old rule and is byte-identical to run
22.

Run 23 is the whole sign-off run of the new top that renewed its figures in
runs/signoff.csv. It failed one check, exceptions, because a pass over the
comments had cut the reason above the case analysis of ``scan_en`` to a
label in all four constraint files::

  FAIL  exceptions   2 of 3 items passed, 432 s
        fail reasons: 2 of 3 exceptions have no reason (a comment of three words or more right above or after it, or -comment): set_case_analysis at constraints/compactor.func.sdc:11, ...
  SIGNOFF FAIL compactor (not signed off): 28 passed; failed: exceptions; not applicable: frozen, antenna, rebuilt, faults, record

The reasons were restored (commit 5218922). Synthesis reads the
constraints, so the whole layout was built again, and its DEFs and GDS came
out byte-identical to those that run 23 judged. Every other check of run 23
passed, and its figures stand in the record.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Top level
     - Run 22
     - Run 23
   * - Reserved M7 tracks usable by the core
     - 1,125 of 1,501
     - 1,501 of 1,501
   * - M7 shapes within the spacing of a reserved track
     - 752
     - 0
   * - Setup slack, sign-off, SS
     - +44.6 ps
     - +16.6 ps
   * - Hold slack, sign-off
     - +16.8 ps
     - +18.1 ps
   * - Port register skew, clk at SS
     - (not recorded)
     - 34.2 ps of 50 ps
   * - Flat timing, func setup at SS and hold at FF
     - +40.7 and +12.7 ps
     - +27.4 and +12.7 ps
   * - Farthest register from the mean of both levels, SS and FF
     - 29.6 and 20.3 ps
     - 48.1 and 22.5 ps
   * - Static IR drop, VDD and VSS
     - 0.92% and 0.91%
     - 0.92% and 0.90%
   * - Routed cells, cell area, signal wire
     - 24,775, 3,765 um2, 407 mm
     - 24,675, 3,739 um2, 400 mm

The worst setup path is the input ``m_axi_bvalid`` into the enable of the
write data's clock gate, through a hold buffer that the input's minimum
delay of 0 asks for. The gate's clock pin sits a level above the registers
and is clocked at 432 ps at SS, about 64 ps before the top's mean, while the
input's budget counts from that mean. Why this path lost 28 ps against run
22 was not traced. The spread of 48.1 ps at SS leaves little room in the 50
ps window. Both are listed as open in the README, and no other tree was
tried.
