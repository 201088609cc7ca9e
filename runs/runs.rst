Runs
====

One row a run that reached a stage worth recording. Slack is at SS in ``func``
with 5% OCV and 30 ps setup uncertainty; hold is at FF after the clock tree
and at SS with ideal clocks before it. Overflow is the global placer's final
overflow, or the router's overflowed cells where stated. Area is standard-cell
area without taps and macros. Figures that pass through a macro rest on its
typical-only view and are estimates.

.. list-table::
   :header-rows: 1
   :widths: 8 12 12 8 9 9 9 11 8 14

   * - Run
     - Level, commit
     - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cells
     - Area (um2)
   * - 01
     - bank, first flow
     - route
     - -57.3
     - -9,689
     - +10.8
     - n/a
     - 0 (with the macro LEF copy)
     - 39,594
     - 6,325
   * - 02
     - bank, 86d8889
     - clock tree
     - +17.6
     - 0
     - +10
     - n/a
     - n/a
     - n/a
     - n/a
   * - 03
     - top, stand-in abstract
     - placement
     - -756
     - -10,444
     - n/a
     - 13,004 cells
     - n/a
     - n/a
     - n/a
   * - 04
     - top, d70f625
     - clock tree
     - -162
     - -7,600
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - 05
     - bank, 9193018
     - placement
     - +37.7
     - 0
     - n/a
     - 0.0996
     - n/a
     - 36,540
     - 6,058
   * - 05
     - bank, 9193018
     - route
     - +2.7
     - 0
     - see record
     - n/a
     - 0
     - 37,615
     - 6,462
   * - 05
     - top, 9193018
     - placement
     - +52.2
     - 0
     - -18.0 (ideal clocks)
     - n/a
     - n/a
     - 18,737
     - 2,788
   * - 06
     - bank, f21ccea
     - sign-off
     - -5.4
     - -5.9
     - -25.3
     - n/a
     - 20 (routing check), 0 (DRC deck)
     - 40,606 placed
     - 6,462
   * - 07
     - top, f21ccea
     - route
     - -2.0
     - -2.9
     - +0.5
     - 0
     - 0
     - 23,843
     - n/a
   * - 08
     - bank, after 988697d
     - sign-off, four checks
     - +37.1
     - 0
     - +12.3
     - n/a
     - 0 (routing check)
     - n/a
     - n/a
   * - 08
     - bank, after 988697d
     - sign-off, four checks
     - +33.4
     - 0
     - +12.6
     - n/a
     - 0 (routing check)
     - 41,295 placed
     - 6,467
   * - 09
     - top, after 95205b3
     - ECO on the routed top
     - +30.5
     - 0
     - +18.3
     - n/a
     - 0
     - 24,009
     - n/a
   * - 08
     - bank, after 988697d
     - sign-off, whole
     - +33.4
     - 0
     - +12.6
     - n/a
     - 0 (routing check), 0 (DRC deck)
     - 41,295 placed
     - 6,467
   * - 10
     - flat, fc99cba
     - flat timing
     - +22.9
     - 0
     - +13.0
     - n/a
     - n/a
     - n/a
     - n/a
   * - 11
     - bank, 9a74bd3
     - whole sign-off, recorded
     - +33.4
     - 0
     - +12.6
     - n/a
     - 0
     - 41,295 placed
     - 6,467
   * - 12
     - top, 48f133a
     - flat timing
     - +36.0
     - 0
     - +13.0
     - n/a
     - n/a
     - n/a
     - n/a
   * - 13
     - bank, 26a205b
     - whole sign-off, SIGNOFF PASS
     - +33.4
     - 0
     - +12.6
     - n/a
     - 0
     - 41,295 placed
     - 6,467
   * - 14
     - top, 48f133a
     - sign-off, 20 checks
     - +45.4
     - 0
     - +18.0
     - n/a
     - 134 (routing check)
     - 16,385 synthesized
     - n/a
   * - 15
     - top, 62aad7d
     - whole sign-off
     - +38.0
     - 0
     - +17.5
     - 28 routing cells
     - 26 (DRC deck, sampled)
     - 26,879 routed
     - 3,869
   * - 16
     - top, 38dd7ed
     - whole sign-off
     - +34.9
     - 0
     - +14.2
     - n/a
     - 0
     - n/a
     - 3,941
   * - 17
     - top, e4b2e5a
     - whole sign-off, SIGNOFF OPEN
     - +42.5
     - 0
     - +17.6
     - 43 routing cells
     - 0
     - 27,396 routed
     - 3,892
   * - 17
     - flat, e4b2e5a
     - flat timing
     - +29.2
     - 0
     - +13.0
     - n/a
     - n/a
     - 192,576 routed
     - n/a
   * - 18
     - bank, cc61131
     - whole sign-off, SIGNOFF PASS
     - +43.1
     - 0
     - +10.9
     - n/a
     - 0
     - 40,589 routed
     - 6,441
   * - 18
     - top, cc61131
     - whole sign-off, SIGNOFF PASS
     - +23.9
     - 0
     - +16.8
     - 25 routing cells
     - 0
     - 28,277 routed
     - 3,964
   * - 18
     - flat, cc61131
     - flat timing
     - +23.4
     - 0
     - +11.4
     - n/a
     - n/a
     - 190,633 routed
     - n/a
   * - 19
     - top, ea8ff75
     - whole sign-off, SIGNOFF PASS
     - +27.2
     - 0
     - +17.8
     - n/a
     - 0
     - 28,333 routed
     - 3,971
   * - 19
     - flat, ea8ff75
     - flat timing
     - +32.9
     - 0
     - +11.4
     - n/a
     - n/a
     - 190,689 routed
     - n/a
   * - 20
     - bank, 2a892ec
     - whole sign-off, SIGNOFF PASS
     - +52.9
     - 0
     - +12.7
     - n/a
     - 0
     - 39,096 routed
     - 6,364
   * - 20
     - top, 2a892ec
     - whole sign-off, SIGNOFF PASS
     - +44.6
     - 0
     - +16.8
     - n/a
     - 0
     - 24,775 routed
     - 3,765
   * - 20
     - flat, 2a892ec
     - flat timing
     - +40.7
     - 0
     - +12.7
     - n/a
     - n/a
     - 181,159 routed
     - n/a
   * - 21
     - both, 4663406
     - make signoff, clean checkout, SIGNOFF PASS
     - +40.7 flat
     - 0
     - +12.7 flat
     - n/a
     - 0
     - 181,159 routed
     - n/a
   * - 22
     - both, fc7fc37
     - make signoff, clean checkout, SIGNOFF PASS
     - +40.7 flat
     - 0
     - +12.7 flat
     - n/a
     - 0
     - 181,159 routed
     - n/a
   * - 23
     - top, 3bf845b
     - whole sign-off, failed exceptions only (two comments)
     - +16.6
     - 0
     - +18.1
     - n/a
     - 0
     - 24,675 routed
     - 3,739
   * - 24
     - both, 77d6e9a
     - make release, clean checkout, SIGNOFF PASS at both levels
     - +16.6 top, +27.4 flat
     - 0
     - +12.7 flat
     - n/a
     - 0
     - 181,059 routed
     - n/a
   * - 25
     - flat, 5a35040
     - flat timing of run 24's databases, shift mode complete
     - +27.4
     - 0
     - +12.7
     - n/a
     - n/a
     - 181,059 routed
     - n/a
   * - 26
     - bank, 8ef52d7
     - whole sign-off (record), FAIL on routing (11 ECO violations)
     - +64.0
     - 0
     - +10.1
     - n/a
     - 11 (bank)
     - 177,748 routed
     - n/a
   * - 26
     - both, 1f64351
     - whole sign-off (record), SIGNOFF PASS at both levels
     - +64.0 bank, +65.0 top, +46.4 flat
     - 0
     - +10.0 flat
     - n/a
     - 0
     - 177,748 routed
     - 6,275 bank, 3,746 top
   * - 27
     - both, be69ebd
     - make release, clean checkout, SIGNOFF PASS at both levels
     - +64.0 bank, +65.0 top, +46.4 flat
     - 0
     - +10.0 flat
     - n/a
     - 0
     - 177,748 routed
     - 6,275 bank, 3,746 top
   * - 28
     - both, 6766687
     - make release, clean clone beside the lock, SIGNOFF PASS at both
       levels, unit checks and mutant proofs
     - +64.0 bank, +65.0 top, +46.4 flat
     - 0
     - +10.0 flat
     - n/a
     - 0
     - 177,748 routed
     - 6,275 bank, 3,746 top
   * - 29
     - both, 17a0f22
     - make release, clean clone beside the lock, SIGNOFF PASS at both
       levels
     - +64.0 bank, +65.0 top, +46.4 flat
     - 0
     - +10.0 flat
     - n/a
     - 0
     - 177,748 routed
     - 6,275 bank, 3,746 top
   * - 30
     - both, f7eb17b
     - make release, clean clone beside the lock, SIGNOFF PASS at both
       levels, bank proofs included (release 1.2)
     - +64.0 bank, +65.0 top, +46.4 flat
     - 0
     - +10.0 flat
     - n/a
     - 0
     - 177,748 routed
     - 6,275 bank, 3,746 top
   * - 31
     - both, 35e66e2
     - whole sign-off (record) with spare cells, SIGNOFF PASS at both
       levels; clock spread 37.8 / 31.3 ps and 4,311 hold buffers missed
     - +72.5 bank, +91.8 top, +64.4 flat
     - 0
     - +11.1 flat
     - n/a
     - 0
     - 179,949 routed
     - 6,326 bank, 3,753 top
   * - 32
     - both, 01bf70b
     - whole sign-off (record), bank tree bounded to 30 ps, SIGNOFF PASS
       at both levels; clock spread 30.2 / 27.9 ps, FF over its goal
     - +62.4 bank, +63.8 top, +64.5 flat
     - 0
     - +8.1 flat
     - n/a
     - 0
     - 179,080 routed
     - 6,301 bank, 3,779 top
   * - 33
     - both, 82b10d8
     - ECO rehearsals on run 32: bank SIGNOFF PASS with the frozen table;
       top FAIL on one slew, the rest passed
     - +61.1 bank, +64.0 top
     - 0
     - +7.9 bank, +12.2 top
     - n/a
     - 0
     - 179,080 routed
     - 6,301 bank, 3,779 top
   * - 34
     - both, f2c6faf
     - make release, clean clone beside the lock, SIGNOFF PASS at both
       levels; project clock check FAIL at FF (release 1.3)
     - +62.4 bank, +63.8 top, +64.5 flat
     - 0
     - +8.1 flat
     - n/a
     - 0
     - 179,080 routed
     - 6,301 bank, 3,779 top
   * - 35
     - both, 234c0d1
     - ECO rehearsals with spares placed by the change's nets: bank and top
       SIGNOFF PASS with their frozen tables; flat timing of the patched
       levels passes, project clock check FAIL at FF as released
     - +61.3 bank, +63.7 top, +64.1 flat
     - 0
     - +7.9 bank, +12.1 top, +8.1 flat
     - n/a
     - 0
     - 179,080 routed
     - 6,301 bank, 3,779 top
   * - 36
     - both, 7153761
     - new layout of the rotating pickers and retire choice: SIGNOFF PASS
       at both levels with the record renewed; project clock check FAIL at
       SS and FF (runs/36_fair_order.rst)
     - +55.0 bank, +69.0 top, +58.3 flat
     - 0
     - +10.0 bank, +9.8 top, +10.1 flat
     - n/a
     - 0
     - 185,203 routed
     - 6,451 bank, 3,819 top
