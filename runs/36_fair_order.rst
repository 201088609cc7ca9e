36: fair drain and retire order
===============================

Run 36 is the first layout of the RTL of commit 5416d09, in which each
group of both drain pickers takes the first ready slot after the one it
last picked, the retire choice takes the first ready wave after the one
last reported, and the AXI4-Lite B and R valid outputs are masked by the
first lite reset stage (design review D1 to D3). The change adds about
1,400 cells to the bank and cannot be made on the spare cells, so both
levels were laid out again from synthesis. The build is ``make THREADS=8
views`` on main, and ``make THREADS=8 signoff SIGNOFF_FLAGS=--record`` at
commit 7153761 then ran both whole sign-off runs, which renewed both rows of
runs/signoff.csv, and every project script. It ended in ``signoff: FAIL in
project-checks``: both levels signed off, and the project's clock check
failed at SS and at FF.

Two faults of the flow were found on the way
---------------------------------------------

The first layout of the new RTL failed extraction at the bank's repair
stage on two nets that touched other metal::

  [WARNING RCX-0572] Net _08433_ touches metal of another net.
  [ERROR RCX-0577] 2 faults of the layout; no parasitics are kept.

The router had left 10 violations after its second pass, at the lower pins
of data macro 4, where the supply bar-end blockages that the second pass
adds caught pin wires (4 spacing, 2 end-of-line keep-out, 2 end-of-line
spacing and 1 corner spacing on M4, one short on M6). The routing stage did
not check the count. More passes only moved the knot (22 violations after
one more), but routing the 4 nets of those violations again as in the first
two passes, onto the pins without the blockages and then mended with them,
closed it. The stage now does that once and fails on any violation left
(commit c335a91). In run 36 it routed 3 nets again after 8 violations.

A rehearsal of both levels' layout, timing and deck checks then failed the
die-area goals: the bank's die had grown to 139.266 x 139.320 um
(19,403 um2 against 19,088) and the top's to 290.520 x 348.840 um, because
the floorplan sized the bank's core from the synthesized area. The outline
is fixed at RTL freeze. The core is now taken from the flow's settings
(135.918 x 136.080 um), the floorplan fails if the placed estimate needs
more than 55% of it (50.8% now) or the macro row does not fit, and the
floorplan check holds the die to the frozen outline and fails on a DEF one
row and one site larger (commit 57c6e8c).

The bench also had to change once. Its five new runs made 16, and the
design check allows 12 (``fail bench/runs: 16 runs (at most 12)``). Four
became phases of one run, ``+test=fair_order +seed=1``, and the AXI4-Lite
cases joined ``+test=lite_reset``. Every phase still fails on the RTL of
commit 0f1098e, for example::

  MISS cycle 4176: wave 2 closed at cycle 1371 not retired in 1341 W-ready cycles (2805 cycles), bound 1340
  MISS cycle 17114: wave 0 reported twice while wave 3 waited ready since its close at cycle 17058, 4 reports
  MISS cycle 19335: bank 0 read partial slot 1 while slot 3, nearer after slot 2 last picked in its group, was ready since cycle 19295
  MISS cycle 1739: CUT_READ_AT_L1: AXI4-Lite valid output high in the cycle after L1 (cycle 1737)

Sign-off
--------

Final lines of the two reports::

  PASS  mutants      2 of 2 items passed, 1980 s
  N/A   record       27 figures were written to runs/signoff.csv, not compared
  figures: ... setup_slack_ns=0.054962 hold_slack_ns=0.009991 ...
  SIGNOFF PASS compactor_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        9 of 9 items passed, 0 s
  figures: ... bench_close_to_retire_cycles=1147 bench_slow_response_close_to_retire_cycles=5618 bench_retire_reports_waited_max=3 ...
  SIGNOFF PASS compactor: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The record check is not applicable in a run that writes the record; the
next run compares with it. The bench notes ``the runs took 42 s in all;
over 40 s makes gatesim and mutants slow``. The eleven earlier runs took
about 33 s.

