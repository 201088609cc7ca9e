21 and 22: make signoff from a clean checkout
=============================================

Both runs cloned the repository into an empty folder and ran
``make THREADS=8 signoff``. The target rebuilt both levels from the RTL to
GDS, ran the sign-off command on the bank and then on the top without
``--record``, so that each run compared its figures with the committed
runs/signoff.csv, and then ran every project script. The locked limits now
hold the frozen outline as die-area goals (19,088 um2 for the bank, 99,894
um2 for the top). Run 21 was at commit 4663406, the layout of run 20 with
its record. Run 22 was at commit fc7fc37, which adds the bench checks below.
The layout files are the same in both, and so are the databases: both
builds are deterministic at a fixed thread count.

Sign-off lines of run 21::

  PASS  record       22 of 22 items passed, 0 s
  SIGNOFF PASS compactor_bank: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
  PASS  record       22 of 22 items passed, 0 s
  SIGNOFF PASS compactor: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
  flat timing: PASS
  scan shift: 25 chains passed, 0 failed
  scan shift: 118 chains passed, 0 failed
  four-state: PASS
  equivalence: check of compactor_bank took 6 s
  project checks: PASS, 0 of 8 failed
  signoff: PASS, both levels signed off and every project check passed

Sign-off lines of run 22::

  PASS  record       22 of 22 items passed, 0 s
  SIGNOFF PASS compactor_bank: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
  PASS  record       22 of 22 items passed, 0 s
  SIGNOFF PASS compactor: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
  flat timing: PASS
  scan shift: 25 chains passed, 0 failed
  scan shift: 118 chains passed, 0 failed
  four-state: PASS
  equivalence: check of compactor_bank took 8 s
  project checks: PASS, 0 of 8 failed
  signoff: PASS, both levels signed off and every project check passed

Flat timing (both runs)::

  mode   corner  setup WNS  setup TNS   hold WNS   hold TNS
  func   FF          208.2        0.0       12.7        0.0
  func   SS           40.7        0.0       26.4        0.0
  shift  FF         9013.7        0.0       12.7        0.0
  shift  SS         8512.4        0.0       30.4        0.0

The lock check reads not applicable in these clones, because a clone
outside the project's shared workspace has no locked copy beside it to
compare. The limits files themselves are included by both configurations,
and the die-area goals passed. Run 21 took 70 minutes on 8 threads and run 22
62 minutes. Both project-check runs put every register within 29.6 ps of the
mean at SS and 20.3 ps at FF, with an IR sum of 1.98% on VDD.

Record check
------------

Until commit 016cba7, ``make signoff`` called the command with
``--record``, so the record check never judged the run that signs off. The
signing target now leaves it out, and ``make record`` renews
runs/signoff.csv in runs of its own, after which the file is committed
(commit 4663406, from run 20). Both clean runs passed the record check at
both levels.

Mutant survivors of run 19
--------------------------

The mutant draws of run 19 left one top and three bank survivors in "all"
and five of each level in "control". The bench gained read logging in the
macro model and four checks. A bank that holds no line stages its next line
in slot 0, as the lowest free slot. A slot is drained once for each line
merged into it. The write buffer reads a line's first beat only when both
beats are in its ring. A closed partial line that loses the mask port gets
a hold request and exactly one empty input cycle. The predecessor run has
two more hold rounds, and the bank fills of the one_bank run close their
waves in an order that leaves a line of an open wave in slots 120 and 121
of bank 2. Coverage showed that no run had raised a hold before. Each kill
was first shown on a scratch copy of the RTL with the mutation applied by
hand in the simulator, and the sign-off command's mutant runs then confirmed
it. Both levels drew the same mutants as in run 19.

