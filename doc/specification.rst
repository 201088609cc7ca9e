Ray write-back compactor: specification
=======================================

The compactor takes finished ray records from the traversal unit, packs the
bytes that each record's layout marks present into one contiguous output
stream per wave, stages the stream in 64-byte lines and writes full or
finished lines to the L2 over AXI4. One compactor sits in each ray-tracing
core. It is built in ASAP7 for 1.0 GHz at the SS corner (0.63 V, 100 C) as
one hardened bank partition, ``compactor_bank``, placed four times
(``u_bank0`` to ``u_bank3``) under the top level ``compactor``.

The ports, the record format, the registers, the protocol errors and the
outcome of requests that meet on one address or resource are specified in
*Ray write-back compactor: interface*.

Sizes
-----

.. list-table::
   :header-rows: 1
   :widths: 34 18 48

   * - Item
     - Value
     - Set by
   * - Core clock ``clk``
     - 1.0 GHz
     - requirement
   * - AXI4-Lite clock ``lite_clk``
     - 500 MHz
     - requirement, divided from ``clk``
   * - Waves in flight ``WAVES``
     - 4
     - package ``compactor_pkg``, which allows 4 to 12, and 4 is nearest
       the planned cell counts
   * - Banks
     - 4
     - interleaved by 64-byte line, bank = line bits 1:0
   * - Slots per bank ``SLOTS``
     - 128
     - 8 KB of staging in eight 128 x 64 data macros
   * - Write buffer
     - 64 lines
     - four data macros and one strobe and tag macro
   * - Response FIFO
     - 128 lines
     - write-response latency of 255 cycles at full rate
   * - Input register to merged write
     - 6 cycles
     - edge 0 to edge 6 in every bank, bound 7
   * - ``ADMIT_FREE_SLOTS``
     - 8
     - derived under Admission
   * - Hold request wait
     - 16 cycles
     - picker
   * - SRAM macros
     - 41
     - nine per bank, five in the write buffer
   * - Scan chains
     - 25 per bank, 18 at the top, 118 in all
     - at most 350 flip-flops each, longest 332 in run 24 (see Test)
   * - Cells at synthesis
     - 33,793 per bank, 16,668 at the top, 151,840 in all
     - RTL of commit 8ef52d7, run 27, counted under Cells by unit
   * - Cells routed
     - 38,398 per bank, 24,156 at the top, 177,748 in all
     - run 27, counted under Cells added by layout
   * - Bank die
     - 138.078 x 138.240 um (19,088 um2), core 135.918 x 136.080 um
     - RTL freeze, derived under Bank size
   * - Band
     - 70.200 um high
     - crossing wires, derived under Outline and band
   * - Channels between banks
     - 11.970 um
     - at most 12 um
   * - Outline
     - 288.144 x 346.680 um (99,894 um2), aspect 1.203
     - RTL freeze, derived under Outline and band

Clocks and resets
-----------------

Clocks
~~~~~~

``lite_clk`` is divided from ``clk`` outside the compactor. It arrives on
its own port with its rising edges aligned with every other rising edge of
``clk`` at the boundary. Both clocks are defined on their ports and timed as
synchronous clocks, so a path between them is a single-cycle path of 1 ns
and no synchronizer is used. The hold margin of every crossing path depends
on the difference between the two clock trees' insertion delays, which the
clocking plan below keeps small. In the ``shift`` mode both clocks run at
100 MHz from the tester.

Resets
~~~~~~

Both resets are active low and synchronous to their clocks, so every
flip-flop can be a scan flip-flop. ``rst_n`` is registered once by the top's
``reset_stage`` and once more by a ``reset_stage`` at the port of each bank
before it fans out. ``lite_rst_n`` is registered once, at the top.

The ``clock_gate`` wrapper opens while its domain's registered reset is
asserted. A synchronous reset therefore reaches registers whose load enable
is idle, such as a slot's valid bit in a bank that receives no records.

Each reset clears its own domain and nothing else:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Reset
     - Clears
   * - ``rst_n``
     - The top pipeline, the wave state, pointers and counts, the
       ``DROPPED`` counter, the four banks, the drain arbiter, the write
       buffer, the response FIFO, the AXI4 master and the retire port. The
       descriptor table and the AXI4-Lite slave keep their state.
   * - ``lite_rst_n``
     - The AXI4-Lite slave and the descriptor table (every mask, byte count
       and valid bit). The core keeps running, and a data record that meets
       an invalid descriptor is dropped as the interface specification
       states.

Every ready output and every valid output is its registered value ANDed
with the inverse of the first reset stage of its domain. It falls right after the edge that samples the reset asserted, and a
record or response handshaken at that edge is void. No ready output rises
again until every register stage behind its port has left reset.

Minimum reset length
~~~~~~~~~~~~~~~~~~~~

A reset must stay asserted until no register can leave reset while a
register that feeds it still holds its old state, and until every transfer
that the reset cuts off has ended on both sides of the port. Edge R1 below
is the first ``clk`` edge that samples ``rst_n`` low and R0 the first that
samples it high again. L1 and L0 are the same edges of ``lite_clk`` for
``lite_rst_n``.

``rst_n`` passes two register stages: the top's ``reset_stage``, whose
output resets the top and drives each bank's ``rst_n`` port, and the
``reset_stage`` at the port of each bank. A clock gate opens while its
domain's stage is set. Its latch is transparent in the low phase after the
stage is set, so gated registers are cleared at the same edge as the others.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Edge
     - ``rst_n``
   * - R1
     - The top's stage is set. ``ray_ready``, ``retire_valid``,
       ``m_axi_awvalid``, ``m_axi_wvalid`` and ``m_axi_bready`` fall.
   * - R1+1 to R0
     - Every top register is cleared. The banks' stages are set from R1+1.
   * - R1+2 to R0+1
     - Every bank register is cleared, including the ``drain_*`` and
       ``status_*`` output registers.
   * - R0+1
     - First active edge of the top. It samples bank outputs that were
       cleared at R1+2 or later, provided R0 is R1+2 or later.
   * - R0+2
     - First active edge of the banks. They sample top outputs loaded at
       R0+1 from cleared state. ``ray_ready`` rises after this edge.

The top must still be in reset at R1+2, the edge at which the bank outputs
are first cleared, so ``rst_n`` must be sampled low at R1 and R1+1. The
minimum length is **2 cycles of** ``clk``. The drain handshake between a
bank and the top, which spans both stages, then restarts from cleared
registers on both sides. The AXI4 interconnect is reset by the same pin
under AXI's reset rule, and the master's valid outputs are low from the
cycle after R1.

``lite_rst_n`` passes one stage, set at L1. The ready outputs and the
response valid outputs ``s_axil_bvalid`` and ``s_axil_rvalid`` are ANDed
with the inverse of that stage, so all five are low from just after L1, and
every lite register, gated or not, is cleared at L1+1. A read handshaken at
L1, a write that takes effect at L1 and a response still waiting at L1 get
no response. The stage must be set at L1+1 as well, so that the registers
are cleared before the valid outputs are unmasked. The minimum length is
**2 cycles of** ``lite_clk`` (4 cycles of ``clk``).

The two resets can be asserted alone or together, in any order and
overlap. Neither one's effect depends on the other.

Top pipeline
------------

The clock count starts at the input register (edge 0). Nothing after the
input register stalls, so the latency to every bank is fixed and equal, and
a wave's close marker always follows its last data record in every bank.

.. list-table::
   :header-rows: 1
   :widths: 8 30 62

   * - Edge
     - Unit
     - Work
   * - 0
     - ``ray_input``
     - record captured on ``ray_valid && ray_ready``
   * - 1
     - ``layout_lookup``
     - descriptor read (mask, byte count, valid bit), wave state read,
       judged and written, and each lane's shift counted
   * - 2
     - ``byte_compactor``, ``append_pointer``
     - present bytes moved to the low lanes, and the wave's pointer
       advanced by the byte count
   * - 3
     - ``bank_broadcast``
     - lane mask, tag and valid bit of each bank, in launch registers at
       the centre of the band
   * - 4
     - bank ``bank_input``
     - input register of each bank at its port, with the data, open and
       close flags decoded
   * - 5
     - bank ``line_directory``, ``byte_rotator``
     - tag match or slot allocation, bytes and mask rotated to their line
       position, and the mask macro's read address sampled
   * - 6
     - bank ``line_merge``
     - old mask (read, forwarded or zero) ORed with the new, data macros
       written under the byte mask, mask macro written and the full test
       made

The merged write lands at edge 6 in every bank. One cycle of the seven
allowed is spare, for a repeater stage on the broadcast if placement needs
one. Such a stage applies to all four banks alike, and it adds one to
``ADMIT_FREE_SLOTS`` and to the hold bubble's offset derived below.

Records that are dropped at edge 1 go no further. Only accepted data records
and accepted open and close records are broadcast.

Wave state loop
~~~~~~~~~~~~~~~

Each wave ID has a state: idle, open or closed. The state of a record's wave
is read, judged and written at edge 1. The next record reads the new state
straight from the register, so no separate bypass is needed, and every
record is judged against the state that the record ahead of it left. An
open followed at once by data or by a close, a close followed by data and a
second open are therefore all judged correctly. The read uses a one-hot
wave select registered at edge 0. The outcomes are the wave state table in
the interface specification, section Protocol errors.

A closed wave returns to idle on its retire handshake. A handshake at edge
h writes idle at edge h and takes priority over the record judged at that
edge, which still sees the state before the retire (closed). A record
judged at h+1 sees idle.

A dropped record of a wave ID below ``WAVES`` whose state is open or closed
sets the wave's error bit at its judging edge. A drop of an ID of ``WAVES``
or more is only counted. ``DROPPED`` counts each drop one cycle after its
judgement.

Append pointer loop
~~~~~~~~~~~~~~~~~~~

Each wave has a 40-bit pointer, the address of its next output byte. An
accepted open record loads the pointer with its base. An accepted data
record starts at the old pointer and leaves the old pointer plus the
descriptor's byte count (0 to 32). The pointer wraps modulo 2^40 and has no
reset, because an accepted open loads it before any record uses it. The
pointer is written at edge 2, and the next record of the same wave reads it
straight from the register in the next cycle. The add is a carry-select
add. The low 6 bits are added, and the upper 34 bits are chosen between the
old value and its increment by the carry out of the low part. The loop holds
a one-hot 4-to-1 read (12-to-1 at ``WAVES`` = 12), a 6-bit add and a 34-bit
select, within about 0.45 ns at the slow corner.

Each wave also keeps a 32-bit count of bytes appended, which wraps modulo
2^32 and is reported at retire.

Compaction
~~~~~~~~~~

The layout's 32-bit mask marks payload byte ``b`` present when bit ``b`` is
set. The compaction network moves the present bytes, in ascending byte
order, to lanes 0 to ``n``-1, where ``n`` is the descriptor's byte count.
At edge 1 each lane's shift is found by a parallel prefix count of the
absent bytes below it. At edge 2 the network moves the bytes in five
levels, one for each bit of the shift, lowest first, so no two present
bytes meet on a lane. Lanes at or above ``n`` carry undefined data.

Broadcast
~~~~~~~~~

A data record with start pointer ``p`` and ``n`` bytes covers bytes
``p[5:0]`` to ``p[5:0]+n-1`` of line ``L = p[39:6]`` and continues into line
``L+1`` when that sum passes 63. Lane ``j`` (``j < n``) goes to byte
``(p[5:0]+j) mod 64`` of line ``L``, or of ``L+1`` when ``p[5:0]+j`` is 64
or more. The bank of a line is its bits 1:0 and its tag is its bits 33:2.
Lines ``L`` and ``L+1`` lie in adjacent banks, so a record allocates at most
one slot in any bank.

The compacted data, the rotate amount ``p[5:0]``, kind and wave are shared
by all four banks. Each bank gets its own valid bit, 32-bit lane mask and
tag. A data record is valid in each bank that receives at least one of its
bytes, so a data record with no bytes is valid in none. An open or close
marker is valid in all four banks with an empty mask. Its rotate amount is
bits 5:0 of the base (open) or of the current pointer (close).

Bank partition
--------------

Each bank stages 128 lines of 64 bytes in eight data macros
(``g_data[k].u_data_sram`` holds bytes 8k to 8k+7 of every line) and one
mask macro (``u_mask_sram``) that holds the 64 byte-valid bits of each line.
A line is held in a slot of the line directory, which is built of
flip-flops. Each slot holds a tag, a valid bit, a wave set (one bit a wave),
eligible, full and draining bits, and the predecessor link and
has-successor bit described below. Slots are fully associative and a line
is never evicted, so no record waits for a slot. Each slot has two clock
gates, one for its tag and predecessor, loaded on allocation, and one for
its state.

.. list-table::
   :header-rows: 1
   :widths: 8 92

   * - Edge
     - Work in the bank
   * - 4
     - port registers loaded, with the data, open and close flags decoded
   * - 5
     - slot state (tag, valid, wave set, predecessor link, has-successor
       bit), closed bits, next-free vector and free count updated, merge
       registers loaded (slot, new-slot bit, rotated 512-bit data, 64-bit
       byte mask), and the mask macro's read address sampled
   * - 6
     - data macros written under the byte mask, mask macro written with the
       merged mask, and the forwarding registers and the line-filled
       register loaded
   * - 7
     - the slot's full and eligible bits set from the edge-6 full test

Tag match and allocation
~~~~~~~~~~~~~~~~~~~~~~~~

