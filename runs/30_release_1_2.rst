30: release 1.2
===============

Release 1.2 keeps the RTL, the constraints and the layout of release 1.1
and closes the verification gaps of that release. Run 30 is
``make THREADS=8 release`` in a clean clone of commit f7eb17b, placed
beside the locked limits so that the lock check ran in the same run, with
``build/`` a link to an empty folder. It rebuilt both levels from the RTL
to GDS, ran the sign-off command on both levels with ``--release``, ran
every project script, the unit checks, the mutant proofs and the bank
proofs, and wrote the hand-off views. It took 103 minutes (6,195 s) and ended with exit 0. Its routed DEFs are
byte-identical to run 27's, so every layout and timing figure of release
1.1 holds for it.

Final lines of the two sign-off reports::

  PASS  lock         2 of 2 items passed, 0 s
  figures: ... setup_slack_ns=0.064032 hold_slack_ns=0.010145 timed_endpoints=36811 exceptions=3 excepted_endpoints=25
  SIGNOFF PASS compactor_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  PASS  lock         2 of 2 items passed, 0 s
  figures: ... setup_slack_ns=0.065038 hold_slack_ns=0.009564 timed_endpoints=27412 exceptions=3 excepted_endpoints=118
  SIGNOFF PASS compactor: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The lock check passed at both levels in the same run. The bench gave the
same figures as run 27 (31.88 bytes a cycle, 28.262 in the one-bank run,
6 cycles of latency in every bank), the gate-level runs passed 22 of 22 at
both levels, and coverage stayed at 100% of lines and branches.

Project scripts, from the same run::

  func   FF          214.7        0.0       10.0        0.0       84473        0      84591        0
  func   SS           46.4        0.0       23.4        0.0       84473        0      84591        0
  flat timing: PASS
  scan shift: 25 chains passed, 0 failed
  scan shift: 118 chains passed, 0 failed
  four-state: 400 cycles checked, 0 unknown control values, 21 bursts, 42 beats, 2 waves retired
  unit-checks: PASS, 6 checks
  proofs: PASS, 7 mutants proved equivalent
  proofs-bank: PASS, 2 mutants proved, 1 found unequal
  equivalence: the placed netlist of compactor_bank equals the rtl
  check_floorplan: all checks passed
  project checks: PASS, 0 of 9 failed
  abstract check: PASS
  signoff: PASS, both levels signed off and every project check passed

CI on commit f7eb17b passed all 20 steps in 879 s in a clean clone with an
empty HOME, while run 30 shared the machine.

Two earlier builds of release 1.2 passed in the same way and gave the same
DEFs and figures. Run 28 (commit 6766687, runs/28_release_1_2.rst) had a
bench that did not yet catch an error bit taken from ``m_axi_bresp[1]``
alone. Run 29 (commit 17a0f22, 99 minutes) added the three waves of the
protocol run that catch it. Commit f7eb17b adds the proofs of bank mutants
92 and 23 (seed 2) and makes the bank proofs a step of the release.

Review findings
---------------

Each of the five findings of the design review of release 1.1 was confirmed
by reading the bench before a check was written. The bench's wave bases all
came from 0x01_2340_0000 in steps of 64 KB, the L2 model answered every
error as SLVERR, the descriptor rewrites kept the layout unused for 6
cycles either side, the reopen was sent after the bench saw the retire
handshake, and the valid outputs other than ``ray_ready`` and
``m_axi_bready`` were first checked an edge after the reset had cleared
them. Each finding has a row in the design review (V1 to V5) and a check
in the table below, and each check was seen to fail on the faults that the
finding names.

What changed
------------

The bench (tb/) gained these checks and stimulus. Each new check was seen
to fail on a copy of the RTL with a fault applied by hand, and the faults
are listed with the check.