Project scripts, from the same run::

  func   FF          222.4        0.0       10.1        0.0       85130        0      85248        0
  func   SS           58.3        0.0       23.7        0.0       85130        0      85248        0
  shift  FF         8566.1        0.0       10.1        0.0       86564        0      86564        0
  shift  SS         7717.3        0.0       23.7        0.0       86564        0      86564        0
  scan shift: 25 chains passed, 0 failed
  scan shift: 118 chains passed, 0 failed
  four-state: PASS
  unit-checks: PASS, 6 checks
  proofs: PASS, 8 mutants proved equivalent
  proofs-bank: PASS, 2 mutants proved, 1 found unequal
  PASS outline: die 138.078 x 138.240 um against 138.078 x 138.240 um
  PASS hold_buffers: bank 796 x 4 copies + top 1812 = 4996 hold buffers in the assembled design, at most 5000
  FAIL clock: SS: ... farthest 39.5 ps from the mean, at most 35
  FAIL clock: FF: ... farthest 33.8 ps from the mean, at most 25
  project checks: FAIL, 1 of 9 failed
  abstract check: PASS

.. list-table::
   :header-rows: 1
   :widths: 40 22 22 16

   * - Figure
     - Release 1.3 (run 34)
     - Run 36
     - Held
   * - Bank setup / hold at sign-off (goals +50 / +5 ps)
     - +62.4 / +7.9 ps
     - +55.0 / +10.0 ps
     - setup 7.4 ps worse
   * - Top setup / hold against the bank's views
     - +63.8 / +11.9 ps
     - +69.0 / +9.8 ps
     - yes
   * - Flat func setup at SS / hold at FF
     - +64.5 / +8.1 ps
     - +58.3 / +10.1 ps
     - setup 6.2 ps worse
   * - Shift, every endpoint
     - met (86,104)
     - met (86,564)
     - yes
   * - Clock spread SS / FF (goals 35 / 25 ps)
     - 30.2 / 27.9 ps
     - 39.5 / 33.8 ps
     - no
   * - Hold buffers (goal 5,000)
     - 4,034
     - 4,996
     - no, 24% more
   * - SLVT share (limit 28%)
     - 10.9%
     - 10.7%
     - yes
   * - IR drop VDD, bank + top (1.5% each)
     - 1.06 + 0.92%
     - 1.06 + 0.92%
     - yes
   * - Bank utilization
     - 48.2%
     - 49.0%
     - yes
   * - Cells, bank at synthesis / routed
     - 33,793 / 38,651
     - 35,196 / 40,051
     - a change of the RTL
   * - Cells, top at synthesis / routed
     - 16,668 / 24,476
     - 16,736 / 24,999
     - a change of the RTL
   * - Mutants, all / control
     - top 29/30, 20/20; bank 28/30, 16/20
     - top 28/30, 19/20; bank 28/30, 14/20
     - no

The layout is new, so release 1.3 is no bar for it, but the comparison
shows where it lost. The bank's worst setup path at sign-off is the input
``bcast_valid`` into the input register's clock-gate enable (+55.0 ps). In
flat timing the worst path inside the banks ends in the new pickers'
offset registers (``full_last_offset``, from ``full_last_group``, +61.9
ps), and the worst of all is still ``m_axi_bvalid`` into the response
FIFO's occupancy (+58.3 ps). The bank's tree holds its registers 64.6 ps apart by
the timer after the tree, against 58.3 ps in release 1.3, with 557 clock
buffers against 783, and the assembled design's spread grew past both
goals. The bank's hold buffers rose from 587 to 796 because hold repair
after the tree found 194 endpoints against 22 and put 530 buffers on them,
nearly all at macro inputs (514 on macro paths against 212). The macros'
clock pins hang on a lower branch of the new tree and reach the macros 18
to 31 ps after the registers' mean at FF. None of these was traced
further or tried in this run.

Mutants
-------

The draw is new for the files that changed. Bank survivors: 3 (proved),
26 (the partial picker's search at slot 54, which no run reaches), and
control 92, 93, 98, 104 (proved, as before), 100 (proved in this run,
commit 5550a55) and 105 (the reset hold of ``full`` in slot 38, which the
existing proof covers). Control is at its bar of 70%. Top survivors: 10
(a wave of 2^24 bytes, caught by the ``wave_retire`` unit testbench), 6 and
106, both in the load of the partial picker's group pointers of one bank,
which the partial order phase exercises only in group 0.

Not run: ``make lvs`` of the flow, which fails as installed, and the seed 2
mutant draw.

After the run
-------------

The partial order phase then reached every picker group of every bank and
a case around slot 54 (commit 5b9a909). CI on commit 5e2f35e, in a clean
clone, passed all 22 steps in about 21 minutes, with the bench at 43 s.
Its mutant check kills top 6 and 106 (top 29 of 30 and 20 of 20); bank 26
still survives (bank 28 of 30 and 14 of 20). The whole runs above judged
the bench of commit 7153761.
