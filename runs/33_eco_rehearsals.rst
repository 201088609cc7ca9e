33: metal-only ECO rehearsals
=============================

Run 33 is ``make eco-rehearsals`` on the layout of run 32, whose routed
DEFs are byte-identical to those of the release run 34. It applies the two
rehearsal patches of eco/ to copies, maps them onto spare cells of the
routed levels and judges each level by a whole sign-off run under its own
configuration in signoff/eco/, with the frozen table that starts at the
released final DEF. The ECO stage's scripts are those of commit 82b10d8.
The rehearsal configurations had no row in runs/signoff.csv, so their runs
were made with ``--record``, which writes those rows; a run without it
stopped on that check alone.

Bank, hold_gap
--------------

The patch gives ``status_hold`` and ``hold_pending`` a new next state and
adds the 4-bit ``hold_gap`` count. The stage found ``status_hold`` as its
old D ANDed with three terms of the patched netlist, built
``hold_pending`` and the count from cones cut at nets that the routed bank
already has, and took the inputs of late nets from their earliest equal
copy::

  changed points: 6
  new logic: 13 cells of the patched netlist between the cut points and the changed points
  spare cells taken: 26 (1 aoi22, 4 flop, 4 inv, 6 nand2, 8 nor2, 1 oai22, 2 xor2)
  groups used: 2 (8 and 11)
  eco def: 36 nets touched, 36 with changed wiring (2 left with one pin)
  eco def: PASS
  eco final: 0 router violations in the patched layout
  worst slack through the new cells at SS setup 151.1 ps, goal 50.0 ps met on 10 paths
  worst slack through the new cells at FF hold 33.7 ps, goal 5.0 ps met on 10 paths
  equivalence: the patched netlist of compactor_bank equals the rtl

The 14 touched nets whose released wiring reaches V4 to M6 keep it, with
new wiring from an anchor pin on M1 to M4, and the 22 others are routed
whole on M1 to M4. Sign-off of the patched bank::

  PASS  frozen       10 of 10 items passed, 135 s
  PASS  mutants      2 of 2 items passed, 1917 s
  PASS  goals        4 of 4 items passed, 0 s
  SIGNOFF PASS compactor_bank_hold_gap: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Frozen figures: 0 cells added, removed, resized or moved, 36 nets rerouted
against a goal of at most 36, the touched count. The bank's setup slack is
+61.1 ps (released +62.4 ps) and its hold +7.9 ps (the same). The patched
bench passed all 14 runs in 31.4 s, coverage stayed at 100% of lines and
branches, and the mutants of the patched RTL were caught at 93.3% (all)
and 75% (control).

Top, error_status, on the patched bank
--------------------------------------

The stage found ``rdata[0]`` as its old D ORed with the read handshake,
the decode and ``error_status``, and ``rresp[1]`` and ``bresp[1]`` as
their old D ANDed with the complement of the decode::

  changed points: 4
  new logic: 7 cells of the patched netlist between the cut points and the changed points
  spare cells taken: 23 (1 aoi22, 1 flop, 4 inv, 8 nand2, 8 nor2, 1 oai22)
  groups used: 2 (2 and 3)
  eco def: 45 nets touched, 45 with changed wiring (1 left with one pin)
  eco final: 0 router violations in the patched layout
  worst slack through the new cells at SS setup 157.9 ps, goal 40.0 ps met on 5 paths
  worst slack through the new cells at FF hold 50.3 ps, goal 5.0 ps met on 5 paths

The whole run of the top on the patched bank's views failed the electrical
check::

  FAIL  electrical   9 of 13 items passed, 304 s
        fail slew/func/SS: 2 pins over; worst spare_2_inv_1/A 0.4953 ns (at most 0.32),
             u_response_fifo.release_error$_SDFF_PP0_/D 0.4752 ns (at most 0.32)

The stage chose spares near one centroid of the whole change, between the
AXI4-Lite slave and the AXI4 master. The new register ``error_status`` took
the flip-flop of group 3 at the centre of the band, so the response net
that sets it, whose driver stands at the AXI4 master in the east, gained a
load 114 um away on a weak driver, and its slew went past the limit at its
old load as well. The stage's own report times only paths, not slews. The
fix is for the stage to place each new register near its own inputs,
buffer a long new branch with a spare ``BUFx2``, and check slew and load on
every touched net; it was not made in this session, and the top rehearsal
stays open on this miss, listed in signoff/pending.

Every other check of the top's run passed::

  PASS  frozen       12 of 12 items passed, 109 s
  PASS  equiv        6 of 6 items passed, 249 s
  PASS  rtl          7 of 7 items passed, 898 s
  PASS  mutants      2 of 2 items passed, 2242 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        10 of 10 items passed, 0 s
  SIGNOFF FAIL compactor_eco (not signed off): 29 passed; failed: electrical; not applicable: antenna, rebuilt, faults, record

Frozen figures: 0 cells added, removed, resized or moved, 45 nets
rerouted against a goal of at most 45. The top's setup slack against the
patched bank's views is +64.0 ps and its hold +12.2 ps (released +63.8
and +11.9 ps). The check of levels read the patched bank's whole run. The
bench with both patches passed all 15 runs in 26.7 s, and the mutants were
caught at 93.3% (all) and 100% (control). Flat timing of both patched
levels and the project checks on them were still running when this record
was written, so the reserved M7 tracks of the patched top were checked
only by the ECO stage's DEF compare, which found no new shape above M6.
