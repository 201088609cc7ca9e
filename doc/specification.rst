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
*Ray write-back compactor: interface*. This document states how the design
meets them and derives its sizes and margins.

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
     - 8
     - package ``compactor_pkg``, 4 to 12 allowed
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
     - write-response latency of 256 cycles at full rate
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
     - 22 per bank, 17 at the top
     - at most 350 flip-flops each
   * - Cells
     - 22,000 per bank, 18,000 at the top, 106,000 in all
     - estimate as placed, corrected from synthesis and placement counts
   * - Bank core
     - about 120 x 120 um
     - derived under Floorplan
   * - Outline
     - about 252 x 310 um, aspect 1.23
     - derived under Floorplan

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

Every ready output, and every valid output of the ``clk`` ports, is its
registered value ANDed with the inverse of the first reset stage of its
domain. It falls right after the edge that samples the reset asserted, and a
record or response handshaken at that edge is void. No ready output rises
again until every register stage behind its port has left reset.

Minimum reset length
~~~~~~~~~~~~~~~~~~~~

A reset must stay asserted until the edge at which the last register behind
it is cleared, so that no register leaves reset while a register that feeds
it still holds its old state. Edge R1 below is the first ``clk`` edge that
samples ``rst_n`` low, and L1 the first ``lite_clk`` edge that samples
``lite_rst_n`` low.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Edge
     - ``rst_n``
   * - R1
     - The top's reset stage is set. ``ray_ready``, ``retire_valid`` and the
       AXI4 master's valid and ready outputs fall.
   * - R1+1
     - Every top register is cleared. Registers behind a clock gate are
       cleared at the same edge, because the gate's latch is transparent in
       the low phase after R1 and passes the opened enable before R1+1. The
       banks' reset stages are set.
   * - R1+2
     - Every bank register is cleared, including the registered
       ``drain_*`` and ``status_*`` outputs.
   * - R1+3
     - The top, still in reset, samples the cleared bank outputs. The drain
       handshake between a bank and the top, which spans both reset stages,
       restarts from cleared registers on both sides.

Three cycles of ``rst_n`` low cover the reset pipeline, the clock gates and
the drain handshake, because the top then stays in reset through R1+3 and
the banks through R1+4. The minimum length is **4 cycles of** ``clk``. The
fourth cycle is margin on the drain handshake, the longest that the reset
clears. With it the top stays in reset for one more edge after it first
samples the banks' cleared outputs. The AXI4 interconnect is reset by the
same pin under AXI's reset rule, and the master's valid outputs are low from
R1 on.

``lite_rst_n`` sets the lite reset stage at L1, and every lite register,
gated or not, is cleared at L1+1. The longest handshake that it clears is an
AXI4-Lite write whose address and data arrive at different edges. The ready
outputs fall after L1, and a half-accepted write is cleared at L1+1. The
minimum length is **2 cycles of** ``lite_clk`` (4 cycles of ``clk``).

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
     - descriptor read (mask, byte count, valid bit); wave state read,
       judged and written
   * - 2
     - ``byte_compactor``, ``append_pointer``
     - present bytes moved to the low lanes; the wave's pointer advanced by
       the byte count
   * - 3
     - ``bank_broadcast``
     - per-bank lane masks, tags and valid bits; launch registers at the
       centre of the band
   * - 4
     - bank ``bank_input``
     - input register of each bank, at its port
   * - 5
     - bank ``line_directory``, ``byte_rotator``
     - tag match or slot allocation; bytes and mask rotated to line
       position; mask macro read sampled
   * - 6
     - bank ``line_merge``
     - old mask (read, forwarded or zero) ORed with the new; data macros
       written under byte mask; mask macro written; full test

The merged write lands at edge 6 in every bank. One cycle of the seven
allowed is spare, for a repeater stage on the broadcast if placement needs
one. Such a stage applies to all four banks alike, and it adds one to
``ADMIT_FREE_SLOTS`` and to the hold bubble's offset derived below.

