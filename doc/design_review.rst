Ray write-back compactor: design review
=======================================

The compactor's architecture was checked before design work by working
concrete cases through it step by step: ordinary operation, limits, errors
and mode changes, and the budgets of area, pins, timing, clocks and power.
Each case below failed on the architecture as it then stood, and each fix
is part of *Ray write-back compactor: specification* and
*Ray write-back compactor: interface*. R12 and R13 were found in a second
pass over the fixed architecture, and R14 in the timing of the routed top.
V1 to V5, at the end, are faults that every bench run of release 1.1 would
have let pass, found by reading the specification, the interface and the
bench against each other. D1 to D3 are faults of the RTL of release 1.3
under steady load and in the AXI4-Lite reset.
Figures are given for the design as it now stands (``WAVES`` = 4, 25 scan
chains a bank and 18 at the top). Bench runs are named by their plusargs, and they and the ordering models are
described in *Ray write-back compactor: specification*, section
Verification.

.. list-table::
   :header-rows: 1
   :widths: 5 8 37 28 22

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - serious
     - Wave 3 is opened at edge c and its first data record follows at c+1.
       The open state was written at edge 2, so the data record, judged at
       edge 1, found the wave idle and was dropped, and every later byte of
       the wave landed 32 bytes low. An open followed at once by a close
       lost the close, and the wave never retired.
     - The wave state is a second one-cycle loop, read, judged and written
       at edge 1, so the next record reads the new state straight from the
       register.
     - ``+test=protocol`` and the pipeline model (without the wave state
       bypass the data record is dropped)
   * - R2
     - serious
     - The 34-bit line address spans both tag words of a line in the write
       buffer. The address waited for the second tag word, which was read
       only after the first W beat was accepted. An interconnect that holds
       ``m_axi_wready`` low until it sees an address, as AXI4 allows, then
       hangs the master.
     - Beat 0 waits in the W register while beat 1 is read, and the address
       is loaded from both tag words without waiting for a W handshake.
       Beat 1 follows its address.
     - ``+test=random +seed=2 +wready_after_aw``
   * - R3
     - serious
     - ``lite_rst_n`` clears the descriptor table while wave 3 is open. Its
       data records meet invalid descriptors and are dropped into a global
       count only, so wave 3 retires short with no error.
     - Every record dropped in the open or closed state sets its wave's
       error bit, which ``retire_error`` reports.
     - ``+test=lite_reset``, and kind 3 and an invalid descriptor in an
       open wave in ``+test=protocol``. The models leave errors out.
   * - R4
     - serious
     - A slot's valid bit and wave set sit behind a clock gate enabled only
       by their loads. A core reset in mid-traffic, with no records
       arriving, never clocks them, so a stale line survives the reset and
       later drains old data.
     - ``clock_gate`` opens while its domain's registered reset is
       asserted, and the minimum reset length covers the gate's latch.
     - ``+test=core_reset`` (no byte from before the reset is written
       after it) and ``+test=both_resets +seed=4``. Every bench run also
       passed on the synthesized and final netlists of both levels, from
       three random start states and from all ones, in the bank's
       sign-off of run 20 and the top's of run 23.
   * - R5
     - serious
     - ``ray_ready`` is a register loaded with 1 at the edge that samples
       ``rst_n`` low, so it stays high one more cycle. A record taken then
       enters a register that is being cleared and is lost. The same holds
       for ``m_axi_bready`` and the AXI4-Lite ready outputs.
     - Every ready output is ANDed with the inverse of its domain's first
       reset stage. A handshake at the edge that samples the reset is void,
       as the interface states.
     - ``+test=core_reset``, ``+test=lite_reset`` and
       ``+test=both_resets +seed=4`` (resets in each cycle of a transfer,
       and an access in the first cycle after)
   * - R6
     - serious
     - About 1,510 wires cross a cut near the band's centre (the compacted
       record, the broadcast trunk, the west banks' masks and tags, both
       west drain buses, scan and status), against 1,820 M4 and M6 tracks
       in a band of 50 um. M2 is taken by cells and M7 runs north-south.
     - Each side's two drain buses are merged 2:1 next to their ports. The
       band's height is derived from the crossing wires: about 1,100 wires
       on the 2,550 tracks of a 70 um band.
     - No bench or model run. The top's global route in run 24 puts 826
       nets across the band's centre line on 4,379 tracks of M2, M4 and M6
       (19%), with 5 overflowed routing cells in the band, one of them
       within 20 um of the centre. Detailed routing ends with no violation.
   * - R7
     - serious
     - About 350 pins on the south edge (118 scan inputs, 118 scan outputs,
       AXI4-Lite, clocks and resets) exceed the 291 pin places of the 12 um
       channel, and the wires would then climb 114 um on the same tracks.
     - The scan pins and ``scan_en`` stand on free M7 tracks over the
       south banks and run north over them on M7. The channel keeps 110
       pins.
     - No bench or model run. The routed top of run 24 has 237 pins on M7
       along the south edge and 110 on M3 and M5 in the channel, and routes
       with no violation. The project's checks hold the top's M7 pins,
       wires and straps at least the M7 spacing away from the reserved
       tracks.
   * - R8
     - minor
     - With 64 lines awaiting responses and a write-response latency of
       160 cycles, issue stops for 32 cycles in every 160, giving 25.6
       bytes a cycle against 32.
     - The response FIFO is 128 lines deep and covers a latency of 255
       cycles, from the last W handshake to the B handshake, at full rate.
       The interface states that latency.
     - ``+test=workload`` (31.88 bytes a cycle with responses at 256
       cycles, one past the covered latency)
   * - R9
     - minor
     - A hold request held as a level costs about eight input cycles
       instead of one, and full lines wait behind the partial line
       meanwhile.
     - The request lasts one cycle, the top leaves exactly one input cycle
       empty, and the bank asks again only after a cycle with no record at
       its mask macro. The picker drains full lines while a partial line
       waits.
     - ``+test=one_bank`` (1.0 records and 28.26 bytes a cycle) and the
       hold bubble in the pipeline model
   * - R10
     - minor
     - Hold buffers at 41 macros (about five per input), scan hold and the
       clock tree add 6,000 to 9,000 cells to a bank, which neither the
       cell estimate nor a core sized at exactly 50% allowed for.
     - Estimates are as placed and are corrected from the counts at
       synthesis and placement. The bank core is sized with the layout's
       cells (135.918 x 136.080 um). Macro clock pins join the register
       tree after it is built, and hold-delay cells are allowed.
     - No bench or model run. In run 27 a bank has 33,793 cells at
       synthesis and 38,398 routed, of which layout added 5,237, 609 of
       them hold buffers, and its core is 48.1% used. The specification,
       Cells by unit, sets these counts against the estimate of 22,000.
   * - R11
     - minor
     - ``lite_clk`` drives about 750 registers and reaches them 60 to
       100 ps before the top's ``clk`` registers. The descriptor read into
       the edge-1 registers fails hold on every bit.
     - ``lite_clk`` gets a root delay that brings it to the top's ``clk``
       register latency at each corner. Hold repair on the crossing paths
       is the fallback.
     - Flat timing of run 27 meets hold by 10.0 ps at FF in both modes,
       and the crossing paths keep +48.0 ps (``lite_clk`` to ``clk``) and
       +44.0 ps (``clk`` to ``lite_clk``) of hold at FF. The ``lite_clk``
       registers are clocked at 491.4 to 498.1 ps at SS, the top's ``clk``
       registers at 451.4 to 484.6 ps.
   * - R12
     - serious
     - Waves 0 and 1 are open at one line-aligned base, which nothing
       forbids. For each line, 32-byte records arrive as wave 0 low half,
       wave 1 low half, wave 0 high half, a few idle cycles, wave 1 high
       half. The third record fills the line, which drains. The fourth
       takes a fresh slot that stays half full, because wave 1 moves on.
       Within 512 lines (32 KB) a bank has fewer than
       ``ADMIT_FREE_SLOTS`` free slots, no line is full and no wave is
       closed. ``ray_ready`` stays low, the close records that would free
       the slots cannot enter, and only a reset recovers.
     - When a bank has fewer than ``ADMIT_FREE_SLOTS`` free slots and no
       slot is eligible or about to become so, the lowest-numbered valid
       slot is forced eligible and drained under its strobes. The bound of
       two partial lines a wave is stated to hold only for waves whose
       outputs do not overlap.
     - ``+test=overlap`` and both models (without the forced drain they
       deadlock)
   * - R13
     - serious
     - Wave 0 writes bytes 0 to 31 of line L and closes, so its slot is
       eligible but needs the mask port. Wave 1, based at L, then writes
       all 64 bytes into a fresh slot, which becomes full. Short records of
       wave 2 to another line of the bank keep the mask port busy, so the
       picker drains wave 1's full line first and wave 0's partial line
       after the hold bubble. Memory ends with wave 0's bytes in 0 to 31,
       although wave 1 wrote them later, and both waves retire without
       error.
     - Slots of one tag drain in allocation order. A slot allocated while
       older slots hold its tag waits, through a predecessor link, until
       the youngest of them has left the bank. The later accepted record's
       bytes win, as the interface states.
     - ``+test=predecessor`` and both models (without the predecessor rule
       a line reaches memory out of order)
   * - R14
     - minor
     - On the routed top of release 1.0, ``m_axi_bvalid`` reached the
       enable of the write data's clock gate through the response FIFO's
       same-cycle credit and the address load. The gate drove 288 registers
       through a tree of its own, so it was clocked about 144 ps ahead of the
       registers' mean while the input's budget counts from that mean. The
       path kept +16.6 ps at sign-off, and +37.8 ps in flat timing once the
       rest of the layout had been brought to its margins.
     - The W data and AW line registers are clocked whenever a beat or an
       address waits, which registers alone decide, and the load condition
       selects at the registers. No AXI4 input reaches a clock gate's
       enable. What the ports show, cycle by cycle, is unchanged.
     - Every bench run (throughput 31.88 bytes a cycle as before), sign-off's
       rtl and equiv checks, and flat timing of run 26 (+47.1 ps on the
       worst input path)