.. list-table::
   :header-rows: 1
   :widths: 34 40 26

   * - Check or stimulus
     - Faults seen caught on a scratch copy of the RTL
     - Runs
   * - Wave bases over all 40 address bits, carries into bits 16, 32, 38
       and 39, a wave that wraps at 2^40 inside a record, two open waves
       whose lines differ only in bit 39 (design review V1)
     - lost pointer carry into bit 32, ``m_axi_awaddr[30]`` tied to 0, tag
       compare without ``tag[31:18]``
     - protocol, random, and every run through the bases
   * - Each record judged with the descriptor at its lookup edge, rewrites
       of a layout in use, records across a lite reset, all masks read 0
       after it (V2)
     - write one lite edge early, one late, byte count a cycle behind its
       mask, table not cleared by ``lite_rst_n``
     - random seeds 1 to 3, lite_reset
   * - Open of a retiring wave one edge before, at and after the retire
       handshake, a data record after ``retire_valid`` rises, drops after
       that edge in ``DROPPED`` only (V3)
     - idle written a cycle late, handshake given priority over the record
       judged at its edge
     - protocol
   * - EXOKAY, SLVERR and DECERR in turn, and one line of three clean
       waves answered with EXOKAY, SLVERR and DECERR, one each (V4)
     - error bit taken from ``m_axi_bresp[1]`` alone ("retire of wave 0
       without its error bit")
     - protocol, random seed 3
   * - ``retire_valid``, ``m_axi_awvalid``, ``m_axi_wvalid`` low at the
       edge after the first reset edge, ``m_axi_bready`` high from R0+2,
       a reset while ``retire_valid`` waits, back-to-back responses (V5)
     - each valid output without its reset term, ``m_axi_bready`` low for a
       cycle after each response
     - core_reset, every run
   * - Slots of every bank followed through the macro access log: lowest
       free slot, no record merged into another line's slot, the wave set
       and byte mask of every drained line at the write buffer ring,
       lines of one address drained in allocation order, partial lines
       drained only when closed or forced, the one_bank fills' placement
     - a flipped tag bit, joins sent to the next slot, a successor's wait
       cleared early, all strobes set on a partial line, a write buffer
       ring 4 lines shorter (placement only)
     - every run
   * - A successor in every slot 2 to 17 of bank 1, slot 0 of every bank
       held past the drain bound, two-wave lines in about 25 slots of every
       bank, a hole in each slot 1 to 15 of every bank
     - top mutants 96 and 106, bank mutants 13 and 23, applied by hand
     - predecessor, one_bank

The 11 runs together took 27.2 s of simulator CPU time in the top's
bench check of run 30 and 28.3 s in the bank's (the sum of each run
log's last line), against 23.9 s and 23.4 s in run 27. Sign-off allows
40 s. No run was added (11 of 12).

Unit checks and proofs, new in ``make unit-checks``, ``make proofs`` (both
in CI and in ``make signoff``) and ``make proofs-bank`` (in ``make
signoff``):

.. list-table::
   :header-rows: 1
   :widths: 30 46 24

   * - Check
     - Reaches, and the planted fault it fails on
     - Result in run 30
   * - ``wave_retire`` testbench
     - every bit of the retired count, 2^24 and 2^32 - 1, 190 lines of one
       wave; fails on top mutant 10 (bit 24 held at 0) and on bit 7 of the
       line count held at 0
     - PASS in 0 s
   * - byte count testbench (``append_pointer`` and ``wave_retire``)
     - 2^24 + 77 bytes in each wave, a pointer wrap past 2^40; fails on
       bit 24 of the count held at 0
     - PASS in 13 s
   * - ``append_pointer``, ``bank_broadcast``, ``DROPPED`` and register
       proofs (SBY, from any state)
     - every carry and wrap of count, pointer and tag, the saturation of
       ``DROPPED`` at 2^32 - 1, reads in all 32 bits; each fails on a
       planted fault (carry into bit 31 lost, wrap instead of saturation,
       bit 31 of a read lost)
     - each proved and each cover reached, 1 to 3 s
   * - mutant proofs, equivalence from reset
     - bank 3 (``drain_picker``), 93 and 98 (``directory_slot``, all 128
       slots), 104, bank 98 (seed 2), top 11 (seed 2, under the bank's reset
       rules), and the top's drain taking a bank's ``drain_waves`` only with
       ``drain_valid``; ``make proofs-fault`` requires observable versions
       to be found unequal, among them a drain side that counts waves
       without a take
     - 7 proved equivalent, 0 to 38 s
   * - bank proofs (``make proofs-bank``)
     - bank 92 and bank 23 (seed 2) equal to the released bank from reset,
       ``drain_waves`` compared while ``drain_valid`` is high; fails on
       bank 92 with ``drain_waves`` compared in every cycle (found unequal
       in the cycle after the reset)
     - both proved, 444 s and 422 s side by side; the fault found unequal in 55 s

Mutant draws
------------

The standard draw is sign-off's own in run 30. Seed 2 was drawn with
sign-off's mutant check alone (``--only design,bench,mutants --seed 2``),
once on the bench of release 1.1 (commit ee23a9d) before any change, and
again on the bench of commit 17a0f22, which is the bench of run 30. Sign-off
judges the seed 2 draw by the same bars as the standard one, and the seed 2
draw misses the bar of all mutants at both levels, before and after:
83.3% at the top and 80% in the bank against 85%.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Draw and level
     - Release 1.1
     - Release 1.2
     - Bar
   * - standard, top, all and control
     - 29 of 30, 18 of 20
     - 29 of 30, 20 of 20
     - 26 and 14
   * - standard, bank, all and control
     - 27 of 30, 16 of 20
     - 28 of 30, 16 of 20
     - 26 and 14
   * - seed 2, top, all and control
     - 24 of 30, 19 of 20
     - 25 of 30, 19 of 20
     - 26 and 14, missed
   * - seed 2, bank, all and control
     - 25 of 30, 16 of 20
     - 24 of 30, 16 of 20
     - 26 and 14, missed

Outcome of each survivor. The ten mutants that release 1.1 left open come
first.

.. list-table::
   :header-rows: 1
   :widths: 16 44 40

   * - Mutant
     - Change
     - Outcome
   * - top 10
     - ``wave_retire``, bit 24 of the retired count at 0
     - caught by the ``wave_retire`` unit testbench ("FAIL edge 13: wave 2
       reported 0x00000000 bytes, expected 0x01000000"); survives the
       bench, which cannot reach 2^24 bytes in a wave
   * - top 96
     - slot 7 of bank 1 loses a second wave's join
     - caught in one_bank (wave set at the write buffer ring)
   * - top 106
     - slot 15 of bank 2 waits for slot 0 at every allocation
     - caught in one_bank (drain bound, slot 0 held open)
   * - bank 13
     - a slot's wait cleared without a release
     - caught in predecessor (drain order of one address)
   * - bank 23
     - slot 6 compared as 38 in the free-slot search
     - caught in one_bank (lowest free slot)
   * - bank 3, 93, 98, 104
     - picker's first-step compare, ``followed`` without reset, eligible
       set in an invalid slot
     - proved equivalent from reset (``make proofs``)
   * - bank 92
     - slot 125's ``waves`` without reset
     - proved by two proofs: the bank equal while ``drain_valid`` is high
       (``make proofs-bank``), and the top's drain equal when a bank's
       ``drain_waves`` differs only while its ``drain_valid`` is low
       (``make proofs``). That only ``drain_side`` reads ``drain_waves`` is
       read from the top's RTL, not proved
   * - top 104, 107
     - slots 121 and 120 of bank 2 drain partial lines of open waves
     - caught since release 1.1 through their placement; now also by the
       partial-drain check in overlap and random seed 1, and the one_bank
       fills check the placement itself
   * - bank 15 (standard draw, new)
     - ``!partial_choice_valid`` at 0 in one step of the partial picker's
       round robin
     - survivor. Random seed 1 caught it in release 1.1 through a drain
       bound, and the moved bases changed that traffic. A check of the
       pickers' round-robin order was written and passes every run, but
       was not seen to fail on the fault, so it is not in the bench
   * - top 12 (seed 2)
     - ``bcast_tag[23]`` at 0
     - caught by the spread bases (V1)
   * - bank 18, 93, 98 (seed 2)
     - as bank 104 and 93; ``full`` without reset
     - proved equivalent (``make proofs``)
   * - top 11 (seed 2)
     - ``partial_offer`` without reset in bank 1
     - proved under the bank's reset rules; the bare picker differs after
       a one-edge reset, which the interface excludes
   * - bank 23 (seed 2)
     - slot 0's wave bit 0 toggles during reset
     - proved in the same two parts as bank 92
   * - bank 107 (seed 2)
     - slot 84's ``followed`` never rises
     - survivor. A side-by-side simulation of two banks shows a third line
       of one tag drained before the second, which needs 85 live lines in
       one bank. No bench check was written
   * - top 23 (seed 2)
     - write buffer credit resets to 129
     - survivor. Differs at ``write_buffer``'s ``has_credit`` after 128
       reservations, not followed to the top's ports
   * - bank 29 (seed 2)
     - slot 32 takes wave 2 as always open
     - survivor. A closed partial line of wave 2 in slot 32 would wait for
       a forced drain and its wave would retire late, which the retire
       bound catches, but no run puts such a line in slot 32. It was
       caught before the bases moved
   * - top 8, bank 0, bank 27 (seed 2)
     - a slot's waves lost from ``status_waves``
     - survivors. A wave whose only line sits in the affected slot would
       retire before that line leaves the bank, which the bench checks,
       but no run sweeps a wave's only line through every slot
   * - top 3, 15, 91, bank 12, 92 (seed 2)
     - drain merge lock, slot 125's tag gate, one step of the full picker,
       the release compare, a predecessor's release
     - survivors, no check. The round-robin check above aims at top 91 as
       well. Slot 125 of a bank may be out of reach, as admission keeps
       free slots, which was not settled

Not run or not checked
----------------------

* The seed 2 draw was not part of the release run. Its scores come from
  runs of sign-off's mutant check alone on the bench of the same commit.
* The step from the two bank proofs to the compactor's ports rests on
  reading the top's RTL. The proofs start both copies in the same
  arbitrary state with ``rst_n`` low for 2 cycles, and a power-up whose
  registered reset is set before ``rst_n`` falls is not covered.
* The differences of top 23 and bank 107 (seed 2) are not followed to the
  compactor's ports. Bank 23's bounded trace is not in ``make
  proofs-difference``.
* That a bank's free count never reaches zero with a record still to
  allocate rests on the derivation under Admission. The bench saw the free
  count between 128 and 5, never below, and no proof covers the floor.
