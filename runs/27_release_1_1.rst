27: release 1.1
===============

Run 27 is ``make THREADS=8 release`` in a clean clone of commit be69ebd,
with ``build/`` a link to an empty folder. It rebuilt both levels from the
RTL to GDS, ran the sign-off command on the bank and then on the top with
``--release``, ran every project script and wrote the hand-off views. It
took 85 minutes and ended with exit 0. Its routed DEFs are byte-identical
to those of run 26's record, on which the specification, the integration
notes and the run 26 record took their figures.

Final lines of the two sign-off reports::

  figures: ... setup_slack_ns=0.064032 hold_slack_ns=0.010145 timed_endpoints=36811 exceptions=3 excepted_endpoints=25
  SIGNOFF PASS compactor_bank: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
  figures: ... setup_slack_ns=0.065038 hold_slack_ns=0.009564 timed_endpoints=27412 exceptions=3 excepted_endpoints=118
  SIGNOFF PASS compactor: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

The goals of the margins passed at both levels (3 of 3 in the bank, 9 of 9
at the top) and the record check 22 of 22. The clone stood in a folder from
which sign-off found no locked copy of the limits to compare with, so it
judged the lock check not applicable. A run of its own on commit be69ebd,
from a clone that had it, passed it at both levels::

  PASS  lock         3 of 3 items passed, 0 s
  LOCK PASS

Project scripts, from the same run::

  func   FF          214.7        0.0       10.0        0.0       84473        0      84591        0
  func   SS           46.4        0.0       23.4        0.0       84473        0      84591        0
  shift  FF         8523.4        0.0       10.0        0.0       85926        0      85926        0
  shift  SS         7580.8        0.0       23.4        0.0       85926        0      85926        0
  flat timing: PASS
  scan shift: 25 chains passed, 0 failed
  scan shift: 118 chains passed, 0 failed
  four-state: 400 cycles checked, 0 unknown control values, 21 bursts, 42 beats, 2 waves retired
  equivalence: the placed netlist of compactor_bank equals the rtl
  check_floorplan: all checks passed
  PASS hold_buffers: bank 609 x 4 copies + top 1636 = 4072 hold buffers in the assembled design, at most 5000
  PASS clock: SS: ... farthest 27.9 ps from the mean, at most 35
  PASS clock: FF: ... farthest 22.6 ps from the mean, at most 25
  PASS ir: VDD 1.06 + 0.91 = 1.97 %, VSS 0.98 + 0.90 = 1.88 %, at most 3 % per rail
  project checks: PASS, 0 of 9 failed
  abstract check: PASS
  signoff: PASS, both levels signed off and every project check passed

Its routed DEFs, and so every figure above, equal those of run 26's record
byte for byte. CI on commit 32dc63b passed all 15 steps in 830 s in a clean
clone with an empty HOME.

Against release 1.0
-------------------

.. list-table::
   :header-rows: 1
   :widths: 40 18 18 24

   * - Figure
     - Run 24 (1.0)
     - Run 27 (1.1)
     - Target of 1.1
   * - Top setup slack, sign-off, SS
     - +16.6 ps
     - +65.0 ps
     - at least +40 ps
   * - Flat timing, ``func`` setup at SS
     - +27.4 ps
     - +46.4 ps
     - at least +40 ps
   * - Bank setup slack, sign-off, SS
     - +52.9 ps
     - +64.0 ps
     - at least +50 ps
   * - Hold slack, bank, top and flat
     - +12.7, +18.1, +12.7 ps
     - +10.1, +9.6, +10.0 ps
     - at least +5 ps
   * - Farthest register from the mean, SS and FF
     - 48.1 and 22.5 ps
     - 27.9 and 22.6 ps
     - at most 35 and 25 ps
   * - Hold buffers, assembled
     - 9,049 (1,610 a bank, 2,609 top)
     - 4,072 (609 a bank, 1,636 top)
     - at most 5,000
   * - Routed cells, assembled
     - 181,059
     - 177,748
     - reported
   * - SLVT share
     - 5.7%
     - 13.0%
     - at most 28%
   * - IR drop, sum of the levels, VDD and VSS
     - 1.98% and 1.89%
     - 1.97% and 1.88%
     - at most 3%
   * - Power in the workload, TT
     - 381.5 mW
     - 379.7 mW
     - reported
   * - Wire, bank and top
     - 420,363 and 399,934 um
     - 416,734 and 409,860 um
     - reported
   * - Mutants, top and bank
     - 29/30 and 18/20, 27/30 and 16/20
     - 29/30 and 18/20, 27/30 and 16/20
     - 85% and 70%

Cells after each stage (standard cells without taps and fillers):

==========================  ======  ======
Stage                       Bank    Top
==========================  ======  ======
synthesis                   33,793  16,668
placement with repair       36,919  20,520
clock tree and repair       38,043  21,600
routing and repair          38,359  24,130
repair on extracted wires   38,398  24,156
==========================  ======  ======

Placement adds port buffers, the split tie cells and the first setup
repair. At the top, routing adds 2,530 cells, most of them hold buffers on
global routes and the setup repair towards 60 ps.

What was not run here: ``make model`` (the ordering models, unchanged
since release 1.0), and ``make hold-classes``, ``make project-checks-fault``,
``make flat-timing-fault`` and ``make check-abstract-fault``, which ran on
the identical layout of run 26's record. There every planted fault failed
its check, and the hold classes are in that record. The testbench is the
one released with 1.0, unchanged. The surviving mutants are those of
release 1.0 (top 10, 96 and 106, bank 3, 13 and 23).