Records that are dropped at edge 1 go no further. Only accepted data records
and accepted open and close records are broadcast.

Wave state loop
~~~~~~~~~~~~~~~

Each wave ID has a state: idle, open or closed. The state of a record's wave
is read, judged and written at edge 1, with a bypass from the record one
cycle ahead. Every record is therefore judged against the state that the
record ahead of it left, so an open followed at once by data or by a close,
a close followed by data and a second open are all judged correctly. The
outcomes are the wave state table in the interface specification, section
Protocol errors. A closed wave returns to idle on its retire handshake. A
record judged at that same edge sees the state before the retire (closed),
and a record judged at the next edge sees idle.

Append pointer loop
~~~~~~~~~~~~~~~~~~~

Each wave has a 40-bit pointer, the address of its next output byte. An
accepted open record loads the pointer with its base. An accepted data
record starts at the old pointer and leaves the old pointer plus the
descriptor's byte count (0 to 32). The pointer wraps modulo 2^40. The next
record of the same wave needs the new pointer in the next cycle, so the
pointer is read, bypassed and added in one cycle. The add is a carry-select
add: the low 6 bits are added, and the upper 34 bits are chosen between the
old value and its increment by the carry out of the low part. The loop holds
an 8-to-1 read (12-to-1 at ``WAVES`` = 12), the bypass multiplexer, a 6-bit
add and a 34-bit select, about 0.45 ns at the slow corner.

Each wave also keeps a 32-bit count of bytes appended, which wraps modulo
2^32 and is reported at retire.

Compaction
~~~~~~~~~~

The layout's 32-bit mask marks payload byte ``b`` present when bit ``b`` is
set. The compaction network moves the present bytes, in ascending byte
order, to lanes 0 to ``n``-1, where ``n`` is the descriptor's byte count. It
has five levels, one for each bit of the byte index.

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
bytes. An open or close marker is valid in all four banks with an empty
mask.

Bank partition
--------------

Each bank stages 128 lines of 64 bytes in eight data macros, with bytes 8k
to 8k+7 of every line in macro k, and one mask macro that holds the 64
byte-valid bits of each line. A line is held in a slot of the line
directory, which is built of flip-flops. Each slot holds a tag, a valid bit,
a wave set (one bit a wave), an eligible bit and the predecessor link
described below. Slots are fully associative and a line is never evicted,
so no record waits for a slot.

Tag match and allocation
~~~~~~~~~~~~~~~~~~~~~~~~

In the cycle before edge 5, a data record with a non-empty lane mask
compares its tag with every valid slot that is not eligible. On a match it
uses that slot. Otherwise it takes the lowest-numbered free slot, and the
slot's valid bit and tag are set at edge 5. The record's wave joins the
slot's wave set at edge 5. The slot number drives the mask macro's read
address, which is sampled at edge 5. Admission guarantees a free slot.

Merge and forwarding
~~~~~~~~~~~~~~~~~~~~

The old mask of the slot is one of three values:

* the mask macro's read data, in the usual case,
* zero, for a slot allocated at edge 5 (the macro still holds the mask of
  the slot's previous line),
* the merged mask of the record one cycle ahead, when that record wrote the
  same slot, because the macro's read of a word written at the same edge is
  undefined.

A record two or more cycles ahead has landed before the read, so one level
of forwarding is enough. The record's byte mask is ORed into the old mask.
At edge 6 the data macros are written under the record's byte mask and the
mask macro is written with the merged mask. Where records overlap, the later
record's bytes win. The line is full when the merged mask is all ones, and
the full test sets the slot's eligible bit at edge 6.

Markers
~~~~~~~

Each bank keeps a closed bit for each wave. An open marker clears it at
edge 5 and a close marker sets it at edge 5. Markers read no mask, so a
cycle that carries only a marker leaves the mask port free.

Drain eligibility
~~~~~~~~~~~~~~~~~

A slot becomes eligible when its line is full, when every wave in its wave
set is closed, or when it is forced (below). The eligible bit stays set
until the slot is freed. A record whose tag match is registered after the
edge that sets the eligible bit does not match the slot and takes a fresh
one. A record whose match was registered at or before that edge merges into
the slot and lands at its own edge 6. The bank reads a slot for draining
only after that last write has landed, so the drained line holds every
record that matched it.

Order of slots with one tag
~~~~~~~~~~~~~~~~~~~~~~~~~~~

At most one slot of a tag can be valid and not eligible. A slot that is
allocated while other valid slots hold the same tag (all of them eligible)
records as its predecessor the slot that took that tag most recently. A slot
with a predecessor is not drained until the predecessor has left the bank,
that is until its second beat is accepted. Lines of one address therefore
leave the bank, and reach the L2, in the order in which their slots were
allocated, which is the order in which their records were accepted. The
later accepted record's bytes win in memory as they do in a single slot.

Picker and hold request
~~~~~~~~~~~~~~~~~~~~~~~

A picker chooses one eligible slot at a time, taking the lowest-numbered
eligible slot that has no predecessor waiting and whose reads can be made.
A full line is read through the data macros' read port, which only drains
use, and its strobes are all ones. A partial line also needs the mask
macro's read port, which records use at edge 5. It takes an edge at which
no data record of this bank is at edge 5. The picker passes over a partial
line that waits for the port and drains full lines meanwhile.

When a partial line has waited 16 cycles for the port, the bank sets
``status_hold`` for one cycle. The top then leaves exactly one input cycle
empty. With ``status_hold`` registered at edge h, the top registers it at
h+1, the ``ray_ready`` register loads low at h+2, no record is accepted at
h+3, and the empty cycle reaches the bank's edge 5 at h+8, where the partial
line's mask read is made. The bank sets ``status_hold`` again only after
edge h+8.

A line leaves as two beats of 256 bits on the drain bus, beat 0 holding
bytes 0 to 31, with strobes, tag and wave set on both beats. Its slot is
freed when the second beat is accepted.

Forced drain
~~~~~~~~~~~~

Waves whose outputs overlap can leave partial slots that no wave will
finish. The bound of two partial lines a wave (the first line when its base
is not line-aligned, and the current line) holds only for waves whose
outputs do not overlap. When a bank has fewer than ``ADMIT_FREE_SLOTS`` free
slots and no slot is eligible or draining, the picker forces the
lowest-numbered valid slot eligible and drains it under its strobes.
Admission has stopped by then, so the mask port is free as soon as the
records already in the pipeline have passed edge 5, and the forced line
drains without a hold request. Later bytes for that line take a fresh slot, which
waits for the forced slot under the ordering rule.

Status
~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Output
     - Value
   * - ``status_free``
     - Number of free slots, 0 to 128, a counter that changes at the edge
       of each allocation or release. A slot is released when its second
       beat is accepted.
   * - ``status_hold``
     - One-cycle hold request, as above.
   * - ``status_waves``
     - OR of the wave sets of every valid slot, including a line in the
       drain path until its second beat is accepted. Registered at the edge
       after each change of the directory.

Admission, drain and retire at the top
--------------------------------------

Admission
~~~~~~~~~

``ray_ready`` is registered. It is loaded high when both ``rst_n`` reset
stages have released, no bank's ``status_hold`` is set, and every bank's
``status_free`` is at least ``ADMIT_FREE_SLOTS``. Open and close records
need no slot, and a data record takes at most one slot in a bank.

The top registers the banks' reports once on the way in, next to the
admission logic. The constant covers every record that can be accepted
before the report that admitted it shows their allocations. Take the oldest
record X whose allocation a given report does not show, accepted at edge x:

.. list-table::
   :header-rows: 1
   :widths: 16 62 22

   * - Edge
     - Event
     - Records accepted
   * - x to x+5
     - X and the records behind it are accepted. X allocates at x+5, and
       the bank's ``status_free`` counts the slot from the same edge.
     - 6
   * - x+6
     - the top registers the report
     - 1
   * - x+7
     - the top loads ``ray_ready`` from the registered report
     - 1
   * - x+8
     - the first handshake judged with X's slot counted
     -

Eight records, accepted at x to x+7, can each take a slot in one bank
against a report that shows none of them. A bank that reports 8 free slots
has a slot for each of them, so ``ADMIT_FREE_SLOTS`` is 8.

With the forced drain, admission cannot deadlock. A bank below
``ADMIT_FREE_SLOTS`` free slots either has a line eligible or draining,
which drains when the L2 accepts writes, or forces one.

Drain arbiter
~~~~~~~~~~~~~

Whole lines are taken from the four drain buses in round-robin order, one
beat a cycle. Banks 0 and 2 (west) are merged 2:1 next to their ports, as
are banks 1 and 3 (east), and the two sides are merged at the write buffer.
Only one drain bus from each side crosses the centre of the band. The
arbiter adds the bank number to the tag to form the 34-bit line address.
The order of lines from different banks is free. Lines of one address come
from one bank, in that bank's order.

Write buffer and AXI4 master
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The write buffer is a ring of 64 lines (128 beats) in four data macros (256
bits a beat) and one macro that holds each beat's 32 strobes and a 32-bit
tag word. The two tag words of a line hold its 34-bit address and its wave
set. A ring entry is freed when its beat is issued. At full rate the ring
absorbs a stalled write channel for 128 cycles before the banks start to
fill.

Each line is one AXI4 burst of two 32-byte beats (length 1, size 5,
incrementing) on one ID, so responses return in order. Both tag words of a
line are read, and beat 0 is held in the output stage while beat 1 is read,
before ``m_axi_awvalid`` rises. The address therefore never waits for a W
handshake, and an interconnect that holds ``m_axi_wready`` low until it has
seen the address cannot hang the master.

Response FIFO
~~~~~~~~~~~~~

A FIFO of the wave sets of issued lines pairs each write response, in order,
with the waves of its line. It is 128 lines deep. A line takes two W cycles,
so at full rate 128 outstanding lines cover a response latency of 256
cycles, counted from a line's last W handshake to its B handshake. A longer
latency throttles issue to 128 lines per latency.

Wave counts and retire
~~~~~~~~~~~~~~~~~~~~~~

Each wave counts its lines in the arbiter, in the write buffer or awaiting
a response. That is at most 64 + 128 lines and the few in the arbiter's
registers, so the count has 8 bits. The count rises on the handshake of a line's
second beat from a bank, the same handshake that removes the line from that
bank's ``status_waves`` one edge later. For that cycle the line is counted
in both places, and it is never counted in neither. The count falls on the
line's write response. A non-OKAY response sets the error bit of every wave
of its line.

The top judges a closed wave only after its close marker has passed edge 6,
and only with bank reports registered after that edge. Such a report
includes every slot that the wave's records allocated or joined, because
the wave's last data record passed edge 5 at least one cycle before the
marker.
A wave retires when it is closed and judged, no bank reports it, and its
count is zero. The retire port carries the wave ID, its byte count and its
error bit. The error bit is set by every dropped record of the wave (other
than a record dropped in the idle state) and by every non-OKAY response on
its lines, so an incomplete output is never reported as complete.

Floorplan
---------

Bank size
~~~~~~~~~

Utilization counts standard cells, taps and macros over the core of the
placed bank and is 50%. The area estimate:

.. list-table::
   :header-rows: 1
   :widths: 46 16 20 18

   * - Item
     - Count
     - Area each (um2)
     - Area (um2)
   * - Scan flip-flops (``SDFHx1``, 1.35 x 0.27 um)
     - 7,500
     - 0.36
     - 2,700
   * - Other cells from synthesis
     - 14,000
     - about 0.09
     - 1,260
   * - Hold, clock and repair buffers added by layout
     - about 7,500
     - about 0.07
     - 525
   * - Tap cells
     - about 2,000
     - 0.03
     - 60
   * - Macros ``fakeregfile_128x64``, 8.36 x 33.6 um
     - 9
     - 281
     - 2,528
   * - Total
     -
     -
     - 7,073

At 50% the core is about 14,100 um2, a square of 119 um, taken as
120 x 120 um. Most of the layout's buffers are hold buffers at the macros,
which need about 50 ps of hold on each input. The outline is set at RTL
freeze from the placed, scanned bank of that time and never grows.

Inside a bank the nine macros stand in three columns of three against the
side edge away from the port half, with their pins (left edge, M4) facing
the logic and a channel of about 5 um on each pin side for hold buffers. The
columns take about 40 um of the bank's width and 104 um of its height. The
mask macro is the one nearest the merge logic. The line directory sits
between the port edge and the macros.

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
banks, 12 um wide. The south channel carries the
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
   * - Merged west drain bus (256 data, 32 strobe, 32 tag, 8 waves, valid,
       last, ready, bank)
     - 332
   * - Status of the west banks (2 x 17)
     - 34
   * - Top scan chains, resets and other control
     - about 40
   * - Total
     - about 1,110

M4 (48 nm pitch) and M6 (64 nm pitch) give 36.5 east-west tracks per um of
band height. Keeping the crossing wires to half of the tracks, to leave room
for the band's own wiring, power straps and detours, asks for 1,110 / 18.2 =
61 um. The band is 70 um high. That is 2,550 tracks, of which the crossing
wires take 44%, and it clears the write buffer macros (33.6 um) with 36 um of
rows beside them. Before the merge of the drain buses, a second west drain
bus put about 1,450 wires across the same cut.

The top's cells (18,000, five macros) take about 4,800 um2 of the band's
17,600 um2, so the band is sized by its wires and not by its cells.

The outline is 120 + 12 + 120 = 252 um wide and 120 + 70 + 120 = 310 um
high, aspect 1.23 against the limit of 1.3. The bank's aspect is free. A
bank wider than it is high moves the outline further inside the limit.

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
     - 1,276 places on M4 and M6 along the band's 70 um, a pin on every
       second track
   * - east
     - AXI4 master
     - 350
     - the same 1,276 places
   * - south
     - AXI4-Lite (106), clocks, resets, ``scan_en``
     - 111
     - 291 places on M3 and M5 in the 12 um channel
   * - south, over ``u_bank2`` and ``u_bank3``
     - ``scan_in``, ``scan_out`` (2 x 105)
     - 210
     - free M7 tracks, wires run north on M7 over the south banks
   * - bank port edge
     - all bank ports
     - 728
     - 1,458 places on M3 and M5 along 60 um (736 pins at ``WAVES`` = 12)

Layers and power
----------------

Banks route on M1 to M6 and bring their supply pins out on M6. The top
routes on M1 to M7 and leaves every third M7 track across the whole outline
to the core's buses. Over the banks the remaining M7 tracks carry power
straps and the scan wires. M8 and M9 carry the supplies, fed from the core's
grid above. M7 straps on the unreserved tracks join M8 to the banks' M6 pins
and to the top's grid.

The static IR-drop limit of 3% per rail is shared between the levels because
their drops add. The top gets 1.5% (9.45 mV at 0.63 V) and each bank
1.5%. The analysis takes 3 mW for each macro, 4.8 mA at 0.63 V, which is
43 mA for a bank's nine macros and 24 mA for the write buffer's five.

Clocking plan
-------------

The clock enters on the south edge, rises through the central channel
between the south banks to the centre of the band, and branches to the four
banks' clock pins. These stand near the band's centre at equal distances, as
the four orientations place them symmetrically. The top's tree is balanced
against each bank's internal insertion delay, taken from the bank's timing
view.

The tree builder builds each clock alone. ``lite_clk``, which drives about
750 registers at the top, gets a root delay that brings its registers to the
latency of the top's ``clk`` registers at each corner. Without it the
descriptor read into the edge-1 registers would fail hold on every bit. Hold
repair on the crossing paths is the fallback.

The macros' clock pins are joined to the register tree after the tree is
built, and hold-delay cells are allowed, to keep the number of hold buffers
at the macros down.

Port budgets
------------

Top
~~~

The top's budgets come from the requirements. The ready input of the retire
port and the ready output of the ray port take the budgets of their
neighbours on the west edge.

.. list-table::
   :header-rows: 1
   :widths: 34 16 25 25

   * - Ports
     - Clock
     - Input delay (ns)
     - Output delay (ns)
   * - ``ray_*``, ``retire_*``
     - ``clk``
     - 0.45
     - 0.50
   * - ``m_axi_*``
     - ``clk``
     - 0.55
     - 0.55
   * - ``s_axil_*``
     - ``lite_clk``
     - 0.80
     - 0.80
   * - ``rst_n``, ``lite_rst_n``
     - own clock
     - 0.50
     -
   * - ``scan_*``
     - both, ``shift`` only
     - 0.50
     - 0.50

The burst-shape outputs (``m_axi_awlen``, ``m_axi_awsize``,
``m_axi_awburst``) are constant.

Bank
~~~~

One constraint set holds for all four placements. Delays are relative to the
clock at the bank's registers, since the top's tree balances its registers
on these paths to the bank's insertion delay. The sum of the top's part and
the bank's part of each path is one cycle less 30 ps of setup uncertainty.

.. list-table::
   :header-rows: 1
   :widths: 30 16 18 36

   * - Ports
     - Budget (ns)
     - Left in the bank (ns)
     - Bank side of the path
   * - ``bcast_*`` in
     - 0.60
     - 0.37
     - port to the ``bank_input`` register at the port
   * - ``drain_*`` out (``drain_valid`` to ``drain_waves``)
     - 0.55
     - 0.42
     - drain output register at the port
   * - ``drain_ready`` in
     - 0.55
     - 0.42
     - load enables of the drain output registers
   * - ``status_*`` out
     - 0.55
     - 0.42
     - status registers at the port
   * - ``rst_n`` in
     - 0.50
     - 0.47
     - the bank's ``reset_stage`` at the port
   * - ``scan_en``, ``scan_in`` in, ``scan_out`` out
     - 0.50
     -
     - ``shift`` mode only, 10 ns period

The minimum input and output delays are 0 ns. Hold across the boundary is
checked in flat timing.

Every bank output comes straight from a register and every bank input goes
straight into one, except ``drain_ready``, which feeds load enables. The
broadcast therefore gets most of the cycle for its wire. The launch
registers at the band's centre reach the farthest bank pin 6 + 60 = 66 um
east or west of the centre line and 35 um north or south of the band's
centre line, plus about 10 um of the launch cluster's radius, about 110 um.
The four orientations mirror the port edges about both centre lines, so
this distance is the same in all four placements. One shared bit drives four
pins over a tree of about 2 x 66 + 4 x 35 = 272 um. With the kit's signal
wire figures (32 ohm/um, 0.17 fF/um) that is about 3.5 kohm along the
longest branch and 47 fF in all. An Elmore estimate with one buffer stage
gives about 150 ps, and the launch register's clock to output adds about
80 ps at the slow corner. The estimate of 230 ps leaves 370 ps of the
0.60 ns for detours and crosstalk.

The drain outputs go to the 2:1 merge register of their side, at most about
65 um away in every placement. The status outputs go to the admission and
retire logic, which sits west of the centre, so the east banks (``MY`` and
``R180``) are the worst placement for them at about 120 um, an estimated
200 ps with the compare and the setup. ``drain_ready`` comes from the merge
register over the same 65 um, and the bank spends up to about 180 ps of its
0.42 ns on the buffer tree to the load enables of the 331 drain output bits.

Test
----

Every flip-flop is a scan flip-flop. Chains hold at most 350 flip-flops,
stay inside their partition and their clock, and are stitched by placement.
A bank has 22 chains (up to 7,700 flip-flops) and the top 17 (up to 5,950),
105 in all, each with its own ``scan_in`` and ``scan_out`` port. The top's
``lite_clk`` registers (about 750) take three of its chains. A bank or top
with more flip-flops than its chains hold needs more chains, which changes
the port lists.

The scan ports are declared in the RTL of both levels, so the bank's RTL and
its abstract agree. In RTL ``scan_out`` is tied to zero and ``scan_in`` is
unread. Scan insertion after the floorplan replaces the flip-flops and
connects them. Clock gates are ICG cells behind ``clock_gate``, whose test
enable is ``scan_en``. In the ``shift`` mode both clocks run at 100 MHz and
``scan_en`` is high. A scan shift simulation runs through every chain.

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
  bytes.
* The AXI4 burst shape, the address alignment and the valid and ready rules
  hold on every port.
* No byte from before a core reset is written after it.

The bench sees every merged write through the project's macro model, which
logs each macro write with its instance path, and prints
``FIGURE latency_bankK_cycles`` for K from 0 to 3. Each is the largest
number of cycles from a record's capture in the input register to the
merged write of its bytes in bank K. The design gives 6 and the bound is 7.

The workload run holds ``ray_valid`` high with full 32-byte records over
long waves, with an L2 model that is always ready and answers each burst 256
cycles after its last beat. Over a steady-state window it prints
``FIGURE records_per_cycle`` (at least 1.0) and
``FIGURE bytes_out_per_cycle`` (at least 31.8), and its activity gives the
power figures.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Run
     - Covers
   * - ``+test=workload``
     - throughput and latency figures, response latency of 256 cycles
   * - ``+test=wave_protocol``
     - open then data, open then close, close then data, open then open,
       retire then open in the same cycle and in the next, kind 3, wave IDs
       of ``WAVES`` or more, data to an idle wave, each back to back
   * - ``+test=core_reset``
     - ``rst_n`` alone at 4 cycles in mid-traffic, then traffic to the same
       addresses; a record offered in the first cycle after the reset
   * - ``+test=lite_reset``
     - ``lite_rst_n`` alone at 2 cycles in mid-wave; the wave retires with
       its error bit; an AXI4-Lite access in the first cycle after the reset
   * - ``+test=reset_every_cycle``
     - each reset, alone and together, at its minimum length, asserted in
       each cycle of a ray, retire, AXI4 and AXI4-Lite transfer and of a
       descriptor write followed by a lookup
   * - ``+test=wready_after_aw``
     - an L2 model that holds ``m_axi_wready`` low until it has seen
       ``m_axi_awvalid``, with random stalls on every channel
   * - ``+test=one_bank_partial``
     - many waves whose partial lines sit in one bank; hold requests and
       their one-cycle bubbles; prints its own throughput figure
   * - ``+test=overlapping_waves``
     - two waves at one base, halves interleaved so that each line leaves a
       half-full slot; forced drain; no hang
   * - ``+test=same_line_order``
     - one line written by a partial closed wave and then in full by a later
       wave while short records keep the mask port busy; the later bytes win
   * - ``+test=registers``
     - register map, ``wstrb``, unmapped offsets, writes to ``DROPPED``,
       a write and a read of one register at the same edge, descriptor
       rewritten while records use it
   * - ``+test=random_traffic``
     - random waves, layouts, stalls, response latencies up to 300 cycles
       and non-OKAY responses, against the reference model

Every run is also simulated on the synthesized and final netlists from
random start states, and the resets are exercised there at their minimum
lengths. A short four-state simulation checks that no control output is
unknown after reset. The saturation of ``DROPPED`` at 2^32 - 1 is beyond the
reach of any run.

The wave protocol and the bank pipeline, with its tables, bypasses and the
hold bubble, are model-checked before their RTL at the smallest size at
which requests collide. The models check ownership of slots, data, order of
lines of one address and freedom from deadlock.