The review also worked these parts through and found them sound: byte
placement with one rotate amount for both banks of a record, the
carry-select split of the pointer add, one level of mask forwarding, the
race between a close marker and a line's eligibility (eligibility masks the
tag match), the handover of a line from a bank's report to the wave counts,
the bound of two partial slots a wave (24 at ``WAVES`` = 12) against
admission for waves whose outputs do not overlap, the steady-state
throughput of long waves, the pipeline timing estimates (pointer loop about
0.45 ns, tag match to the macro address about 0.7 ns, mask read to full test
about 0.5 ns), the split of the IR-drop limit and the room for the bank's
ports on M3 and M5.

Verification of release 1.1
---------------------------

Each case below is a fault of the design that every bench run of release
1.1 passed. The fix is a check or stimulus of the bench, and each was seen to
fail on a copy of the RTL with the fault applied by hand. The design itself
did not change.

.. list-table::
   :header-rows: 1
   :widths: 5 8 37 28 22

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - V1
     - serious
     - Every wave base lay in one 64 KB block above 0x01_2340_0000, so the
       pointer's upper carries, ``m_axi_awaddr[39:26]`` and the bank's
       compare of ``tag[31:18]`` saw one value. A lost carry above bit 15,
       an address bit tied to 0 or a tag compare that ignores its upper
       bits passed.
     - Bases spread over all 40 address bits, some carrying into bits 16,
       32, 38 and 39, one wave that wraps at 2^40 inside a record, and two
       open waves whose lines differ only in bit 39.
     - ``+test=protocol`` and the random runs; the byte count and
       ``bank_broadcast`` proofs
   * - V2
     - serious
     - No record met a descriptor change. A rewrite left its layout unused
       for 6 cycles either side, and every lite reset was followed by
       reprogramming. A write that takes effect an edge early or late, a
       byte count registered a cycle after its mask, or a table that
       ``lite_rst_n`` leaves uncleared passed.
     - The model applies each write at the lite edge after its later
       handshake and the clear at the edge after L1, and judges each record
       with the table at its lookup edge. An open wave sends records of the
       rewritten layout in every cycle, with old and new byte counts
       different, also across a lite reset. All 16 masks read 0 after it.
     - The random runs and ``+test=lite_reset``
   * - V3
     - serious
     - The open after a retire was sent only after the bench saw the
       handshake, so the edge that the interface defines was never met. The
       idle state written a cycle late, or the handshake given priority over
       the record judged at its edge, passed.
     - ``retire_ready`` is held low and then high for one cycle, with an
       open of the same wave captured one edge before, at and after the
       handshake, and a data record of the closed wave after
       ``retire_valid`` rises. Drops after that edge count in ``DROPPED``
       only.
     - ``+test=protocol``
   * - V4
     - serious
     - The L2 model answered every error with SLVERR, so an error bit taken
       from ``m_axi_bresp[1]`` alone retired EXOKAY waves clean.
     - Error responses are EXOKAY, SLVERR and DECERR, each on a wave of its
       own in the protocol run and in turn in the random run with errors.
     - ``+test=protocol`` and random seed 3
   * - V5
     - serious
     - ``retire_valid``, ``m_axi_awvalid`` and ``m_axi_wvalid`` were not
       checked at the edge after the first reset edge, and ``m_axi_bready``
       was checked only for X. A lost reset term on any of them, or a
       ``m_axi_bready`` that falls for a cycle after each response, passed.
     - All five outputs are checked at that edge, ``m_axi_bready`` must be
       high from R0+2, one reset of the core reset sweep lands while
       ``retire_valid`` waits, and responses come back to back.
     - ``+test=core_reset`` and every run

