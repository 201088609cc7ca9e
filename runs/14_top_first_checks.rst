14: the top's first sign-off checks
===================================

The top of run 12 went through every check of ``signoff run
signoff/compactor.toml`` but drc, mutants and levels (``--only``, its own
output folder). 20 checks passed, among them slack (setup +45.4 ps, hold
+18.0 ps), clocks, lvs, equivalence, bench, coverage and gatesim. Six
failed::

  fail constant_output: 6 constant outputs not listed under [[allow]]: m_axi_awaddr[0] ... and 1 more
  fail unread_input: 58 unread inputs not listed under [[allow]]: ray_data[258], ray_data[259], ray_data[268] ... and 53 more
  fail unlisted/func: 100 crossings with no [[crossing]] entry: scan_in[117] (asynchronous) to u_bank3.scan_in[24] (clk)
  fail crossings/func: clk to lite_clk: no bound on the paths to u_front_end.u_descriptor_table.g_entry[3].mask[17]$_SDFF_PP0_/SI ...
  fail slew/func/SS: 27 pins over; worst u_bank2/scan_en 0.3088 ns (at most 0.2827), rebuffer332/A 0.342 ns (at most 0.32)
  fail rules/Metal_Spacing/M4: 134 in routing/violations.txt: VDD and _02415_ at 200.365 167.856 um ...
  fail drop/VDD: 2.3814 % (at most 1.5), 16.7 mV at u_write_buffer.gen_data[1].u_buffer_sram_data.u_macro
  fail drop/VSS: 2.0366 % (at most 1.5), 14.3 mV at u_write_buffer.gen_data[2].u_buffer_sram_data.u_macro

What each was, and what followed:

* The line-aligned address bits, the reserved header bits and the byte
  offset of the AXI4-Lite addresses are constant or unread by design. They
  are listed under ``[[allow]]`` with their reasons.
* In ``func`` the constraints cut setup from the scan inputs, so the
  command takes them as asynchronous where they meet the banks' pins. They
  are listed as a crossing with that reason, for ``func`` only.
* The three ``lite_clk`` chains of the top took scan ports that the
  constraints budget against ``clk``. Scan stitching now gives each clock a
  block of ports (``lite_clk`` on 15 to 17), and both modes' constraints
  budget those ports against ``lite_clk``.
* Repair of slew ran with ``scan_en`` held at 0 by case analysis, which
  hides the scan enable tree. The top's routing and repair stages now
  repair it as the bank's do, with the case analysis lifted.
* The routing check reads the kit's macro abstract, whose M4 supply bars
  reach 0.024 um from the pins. The top now blocks the bar ends after its
  first detailed routing, as the bank does. Nine violations were left at
  one macro, whose pin strip had no M3 track through it; the write buffer
  macros now move by up to half a track so that one does.
* The drop sits at the write buffer macros (16.7 mV, against 1 to 3 mV in
  the rest of the band). The minimum-width M7 straps, one pair every 48
  tracks, carried each macro's current up to 10 um to the next M8 strap.
  The M7 pairs now stand every 24 tracks and M8 every 10 um, and the scan
  pins keep clear of the new straps (a first try put 34 pins on them).

The mean clock of the banks and the top and the flat timing of run 12 are
not changed by these fixes, which the next run confirms.