In the cycle before edge 5, a data record with a non-empty lane mask
compares its tag with every valid slot that is neither eligible nor about to
become so (below). On a match it uses that slot and its wave joins the
slot's wave set at edge 5. Otherwise it takes the lowest free slot, and the
slot's valid bit, tag and wave set are loaded at edge 5. The lowest free
slot is kept in a register one cycle ahead. It is the lowest slot free in
the directory before the record's edge 5, including a slot released at the
previous edge. A slot released at the same edge cannot be taken, so a slot
whose last beat is accepted at edge h (released at h+1, see Drain path) can
be taken by a record whose edge 5 is h+2 or later. Admission guarantees a
free slot. A data record whose lane mask in this bank is empty is ignored.

Every data record reads the mask macro at the index of its matching slot.
The address does not wait for the allocation decision, so an allocating
record reads an arbitrary word, which the merge discards.

Merge and forwarding
~~~~~~~~~~~~~~~~~~~~

The old mask of the slot is one of three values:

* the mask macro's read data, in the usual case,
* zero, for a slot allocated at edge 5,
* the merged mask of the record one cycle ahead, when that record wrote the
  same slot, because the macro's read of a word written at the same edge is
  undefined.

A record two or more cycles ahead has landed before the read, so one level
of forwarding is enough. The record's byte mask is ORed into the old mask.
At edge 6 each data macro in which the record has bytes is written under
the byte mask, and the mask macro is written with the merged mask. Where
records overlap, the later record's bytes win. The line is full when the
merged mask is all ones. The result of the full test is registered at
edge 6 and sets the slot's full and eligible bits at edge 7.

Markers
~~~~~~~

Each bank keeps a closed bit for each wave, all set by reset. An open marker
clears its wave's bit at edge 5 and a close marker sets it at edge 5.
Markers read no mask, so a cycle that carries only a marker leaves the mask
port free.

Drain eligibility
~~~~~~~~~~~~~~~~~

A slot becomes eligible when its line is full, when every wave in its wave
set is closed, or when it is forced (below). The slot stops matching in the
cycle after its condition is met, and its eligible bit is set at the end of
that cycle. It stays set until the slot is freed.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Condition met at
     - Last record that joins the slot
   * - close marker's edge 5
     - the last data record ahead of the marker
   * - filling record's edge 6
     - the record one cycle behind the filling record
   * - forced drain
     - the record whose edge 5 is the edge at which the force is
       registered

A later record for the same line takes a fresh slot. No record joins a slot
after its eligible bit is set, and the last one that joined has written the
macros by that edge (the record behind a filling record writes at that very
edge). The picker reads the slot three edges later at the earliest, so a
drain read never meets a write to its own line, and the drained line holds
every record that matched it. The bank needs no separate guard for this.

Order of slots with one tag
~~~~~~~~~~~~~~~~~~~~~~~~~~~

At most one slot of a tag can be valid and matching. A slot that is
allocated while other valid slots hold the same tag (none of them matching)
records as its predecessor the newest of them, the one that has no
successor yet, and that slot's has-successor bit is set. The slots of one
tag thus form a chain. A slot leaves the bank when it is released, one edge
after the handshake of its second beat (h+1 for a handshake at edge h). A
record whose edge 5 is that edge records no link to the leaving slot. A
slot with a predecessor is not drained until the predecessor has left. Its
wait is cleared at h+1, and its macro read can follow at h+4. Lines of one
address therefore leave the bank, and reach the L2, in the order in which
their slots were allocated, which is the order in which their records were
accepted. The later accepted record's bytes win in memory as they do in a
single slot.

Picker and hold request
~~~~~~~~~~~~~~~~~~~~~~~

A slot is ready when it is eligible, not draining and has no predecessor
waiting. Full and partial lines are picked separately, each by its own
picker with one held candidate. A picker works in two stages. In each of 8
groups of 16 slots it registers the first ready slot after the slot that it
last picked in that group, wrapping round to slot 0 of the group. It then
chooses among the groups in round-robin order, from the group after the
one last chosen. Both orders are needed because the line directory
allocates the lowest free slot, so low slots that are refilled at once
would otherwise keep a slot above them waiting.

A slot that stays ready is therefore passed over by at most 15 other slots
of its group, and its group by at most 7 other groups between two of its
turns, so it is picked within 128 picks of its picker. A line leaves in
two beats, so while the bank drains one picker issues at most one line
every 2 cycles.

A full line is read through the data macros' read port, which only drains
use, and its strobes are all ones. A partial line also needs the mask
macro's read port, which every data record uses at edge 5. The held
partial line issues in any cycle in which no data record reads the mask
macro and the data read port is free. Otherwise the held full line issues
when the data read port is free. From the edge at which a slot's eligible
bit is set, its macro read is at the third edge at the earliest and its
first beat is valid after the fourth.

A counter counts the cycles in which the held partial line loses the mask
port to a record, and it is cleared when the line issues. On the 16th such
cycle the bank sets ``status_hold`` for one cycle. The top then leaves
exactly one input cycle empty. With ``status_hold`` set at edge t, the top
registers it at t+1, the ``ray_ready`` register loads low at t+2, no record
is captured at t+3, and the empty cycle reaches the bank's edge 5 at t+8,
where the partial line's mask read is made. The bank can raise
``status_hold`` again only after a cycle in which no record read the mask
macro.

Drain path
~~~~~~~~~~

A line leaves as two beats of 256 bits on the drain bus, beat 0 holding
bytes 0 to 31, with strobes, tag and wave set on both beats. The drain path
has three stages, each holding one beat with its data, strobes, tag, wave
set, last flag and slot:

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Stage
     - Contents
   * - read stage
     - the line on the data macros' outputs, which hold it until the next
       read, beat 0 leaving first and then beat 1
   * - skid register
     - a beat that left the read stage while the output register held a
       beat that was not accepted
   * - output register
     - the beat offered on ``drain_*``

A beat leaves the read stage whenever the skid register is empty, which is
a registered condition, and enters the output register, or the skid
register when the output register is stalled. ``drain_ready`` reaches only
the output register's clock-gate enable and three flip-flops: ``drain_valid``,
the skid register's valid bit and the registered last-beat handshake. A
partial line's mask is registered at the edge after its read, because
records read the mask macro again from that cycle on. A new line is read at
the edge at which the previous line's second beat leaves the read stage, so
the bus carries one beat a cycle with no gap between lines while
``drain_ready`` is high.

The handshake of a line's second beat is registered, and the slot is
released at the next edge. With that handshake at edge h:

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Edge
     - Event
   * - h
     - second beat accepted and the handshake registered
   * - h+1
     - the slot's valid bit cleared, the slot counted in ``status_free``,
       the line's waves dropped from ``status_waves``, a successor's wait
       cleared and the top's count of the line's waves raised
   * - h+2
     - earliest edge 5 of a record that takes the slot
   * - h+4
     - earliest macro read of the successor

``status_free`` therefore shows the slot one cycle later than the bus
does, which only makes admission more cautious.

Forced drain
~~~~~~~~~~~~

Waves whose outputs overlap can leave partial slots that no wave will
finish. The bound of two partial lines a wave (the first line when its base
is not line-aligned, and the current line) holds only for waves whose
outputs do not overlap. A forced drain starts when the bank's free count is
below ``ADMIT_FREE_SLOTS`` and no valid slot is eligible or about to become
so. The index of the lowest valid slot is registered every cycle, and the
slot it names is forced in the cycle after the start condition. Slots are
forced one at a time, because a forced slot is eligible and so holds off
the next start. The forced line drains under its strobes. Admission has
stopped by then, so the mask port is free once the records already in the
pipeline have passed edge 5. Later bytes for that line take a fresh slot,
which waits for the forced slot under the ordering rule.

Status
~~~~~~

Every status output comes straight from a register.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Output
     - Value
   * - ``status_free``
     - Number of free slots, 0 to 128. It changes at the edge of each
       allocation (the record's edge 5) or release (the edge after the
       handshake of a line's second beat), and is unchanged when both fall
       on one edge.
   * - ``status_hold``
     - One-cycle hold request, as above.
   * - ``status_waves``
     - OR of the wave sets of every valid slot, including a line in the
       drain path until its slot is released. A joining wave shows
       after the record's edge 6. A line's waves leave at the edge that
       releases its slot, one edge after its last-beat handshake.

Admission, drain and retire at the top
--------------------------------------

Admission
~~~~~~~~~

``ray_ready`` is registered. It is loaded high when both ``rst_n`` reset
stages have released, no bank's ``status_hold`` is set, and every bank's
``status_free`` is at least ``ADMIT_FREE_SLOTS``. The top registers the
banks' reports once, next to the admission logic, and these copies are
cleared during reset. Open and close records need no slot, and a data
record takes at most one slot in a bank.

The constant covers every record whose allocation the report that admitted
a record does not show. Take a record accepted at edge a:

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Edge
     - Event
   * - a-3
     - last allocation that the bank's ``status_free`` shows in the next
       cycle, because the count changes at the allocation edge
   * - a-2
     - the top registers the report
   * - a-1
     - the ``ray_ready`` register is loaded from the registered report
   * - a
     - the record is captured
   * - a+5
     - the record allocates its slot

Allocations at edges a-2 to a+5 are not in the report. They belong to the
records accepted at edges a-7 to a, eight records of at most one slot each.
A bank that reports 8 free slots has a slot for each of them, so
``ADMIT_FREE_SLOTS`` is 8. A release shows in the report one edge after the
last-beat handshake, which can only hide a free slot, never add one.

With the forced drain, admission cannot deadlock. A bank below
``ADMIT_FREE_SLOTS`` free slots either has a line eligible or draining,
which drains when the L2 accepts writes, or forces one.

With ``status_hold`` high after edge t, no record is captured at t+3.
``ray_ready`` first rises after R0+2, where R0 is the first edge that
samples ``rst_n`` high.

Drain arbiter
~~~~~~~~~~~~~

Lines are taken whole, one beat a cycle, in two levels. Banks 0 and 2 (west)
are merged 2:1 next to their ports, as are banks 1 and 3 (east), and the two
sides are merged at the write buffer. Only one drain bus from each side
crosses the centre of the band. At each level a registered grant is locked
for a whole line. When the other input is waiting at the end of a line the
grant passes to it with no lost cycle, and switching away from an idle input
costs one cycle. The order of lines from different banks is free. Lines of
one address come from one bank, in that bank's order.

The first level has an output register and a skid register, and each bank's
``drain_ready`` comes straight from a register. The second level is one
register that never stalls, because a beat reserves its place in the write
buffer (one credit a beat) when it enters that register.

The first level turns each beat's tag into a 32-bit tag word:

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Beat
     - Tag word
   * - 0
     - line address bits 31:0, that is ``{drain_tag[29:0], bank}``
   * - 1
     - zeros, the wave set, and line address bits 33:32 in bits 1:0

Write buffer and AXI4 master
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The write buffer is a ring of 64 lines (128 beats) in four data macros (256
bits a beat) and one macro that holds each beat's 32 strobes and its tag
word. A ring entry is freed when its beat is accepted on W. At full rate the
ring absorbs a stalled write channel for 128 cycles before the banks start
to fill.

Each line is one AXI4 burst of two 32-byte beats (length 1, size 5,
incrementing) on one ID, so responses return in order. Beat 0 of a line is
read only when both beats are in the ring. It moves into the W register,
where it is offered at once, and beat 1 is read onto the macro output. The
AW register is then loaded from both tag words, as soon as the address
channel and the response FIFO have room. Beat 1 enters the W register no
earlier than the edge that loads its address. The address therefore never
waits for a W handshake of its own line, and an interconnect that holds
``m_axi_wready`` low until it has seen the address cannot hang the master.
The first beat of a line is offered on W before its address, which AXI4
allows. A response other than OKAY, EXOKAY included, counts as an error.

Each channel has a skid register in front of its output register, so the
L2's ready inputs load only those registers and never reach a macro pin. The
ring is read whenever the W skid register is empty, and an address enters the
AW stage, reserving its response FIFO entry, when beat 1 of its line is on the
macro output or in the W skid register and the AW skid register is empty.
With an always-ready L2 and beat 0 read at edge r, beat 0 is offered on W from
r+1, the address from r+2, beat 1 is accepted at r+3 and the next address is
loaded at r+4, one beat a cycle. Under stalls a beat may wait in the W skid
register, and beat 1 may be offered while its address waits behind an earlier
stalled one.

The W and AW output registers are clocked whenever a beat or an address
waits, a condition of registers alone, and their load condition selects at
the registers. The L2's ready and response inputs therefore end at register
inputs and never at a clock gate's enable. A gate that drives hundreds of
registers is clocked well ahead of them, about 144 ps for the W register in
run 24, where ``m_axi_bvalid`` into that gate's enable was the top's worst
path (design review R14).

Response FIFO
~~~~~~~~~~~~~

A FIFO of the wave sets of issued lines pairs each write response, in order,
with the waves of its line. It is 128 lines deep. An entry is reserved when
the line's AW register is loaded, written one edge later, and freed at the
B handshake, which makes room for a reservation in the same cycle when the
FIFO is full.

At full rate a line's AW is loaded at edge t, its beat 1 is accepted on W
at t+1, and the next line's AW is loaded at t+2. The line 128 places behind
wants its entry at t+256, which it gets when the first line's B handshake
comes at t+256 at the latest. The covered response latency is therefore
**255 cycles**, counted from a line's last W handshake to its B handshake.
A longer latency L throttles issue to 128 lines every L+1 cycles.

Wave counts and retire
~~~~~~~~~~~~~~~~~~~~~~

Each wave counts its lines in the drain arbiter, in the write buffer or
awaiting a response. That is at most 64 + 128 lines and the few in the
arbiter's registers, so the count has 8 bits. The handshake of a line's
second beat from a bank is registered, and the count rises at the next edge,
the same edge at which the line leaves that bank's ``status_waves``. The top
registers the reports once more, so for one cycle the line is counted in
both places, and it is never counted in neither. A B handshake is
registered, the line's waves are read from the FIFO at the next edge, and
the count falls one edge after that. A non-OKAY response sets the error bit
of every wave that wrote into its line at the same edge, even where later
records replaced all of that wave's bytes in the line.

A close record accepted at edge 1 passes six more registers and sets the
wave's closed bit at its edge 8. The registered bank reports then hold every
allocation up to edge 6, which covers every slot that the wave's records
allocated or joined, because the wave's last data record passed edge 5 at
least one cycle before the marker. A wave is ready to retire when it is
closed, no registered report shows it, and its count is zero. The first
ready wave after the wave last reported is chosen, wrapping round to wave 0,
and its ID, byte count and error bit are registered onto the retire port.
The register of ``retire_wave`` holds the wave last reported, which is wave
0 after a core reset. A wave that is ready is thus reported after at most
``WAVES`` - 1 other reports. ``retire_valid`` rises 9 cycles after the close
record's capture at the earliest.

The retire handshake itself, not a register, clears the wave's closed bit
and returns its state at the front to idle at the same edge. A drop error of
a record judged at or after the edge at which the fields were registered is
counted in ``DROPPED`` only. If a response error and the retire handshake of
one wave fall on one edge, the error bit is set. The error bit is set by
every dropped record of the wave (other than a record dropped in the idle
state) and by every non-OKAY response on its lines, so an incomplete output
is never reported as complete.

Floorplan
---------

Cells by unit
~~~~~~~~~~~~~

The requirement's trial sums, which were estimates, gave about 22,000 cells
per bank and 18,000 at the top as placed, 106,000 in all. The first estimate
of this design put about 9,000 cells of a bank in the line directory, about
3,000 in its wave sets at ``WAVES`` = 8 and 2,500 in the rotator, with
``WAVES`` moving the total by about 1,500 cells a step. The design has
33,793 cells per bank and 16,668 at the top at synthesis, 151,840 in all,
and 177,748 when routed in run 27 (see Cells added by layout). The tables
below count the bank's netlist of run 22, which run 27 repeats, and the
top's of run 27, whose W and AW output registers gained their load
selection with design review R14. The bank is larger
than its estimate, and nearly all of the difference is in the line
directory. The top's synthesized cells are within its estimate, and the
cells that layout adds take it past it.

Synthesis flattens each level. Registers, clock gates and macros keep their
instance names (``u_line_directory.g_slot[5].u_slot.tag[3]``, for example),
and the other cells are numbered. ``scripts/cell_counts.py`` gives each of
these to a unit by the registers around it. A cell goes to the one unit
whose registers both feed it and read its result, else to the one unit
whose registers read it, else to the one whose registers feed it. A cell
that none of these rules places is counted as shared. The rotator has no
registers, and the directory's drain read (the tag and wave set of
``read_slot``, beat bits 7 to 42) is registered in the drain path, so both
are named by the registers that capture them::

  python3 scripts/cell_counts.py netlist build/compactor_bank/synth.v \
    --reader-unit 'u_byte_rotator=u_line_merge.merge_data*,u_line_merge.merge_bytes*' \
    --reader-unit 'u_line_directory=u_drain_path.skid_beat[7-42]*,u_drain_path.output_beat[7-42]*'
  python3 scripts/cell_counts.py netlist build/compactor/synth.v