Spare cells and metal-only ECOs
-------------------------------

Release 1.2 had no spare cell in either level. These cases were worked
through the plan for spares and for the metal-only ECO path before either
was built.

.. list-table::
   :header-rows: 1
   :widths: 5 8 37 28 22

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - E1
     - serious
     - Neither level held a spare cell, so any fix found after tape-out,
       however small, needed new placement and a new base-layer mask set.
     - 17 spare groups in the bank and 14 at the top, placed after global
       placement with inputs tied and outputs open (specification, section
       Spare cells), and a scripted ECO stage that maps a patch onto them.
     - ``make check-spares`` on each final database, and the two rehearsal
       runs
   * - E2
     - serious
     - Spare scan flip-flops left off the chains fail the floorplan check's
       count of scan flip-flops off a chain, and a fix built on an unscanned
       spare leaves a working register out of scan.
     - Spare flip-flops are SDFH with D tied and ``SE`` on ``scan_en``,
       stitched into their level's chains by place, so a fix that uses one
       keeps full scan.
     - ``make check-floorplan`` (0 scan flip-flops off a chain), scan shift
       through all 118 chains, and the spare check's chain test
   * - E3
     - serious
     - A bank ECO judged at the bank alone never reaches the assembled
       compactor: no new bank views, no top run on the merged GDS, no flat
       timing, and the top's check of levels needs the patched bank's whole
       run.
     - The bank rehearsal is carried to the top, which runs on the patched
       bank's views and stream and takes its whole run for the check of
       levels. Flat timing runs on both patched levels in ``func`` and
       ``shift``.
     - The top rehearsal run and flat timing on the patched views
   * - E4
     - serious
     - A patched netlist that is never simulated lets a wrong patch (a
       sticky bit on the wrong clock, say) pass equivalence against its own
       RTL, and offset 0x048 is one of the bench's unmapped offsets.
     - Each rehearsal carries a bench patch that make applies to a copy,
       checks the new rule and fails on the unpatched RTL, and the
       rehearsal runs are whole runs with the bench on both netlists.
     - The rehearsal runs' function group
   * - E5
     - serious
     - The incremental router moves neighbouring nets and clock trunks, and
       the frozen check's clock tree item compares only cells, places and
       sinks. Holding M8 and M9 alone leaves the M7 straps, scan wires and
       reserved tracks unheld.
     - A goal bounds ``nets_rerouted`` to the nets that the patch touches.
       At the top the patch routes on M1 to M6 and V6 to M9 are held, in
       the bank it routes on M1 to M4 and V4 to M6 are held.
     - The rehearsal runs' frozen check, with the rerouted count recorded
       beside the touched count
   * - E6
     - serious
     - The ECO stage chose spares near one centre of the whole change. The
       top's new register took a spare flip-flop in the middle of the band,
       and the response net that sets it gained a load 114 um from its weak
       driver: 0.495 ns of slew against 0.32 ns. The stage timed paths
       only, so the miss was first seen in the sign-off run.
     - Each new cell is placed by a quadratic placement of the change's
       nets with the released ends held, then moved or swapped between free
       spares to shorten the nets, and the stage checks slew, load and
       fanout on every touched net at SS and FF.
     - The ECO stage's limit check, which failed the bank's change at
       11 ps over the slew limit before the moves were added, and the
       electrical check of both rehearsal runs

