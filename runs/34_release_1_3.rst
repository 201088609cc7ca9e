34: release 1.3
===============

Run 34 is ``make THREADS=8 release`` in a clean clone of commit f2c6faf,
placed beside the locked limits so that the lock check ran in the same run,
with ``build/`` a link to an empty folder. It rebuilt both levels with
their spare groups from the RTL to GDS, ran the sign-off command on both
levels with ``--release`` against the record of run 32, ran every project
script, the unit checks, the mutant proofs and the bank proofs, and wrote
the hand-off views with the lists of spares. It took 97 minutes and ended
in ``signoff: FAIL in project-checks``: both levels signed off, and the
project's clock check failed at FF. Its routed DEFs are byte-identical to
run 32's.

Final lines of the two sign-off reports::

  PASS  lock         3 of 3 items passed, 0 s
  PASS  record       22 of 22 items passed, 0 s
  figures: ... setup_slack_ns=0.062411 hold_slack_ns=0.007944 ...
  SIGNOFF PASS compactor_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  PASS  lock         3 of 3 items passed, 0 s
  PASS  record       22 of 22 items passed, 0 s
  figures: ... setup_slack_ns=0.063798 hold_slack_ns=0.011911 ...
  SIGNOFF PASS compactor: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Project scripts, from the same run::

  func   FF          221.6        0.0        8.1        0.0       84644        0      84762        0
  func   SS           64.5        0.0       24.4        0.0       84644        0      84762        0
  flat timing: PASS
  scan shift: 25 chains passed, 0 failed
  scan shift: 118 chains passed, 0 failed
  four-state: PASS
  unit-checks: PASS, 6 checks
  proofs: PASS, 7 mutants proved equivalent
  proofs-bank: PASS, 2 mutants proved, 1 found unequal
  equivalence: the placed netlist of compactor_bank equals the rtl
  check_floorplan: all checks passed
  spares compactor_bank: 17 of 17 groups complete, 306 spare cells, 0.79% of 38651 cells and 0.58% of their area, farthest cell 25.9 um from a group
  spares compactor: 14 of 14 groups complete, 252 spare cells, 1.03% of 24476 cells and 0.79% of their area, farthest cell 27.5 um from a group
  PASS hold_buffers: bank 587 x 4 copies + top 1686 = 4034 hold buffers in the assembled design, at most 5000
  PASS clock: SS: ... farthest 30.2 ps from the mean, at most 35
  FAIL clock: FF: ... farthest 27.9 ps from the mean, at most 25
  abstract check: PASS
  signoff: FAIL in project-checks

.. list-table::
   :header-rows: 1
   :widths: 40 22 22 16

   * - Figure
     - Release 1.2 (run 30)
     - Release 1.3 (run 34)
     - Held
   * - Bank setup / hold at sign-off
     - +64.0 / +10.1 ps
     - +62.4 / +7.9 ps
     - yes
   * - Top setup / hold against the bank's views
     - +65.0 / +9.6 ps
     - +63.8 / +11.9 ps
     - yes
   * - Flat func setup at SS / hold at FF
     - +46.4 / +10.0 ps
     - +64.5 / +8.1 ps
     - yes
   * - Shift, every endpoint
     - met
     - met (86,104)
     - yes
   * - Clock spread SS / FF (goals 35 / 25 ps)
     - 27.9 / 22.6 ps
     - 30.2 / 27.9 ps
     - no
   * - Hold buffers (goal 5,000)
     - 4,072
     - 4,034
     - yes
   * - SLVT share (limit 28%)
     - 13.0%
     - 10.9%
     - yes
   * - IR drop, bank + top (1.5% each)
     - 1.06 + 0.91%
     - 1.06 + 0.92%
     - yes
   * - Bank utilization
     - 48.1%
     - 48.2%
     - yes
   * - Reserved M7 tracks
     - all open
     - all open (6,091 M7 shapes, none on them)
     - yes
   * - Mutants, all / control
     - top 29/30, 20/20; bank 28/30, 16/20
     - the same
     - yes

The mutant scores are those of run 30, since the RTL and bench did not
change. The clock spread is traced in runs/31_spares_first_layout.rst and
runs/32_spares_bounded_tree.rst and stays open after three attempts.

Both rehearsals ran on this layout (run 33, runs/33_eco_rehearsals.rst).
The bank's change signed off with its frozen table: 26 spare cells,
36 nets rerouted against 36 touched, no cell added, removed, resized or
moved. The top's change on the patched bank passed 29 checks, the frozen
table (12 of 12 items, 45 nets rerouted against 45 touched), equivalence,
the RTL check and the check of levels among them, and failed the
electrical check on one slew. CI was not run on this commit in the
session. Not run: ``make lvs`` of the flow, which fails as installed.