Logic on the boundary between two units is counted with one of them, so the
split between neighbouring units is approximate. The registers and clock
gates of each unit are exact.

A directory slot (``directory_slot``) holds 49 flip-flops: the 32-bit tag,
the 7-bit predecessor slot, six state bits (valid, eligible, full, draining,
waiting, followed) and the wave set of ``WAVES`` = 4 bits. One clock gate
loads the tag and predecessor, the other the state. The 128 slots thus hold
6,272 flip-flops and 256 clock gates, as synthesized. A slot's logic
compares the record's tag with its own, compares its predecessor with the
released slot, tests whether every wave of its set is closed and sets its
state. Outside the slots the directory keeps the closed bits, the next free
slot one cycle ahead (a lowest-first search over 128 slots and a comparison
of every slot number with the released slot), the free count, the
forced-drain pick (a second search), the match and predecessor encoders, the
wave report (an OR of 128 wave sets) and the drain read (36 bits chosen from
128 slots).

.. list-table:: Bank at synthesis
   :header-rows: 1
   :widths: 36 12 12 12 12 16

   * - Unit
     - Flip-flops
     - Clock gates
     - Logic
     - Cells
     - Estimate
   * - ``directory_slot``, 128 slots
     - 6,272
     - 256
     - 12,440
     - 18,968
     -
   * - ``line_directory`` outside the slots
     - 152
     - 0
     - 4,595
     - 4,747
     -
   * - shared by the directory, its slots and the merge
     - 0
     - 0
     - 863
     - 863
     -
   * - Line directory in all
     - 6,424
     - 256
     - 17,898
     - 24,578
     - 10,500
   * - ``byte_rotator``
     - 0
     - 0
     - 2,239
     - 2,239
     - 2,500
   * - ``bank_input``
     - 333
     - 1
     - 153
     - 487
     -
   * - ``line_merge``
     - 665
     - 2
     - 1,183
     - 1,850
     -
   * - ``drain_picker``
     - 172
     - 0
     - 3,352
     - 3,524
     -
   * - ``drain_path``
     - 749
     - 3
     - 1,714
     - 2,466
     -
   * - ``reset_stage`` and other shared logic
     - 1
     - 0
     - 51
     - 52
     -
   * - Bank
     - 8,344
     - 262
     - 26,590
     - 35,196
     - 22,000 as placed

The directory's estimate is the 9,000 above plus the wave sets scaled to
``WAVES`` = 4, and the directory has 2.3 times that. The estimate allowed
about 82 cells a slot (10,500 over 128 slots), and a slot has about 148: 49
flip-flops, 2 clock gates and about 97 logic cells. The predecessor slot and
the waiting and followed bits, with their comparator, keep the order of two
slots of one tag (see Order of slots with one tag). Of the slots' logic,
3,540 cells (28 a slot) are exclusive-OR cells, which the two comparators
use, and 3,086 (24 a slot) are inverters (``--masters
u_line_directory.u_slot``). The library's flip-flops have an inverted output
only (``QN``) and synthesis keeps the polarity of every register, so many of
these inverters stand at flip-flop outputs. The searches, the encoders, the
wave report and the drain read outside the slots add 4,747 cells.

The rotator is within its estimate. The estimate left about 7,500 cells of
the bank for the input register, the merge, the drain and the buffers that
layout adds. These four units have 8,327 cells at synthesis, and layout adds
4,855 to the bank in run 36, its 306 spare cells included. The picker
searches each group of 16 slots twice for full lines and twice for partial
lines, from slot 0 and from the slot after its last pick there (see Picker
and hold request).

The first estimate gave the top no split by unit. Its units at synthesis:

.. list-table:: Top at synthesis
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Unit
     - Flip-flops
     - Clock gates
     - Logic
     - Cells
   * - ``ray_input``
     - 283
     - 1
     - 34
     - 318
   * - ``descriptor_table``
     - 624
     - 16
     - 444
     - 1,084
   * - ``lite_slave``
     - 89
     - 0
     - 1,013
     - 1,102
   * - ``layout_lookup``
     - 448
     - 1
     - 1,186
     - 1,635
   * - ``byte_compactor``
     - 256
     - 1
     - 1,276
     - 1,533
   * - ``append_pointer``
     - 341
     - 5
     - 477
     - 823
   * - ``bank_broadcast``
     - 528
     - 1
     - 1,338
     - 1,867
   * - ``admission``
     - 9
     - 0
     - 16
     - 25
   * - ``drain_side``, west and east
     - 1,304
     - 4
     - 2,016
     - 3,324
   * - ``drain_merge``
     - 323
     - 1
     - 657
     - 981
   * - ``write_buffer``
     - 25
     - 0
     - 121
     - 146
   * - ``axi_write_master``
     - 694
     - 5
     - 1,371
     - 2,070
   * - ``response_fifo``
     - 544
     - 128
     - 590
     - 1,262
   * - ``wave_retire``
     - 112
     - 0
     - 330
     - 442
   * - ``reset_stage`` (two) and shared logic
     - 2
     - 0
     - 54
     - 56
   * - Top
     - 5,582
     - 163
     - 10,923
     - 16,668

``front_end`` holds the first seven units and has no cells of its own. Two
thirds of the top's flip-flops are in five units: the broadcast launch, the
two drain sides (skid and output registers of a beat each), the AXI4 master,
the descriptor table and the response FIFO, whose 128 entries have a clock
gate each.

Cells added by layout
~~~~~~~~~~~~~~~~~~~~~

Layout adds hold, clock-tree, repair and port buffers and splits the tie
cells. ``scripts/cell_counts.py def`` classes the cells of a final database
by the names that layout gives them, and counts as synthesis cells those that
keep a name from the netlist::

  python3 scripts/cell_counts.py def build/compactor_bank/final.def \
    --netlist build/compactor_bank/synth.v
  python3 scripts/cell_counts.py def build/compactor/final.def \
    --netlist build/compactor/synth.v

These figures depend on the layout run, and both columns are from run 36.
``make hold-classes`` sorts the hold buffers of both levels by path class,
and the record of run 26 lists them before and after the changes of that
run.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Cells
     - Bank
     - Top
   * - From synthesis
     - 34,851
     - 16,295
   * - Hold buffers
     - 796
     - 1,812
   * - Timing and electrical repair
     - 2,748
     - 5,278
   * - Clock tree, clock gate copies and macro clock buffers
     - 563
     - 479
   * - Port buffers
     - 724
     - 554
   * - Tie cells split by layout, the spare groups' ties included
     - 97
     - 357
   * - Spare gates and flip-flops
     - 272
     - 224
   * - Routed
     - 40,051
     - 24,999
   * - Taps and row ends
     - 2,982
     - 1,546

Layout removed 345 of the bank's synthesized cells and 441 of the top's.
The routed count leaves out taps, fillers and macros, and the compactor
holds 4 x 40,051 + 24,999 = 185,203 routed cells, 5,000 hold buffers among
them. The bank's layout adds 4,855 cells, 306 spare cells among them. The
estimate's 7,500 cells were to hold these as well as the 8,327 cells of the
input register, merge, picker and drain units (see Cells by unit), and the
two together exceed it by 5,682. The top's layout adds 8,263 cells, a fifth
of them hold buffers.

Bank size
~~~~~~~~~

Utilization counts standard cells, taps and macros over the core of the
placed bank and is 50%. At RTL freeze the core was sized from the
synthesized netlist, with the scan flip-flops costed exactly and an
allowance for the cells that layout adds. This gave:

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Item
     - Area (um2)
   * - Standard cells from synthesis (33,793)
     - 5,228.4
   * - Scan flip-flops in place of the 8,280 plain ones
     - 603.6
   * - Cells added by layout, 15% of the two lines above
     - 874.8
   * - Macros, nine ``fakeregfile_128x64`` of 8.36 x 33.6 um
     - 2,528.1
   * - Placed bank
     - 9,234.9

At 50% the core needs 18,469.8 um2. Its width is the square root rounded up
to the 0.054 um site, 135.918 um, and its height the rest rounded up to the
0.27 um row, 136.080 um, so the core is 18,495.7 um2. A margin of 1.08 um on
each side gives the bank die of 138.078 x 138.240 um, 19,088 um2. The first
two areas are from the bank's floorplan log, which run 22 repeats. Taps
(87.0 um2) are left out of the estimate.

In the bank's layout of run 22 its cells take 6,072.3 um2 when placed and
6,363.9 um2 after repair, 9.1% more than the scanned netlist and within the
15% allowed. With taps and macros that is 47.0% of the core when placed and
48.5% when routed and after repair.

The core has not changed since. The floorplan takes it from the flow's
settings and checks each later netlist's estimate against it, and fails
above 55%. The netlist of run 36, with the rotating pickers, has 35,196
cells of 5,360.8 um2 (608.3 um2 more as scan flip-flops), whose estimate
needs 50.8% of the core. Its layout fills 48.3% of the core when placed and
49.0% when routed and after repair.

The nine macros stand in one row against the north edge, away from the
ports, in four facing pairs and a single macro. The pins of a pair (left
edge, M4) face a shared channel, and the single macro has a channel of its
own. Each channel is sized for five hold buffers on every input pin of its
two macros at 60% fill (7.24 um), and the row's spare width widens every
channel to 12.05 um. The row takes the core's whole width and 33.6 um of its
height. The mask macro takes the place nearest the middle of the port half.
The logic fills the core between the port edge and the macro row.

Outline and band
~~~~~~~~~~~~~~~~

The outline is a 2 x 2 arrangement of banks with a horizontal band of top
logic between the north and south pairs:

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - Instance
     - Position
     - Orientation
     - Port edge
   * - ``u_bank0``
     - north-west
     - R0
     - south, east half
   * - ``u_bank1``
     - north-east
     - MY
     - south, west half
   * - ``u_bank2``
     - south-west
     - MX
     - north, east half
   * - ``u_bank3``
     - south-east
     - R180
     - north, west half

Every bank's ports thus face the band in the half nearest the vertical
centre line, and the broadcast and drain buses stay inside the band near its
centre. The band is the top's placement area, not a channel. The only
channels between partitions are the vertical ones between the west and east
banks, at most 12 um wide. The south channel carries the
AXI4-Lite, clock and reset wires up to the band.

