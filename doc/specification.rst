Ray write-back compactor: specification
========================================

The compactor takes finished ray records from the traversal unit, packs the
bytes that each record's layout marks present into one contiguous output
stream per wave, stages the stream in 64-byte lines and writes full or
finished lines to the L2 over AXI4. One compactor sits in each ray-tracing
core. It is built in ASAP7 for 1.0 GHz at the SS corner (0.63 V, 100 C) as
one hardened bank partition, ``compactor_bank``, placed four times under the
top level ``compactor``.

The port-level view (record format, register map, handshakes and the outcome
of colliding requests) is in the interface document. This document states
how the design does it, and derives its sizes and margins.

Sizes
-----

============================== ======== ==========================================
Item                           Value    Set by
============================== ======== ==========================================
Core clock ``clk``             1.0 GHz  requirement
AXI4-Lite clock ``lite_clk``   500 MHz  requirement, divided from ``clk``
Waves in flight ``WAVES``      8        package ``compactor_pkg``, 4 to 12 allowed
Banks                          4        interleaved by 64-byte line
Lines staged per bank          128      eight data macros of 128 x 64 bits
Write buffer                   64 lines four data macros and one tag macro
Record                         320 bits 64-bit header and 32 payload bytes
Input to merged write          6 cycles edge 0 to edge 6, every bank
============================== ======== ==========================================

Clocks and resets
-----------------

``lite_clk`` is divided from ``clk`` outside the compactor. Its rising edges
are aligned with every other rising edge of ``clk`` at the boundary. Both
clocks are defined on their ports and timed as synchronous clocks, so a path
between them is a single-cycle path of 1 ns. No synchronizer is used.

Both resets are active low and synchronous to their clocks. Each is
registered once at the top; ``rst_n`` is registered once more inside each
bank. Every ready output is its registered value ANDed with the inverse of
the first reset stage, so it falls right after the edge that samples the
reset asserted. A handshake at that edge is void.

The ``clock_gate`` wrapper opens while its domain's reset stage is asserted,
so a synchronous reset reaches registers whose load enable is idle.

Minimum reset lengths:

* ``rst_n``: 4 cycles of ``clk``. The pin is sampled by the top stage at edge
  1, by the bank stage at edge 2; the clock gates, whose latches are open in
  the low phase, pass edge 3, at which every register behind them is cleared.
  The fourth cycle is margin for the AXI4 master, which drives its valid
  outputs low from the edge after the pin is sampled low.
* ``lite_rst_n``: 2 cycles of ``lite_clk`` (4 cycles of ``clk``). The top
  stage samples the pin at the first edge and the registers are cleared at
  the second.

Top pipeline
------------

The clock count starts at the input register (edge 0). Nothing after the
input register stalls, so the latency to every bank is fixed.

==== ======================== ===================================================
Edge Unit                     Work
==== ======================== ===================================================
0    ``ray_input``            record captured on ``ray_valid && ray_ready``
1    ``layout_lookup``        descriptor read; wave state read, judged, written
2    ``byte_compactor``,      present bytes moved to the low lanes; the wave's
     ``append_pointer``       pointer advanced by the byte count
3    ``bank_broadcast``       per-bank lane masks, line tags and valid bits
4    bank ``bank_input``      input register of each bank, at its port
5    bank ``line_directory``, tag match or slot allocation; bytes and mask
     ``byte_rotator``         rotated to line position; mask read presented
6    bank ``line_merge``      old mask (read, forwarded or zero) ORed with the
                              new; data macros written under byte mask; mask
                              macro written; full test
==== ======================== ===================================================

Wave state loop
~~~~~~~~~~~~~~~

Each wave ID has a state: idle, open or closed. The state of the record's
wave is read and written at edge 1, with a bypass from the record one cycle
ahead, so every record is judged against the state that the record ahead of
it left.

======== ================ ===========================================================
State    Record           Outcome
======== ================ ===========================================================
idle     open             accepted; state open; base loaded; error bit and byte count
                          cleared
idle     data, close      dropped and counted
open     data             accepted if the descriptor is valid, else dropped, counted,
                          and the wave's error bit set
open     close            accepted; state closed
open     open             dropped, counted, error bit set
closed   any              dropped, counted, error bit set
any      kind 3           dropped, counted, error bit set unless the state is idle
======== ================ ===========================================================

A wave ID of ``WAVES`` or more is dropped and counted. A closed wave goes
back to idle on its retire handshake; a record judged at the edge after that
handshake sees idle.

Append pointer loop
~~~~~~~~~~~~~~~~~~~

Each wave has a 40-bit pointer, the next output byte address. An accepted
open record loads the pointer with its base (payload bits 39:0). An accepted
data record starts at the old pointer and leaves the old pointer plus the
descriptor's byte count (0 to 32). The next record of the same wave needs the
new pointer in the next cycle, so the pointer is read, bypassed and added in
one cycle. The add is a carry-select add: the low 6 bits are added, and the
upper 34 bits are chosen between the old value and its increment by the
carry out of the low part. Each wave also keeps a 32-bit count of bytes
appended, reported at retire.

Broadcast
~~~~~~~~~

A data record with start pointer ``p`` and ``n`` bytes covers bytes
``p[5:0]`` to ``p[5:0]+n-1`` of line ``L = p[39:6]``, and continues into line
``L+1`` when that sum passes 63. Compacted lane ``j`` (``j < n``) goes to byte
``(p[5:0]+j) mod 64`` of line ``L`` or ``L+1``. The bank of a line is its low
two bits, and its tag is line bits 33:2. Lines ``L`` and ``L+1`` lie in
adjacent banks.