Order of drains and reports in release 1.3
------------------------------------------

A reading of release 1.3 found three faults of the RTL that every bench run
passed. Each case is legal at the ports. The fixes changed the RTL, and the
bench runs named below fail on the RTL of release 1.3.

.. list-table::
   :header-rows: 1
   :widths: 5 8 37 28 22

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - D1
     - serious
     - Wave 0 sends full records in every other cycle, and waves 1 to 3
       take turns in the others with 8 full lines each. Each picker group
       registered its lowest ready slot, and the directory refills the
       lowest free slots at once, so group 0 gave all its picks to slots 0
       to 3 while full lines above them waited. In the bench a wave
       retired up to 4,973 cycles after its close, and 10,150 with
       responses 1,000 cycles after the last beat.
     - Each group of both pickers takes the first ready slot after the one
       it last picked there, so a slot that stays ready is picked within
       128 picks.
     - ``+test=fair_order +seed=1`` (both drain loads and the partial
       order phase) and the order check of every partial read
   * - D2
     - serious
     - With ``retire_ready`` high in 5% of cycles, wave 3 closes while
       waves 0 to 2 keep opening and closing empty. The lowest ready wave
       was chosen, so in the bench a ready wave waited behind up to 14
       reports, each of the lower waves reported more than once, and the
       wait has no bound.
     - The first ready wave after the wave last reported is chosen, so a
       ready wave waits behind at most ``WAVES`` - 1 reports.
     - ``+test=fair_order +seed=1`` (retire phase)
   * - D3
     - serious
     - ``lite_rst_n`` sampled low at L1 with a read handshaken at L1, a
       write taking effect at L1 or a response waiting at L1.
       ``s_axil_rvalid`` or ``s_axil_bvalid`` stayed high for the whole
       ``lite_clk`` cycle after L1, during reset, against AXI's reset rule.
     - Both valid outputs are ANDed with the inverse of the first lite
       reset stage, as the ready outputs are.
     - ``+test=lite_reset`` (transfers cut at L1) and the AXI4-Lite unit
       proof