The band holds, from west to east, the input register and lookup, the
compaction network and append pointers, the broadcast launch registers at
the centre, the drain arbiter and write buffer macros, and the AXI4 master
registers at the east edge. M7 runs north-south and M8 and M9 carry power,
so every east-west wire of the top uses M2, M4 or M6 inside the band, and
the band cells take M2. The band's height is set by the wires that cross a
cut just west of the launch registers:

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Wires
     - Count
   * - Compacted record into the launch registers (256 data, 40 pointer,
       6 count, kind, wave, valid)
     - 309
   * - Broadcast to the west banks, shared part (256 data, 6 rotate, kind,
       wave)
     - 268
   * - Broadcast to the west banks, own part (2 x (32 mask, 32 tag, valid))
     - 130
   * - Merged west drain bus (256 data, 32 strobe, 32-bit tag word, valid,
       last, ready)
     - 323
   * - Status of the west banks (2 x 13)
     - 26
   * - Top scan chains, resets and other control
     - about 40
   * - Total
     - about 1,100

M4 (48 nm pitch) and M6 (64 nm pitch) give 36.5 east-west tracks per um of
band height. Keeping the crossing wires to half of the tracks, to leave room
for the band's own wiring, power straps and detours, asks for 1,100 / 18.2 =
60 um. The band is 70 um high. That is 2,550 tracks, of which the crossing
wires take 43%, and it clears the write buffer macros (33.6 um) with 36 um of
rows beside them. Before the merge of the drain buses, a second west drain
bus put about 1,450 wires across the same cut. In run 24 the global route
carries 826 nets across the band's centre line, 605 of them on the 2,560
tracks of M4 and M6 (24%) and 243 on M2.

The band is 288.144 x 70.200 um, 20,228 um2. The top's routed cells, taps
and macros take about 5,200 um2 of it (its final report of run 24 gives
81.6% of the outline with the banks counted whole), so the band is sized by
its wires and not by its cells.

The top's outline follows from the bank die, the channel and the band. The
floorplan rounds the 12 um channel down to the 0.054 um site (11.988 um) and
the 70 um band up to whole rows of 0.27 um (70.200 um):

* width: 138.078 + 11.988 + 138.078 = 288.144 um,
* height: 138.240 + 70.200 + 138.240 = 346.680 um,
* area 99,894 um2, aspect 1.203 against the limit of 1.3.

Placement of the bank abstracts puts the east banks at x = 150.048 um,
0.018 um west of the place asked for, so the channels measure 11.970 um and
0.018 um is left at the east edge. The bank's aspect is free, and a bank
wider than it is high would move the outline further inside the limit. The
outline was frozen with the RTL and never grows.

Pins
~~~~

.. list-table::
   :header-rows: 1
   :widths: 16 40 12 32

   * - Edge
     - Ports
     - Pins
     - Room
   * - west
     - ray result (322) and retire (39)
     - 361
     - M4 along the band's 70 um, a pin on every third track (0.144 um),
       486 places
   * - east
     - AXI4 master
     - 350
     - the same 486 places, 350 of them used from the band's south edge
   * - south
     - AXI4-Lite (106), clocks, resets
     - 110
     - 291 places on M3 and M5 in the 12 um channel
   * - south, over ``u_bank2`` and ``u_bank3``
     - ``scan_in``, ``scan_out`` (2 x 118), ``scan_en``
     - 237
     - free M7 tracks, with the wires running north on M7 over the south
       banks
   * - bank port edge
     - all bank ports
     - 726
     - 943 places on M3 along the 68 um from x = 69.039 to 136.998 um, with
       a pin on every second track (742 pins at ``WAVES`` = 12)

Layers and power
----------------

Banks route on M1 to M6 and bring their supply pins out on M6. The top
routes on M1 to M7 and leaves every third M7 track across the whole outline
to the core's buses. Over the banks the remaining M7 tracks carry power
straps and the scan wires. M8 and M9 carry the supplies, fed from the core's
grid above. M7 straps on the unreserved tracks join M8 to the banks' M6 pins
and to the top's grid.

Each M7 strap is a minimum-width wire, because a wider one would need the
spacing of a reserved track. A VDD and VSS pair stands on the first two free
tracks of every 12. M8 straps are 1.5 um wide with a pair every 5 um, and M9
straps 1.6 um wide with a pair every 20 um. The top is fed over its M9
straps. The bank's M6 supply pins are 0.544 um wide, the widest the layer
allows, with a pair every 5.4 um. The top's analysis takes each bank's
current at one node of these pins, and with pins of 0.288 um and half as
many M7 and M8 straps it read 2.2% at the banks in run 15.

The static IR-drop limit of 3% per rail is shared between the levels because
their drops add. The top gets 1.5% (9.45 mV at 0.63 V) and each bank
1.5%. Each macro is allowed 3 mW beyond the power of its typical view in
the workload. Sign-off's IR analysis therefore gives each macro of a bank
8.52 mW, the 5.52 mW of its typical view in the workload plus the 3 mW
(run 20), and each write buffer macro 8.51 to 8.56 mW (run 23). At the
0.70 V of the analysis that is about 12.2 mA a macro, 110 mA for a bank's
nine macros and 61 mA for the write buffer's five.

.. list-table:: Static IR drop, bank in run 20, top in run 23
   :header-rows: 1
   :widths: 16 28 28 28

   * - Rail
     - Bank
     - Top
     - Sum
   * - VDD
     - 1.06% (7.43 mV)
     - 0.92% (6.41 mV)
     - 1.98%
   * - VSS
     - 0.98% (6.89 mV)
     - 0.90% (6.33 mV)
     - 1.89%

Clocking plan
-------------

The clock enters on the south edge, rises through the central channel
between the south banks to the centre of the band, and branches to the four
banks' clock pins. These stand near the band's centre at equal distances, as
the four orientations place them symmetrically. The top's tree is balanced
against each bank's internal insertion delay, taken from the bank's timing
view.

The tree builder may copy the top's clock gates, so that each copy clocks a
nearby group of registers from the last levels of the tree. A gate that
drives a large group through a tree of its own is clocked well ahead of its
registers, and the skew between such groups and the rest drew most of the
top's hold buffers in release 1.0 (runs/26_margins_and_hold.rst). The
bank's tree is built with its skew bounded at 40 ps, which narrows its
routed registers' spread from 51 to 40 ps at SS. Clock gates of the DC
kind are not used at either level, because they ask about 60 ps of enable
setup at SS against 37 ps for the plain ones.

The tree builder balances a bank's clock pin against the latest flip-flop in
the bank's view, so the banks' flops would come before the top's unless
delay is added in front of their pins. In run 27 a bank's flops are clocked
275 to 313 ps after its pin at SS, 293 ps on average. Every bank clock pin
gets the same number of delay buffers, as many as bring the banks' mean
register latency nearest the top's at SS and FF together. One buffer moves
a bank by 25 to 35 ps, too coarse to balance each bank alone, and equal
counts keep the four placements alike. When whole buffers leave the banks
early, one more buffer ahead of them, of the size that comes nearest, closes
the rest. The means are matched rather than the extremes, because routing
moves the means of both levels alike but not the late leaves. In run 27 the
banks' flops are already 16 ps after the top's at the clock tree stage
(490.3 against 474.0 ps at SS), so the bank pins have no delay buffer.

The buffer that drives each bank pin is replaced by a stronger one (BUFx12f
to BUFx24) where that brings the pin nearest the earliest, so the north and
south banks come alike. A weaker cell is never taken, because the bank's
timing view shows a small load on its clock pin while the buffer drives the
bank's whole clock root. In flat timing a weaker cell came out about 20 ps
slower than the view said (run 18). In run 27 the pins of ``u_bank0`` and
``u_bank1`` are driven by BUFx16f and those of ``u_bank2`` and ``u_bank3``
by BUFx24, and the four pins are reached at 179.1 to 181.5 ps at SS.

The tree builder builds each clock alone. ``lite_clk``, which drives 714
registers at the top, gets a root delay that brings its registers to the
mean latency of the top's ``clk`` registers at SS at the clock tree stage.
Without it the descriptor read into the edge-1 registers would fail hold on
every bit. Hold repair on the crossing paths is the fallback. In run 27 the
root delay is seven buffers. Routing made the ``clk`` tree faster, so the
``lite_clk`` registers are clocked at 491.4 to 498.1 ps at SS against 451.4
to 484.6 ps for the ``clk`` registers of the top.

The macros' clock pins are joined to the register tree after the tree is
built, and hold-delay cells are allowed, to keep the number of hold buffers
at the macros down. The pins of facing macros form a cluster, and each
cluster gets one BUFx12 beside its pins. The buffer hangs on the tree net
that brings the pins nearest a point 20 ps ahead of the registers' mean
latency, with delay buffers in front where they bring it nearer. Only nets
that drive buffers alone qualify, from BUFx8 up at the top and from BUFx4 up
in the bank, so no register net carries a macro's load. Hung on the nets
of their nearest leaves, the write buffer's macro buffers made the
registers below them late and the macros themselves 48 ps late in release
1.0. The macros ask 50 ps of hold at their inputs, and their setup was the
level's margin to spare (+66.3 ps into the mask macro of a bank in run 24,
an estimate). In run 27 the bank's macros are reached at 290 to 314 ps
after the bank pin at SS against its registers' mean of 320 ps, and the
write buffer's at 440.5 to 445.2 ps against the top's 462.5 ps.

Flat timing of run 27 puts every register of both levels within 27.9 ps of
the mean at SS and 22.6 ps at FF:

.. list-table:: Clock arrival at the registers, run 27 (ps)
   :header-rows: 1
   :widths: 20 16 32 32

   * - Level
     - Registers
     - SS min, mean, max
     - FF min, mean, max
   * - top (``clk``)
     - 4,868
     - 451.4, 462.5, 484.7
     - 239.1, 247.1, 258.2
   * - ``u_bank0``
     - 8,280
     - 465.3, 482.7, 502.5
     - 250.9, 265.6, 283.9
   * - ``u_bank1``
     - 8,280
     - 464.1, 481.6, 501.4
     - 249.8, 264.6, 282.8
   * - ``u_bank2``
     - 8,280
     - 465.5, 482.9, 502.7
     - 248.5, 263.3, 281.6
   * - ``u_bank3``
     - 8,280
     - 462.3, 479.7, 499.5
     - 245.4, 260.2, 278.5
   * - all
     - 37,988
     - 451.4, 479.3, 502.7
     - 239.1, 261.3, 283.9

Port budgets
------------

Every port is constrained against the clock of its registers by a budget,
the input or output delay that the constraints give it. A budget
counts from the mean clock arrival at the level's own registers, so it does
not move with the insertion delay. The level keeps the rest of the cycle
less 30 ps of setup uncertainty. The minimum delays are 0 ns, except at the
bank's broadcast and ``drain_ready`` inputs (see Bank), and hold across
both boundaries is checked in flat timing. Every input is driven by
a BUFx4_ASAP7_75t_R and every output drives 10 fF. In the ``shift`` mode
every port, functional or scan, has 0.50 ns against its clock at the 10 ns
period.

Top
~~~

The budgets of the functional ports come from the requirements. The ready
input of the retire port and the ready output of the ray port take the
budgets of their neighbours on the west edge, and the ports that no
requirement names get 0.50 ns.

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - Ports
     - Clock
     - Input (ns)
     - Output (ns)
   * - ``ray_valid``, ``ray_data``, ``retire_ready``
     - ``clk``
     - 0.45
     -
   * - ``ray_ready``, ``retire_valid``, ``retire_wave``, ``retire_bytes``,
       ``retire_error``
     - ``clk``
     -
     - 0.50
   * - ``m_axi_awready``, ``m_axi_wready``, ``m_axi_bvalid``,
       ``m_axi_bresp``
     - ``clk``
     - 0.55
     -
   * - ``m_axi_awvalid``, ``m_axi_awaddr``, ``m_axi_awlen``,
       ``m_axi_awsize``, ``m_axi_awburst``, ``m_axi_wvalid``,
       ``m_axi_wdata``, ``m_axi_wstrb``, ``m_axi_wlast``, ``m_axi_bready``
     - ``clk``
     -
     - 0.55
   * - ``s_axil_awvalid``, ``s_axil_awaddr``, ``s_axil_wvalid``,
       ``s_axil_wdata``, ``s_axil_wstrb``, ``s_axil_bready``,
       ``s_axil_arvalid``, ``s_axil_araddr``, ``s_axil_rready``
     - ``lite_clk``
     - 0.80
     -
   * - ``s_axil_awready``, ``s_axil_wready``, ``s_axil_bvalid``,
       ``s_axil_bresp``, ``s_axil_arready``, ``s_axil_rvalid``,
       ``s_axil_rdata``, ``s_axil_rresp``
     - ``lite_clk``
     -
     - 0.80
   * - ``rst_n``
     - ``clk``
     - 0.50
     -
   * - ``lite_rst_n``
     - ``lite_clk``
     - 0.50
     -
   * - ``scan_en``
     - ``clk``
     - 0.50
     -
   * - ``scan_in[14:0]``, ``scan_in[117:18]``
     - ``clk``
     - 0.50
     -
   * - ``scan_out[14:0]``, ``scan_out[117:18]``
     - ``clk``
     -
     - 0.50
   * - ``scan_in[17:15]``
     - ``lite_clk``
     - 0.50
     -
   * - ``scan_out[17:15]``
     - ``lite_clk``
     -
     - 0.50