.. list-table::
   :header-rows: 1
   :widths: 8 8 22 24 38

   * - Level
     - Number
     - Place
     - Mutation
     - Outcome
   * - top
     - 95
     - write_buffer.sv:66
     - ``waiting > 8'd1`` read as ``> 8'd0``
     - Caught by the ring read check, in every run.
   * - top
     - 107
     - directory_slot.sv:52, bank 2 slot 120
     - all_closed forced high
     - Caught in one_bank. Wave 1 stays open in slot 120, and the line
       drains at once and never retires.
   * - top
     - 104
     - directory_slot.sv:106, bank 2 slot 121
     - eligible set at every slot event
     - Caught in one_bank. Wave 2's line drains partial at its first join
       while the wave is open.
   * - bank
     - 112
     - drain_picker.sv:152
     - ``partial_pick_valid & ~issue_partial`` inverted
     - Caught by the hold rounds of the predecessor run.
   * - top
     - 10
     - wave_retire.sv:107
     - bit 24 of chosen_bytes at 0
     - Open. Needs a wave of at least 2^24 bytes, 524,288 full records,
       about 130 s of simulation against the bench's 40 s for all runs.
   * - top
     - 96
     - directory_slot.sv:67, bank 1 slot 7
     - join_line inverted in the clock enable
     - Open. The join of a second wave is lost only in slot 7 of bank 1,
       which in every run holds lines of one wave.
   * - top
     - 106
     - directory_slot.sv:93, bank 2 slot 15
     - waiting loaded high at allocation
     - Open. The slot waits for the next release of slot 0, which is only
       a delay unless slot 0 holds one line beyond the drain bound.
   * - bank
     - 13
     - directory_slot.sv:66, slot 16
     - release_valid inverted
     - Open. The wait clears a cycle late, or when release_slot names the
       slot again. Harm needs a same-tag successor in slot 16 at a chosen
       moment.
   * - bank
     - 23
     - line_directory.sv:187
     - slot 6 compared as 38
     - Open. With slots 0 to 5 full and slot 6 free, one allocation takes
       a released slot from 7 to 38 instead of slot 6. Only the slot order
       changes, and the bench knows the free slots only in an empty bank.
   * - bank
     - 3
     - drain_picker.sv:107
     - offset bit 3 at 0 in the first group tried (last + 1)
     - Not observable. The held full pick and full_last_group load
       together, and reset clears full_pick_valid, so a valid pick always
       lies in full_last_group. The compare at group last + 1 is false
       for any offset. A version on all eight groups double-drained a
       slot in overlap and was caught.
   * - bank
     - 92, 93, 98
     - directory_slot.sv:92, slots 125, 73, 85
     - reset ignored for waves or followed
     - Not observable. Reset still clears valid, every use of waves and
       followed is gated by valid or a drained (valid) slot, and
       allocation reloads both.
   * - bank
     - 104
     - directory_slot.sv:65, slot 43
     - becomes_eligible without ``valid & ~eligible``
     - Not observable. It differs only for an invalid or already eligible
       slot. There it sets eligible again and opens the clock gate, whose
       other updates keep their own conditions. Allocation clears eligible
       first, as for mutants 21 and 91, which were proved equivalent.

The "not observable" cases rest on that reasoning alone. No simulation
compared their port and macro traffic with the unmutated design's.

=======================  ==========  ==========  ===========  ===========
Figure                   Run 19 top  Run 22 top  Run 19 bank  Run 22 bank
=======================  ==========  ==========  ===========  ===========
Mutants caught, all      29 of 30    29 of 30    27 of 30     27 of 30
Mutants caught, control  15 of 20    18 of 20    15 of 20     16 of 20
Coverage, lines (%)      99.74       100         99.25        100
Coverage, branches (%)   99.67       100         99.07        100
=======================  ==========  ==========  ===========  ===========

The kills of top 104 and 107 rely on waves 1 to 3 landing in slots 120 to
122 of bank 2, which follows from the bench's fill counts, so a change to
the write buffer or the drain path could move them. On mutant 104 the line
in slot 121 drained about 160 cycles after its first join. That delay was
measured, not derived, and the 400-cycle wait after wave 2's last records
is set from the measurement.

Continuous integration
----------------------

.ci/run now runs its 15 steps in three lanes side by side, 8 threads in all
(commit 99ff40e): the top's function checks with 4 jobs, the bank's with 3,
and one lane that runs every make step in order. In a clean clone with an
empty home folder it passed all 15 steps in 842 s and 844 s, against
1,782 s with the steps one after another on the same machine. The top's
function checks, mostly its mutants, set the length. On commit 5f1f1ea, with
the bench checks above, a clean clone passed all 15 steps in 785 s.