The compacted data, the rotate amount ``p[5:0]``, kind and wave go to all
four banks. Each bank gets its own valid bit, 32-bit lane mask and tag. A
data record is valid in each bank that receives at least one of its bytes.
An open or close marker is valid in all four banks with an empty mask.

Bank partition
--------------

Each bank stages 128 lines of 64 bytes in eight data macros (bytes 8k to
8k+7 of every line in macro k) and one mask macro holding the 64 byte-valid
bits of each line. A line is held in a slot of the line directory, which is
built of flip-flops. Each slot holds a tag, a valid bit, a wave set (one bit a
wave), an eligible bit and the predecessor link described below.

Tag match and allocation
~~~~~~~~~~~~~~~~~~~~~~~~

At edge 5 a data record with a non-empty mask compares its tag with every
valid slot that is not eligible. On a match it uses that slot; otherwise it
takes the lowest-numbered free slot. Its wave joins the slot's wave set.
Admission guarantees a free slot.

Merge
~~~~~

At edge 6 the slot's old mask is taken from the mask macro's read, or is zero
for a slot allocated at edge 5, or is the merged mask of the record one
cycle ahead when that record wrote the same slot (the macro's read during a
write to the same word is undefined). The record's byte mask is ORed in; the
data macros are written under the record's byte mask and the mask macro with
the merged mask. Where records overlap, the later record's bytes win. The
line is full when the merged mask is all ones.

Markers
~~~~~~~

Each bank keeps a closed bit for each wave. An open marker clears it at edge
5 and a close marker sets it.

Drain eligibility
~~~~~~~~~~~~~~~~~

A slot becomes eligible when its line is full, when every wave in its wave
set is closed, or when it is forced (below). From the cycle it becomes
eligible it no longer matches a new record, so a later record for the same
line takes a fresh slot. The bank reads a slot's data for draining only after
the last write that matched it has landed.

Order of slots with one tag
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A slot that is allocated while another valid slot holds the same tag (which
must be eligible) records that slot as its predecessor. A slot with a
predecessor is not drained until the predecessor has left the bank (its
second beat accepted). So lines of one address reach the L2 in the order in
which their records were accepted, and the later record's bytes win in
memory as they do in a single slot.

Picker and drain path
~~~~~~~~~~~~~~~~~~~~~

A picker chooses one eligible slot at a time. A full line is read through the
data macros' read port, which only drains use, and its strobes are all ones.
A partial line also needs the mask macro's read port, which records use at
edge 5; it takes a cycle in which no record of this bank reads. When a
partial line has waited 16 cycles for the port, the bank raises
``status_hold`` for one cycle, the top leaves exactly one input cycle empty,
and the bank raises it again only after that empty cycle has passed edge 5.
The picker passes over a partial line that waits for the port and drains
full lines meanwhile.

A line leaves as two beats of 256 bits (beat 0 holds bytes 0 to 31) with
strobes, tag and wave set, and its slot is freed when the second beat is
accepted.

Forced drain
~~~~~~~~~~~~

Waves that write overlapping addresses can leave many partial slots that no
wave will finish, and the two-partial-lines-a-wave bound in the plan does not
hold for them. When a bank has fewer than ``ADMIT_FREE_SLOTS`` free slots and
no slot is eligible or draining, the picker forces the lowest-numbered valid
slot eligible and drains it under its strobes. Later bytes for that line take
a fresh slot, which waits for it under the ordering rule.

Status
~~~~~~

Each bank reports its number of free slots, its hold request and the set of
waves that own lines in it, counting a line until its second beat is
accepted.

Admission, drain and retire at the top
---------------------------------------

Admission
~~~~~~~~~

``ray_ready`` is registered. It is high when both reset stages have released,
no bank requested a hold in the previous cycle, and every bank reports at
least ``ADMIT_FREE_SLOTS`` free slots. A record allocates at most one slot in
a bank, so the constant must cover every record that can be accepted before
its allocation shows in the report that admission reads. Its derivation is in
the package and below.

Drain arbiter
~~~~~~~~~~~~~

Whole lines are taken from the four drain buses in round-robin order, one
beat a cycle. Banks 0 and 2 (west) are merged 2:1 next to their ports, as
are banks 1 and 3 (east); the two sides are merged at the write buffer.

Write buffer and AXI4 master
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The write buffer is a ring of 64 lines (128 beats) in four data macros and
one macro holding each beat's 32 strobes and a 32-bit tag word (the line
address and wave set across the two tag words of a line). Each line is one
AXI4 burst of two 32-byte beats (length 1, size 5, incrementing). Both tag
words of a line are read, and beat 0 is held in the output stage while beat 1
is read, before ``m_axi_awvalid`` rises, so the address never waits for a
W handshake. A ring entry is freed when its beat is issued.

A FIFO of 128 wave sets pairs each write response, in order, with the waves
of its line. It covers a response latency of 256 cycles at full rate.

Wave counts and retire
~~~~~~~~~~~~~~~~~~~~~~

Each wave counts its lines in the write buffer or awaiting a response. The
count rises on the handshake of a line's second beat from a bank, the same
handshake that removes the line from that bank's report, so a line is always
counted somewhere. A non-OKAY response sets the error bit of every wave of
its line.

A wave retires when its close marker has passed edge 6 and the bank reports
have caught up with it, no bank reports the wave, and its count is zero. The
retire port carries the wave ID, its byte count and its error bit, which is
set by any dropped record of the wave and by any non-OKAY response on its
lines.