The compactor thus keeps 0.52 ns behind a ray or retire input and 0.47 ns
in front of a ray or retire output, 0.42 ns on either side of the AXI4
master, and 1.17 ns on either side of the AXI4-Lite slave. In ``func``,
``scan_en`` is held at 0 by case analysis, and the setup check from
``scan_in`` is cut because no flip-flop takes its scan input. The hold check
from ``scan_in`` stays. The scan ports carry the clock of their chain (see
Test). The burst-shape outputs (``m_axi_awlen``, ``m_axi_awsize``,
``m_axi_awburst``) and ``m_axi_awaddr[5:0]`` are constant.

Bank
~~~~

One constraint set holds for all four placements, and every bank port runs
on ``clk``. The bank's sign-off checks its side of each path against these
budgets. The top's sign-off checks the other side against the bank's timing
view, and flat timing checks the whole path.

.. list-table::
   :header-rows: 1
   :widths: 28 9 11 11 11 30

   * - Ports
     - Clock
     - Input (ns)
     - Output (ns)
     - Left in the bank (ns)
     - Bank side of the path
   * - ``bcast_valid``, ``bcast_kind``, ``bcast_wave``, ``bcast_rotate``,
       ``bcast_mask``, ``bcast_tag``, ``bcast_data``
     - ``clk``
     - 0.60
     -
     - 0.37
     - port to the ``bank_input`` register, through the flag decode for
       valid, kind and mask
   * - ``drain_ready``
     - ``clk``
     - 0.55
     -
     - 0.42
     - the output register's clock-gate enable and three flip-flops of the
       drain path
   * - ``drain_valid``, ``drain_last``, ``drain_data``, ``drain_strobe``,
       ``drain_tag``, ``drain_waves``
     - ``clk``
     -
     - 0.55
     - 0.42
     - drain output register at the port
   * - ``status_free``, ``status_hold``, ``status_waves``
     - ``clk``
     -
     - 0.55
     - 0.42
     - status registers at the port
   * - ``rst_n``
     - ``clk``
     - 0.50
     -
     - 0.47
     - the bank's ``reset_stage`` at the port
   * - ``scan_en``
     - ``clk``
     - 0.50
     -
     -
     - every scan flip-flop and clock gate, timed in ``shift`` only
   * - ``scan_in``
     - ``clk``
     - 0.80
     -
     - 0.17
     - first flip-flop of each chain
   * - ``scan_out``
     - ``clk``
     -
     - 0.80
     - 0.17
     - last flip-flop of each chain

The scan budgets of 0.80 ns hold in ``func``, where the setup check from
``scan_in`` is cut as at the top. In ``shift`` every bank port has 0.50 ns.

The broadcast and ``drain_ready`` inputs have a minimum delay of 40 ps in
both modes, every other bank port 0. In flat timing of run 24 the top's
registers reached every pin of these ports at least 56.6 ps after the bank's
mean register clock at FF, in all four placements, and the top's own hold
check against the bank's views keeps that. With a minimum of 0 the bank had
padded these inputs with 430 hold buffers for a hold that the top already
delivers. At the top's own ports the minimum delays stay 0, which the locked
limits require. The cost of that is the hold padding of the ray-result
inputs, 873 buffers at the top in run 27 (runs/26_margins_and_hold.rst),
since most of their registers are clocked after the top's mean.

Every bank output comes straight from a register, and every bank input
except ``drain_ready`` goes into a register at the port. The far end of
each path is a register of the top in the band, or a scan port. The
budgets follow from the distance between the bank pin and that end in the
farthest placement. The table gives that distance in the routed top of run
24, in x plus y, and the longest time that the top's side took in any
placement in flat timing at SS. For an input that is the time from the mean
clock arrival to the bank pin. For an output it is the time from the pin to
the top's register or port, with its setup or output delay and the offset
of its clock from the mean.

.. list-table::
   :header-rows: 1
   :widths: 26 28 12 10 12 12

   * - Ports
     - Top's end
     - Farthest placement
     - Distance (um)
     - Top's side (ps)
     - Budget (ps)
   * - ``bcast_data``, ``bcast_rotate``, ``bcast_kind``, ``bcast_wave``
     - shared launch registers, x = 69 to 114 um
     - ``u_bank1``
     - 214
     - 524
     - 600
   * - ``bcast_mask``, ``bcast_tag``, ``bcast_valid``
     - launch registers of each bank, x = 89 to 173 um
     - ``u_bank1``
     - 167
     - 406
     - 600
   * - ``drain_ready``
     - ready register of the side's merge
     - ``u_bank2``
     - 52
     - 353
     - 550
   * - ``drain_*`` out
     - merge registers of the side
     - ``u_bank0``
     - 185
     - 583
     - 550
   * - ``status_*``
     - admission and retire registers
     - ``u_bank3``
     - 110
     - 342
     - 550
   * - ``rst_n``
     - the top's ``reset_stage``
     - ``u_bank0``
     - 108
     - 432
     - 500
   * - ``scan_out``
     - scan port on the south edge
     - ``u_bank0``
     - 275
     - 664
     - 800

The four orientations mirror the port edge about both centre lines, so in
every placement the bank pins stand 17 to 75 um east or west of the
vertical centre line and 35 um north or south of the band's centre line.
The top's registers are not placed symmetrically, and the distances differ
by placement.

The broadcast launch registers stand west of the centre, beside the
compaction network that feeds them. The shared part of the record leaves
from x = 69 to 114 um (the data from x = 69 to 96 um), and each bank's mask,
tag and valid registers stand between x = 89 and 173 um. The east banks
(``MY`` and ``R180``) are therefore the farthest placements, 214 um from a
data register for ``u_bank1`` and 192 um for ``u_bank3``, against 74 and
80 um for the west banks. One shared bit drives four pins, and layout puts
buffers on the way to each bank. The data took 524 ps to ``u_bank1``, about
2.4 ps a micron with the launch register's own delay, which leaves 76 ps of
the 0.60 ns. At the same rate the budget reaches about 245 um. The west
banks took under 335 ps. In the bank, 0.37 ns covers the port buffer, the
hold buffers and the wire to the ``bank_input`` register.

The drain outputs go to the 2:1 merge register of their side,
``u_drain_west`` for the west banks and ``u_drain_east`` for the east banks.
The west side's data registers spread from x = 105 to 211 um, mostly east
of the west banks' pins, so ``u_bank0`` and ``u_bank2`` are both 185 um
from their farthest register. The east side's data and strobe registers are
within 69 um of their banks, and its wave counts within 89 um.
``drain_data`` took at most 489 ps. ``drain_valid`` and ``drain_last`` pass
the merge logic before their registers and took up to 509 and 583 ps.
``drain_last`` of ``u_bank2`` thus uses 33 ps more than its budget, while
the bank's side of that path needs only 216 ps of its 0.42 ns, and the
whole path keeps +171 ps in flat timing.

``drain_ready`` comes from the ready register of the side's merge, at most
52 um away, and took at most 353 ps. In the bank it reaches one clock-gate enable and three
flip-flops (see Drain path), which keeps it off the picker, the directory
and the macro addresses.

``status_free`` and ``status_hold`` go to the admission registers near the
centre of the band, at most 62 um from any bank. ``status_waves`` goes to
the retire logic, which spreads over the west part of the band, so
``u_bank3`` (``R180``) is farthest at 110 um. The worst of the status
outputs took 342 ps.

The top's ``reset_stage`` stands east of the centre of the band (x = 166 um)
and drives the four ``rst_n`` pins through buffers. The farthest pin is
108 um away (``u_bank0``), and the same pin took the longest, 432 ps.

The top's scan ports stand on the outline's south edge, each under the bank
pin that it serves, so each wire crosses a whole south bank, and the band
as well for a north bank. That is 138 to 204 um to a south bank's pins and
209 to 275 um to a north bank's. The chain ends are timed in ``func`` as
well, where the bank's ``scan_in`` and ``scan_out`` budget of 0.80 ns leaves
0.17 ns in the bank and 0.30 ns for the wire after the top's own 0.50 ns at
its port. The scan wires run on M7, and the slowest ``scan_out`` path took
664 ps of the 0.80 ns, the 0.50 ns at the port included.

Slack at the bank boundary
~~~~~~~~~~~~~~~~~~~~~~~~~~

Flat timing of both levels with extracted parasitics checks the whole of
every path across a bank's ports in each of the four placements. The
tables give the worst slack of the paths through each port group of each
instance in ``func``, setup at SS and hold at FF, from the release run
(run 27). Every figure is positive, so the one constraint set of the bank
holds in all four placements, its minimum input delay of 40 ps included.
``scan_en`` is held by case analysis in ``func`` and the setup of
``scan_in`` is cut there, so those rows are absent from the setup table.
The drain outputs of ``u_bank2``, where ``drain_last`` takes more than its
budget on the top's side (see above), keep at least +236.9 ps.

.. list-table:: Setup slack at SS, run 27 (ps)
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Ports
     - ``u_bank0`` (R0)
     - ``u_bank1`` (MY)
     - ``u_bank2`` (MX)
     - ``u_bank3`` (R180)
   * - ``bcast_*`` in
     - 452.7
     - 224.1
     - 449.4
     - 219.2
   * - ``drain_ready`` in
     - 503.4
     - 503.7
     - 480.8
     - 498.8
   * - ``drain_*`` out
     - 231.3
     - 304.9
     - 236.9
     - 303.6
   * - ``status_*`` out
     - 564.9
     - 523.9
     - 462.7
     - 520.6
   * - ``rst_n`` in
     - 305.2
     - 289.5
     - 304.7
     - 285.6
   * - ``scan_out`` out
     - 246.6
     - 182.8
     - 183.7
     - 175.5

.. list-table:: Hold slack at FF, run 27 (ps)
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Ports
     - ``u_bank0`` (R0)
     - ``u_bank1`` (MY)
     - ``u_bank2`` (MX)
     - ``u_bank3`` (R180)
   * - ``bcast_*`` in
     - 31.5
     - 64.9
     - 41.9
     - 52.5
   * - ``drain_ready`` in
     - 49.7
     - 49.9
     - 62.8
     - 56.3
   * - ``drain_*`` out
     - 88.2
     - 72.1
     - 110.4
     - 83.1
   * - ``status_*`` out
     - 89.9
     - 101.6
     - 104.1
     - 102.8
   * - ``rst_n`` in
     - 201.0
     - 215.4
     - 206.5
     - 222.5
   * - ``scan_in`` in
     - 93.4
     - 104.8
     - 71.0
     - 133.4
   * - ``scan_out`` out
     - 85.3
     - 81.3
     - 67.7
     - 64.6

Test
----

Every flip-flop is a scan flip-flop. Chains hold at most 350 flip-flops,
stay inside their partition and their clock, and are stitched by placement.
Once the clock tree is built, each chain is stitched again over the same
flip-flops, leaf net by leaf net of the tree, the leaf with the latest clock
first, and within a leaf by place. The last flip-flop stays last, because
repair may share its way to the port with functional loads, unless another
flip-flop of the chain, at most 15 um farther from the port's buffer, is
clocked at least 5 ps earlier at SS. That one then takes the port's branch
and ends the chain, because the paths to ``scan_out`` are timed in ``func``
against the mean clock arrival and hold the least setup slack of the bank.
In run 31 this moved 8 of the bank's 25 chain ends and raised the bank's
worst setup slack at the flow's SS check from 14.9 to 49.1 ps. The routed
bank's repair also takes out a hold buffer between a chain's last flip-flop
and its port buffer where the fast corner keeps twice the hold margin
without it (none in runs 31 and 32, five before the chain ends moved). A shift path
then never launches from a flip-flop that is clocked before the one that
captures it, so the chains need almost no hold buffers (238 in a bank and
288 at the top in run 20, whose layout run 22 repeats, against 2,506 and
3,233 in run 19, when the chains followed placement alone). The order costs
about 10% more wire in the bank, which has 420 mm of signal wire in run 22
against 378 mm in run 19.

A bank has 8,280 flip-flops and 34 spare ones, 8,314 in 25 chains (up to
8,750), the top 5,582 and 28 spare ones, 5,610 in 18 chains (up to 6,300),
118 chains in all, each with its own
``scan_in`` and ``scan_out`` port. The top's ``clk`` and ``lite_clk``
registers are on separate chains, and the 714 ``lite_clk`` registers and
four spare ones take three of them, on ports 15 to 17. In run 32 a bank's
chains hold 332 or 333 flip-flops, the top's ``clk`` chains up to 327 and
its ``lite_clk`` chains up to 240. Each clock takes a block of the top's
ports in the order of the clocks' names, so that the constraints can budget
each port against the clock of its chain. A bank or top with more flip-flops
than its chains hold needs more chains, which changes the port lists.

The scan ports are declared in the RTL of both levels, so the bank's RTL and
its abstract agree. In RTL ``scan_out`` is tied to zero and ``scan_in`` is
unread. Scan insertion after the floorplan replaces the flip-flops and
connects them. Clock gates are ICG cells behind ``clock_gate``, whose test
enable is ``scan_en``. In the ``shift`` mode both clocks run at 100 MHz and
``scan_en`` is high. A scan shift simulation runs through every chain, and
in run 24 it passed on the bank's 25 chains and on all 118 through the top's
ports.

Spare cells
-----------

Both levels carry groups of spare cells, so that a fix of the function found
after tape-out can be made in the metal layers alone, with the base layers
unchanged. Every group holds the same cells, all of the LVT flavour.

.. list-table::
   :header-rows: 1
   :widths: 22 10 68

   * - Cell
     - Count
     - Use
   * - ``SDFHx1``
     - 2
     - a new register bit, or a two-bit count, on the design's own scan cell
   * - ``NAND2x1``
     - 4
     - any function, with the inverters
   * - ``NOR2x1``
     - 4
     - any function, with the inverters
   * - ``INVx1``
     - 2
     - polarity
   * - ``AOI22x1``, ``OAI22x1``
     - 1 each
     - a 2:1 multiplexer or an and-or term in one cell
   * - ``XOR2x1``
     - 1
     - a compare or a count bit
   * - ``BUFx2``
     - 1
     - a long wire, or delay for a hold check
   * - ``TIELOx1``, ``TIEHIx1``
     - 1 each
     - the group's own ties

A group is 18 cells in two abutted rows, 4.0 um long and 2.14 um\ :sup:`2`
of cell area. Drive x1 is enough for the short local loads that a fix
drives, and LVT gives a fix on a closed path about a fifth more speed than
RVT for little leakage, while SLVT stays with repair. The flip-flops are the
scan cell that every register uses, so a fix that takes one keeps full scan.

Groups are placed by a step of each level's placement stage, after global
placement and before the chains are stitched:

- In the bank, a grid of 3 columns by 4 rows over the logic below the macros
  (the core's width, and its height up to the macros less their halo), and
  one group in each of the five pin channels between the macros, at the
  macros' mid-height. That is 17 groups.
- At the top, a grid of 7 columns by 2 rows over the band between the bank
  rows, from the ray input in the west to the AXI4 master in the east. That
  is 14 groups.

Each group goes to the free place nearest its grid point where both of its
rows are clear of macros with their halo, taps and hard blockages, and is
fixed there. At the top, the groups above and below the write buffer macros
move 0.5 to 0.8 um to clear them. Every standard cell must then lie within
30 um of a complete group, centre to centre.

Gate inputs and the flip-flops' D are tied to the group's ties (the inputs
of ``NOR2`` and ``OAI22`` high, the others low), and gate outputs are left
open. Gates and ties are ``dont_touch``, so repair never sizes, buffers or
removes them. The flip-flops are left free, because the tree builder stops
on a ``dont_touch`` sink. Their clock pin is on the port's clock net before
the tree is built, so the tree balances them with the other registers,
``SE`` is on ``scan_en`` and they are stitched into their level's chains by
place. A group's flip-flops take the clock of the registers within 30 um of
its centre, and where both clocks have at least 20 registers there, one
flip-flop takes each. Four groups of the top (2, 3, 9 and 10, over the
descriptor table and the AXI4-Lite slave) have one ``lite_clk`` flip-flop.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Spares
     - Bank
     - Top
   * - Groups
     - 17
     - 14
   * - Cells, of them flip-flops
     - 306, 34
     - 252, 28
   * - Share of the level's cells
     - 0.79% of 38,651
     - 1.03% of 24,476
   * - Share of the level's cell area
     - 0.58%
     - 0.79%
   * - Farthest cell from a group
     - 25.9 um
     - 27.5 um

``make check-spares`` holds each level's final database to the plan that
placement wrote in ``build/LEVEL/spares.txt``: every group complete, every
spare fixed where it was put and its group within 5 um of its grid point,
inputs and D on the group's ties, outputs open, ``SE`` on ``scan_en``, the
clock from the planned port, each flip-flop's output feeding only its chain
successor, and the reach of every cell. It writes the lists for the
hand-off, and ``make check-spares-fault`` shows it failing on a placed bank
with five planted faults. The figures above are from run 32. How a fix is
made on the spares is described in the integration notes, section Metal-only
ECOs.

Verification
------------

The specification and a reference model come before the RTL. The reference
model applies accepted records in order and gives the expected memory
image, the expected retire reports and the expected ``DROPPED`` count. The
self-checking testbench is written from this specification and the
interface specification by someone other than the RTL's author, and checks
against the model:

* Every byte that an accepted data record wrote is in the L2 model at its
  address with the byte of the last accepted record that wrote it, and no
  other byte is written.
* Every wave that was opened and closed retires once, with its byte count
  and error bit, and only after the responses of all lines that carry its
  bytes. The error bit covers the records judged before the edge at which
  ``retire_valid`` rose, and a record judged at the retire handshake still
  finds its wave closed.
* Every record is judged with the descriptor that the table holds at its
  lookup, edge 1. A register write takes effect at the lite edge after the
  later of its AW and W handshakes, and ``lite_rst_n`` clears every mask,
  count and valid bit at the lite edge after the one that samples it low.
* The AXI4 burst shape, the address alignment and the valid and ready rules
  hold on every port. ``m_axi_bready`` is high from edge R0+2 of every
  ``rst_n`` reset on.
* No byte from before a core reset is written after it.
* Every line that a bank stages takes the lowest free slot, and each staged
  line is drained once. Between two drain reads of one slot, a record is
  merged into it.
* Every drained line enters the write buffer ring with the wave set and the
  byte mask of the records merged into its slot.
* Lines of one address are drained in the order in which their slots were
  allocated, and a successor's macro read comes at least 7 cycles after its
  predecessor's (Order of slots with one tag).
* A partial line is drained only when every wave in its set has closed, or
  as a forced drain, which needs fewer than ``ADMIT_FREE_SLOTS`` free slots
  in the bank and takes its lowest staged slot (Forced drain).
* The write buffer reads beat 0 of a line only after both beats of the line
  have been written into its ring.
* When a closed partial line loses the mask port to 16 records, its bank
  asks for a hold, and the top leaves exactly one input cycle empty within
  32 records of the close (Picker and hold request).

The bench sees every merged write and every macro read through the
project's macro model, which logs each access with its instance path. It
prints ``FIGURE latency_bankK_cycles`` for K from 0 to 3. Each is the largest
number of cycles from a record's capture in the input register to the
merged write of its bytes in bank K. The design gives 6 and the bound is 7.

The bench follows the slots of every bank through these accesses. A merged
write into a free slot is an allocation, and the read of data macro 0 is the
line's drain read. The slot is released one cycle after the handshake of the
line's second beat, which the bench cannot see, so a drained slot counts as
possibly free until that beat's tag word is written into the write buffer
ring, two registers behind the bank's port. An allocation must take the
lowest slot that is certainly free, or a possibly free slot below it. The
tag word of the second beat carries the line's wave set. The predecessor's
second beat is accepted no earlier than 3 cycles after its read, which gives
the 7 cycles between the reads of two lines of one address.

Testbench runs
~~~~~~~~~~~~~~

Every run starts with both resets at their minimum length and ends by
checking the memory image, the retire reports, the merges seen in each bank
and ``DROPPED``. A run also fails if a bank saw no merge or no wave
retired. The bench changes its inputs at the falling edge of ``clk`` and
holds each reset low for exactly its minimum, so ``rst_n`` is sampled low at
2 ``clk`` edges and ``lite_rst_n`` at 2 ``lite_clk`` edges. It requires
``ray_ready``, ``retire_valid``, ``m_axi_awvalid``, ``m_axi_wvalid`` and
``m_axi_bready`` to be low from edge R1+1 of a ``rst_n`` reset, and
``s_axil_bvalid`` and ``s_axil_rvalid`` from the third ``lite_clk`` edge of
a ``lite_rst_n`` reset (``+test=lite_reset`` also checks them from just
after L1). Every partial drain read is checked against the partial slots
that the bench knows to be ready in its group, none of which may lie nearer
after the slot last picked there. Its L2 model answers the bursts that a run marks
as errors with EXOKAY, SLVERR and DECERR in turn, and stores their data.

Wave bases are spread over all 40 address bits, each in a 128 KB region of
its own. Every fourth base lies 256 bytes below the middle of its region,
so its pointer carries into bit 16. Every eighth lies 256 bytes below a
multiple of 2^32 instead, first 2^40, 2^38, 3 x 2^38 and 2^39, so that its
pointer carries through bit 32, into bit 38 or 39, or wraps to zero. The
runs are selected by plusargs:

.. list-table::
   :header-rows: 1
   :widths: 26 60 14

   * - Run
     - Traffic and checks
     - Review cases
   * - ``+test=workload``
     - Four long waves of full 32-byte records with ``ray_valid`` always
       high, and an L2 that is always ready and answers each burst 256
       cycles after its last W beat. Throughput is measured over 2,400
       cycles after 600 cycles of warm-up, and the run's activity gives
       the power figures.
     - R8
   * - ``+test=protocol``
     - Open then data in every cycle, open then close, close then data,
       close and open, open then open, data, close and kind 3 to an idle
       wave, kind 3 and an invalid descriptor in an open wave, wave IDs of
       ``WAVES`` or more, an open in the cycle after its retire handshake,
       and four waves interleaved cycle by cycle. Pointers that carry into
       bits 16, 32, 38 and 39, one that wraps at 2^40 inside a record, and
       two waves open together whose lines differ only in address bit 39.
       Three waves of one line each, answered with EXOKAY, SLVERR and
       DECERR. A retire handshake that ``retire_ready`` allows in one
       cycle, with an open of the same wave captured one edge before, at
       and one edge after it, and a data record of the closed wave after
       ``retire_valid`` rose.
     - R1, R3
   * - ``+test=random +seed=1``
     - Random waves of up to 60 records with 3% erroneous records and 10%
       idle input cycles, a layout rewritten to a mask of another byte
       count while an open wave sends records of it in every cycle,
       AXI4-Lite reads and writes including unmapped offsets, response
       latencies of 1 to 120 cycles and ``retire_ready`` high in 70% of
       cycles.
     - none
   * - ``+test=random +seed=2 +wready_after_aw``
     - As seed 1, with an L2 that holds ``m_axi_wready`` low until it has
       seen the burst's address.
     - R2
   * - ``+test=random +seed=3 +aw_ready=40 +w_ready=50 +b_error=5
       +retire_hold=3``
     - As seed 1, with AW ready in 40% and W ready in 50% of cycles, 5% of
       bursts answered with an error response, and ``retire_ready`` held
       low for 20 to 200 cycles at a rate of 3%.
     - none
   * - ``+test=lite_reset``
     - ``lite_rst_n`` alone in mid-wave, with a record of an open wave in
       every cycle around the edge that clears the table, after which the
       wave meets the cleared table and retires with its error bit. Every
       mask then reads 0, and a layout made valid without its mask appends
       nothing. The reset in each cycle of an AXI4-Lite write and of a
       read, each followed at once by an access. ``wstrb`` and unmapped
       offsets. Then ``lite_rst_n`` low for exactly 2 ``lite_clk`` edges
       with a read handshaken at L1, a write whose AW and W handshakes fall
       at L1-1, a B response and an R response waiting at L1, each twice.
       Both valid outputs must be low just after L1, late in that cycle and
       at L1+1, no response of the cut transfer may follow, and an access
       in the first cycle after the reset must work.
     - R3, R5, D3
   * - ``+test=core_reset``
     - ``rst_n`` alone in mid-traffic with partial and full lines, bursts
       and responses outstanding and responses back to back, then new
       bytes to the same addresses. The reset in each of 40 cycles of a
       short wave's life with a record in the first cycle after it, once
       while ``retire_valid`` waits for ``retire_ready``, and in each cycle
       of a ``DROPPED`` read and of a descriptor write.
     - R4, R5
   * - ``+test=both_resets +seed=4``
     - Random AXI4-Lite inputs before the first reset. Both resets together
       in mid-traffic, and in each cycle of a descriptor write and of a
       ``DROPPED`` read, each followed by an access.
     - R4, R5
   * - ``+test=overlap``
     - Two waves at one line-aligned base over 1,024 lines, each line
       written as wave 0 low half, wave 1 low half, wave 0 high half, 1 to 3
       idle cycles, wave 1 high half.
     - R12
   * - ``+test=predecessor``
     - In 8 rounds, a closed wave's partial line, a later wave's full line
       of the same address, and short records of a third wave to another
       line of the bank that keep the mask port busy. Then one round in
       bank 0 and one in bank 3 with no marker behind the close, so that
       the partial line needs a hold request. Then 16 rounds in bank 1
       stage a successor in every slot from 2 to 17. In each round a full
       line leaves from the lowest free slot, a closed partial line takes
       that slot again, and a full line of the same address is staged
       above the halves of another wave that stay in the bank. One-byte
       records keep the mask port from the partial line until the full
       line could have been read.
     - R13
   * - ``+test=one_bank``
     - Short waves whose partial lines all sit in bank 0 beside one long
       wave. Throughput is measured over 2,000 cycles. Then banks 0, 2 and
       3 are filled behind a stalled L2 until three partial lines sit in
       slots 120 to 122, which the run checks. One of them stays open
       until the bank has drained, and another takes more records and
       stays open after them. In the last fill a wave that stays open holds
       slot 0 of every bank. Behind a stalled L2, lines then fill the next
       25 slots of every bank, the upper 20 of them written by two waves,
       and the wave stays open for longer than the drain bound after the
       L2 comes back. Each slot from 1 to 15 of every bank is then made a
       hole below a full line that leaves, with the slots under it held,
       and the next line must take the hole.
     - R9
   * - ``+test=fair_order +seed=1``
     - Four phases in turn, each started once every wave has retired and
       the L2 is idle, and each with a seed of its own, 1 to 4. A phase may
       stop the run after ten misses of its own.

       First, wave 0 sends full records in every other input cycle without
       end, so its lines take the lowest free slots again as soon as they
       drain. Waves 1 to 3 take the other cycles in turn, each sending 8
       full lines from a random base, closing and opening again after its
       retire. W is ready in half the cycles and every response comes 1 to
       40 cycles after the last beat. For 5,400 cycles each wave must
       retire within 1,340 W-ready cycles of its close: 600 lines can be
       ahead of its last line (each bank's 128 picks and the held pick,
       four banks in turn, the ring and the registers), two beats each,
       then the response and the close path.

       Second, the same load for 8,500 cycles, with W always ready and
       every response 1,000 cycles after the last beat, so 128 lines leave
       in every 1,001 cycles. The bound from close to retire is 6,105
       cycles, and the bench's own drain and retire bounds are widened to
       what the response FIFO allows at that latency until the banks have
       drained.

       Third, ``retire_ready`` high in 5% of cycles. Each wave in turn
       opens and, after 20 reports of the others, closes with no data,
       while the others open again in the cycle after their retire and
       close with no data. Once the slow wave is ready, no other wave may
       be reported twice before it.

       Last, in each bank in turn, four waves stage one-byte lines in slots
       0 to 3, wave 2 closes, then waves 3 and 1, and records of wave 0
       keep the mask port busy. Wave 2's line is picked alone, and the next
       partial read must be wave 3's slot, not the lower slot of wave 1.
       Each wave must retire within 3,724 cycles of its close. The same case
       then reaches every picker group of every bank in 16 rounds, two
       neighbouring banks and one group a round. Behind a stalled L2, full
       lines of wave 0 hold at least every slot below the group's second
       slot, and waves 1 to 3 each stage a line in both banks in turn above
       them, inside the group, which the run checks. The stall keeps wave 2's picked lines from the read port
       until waves 1 and 3 have closed. In group 3 the lines sit from slot
       55, above a held line in slot 54, so the last of the three reads
       wraps to the lowest ready slot of the group.
     - D1, D2

The bank's sign-off uses the same bench and runs, with the bank checked at
the instance ``u_bank0``.

Measured in run 36 by the sign-off bench on the RTL:

.. list-table::
   :header-rows: 1
   :widths: 38 22 20 20

   * - Figure
     - Run
     - Limit
     - Measured
   * - ``records_per_cycle``
     - ``+test=workload``
     - at least 1.0
     - 1.0
   * - ``bytes_out_per_cycle``
     - ``+test=workload``
     - at least 31.8
     - 31.88
   * - ``latency_bankK_cycles``, K = 0 to 3
     - every run
     - at most 7
     - 6
   * - ``one_bank_records_per_cycle``
     - ``+test=one_bank``
     - none
     - 1.0
   * - ``one_bank_bytes_out_per_cycle``
     - ``+test=one_bank``
     - none
     - 28.26
   * - ``close_to_retire_ready_cycles``, longest
     - ``+test=fair_order``, first phase
     - at most 1,340
     - 567
   * - ``slow_response_close_to_retire_cycles``, longest
     - ``+test=fair_order``, second phase
     - at most 6,105
     - 5,618
   * - ``retire_reports_waited_max``
     - ``+test=fair_order``, third phase
     - at most ``WAVES`` - 1
     - 3

The workload's response latency of 256 cycles is one more than the covered
latency, so the master issues 128 lines in every 257 cycles (Response FIFO).
That is 31.88 bytes a cycle, as measured.

The same runs on the synthesized and final netlists of both levels, from
three random start states and from all ones, are part of sign-off and are
not among these figures. All of them passed in both sign-off runs of
run 30. A short
four-state simulation checks that no control output is unknown after reset.
No run reaches the saturation of ``DROPPED`` at 2^32 - 1, which a proof covers
(Unit checks and proofs).

Unit checks and proofs
~~~~~~~~~~~~~~~~~~~~~~

Some counters reach their upper bits, wrap or saturation only after far more
traffic than the bench runs carry in their 40 seconds. Bit 24 of a wave's byte
count needs 524,288 full records, and ``DROPPED`` saturates after 2^32 - 1
drops. In the bench runs a wave appends at most 65,536 bytes, a wave counts
at most 126 lines on their way to the L2, and ``DROPPED`` reaches 122.
Testbenches of single modules in the simulator and proofs in SBY reach these
corners, and ``make unit-checks`` runs them all. The proofs read the RTL with
Yosys's SystemVerilog frontend and model the kit's clock gate as a latch that
is transparent while the clock is low. They hold from any register state, so
they cover every carry of a counter and its wrap or saturation.

.. list-table::
   :header-rows: 1
   :widths: 16 16 34 26 8

   * - Check
     - Module
     - Rule
     - Reaches
     - Time
   * - ``wave_retire`` testbench
     - ``wave_retire``
     - ``retire_bytes`` is the byte count that the wave held when its report
       rose. A wave is reported once, as soon as it is closed and every line
       that it wrote into is answered, and the report holds until its
       handshake.
     - every bit of the count set and clear in each of the four waves,
       2^24 and 2^32 - 1, 190 lines of one wave counted at once, a core
       reset in mid-traffic
     - 0.1 s
   * - byte count testbench
     - ``append_pointer`` and ``wave_retire``
     - Each accepted data record starts at its wave's pointer and adds its
       byte count, which the wave reports at retire modulo 2^32.
     - 2^24 + 77 bytes in each wave (2.3 million records), a pointer that
       wraps past 2^40
     - 13 s
   * - ``append_pointer`` proof
     - ``append_pointer``
     - An open clears the byte count and loads the pointer, a data record
       adds its byte count to both (modulo 2^32 and 2^40), and nothing else
       changes them. Each record leaves with its wave's pointer.
     - every carry of both, and both wraps
     - 2 s
   * - ``bank_broadcast`` proof
     - ``bank_broadcast``
     - Each bank receives exactly the lanes whose bytes land in its line,
       with that line's tag.
     - the tag of the next group of lines carried through all 32 bits, and
       the wrap at 2^40
     - 3 s
   * - ``DROPPED`` proof
     - ``layout_lookup``
     - Every record that is not accepted adds one, one edge after its
       judgement, up to 2^32 - 1, where the count stays. Only the core reset
       clears it.
     - saturation and every carry
     - 1 s
   * - register proof
     - ``lite_slave``
     - A read returns its register's value at the address handshake in all
       32 bits, and an unmapped offset reads 0 with SLVERR. A write to
       ``DROPPED`` is answered OKAY and one to an unmapped offset SLVERR,
       and neither reaches the descriptor table.
     - ``DROPPED`` up to 2^32 - 1 at the port, and writes to ``DROPPED``,
       which no run makes
     - 1 s

The byte count is kept in ``append_pointer`` and reaches ``wave_retire``
unchanged through the ports of ``front_end`` and ``compactor``, so the byte
count testbench holds both modules with nothing between them. The times are
those of one thread.

``make unit-checks-fault`` requires each check to fail on a fault planted in
a scratch copy of the RTL: bit 24 of the retired byte count held at 0 (a
mutant of the sign-off draw that no bench run kills), bit 7 of the line
count held at 0, bit 24 of the appended byte count held at 0, the carry into
bit 31 of the byte count and of the next tag dropped, ``DROPPED`` wrapping
instead of saturating, and bit 31 of a ``DROPPED`` read lost. A check also
fails when the simulator or SBY is missing or ends without its verdict.

The bench runs take a bank's free count from 128 down to 5, so every bit of
it toggles, and they fill the response FIFO to its 128 lines, the write
buffer's ring to its last credit and the picker's wait to its 16th cycle.
That the free count never reaches zero with a record still to allocate rests
on the derivation under Admission.

Ordering models
~~~~~~~~~~~~~~~

The order of drains, writes and retires is model-checked in two Murphi
models, which ``make model`` runs outside CI. They check ownership of slots
and bytes, the data in memory, the order of lines of one address and of
retires, and freedom from deadlock. A read of a macro word at the edge that
writes it gives an undefined value, and any use of it is an error.

.. list-table::
   :header-rows: 1
   :widths: 18 46 36

   * - Model
     - Contents
     - Size
   * - Message
     - One bank, the write buffer and the L2. Each step is an atomic
       message, and pipeline steps, picks, drains, issues, responses and
       retires interleave freely. The picker can take any ready slot.
     - 2 waves, one of them reopened, 2 lines of two 32-byte halves, 3
       slots with admission at 2 free, a write buffer of 1 line and a
       response FIFO of 2 entries. A second configuration has 3 lines, 4
       slots and line-aligned bases.
   * - Pipeline
     - Edges 0 to 6 cycle by cycle: wave state and pointer tables with
       their bypasses, directory, merge with forwarding, closed bits,
       eligibility, forced drain, picker, drain, hold request and bubble,
       status registers, admission, write buffer, response FIFO, wave
       counts and retire.
     - 2 waves, one bank of 2 lines of 4 bytes, 4 slots with
       ``ADMIT_FREE_SLOTS`` at 3, and records of 1 or 2 bytes, at most 3
       data records a wave.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Run (four threads)
     - States
     - Time
     - Result
   * - message model
     - 4.07 million
     - 85 s
     - passed
   * - message model, second configuration
     - 5.90 million
     - 167 s
     - passed
   * - pipeline model
     - 4.14 million
     - 240 s
     - passed

Each rule that the models depend on is switched off in turn, and the run
must give its counterexample:

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Rule switched off
     - Model
     - Counterexample
   * - forced drain
     - both
     - deadlock, admission never reopens
   * - same-tag predecessor
     - both
     - a line reaches memory out of order
   * - wave state bypass
     - pipeline
     - the data record after an open is dropped
   * - pointer bypass
     - pipeline
     - a data record starts from a stale pointer
   * - mask forwarding
     - pipeline
     - an undefined mask read is merged
   * - drain after the last write
     - pipeline
     - undefined data is read for a drain

The deadlock and ordering traces are the patterns of ``+test=overlap`` and
``+test=predecessor``, and the bypass traces (open then data) are in
``+test=protocol``.

Both models hold one bank and leave out the other banks, records that cross
into the next line, the drain arbiter's round robin, the AXI4 handshakes,
illegal traffic and dropped records, error bits and non-OKAY responses,
byte counts, descriptors and resets. The pipeline model holds
``retire_ready`` high, bases every wave at byte 0 and waits 1 cycle before
a hold request instead of 16. Larger sizes did not finish within five
minutes.

The models forced these decisions, which the design follows:

* The predecessor of a new slot is the newest older slot of its tag, so the
  slots of one tag form a chain (Order of slots with one tag).
* A slot's drain read comes after its last write. The pipeline model
  states this as a wait while the record at edge 5 targets the slot, and
  it lets a record join a slot at the edge at which a close makes it
  eligible. In the design the closed bits stop the match one edge earlier,
  and the rule holds by the picker's latency (Drain eligibility).
* A hold request empties exactly one input cycle. In the pipeline model the
  empty cycle reaches edge 5 seven edges after the request. The design
  registers ``status_hold`` once more at the top, so the bubble reaches
  edge 5 eight edges after it (Picker and hold request).
* ``ADMIT_FREE_SLOTS`` is at least 8. This is derived under Admission and
  not proved by the models, whose two lines cannot allocate that often.

The pipeline model frees a slot at the edge of its last-beat handshake. The
design frees it one edge later and moves the bank's report and the top's wave
count with it, so a line is still counted in both places for one cycle and
never in neither.

Equivalence proofs of mutants
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off's mutant check replaces a mutant that its own proof shows to change
no output, and leaves the rest to the bench. Five bank mutants of its draw
survived the bench, and run 21 held them unobservable on reasoning alone. A
second draw, with seed 2, left bank mutants 18, 23, 93, 98 and 107 and top
mutants 11 and 23 among its survivors. Each of them is proved equivalent
here, or shown to differ with a trace. Mutants of the second draw are
written with "(seed 2)" below.

A proof compares a unit with a copy in which the mutation is applied to the
cell that sign-off names, in the flat netlist as Yosys reads the released
RTL. The copy is made at every run. The equivalence checker compares it with
the released RTL from reset. Both start in the same arbitrary state, the
unit's reset input is held for 2 cycles, and every input is then free,
later resets included, with ``scan_en`` at 0. ``rst_n`` at its minimum
length sets the bank's registered reset for 2 edges, so a unit inside the
bank also has its reset held for 2 cycles. In every proof the clock gate cell
is a model of its own, a latch that is open while ``clk`` is low and an AND
with ``clk``.

The inputs of a unit are free in its proof, so a proof on
``directory_slot`` holds for all 128 slots. The checker finds the relations
between the two copies' registers by itself, and no invariant is written by
hand. The cells of the second draw were located in sign-off's own mutated
netlist, where each mutation is gated by a select bit. Bank 18 (seed 2) is
the same cell as bank 104 (``valid & ~eligible``, ORed with its select bit
before the AND with ``eligible_now``), and bank 93 (seed 2) is the same cell
as banks 93 and 98 (the select of the reset hold multiplexer of
``followed``), so the existing proofs cover them. The proofs rest on these
facts of the design:

* Bank 3. The held full pick and ``full_last_group`` load together and the
  reset clears ``full_pick_valid``, so a valid held full pick lies in group
  ``full_last_group``. The compare of the loop's first step, at group
  ``full_last_group + 1``, therefore never matches, whatever the offset.
  The proof needs both reset cycles. With one, the held pick of the start
  state can lie in that group, the pick loaded during the reset differs,
  and ``issue_slot`` differs in the next cycle while ``issue_valid`` is
  low.
* Banks 93 and 98. ``followed`` is read only through ``tail``, which needs
  ``valid``, and an allocation clears it.
* Bank 98 (seed 2). ``full`` is read only through ``ready_full`` and
  ``ready_partial``, which need ``valid``, and an allocation clears it.
* Bank 104. ``eligible`` differs only in an invalid slot, where every
  output is gated by ``valid``, and an allocation clears it. The state
  clock gate opens more often, but each register keeps its own load
  condition.
* Bank 100. ``waiting`` is then also cleared in a slot that is invalid or
  not waiting. In the first it is read only through ``ready``, which needs
  ``valid``, and an allocation loads it, and in the second it is already
  clear. As for bank 104, only the state clock gate opens more often.
* Bank 105 is the reset hold of ``full`` in another slot, so the proof of
  bank 98 (seed 2) covers it.
* Top 11 (seed 2). ``partial_offer`` differs only after a reset edge that
  meets a ready slot. The bank's reset lasts 2 edges or more, and at every
  edge after the first no slot is valid, so the last edge clears the offer
  in both designs.

The fact behind top 11 (seed 2) needs the rules of the picker's
surroundings, which a bare ``drain_picker`` lacks. On ``drain_picker`` the
checker finds the mutant unequal. In its trace ``ready_partial`` of slot 0
is high in the last reset cycle, the mutant's ``partial_offer`` is 1 after
the reset, and ``issue_valid`` and ``issue_partial`` are 1 in the mutant
two cycles later. The proof therefore takes the picker inside a wrapper
that holds two rules. Every reset of the picker lasts at least 2 edges,
because the bank's reset is a register of ``rst_n``, which must be low for
at least 2 cycles (Reset behaviour at the ports), and the top drives each
bank's ``rst_n`` from its own registered core reset. No ``ready_full`` or
``ready_partial`` bit is high in the cycle after a reset edge. A second
proof shows this for ``directory_slot`` from reset with one reset cycle,
later resets free, by finding the slot equal to a copy whose ready outputs
are masked in that cycle. The checker gave no answer on the wrapped picker
within 300 s, nor on the whole bank with a wrapper that stretches each
``rst_n`` pulse to 2 cycles within 900 s, so the wrapped picker is proved in
SBY with ABC's ``pdr``, an unbounded proof on a miter of the two copies
that share their power-up state. The mutant also differs on a bank whose
``rst_n`` is low for a single cycle, which the port rules exclude.

.. list-table::
   :header-rows: 1
   :widths: 30 16 20 20 14

   * - Mutant (place in the RTL)
     - Unit
     - Method
     - Result
     - Time (one thread)
   * - 3, ``drain_picker.sv`` line 120, bit 3 of ``full_offset[group]`` at 0
       in the read of the first step
     - ``drain_picker``
     - equivalence checker from reset
     - proved
     - 4 s
   * - 93 and 98, ``directory_slot.sv`` line 92, the reset lost as the
       condition of ``followed`` in slots 73 and 85, and 93 (seed 2) in slot
       26
     - ``directory_slot``
     - equivalence checker from reset
     - proved
     - 1 s
   * - 98 (seed 2) and 105, ``directory_slot.sv`` line 92, the reset lost as
       the condition of ``full`` in slots 72 and 38
     - ``directory_slot``
     - equivalence checker from reset
     - proved
     - 1 s
   * - 104, ``directory_slot.sv`` line 65, ``valid & ~eligible`` at 1 in
       slot 43, and 18 (seed 2) in slot 123
     - ``directory_slot``
     - equivalence checker from reset
     - proved
     - 1 s
   * - 100, ``directory_slot.sv`` line 66, ``valid & waiting`` at 1 in slot
       53
     - ``directory_slot``
     - equivalence checker from reset
     - proved
     - 7 s
   * - top 11 (seed 2), ``drain_picker.sv`` line 82, the reset lost as the
       condition of ``partial_offer`` in bank 1
     - ``drain_picker`` with the bank's reset rules
     - SBY (ABC ``pdr``) from reset, with the slot's ready outputs proved low
       after a reset edge by the equivalence checker
     - proved
     - 33 s and 1 s
   * - 92, ``directory_slot.sv`` line 92, the reset lost as the condition of
       ``waves`` in slot 125
     - ``compactor_bank``, macros cut at their pins
     - bounded search in SBY (ABC ``bmc3``), 4 cycles
     - differs at ``drain_waves``
     - 65 s
   * - 23 (seed 2), ``directory_slot.sv`` line 92, bit 0 of ``waves`` inverted
       while the reset holds them, in slot 0
     - ``compactor_bank``, macros cut at their pins
     - bounded search in SBY (ABC ``bmc3``), 4 cycles
     - differs at ``drain_waves``
     - 51 s
   * - 107 (seed 2), ``directory_slot.sv`` line 92, the reset inverted as the
       condition of ``followed`` in slot 84
     - ``compactor_bank``, with the project's macro model
     - simulation of both banks side by side from reset, 200 cycles
     - differs at ``drain_valid`` and ``status_free``
     - 10 s
   * - 92 and 23 (seed 2), as above, with ``drain_waves`` compared only
       while ``drain_valid`` is high
     - ``compactor_bank``, macros cut at their pins
     - ABC's ``dprove`` from reset
     - proved
     - 494 s and 493 s
   * - the top's drain, with every bank's ``drain_waves`` free in one copy
       while that bank's ``drain_valid`` is low
     - both ``drain_side``, ``drain_merge`` and ``write_buffer``, macros cut
       at their pins
     - ABC's ``dprove`` from reset
     - proved
     - 7 s
   * - top 23 (seed 2), ``write_buffer.sv`` line 54, bit 0 of the reset value
       of ``credit`` inverted (129 in place of 128)
     - ``write_buffer``, macros cut at their pins, reservations only with
       credit, W stalled
     - bounded search in SBY (ABC ``bmc3``), 133 cycles
     - differs at ``has_credit``
     - 5 s

Mutant 92 changes the raw ``waves`` output of an invalid slot, so neither
``directory_slot`` nor ``line_directory``, whose ``read_waves`` follows any
``read_slot``, has equal outputs, and the bank's outputs differ as well. At
a reset edge that meets an allocation or a join of slot 125, the mutant
loads the slot's waves while the released design keeps them. The drain
output register loads at every edge of the reset, because its clock gate is
open, from the slot that ``read_slot`` names. In the trace, the bank powers
up with its registered reset set, ``read_slot`` at 125 and a record of wave
0 that allocates slot 125. At the first edge the mutant's slot takes the
wave set 0001 and the released one keeps 0011, and the second edge loads
them into the drain output register. ``drain_waves`` is then 0011 in the
released bank and 0001 in the mutant while ``drain_valid`` is low, and the
register keeps them until the first beat of the next line. In operation the
same needs ``read_slot`` at 125, which holds after a line of slot 125 was
the last one drained, and a record that allocates or joins slot 125 at the
bank's first reset edge. The bench sees the bank only through the top and
cannot observe this. The equivalence checker gave no answer and no trace on
this mutant within its budget of 600 s.

Mutant 23 (seed 2) differs in the same way. Its slot 0 inverts bit 0 of its
waves at every reset edge, and the drain output register takes the slot's
waves at each of them. In the trace the bank powers up with its registered
reset set, ``read_slot`` at 0 and slot 0's waves at 0010. The first edge
gives the mutant's slot 0011, the second edge loads that into the drain
output register and sets the slot back to 0010, and ``drain_waves`` is 0010
in the released bank and 0011 in the mutant while ``drain_valid`` is low. In
operation a reset of an even number of edges, such as ``rst_n`` at its
minimum length after a power-up with the registered reset clear, leaves
``drain_waves`` different until the next line's first beat, whenever
``read_slot`` is 0. Its search takes about a minute, like that of mutant 92,
and is not part of ``make proofs-difference``.

Neither mutant changes the compactor's ports, which two proofs show. The
first compares the bank with its mutant from reset, ``drain_waves`` only
while ``drain_valid`` is high and every other output at every cycle, and
finds them equal. The changed slot is invalid whenever its waves differ,
because the reset clears ``valid`` and an allocation loads ``waves`` in both
designs, and the drain path takes a slot's waves into a beat only while it
reads that slot. The second proof takes the top's drain as the compactor
wires it, from the four banks' drain ports to the write buffer's macros. Its
two copies are unchanged, and each bank's ``drain_waves`` is an input of
each copy's own, equal in both while that bank's ``drain_valid`` is high.
Every output is compared at every cycle, and the write data of each macro
while its write enable is high, because a macro stores nothing else. The
copies are equal. ``drain_side`` counts a line's waves only with the
handshake of its last beat. The word that its output register loads
without a handshake, as at every edge of ``core_reset``, is replaced before
``out_valid`` rises, and ``drain_merge`` passes a word to the ring only with
``beat_valid``. Only ``drain_side`` reads ``drain_waves``, so both mutants
leave the compactor's ports as they are.

Both proofs run ABC's ``dprove`` on the miter that SBY would take. Its
register correspondence merges the registers that are equal in both copies,
and induction and interpolation prove the rest. On the bank, ABC's ``pdr``
in SBY gave no answer within 19 minutes, and neither did the equivalence
checker within 1139 s of a 1500 s budget, on the bank inside a wrapper that
clears ``drain_waves`` while ``drain_valid`` is low. PDR also gave no answer
on the top's drain within 900 s.

Mutant 107 (seed 2) lets slot 84's ``followed`` load only while the reset is
high, so the bit stays at its reset value, 0 here, once the slot has a
successor. The slot then still counts as the tail of its tag, and a later
line of that tag links to the OR of two tails' indices. Reaching slot 84
takes 85 allocations, too deep for the bounded search, so both banks are
simulated side by side with one directed stimulus, every register at 0 at
power-up and ``rst_n`` low for 2 cycles:

#. Slots 0 to 83 take half lines of tags of their own, and slot 84 a half
   line of a shared tag. Slot 0's line is filled, drained and released.
#. With ``drain_ready`` low, slot 84's line is filled and issued, and it
   stays in the drain path.
#. A second line of the shared tag takes slot 0, links to slot 84 and is
   filled. The released bank sets slot 84's ``followed``.
#. A third line of the shared tag takes slot 85 and is filled. The released
   bank links it to slot 0. In the mutant slots 0 and 84 are both tails,
   and the link goes to slot 84 (0 OR 84).
#. With ``drain_ready`` high, slot 84's line drains at edge 142 and slot 0's
   at edge 149 in both banks. The mutant's third line no longer waits for
   slot 0's release and drains at edges 150 and 151, the released bank's
   at edges 155 and 156.

``drain_valid`` differs first at edge 150 and ``status_free`` from edge
153. The same run on two unchanged banks shows no difference. A bench check
would need a bank with 85 live lines and three lines of one tag, the first
in slot 84 and the second in a slot whose index lacks one of the bits set in
84.

Mutant 23 (seed 2) at the top changes the ring's credit, which the drain
merge needs before it reserves a beat. The search holds ``beat_issued`` low,
as with the W channel stalled, and lets the buffer reserve a beat only while
``has_credit`` is high, as the drain merge does. From the first cycle with
credit (edge 3) the buffer reserves a beat in every cycle, 128 in all, and
at edge 131 ``has_credit`` is 0 in the released buffer and 1 in the mutant,
which would take a 129th beat. This search does not follow the difference
to the compactor's ports. By the RTL, not checked here, the AXI4 master
reads a line as soon as both of its beats are in the ring, so the 129th
beat lands on ring address 0 after the beat there has been read, and the
extra credit moves the time at which the drain merge takes a beat rather
than the data that is written.

Each check is shown to fail where it must. ``make proofs-fault`` requires
these mutants to be found unequal:

.. list-table::
   :header-rows: 1
   :widths: 50 22 28

   * - Mutation
     - Unit
     - Result
   * - bit 3 of ``full_offset[group]`` at 0 in all eight steps, as caught
       by the bench in run 21
     - ``drain_picker``
     - unequal, 5 s
   * - the reset lost as the condition of ``valid``
     - ``directory_slot``
     - unequal, 1 s
   * - the tag's clock gate always open, which shows that a gated register
       loads only with its gate's enable
     - ``directory_slot``
     - unequal, 1 s
   * - the reset inverted as the condition of ``full``
     - ``directory_slot``
     - unequal, 1 s
   * - the reset inverted as the condition of ``followed``, bank 107 (seed
       2) on its own unit
     - ``directory_slot``
     - unequal, 2 s
   * - the ready outputs unmasked and the reset lost as the condition of
       ``valid``
     - ``directory_slot`` with its ready outputs masked after a reset edge
     - unequal, 1 s
   * - the reset lost as the condition of ``partial_offer``, top 11 (seed 2)
       without the bank's reset rules
     - ``drain_picker``
     - unequal, 2 s
   * - the reset lost as the condition of ``partial_pick_valid``, in SBY
     - ``drain_picker`` with the bank's reset rules
     - unequal, 3 s
   * - ``counted_waves`` of the west side loaded in every cycle, not only
       with the last beat taken
     - the top's drain
     - unequal, 5 s
   * - the top's drain with the write data of the ring's macros compared
       also while they are not written
     - the top's drain
     - unequal, 4 s

``make proofs-difference`` runs the same bounded search on two unchanged
banks first, which must find no difference, and then requires the traces of
mutant 92 and of top mutant 23 (seed 2). It then simulates two unchanged
banks, which must not differ, and the bank of mutant 107 (seed 2), which
must. A proof that ends without an answer within its budget (300 s by
default) fails ``make proofs``. The three targets run in CI's flow lane and
took 3.2 minutes together on one thread (39 s, 14 s and 136 s), 43 s more
than before the mutants of the second draw. The proof of the top's drain
and its two faults add 16 s.

``make proofs-bank`` runs the two bank proofs, with a budget of 1200 s
each, and requires mutant 92 to be found unequal on the same bank with
``drain_waves`` compared in every cycle. ABC finds that difference in the
cycle after the reset. The three run side by side on a thread each and
took 7.4 minutes in run 30 (444 s, 422 s and 55 s). The target is a step of
``make signoff`` and ``make release``, not of CI.
