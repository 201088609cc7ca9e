Ray write-back compactor: interface
===================================

The compactor ``compactor`` receives ray records on a valid/ready port,
writes each wave's packed output to the L2 through an AXI4 write master, and
reports each finished wave on a retire port. Its layout descriptors are
programmed through an AXI4-Lite slave. Every port runs on ``clk`` except the
AXI4-Lite slave, which runs on ``lite_clk``. The staging bank
``compactor_bank`` is a hardened partition with ports of its own, listed
here for the partition's abstract and its tests.

A transfer on a valid/ready port takes place at a rising edge of its clock
at which both valid and ready are high (a handshake). Bit and byte numbers
are little-endian throughout, so byte ``k`` of a field is in bits
``8k+7:8k``.

Ports of compactor
------------------

Clocks, resets and test
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 24 8 10 58

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk``
     - in
     - 1
     - core clock, 1.0 GHz
   * - ``lite_clk``
     - in
     - 1
     - AXI4-Lite clock, 500 MHz, divided from ``clk`` outside, rising
       edges aligned with every other rising edge of ``clk``
   * - ``rst_n``
     - in
     - 1
     - core reset, active low, synchronous to ``clk``
   * - ``lite_rst_n``
     - in
     - 1
     - AXI4-Lite reset, active low, synchronous to ``lite_clk``
   * - ``scan_en``
     - in
     - 1
     - scan shift enable and the test enable of every clock gate, low in
       functional use
   * - ``scan_in``
     - in
     - 118
     - scan chain inputs, bits 17:0 for the top and 25 for each bank in
       bank order from bit 18
   * - ``scan_out``
     - out
     - 118
     - scan chain outputs, zero in RTL

Ray result port (clk)
~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 24 8 10 58

   * - Port
     - Dir
     - Width
     - Function
   * - ``ray_valid``
     - in
     - 1
     - a record is offered
   * - ``ray_ready``
     - out
     - 1
     - the compactor takes a record, registered and independent of
       ``ray_valid``
   * - ``ray_data``
     - in
     - 320
     - the record, in the format below

Retire port (clk)
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 24 8 10 58

   * - Port
     - Dir
     - Width
     - Function
   * - ``retire_valid``
     - out
     - 1
     - a wave has retired
   * - ``retire_ready``
     - in
     - 1
     - the consumer takes the report
   * - ``retire_wave``
     - out
     - 4
     - the wave ID
   * - ``retire_bytes``
     - out
     - 32
     - bytes appended by the wave's accepted data records, modulo 2^32
   * - ``retire_error``
     - out
     - 1
     - the wave's output is incomplete or was not written without error

AXI4 write master (clk)
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 24 8 10 58

   * - Port
     - Dir
     - Width
     - Function
   * - ``m_axi_awvalid``
     - out
     - 1
     - address valid
   * - ``m_axi_awready``
     - in
     - 1
     - address ready
   * - ``m_axi_awaddr``
     - out
     - 40
     - line address, 64-byte aligned
   * - ``m_axi_awlen``
     - out
     - 8
     - constant 1 (two beats)
   * - ``m_axi_awsize``
     - out
     - 3
     - constant 5 (32 bytes a beat)
   * - ``m_axi_awburst``
     - out
     - 2
     - constant 1 (INCR)
   * - ``m_axi_wvalid``
     - out
     - 1
     - data valid
   * - ``m_axi_wready``
     - in
     - 1
     - data ready
   * - ``m_axi_wdata``
     - out
     - 256
     - one half of a line
   * - ``m_axi_wstrb``
     - out
     - 32
     - byte strobes of that half
   * - ``m_axi_wlast``
     - out
     - 1
     - high on the second beat of a line
   * - ``m_axi_bvalid``
     - in
     - 1
     - response valid
   * - ``m_axi_bready``
     - out
     - 1
     - response ready, high whenever the master is out of reset
   * - ``m_axi_bresp``
     - in
     - 2
     - response, where anything other than OKAY (0) counts as an error

The master has no ID, cache, protection, lock, QoS, region or user ports.
All its bursts use one ID, which the interconnect supplies with the default
attributes.

AXI4-Lite slave (lite_clk)
~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 24 8 10 58

   * - Port
     - Dir
     - Width
     - Function
   * - ``s_axil_awvalid``, ``s_axil_awready``
     - in, out
     - 1, 1
     - write address handshake
   * - ``s_axil_awaddr``
     - in
     - 12
     - write address
   * - ``s_axil_wvalid``, ``s_axil_wready``
     - in, out
     - 1, 1
     - write data handshake
   * - ``s_axil_wdata``
     - in
     - 32
     - write data
   * - ``s_axil_wstrb``
     - in
     - 4
     - byte strobes of the write
   * - ``s_axil_bvalid``, ``s_axil_bready``
     - out, in
     - 1, 1
     - write response handshake
   * - ``s_axil_bresp``
     - out
     - 2
     - OKAY (0) or SLVERR (2)
   * - ``s_axil_arvalid``, ``s_axil_arready``
     - in, out
     - 1, 1
     - read address handshake
   * - ``s_axil_araddr``
     - in
     - 12
     - read address
   * - ``s_axil_rvalid``, ``s_axil_rready``
     - out, in
     - 1, 1
     - read data handshake
   * - ``s_axil_rdata``
     - out
     - 32
     - read data
   * - ``s_axil_rresp``
     - out
     - 2
     - OKAY (0) or SLVERR (2)

Ports of compactor_bank
-----------------------

Every bank port runs on ``clk``. Inputs go into registers at the port,
except ``drain_ready``, which reaches only the clock-gate enable of the
drain output register and three flip-flops of the drain path. Every output
comes straight from a register.

.. list-table::
   :header-rows: 1
   :widths: 22 8 10 60

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk``
     - in
     - 1
     - core clock
   * - ``rst_n``
     - in
     - 1
     - the top's registered core reset, registered again in the bank
   * - ``bcast_valid``
     - in
     - 1
     - this bank receives the record, which is a data record with at least
       one byte in this bank, or an open or close marker
   * - ``bcast_kind``
     - in
     - 2
     - record kind, shared by all banks
   * - ``bcast_wave``
     - in
     - 4
     - wave ID, shared
   * - ``bcast_rotate``
     - in
     - 6
     - start pointer bits 5:0, shared, so that lane ``j`` lands at line
       byte ``(bcast_rotate + j) mod 64``
   * - ``bcast_mask``
     - in
     - 32
     - lanes that go to this bank, zero for a marker (a data record with
       an empty mask is ignored)
   * - ``bcast_tag``
     - in
     - 32
     - bits 33:2 of this bank's line
   * - ``bcast_data``
     - in
     - 256
     - the 32 compacted lanes, lane ``j`` in bits ``8j+7:8j``, shared,
       with undefined lanes outside the mask
   * - ``drain_valid``
     - out
     - 1
     - a beat of a drained line is offered
   * - ``drain_ready``
     - in
     - 1
     - the top takes the beat
   * - ``drain_last``
     - out
     - 1
     - high on the second beat
   * - ``drain_data``
     - out
     - 256
     - line bytes 0 to 31 on the first beat, 32 to 63 on the second
   * - ``drain_strobe``
     - out
     - 32
     - byte-valid bits of the beat
   * - ``drain_tag``
     - out
     - 32
     - bits 33:2 of the line, on both beats
   * - ``drain_waves``
     - out
     - ``WAVES``
     - the line's wave set, on both beats
   * - ``status_free``
     - out
     - 8
     - free slots, 0 to 128
   * - ``status_hold``
     - out
     - 1
     - one-cycle hold request
   * - ``status_waves``
     - out
     - ``WAVES``
     - waves that own a line in the bank or in its drain path
   * - ``scan_en``
     - in
     - 1
     - scan shift enable
   * - ``scan_in``
     - in
     - 25
     - scan chain inputs, unread in RTL
   * - ``scan_out``
     - out
     - 25
     - scan chain outputs, zero in RTL

The edges below count from the record's capture in the top's input register
(edge 0), which the bank's port register samples at edge 4.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Port
     - Timing
   * - ``status_free``
     - Changes at the edge of an allocation (the record's edge 5) or of a
       release (one edge after the handshake of a line's second beat), and
       not when both fall on one edge.
   * - ``status_waves``
     - A wave that joins or allocates a line shows after the record's
       edge 6. A line's waves leave one edge after the handshake of its
       second beat.
   * - ``status_hold``
     - High for one cycle. After a hold request the top leaves exactly one
       input cycle empty, and the bank raises the request again only after
       a cycle in which no record read its mask macro.
   * - ``drain_*``
     - A line is drained once it is full, once every wave in it is closed,
       or when it is forced. Its first beat is valid no earlier than four
       edges after the edge at which it becomes eligible (edge 7 of the
       record that fills it). While ``drain_ready`` is high the bank can
       offer a beat in every cycle, with no empty cycle between the two
       beats of a line or between lines. A beat that is not taken holds
       with its payload until the handshake. With the handshake of a
       line's second beat at edge h, its slot is freed at h+1 and can be
       taken by a record whose edge 5 is h+2 or later.

Record format
-------------

.. list-table::
   :header-rows: 1
   :widths: 20 16 64

   * - Bits
     - Field
     - Use
   * - 255:0
     - payload
     - 32 bytes, of which data records use those that the layout marks
       present
   * - 257:256
     - ``kind``
     - 0 data, 1 open, 2 close, 3 invalid
   * - 259:258
     - reserved
     - ignored
   * - 263:260
     - ``wave``
     - wave ID, invalid at ``WAVES`` (4) or more
   * - 267:264
     - ``layout``
     - descriptor index, used by data records only
   * - 319:268
     - reserved
     - ignored

An open record carries the wave's 40-bit output base address in payload
bits 39:0. The other payload bits of an open record, and the whole payload
of a close record, are ignored. A data record appends the payload bytes
whose bits are set in its layout's mask, in ascending byte order, at the
wave's pointer. A data record whose mask is empty is accepted and appends
nothing.

Ray port
--------

The compactor takes a record at every handshake and at no other edge. It
does not require the source to hold ``ray_valid`` or ``ray_data``.
``ray_ready`` is high in steady operation and falls for a reset, for one
cycle after a bank's hold request, and while any bank has fewer than
``ADMIT_FREE_SLOTS`` (8) free slots. Sustained, the port takes one record
every cycle when the records fill whole lines.

Protocol errors
---------------

Each wave ID is idle, open or closed. Every record is judged against the
state that the record ahead of it left, including a record of the same wave
in the previous cycle. A dropped record has no other effect than the one
given here. Every dropped record increments ``DROPPED``.

.. list-table::
   :header-rows: 1
   :widths: 12 26 46 16

   * - State
     - Record
     - Outcome
     - Next state
   * - any
     - wave ID of ``WAVES`` or more
     - dropped
     - unchanged
   * - idle
     - open
     - accepted, pointer loaded with the base, byte count and
       error bit cleared
     - open
   * - idle
     - data, close, kind 3
     - dropped
     - idle
   * - open
     - data, descriptor valid
     - accepted, bytes appended
     - open
   * - open
     - data, descriptor invalid
     - dropped, error bit set
     - open
   * - open
     - close
     - accepted
     - closed
   * - open
     - open, kind 3
     - dropped, error bit set
     - open
   * - closed
     - any
     - dropped, error bit set
     - closed
   * - closed
     - (retire handshake)
     -
     - idle

A wave ID can be opened again only after its retire handshake. A wave that
is never closed never retires.

Retire port
-----------

A wave retires when it is closed, every line that it wrote into has
received its write response, and no bank holds a line of it. A line counts
as the wave's even where later records of other waves replaced every byte
that the wave wrote into it. The compactor
then raises ``retire_valid`` with the wave's ID, byte count and error bit,
9 cycles after the close record's handshake on the ray port at the
earliest. The outputs are registered and hold their values until the
handshake. The wave is idle for a record judged after the handshake edge.
When several waves are ready, the first ready wave after the wave last
reported is reported next, wrapping round to wave 0, so a ready wave waits
behind at most ``WAVES`` - 1 other reports. After a core reset the order
starts at wave 1. Each closed wave is reported exactly once.

``retire_error`` is set when any record of the wave was dropped in the open
or closed state, or when any write response on a line that the wave wrote
into was not OKAY. It reports the records judged before the edge at which
``retire_valid`` rose. A record of the wave dropped after that edge is
counted in ``DROPPED`` only.

AXI4 write master
-----------------

Each line is one burst of two beats. ``m_axi_awaddr`` is the line's
address (bits 5:0 zero), ``m_axi_awlen`` is 1, ``m_axi_awsize`` 5 and
``m_axi_awburst`` INCR. The first beat carries line bytes 0 to 31 and the
second, with ``m_axi_wlast``, bytes 32 to 63. ``m_axi_wstrb`` marks the
bytes that the line holds. A beat can have no strobe set. A full line has
every strobe set.

Bursts are issued in the same order on the address and data channels. The
first beat of a line is offered on W before its address, as AXI4 allows.
``m_axi_awvalid`` for the line follows without waiting for a W handshake,
and the second beat is offered no earlier than the edge at which the master
loads the line's address, so it can be offered while that address waits
behind an earlier stalled one. The address never waits for W, so an
interconnect that holds ``m_axi_wready`` low until it has seen the address
is served. Valid outputs and their payload hold until the
handshake.

``m_axi_bready`` is high whenever the master is out of reset. Up to 128
lines can await a response, counted from the line's address being offered.
A response latency of up to 255 cycles, from a line's last W handshake to
its B handshake, keeps the write channel at one beat a cycle. A longer
latency L limits the master to 128 lines in every L+1 cycles. A response
other than OKAY, EXOKAY included, sets the error bit of every wave that
wrote into the line, even where later records replaced all of its bytes.

Registers
---------

The slave decodes ``s_axil_awaddr`` and ``s_axil_araddr`` bits 11:2. Bits
1:0 are ignored.

.. list-table::
   :header-rows: 1
   :widths: 16 22 8 10 44

   * - Offset
     - Register
     - Access
     - Reset
     - Contents
   * - 0x000 + 4i (i = 0 to 15)
     - ``LAYOUT_MASK[i]``
     - RW
     - 0
     - bit ``b`` set when payload byte ``b`` is present in layout ``i``
   * - 0x040
     - ``LAYOUT_VALID``
     - RW
     - 0
     - bit ``i`` of bits 15:0 set when layout ``i`` is valid, with bits
       31:16 reading 0 and ignoring writes
   * - 0x044
     - ``DROPPED``
     - RO
     - 0
     - records dropped since the last core reset, saturating at 2^32 - 1
       and cleared by ``rst_n`` only
   * - other
     -
     -
     -
     - SLVERR, with reads returning 0 and writes ignored

Writes honour ``s_axil_wstrb``, so a byte whose strobe is low keeps its
value. A write to ``DROPPED`` is ignored and answered OKAY. The byte count
of a descriptor is computed from the mask when the mask is written and is
stored with it, so a record always sees a mask and a count that agree.

The slave handles one write and one read at a time. A write takes effect at
the first edge at which the slave holds both its address and its data, the
edge after the later of its AW and W handshakes, and ``s_axil_bvalid`` rises
after that edge. The slave takes the next write at the edge after the B
handshake at the earliest. A read returns the register's value at the edge
of its AR handshake, and the slave takes the next read at the edge after
the R handshake at the earliest. ``DROPPED`` is read at
that edge too.

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Requests
     - Outcome
   * - Records of one wave in consecutive cycles
     - The later record is judged against the state that the earlier one
       left, and starts at the pointer that the earlier one left.
   * - Records of two waves that write one line address
     - For every byte, the later accepted record's byte wins. Writes to one
       line address are issued in the order in which their records were
       accepted, and reach the L2 in that order on one ID.
   * - A descriptor rewritten while records use it
     - A record sees the whole old or the whole new descriptor, whichever
       the table holds at the ``clk`` edge of its lookup (edge 1, the
       edge after its capture). A write that takes effect at that edge is
       seen only by records looked up later. ``LAYOUT_VALID`` and the
       masks are separate registers, so a record can see a new mask with
       the old valid bit.
   * - A drain and a record on one bank line
     - A line stops taking records in the cycle after its drain condition
       is met. It holds the records ahead of the close marker that closes
       its last wave, or the record that fills it and the one record
       behind. A later record for the same line is staged anew, and its
       write follows the drained line.
   * - An AXI4-Lite read of a register whose AR handshake falls at the edge
       at which a write to that register takes effect
     - The read returns the value before the write.
   * - A retire handshake and an open of the same wave at the same edge
     - The open is judged against the state before the retire (closed), so
       it is dropped as a second open. An open judged at the edge after the
       handshake is accepted.
   * - A ``lite_rst_n`` and records in flight
     - A record looked up at or before the edge that clears the table uses
       the old descriptor, and a later one finds it invalid.
   * - Several waves ready to retire
     - The first ready wave after the wave last reported goes first, so a
       ready wave waits behind at most ``WAVES`` - 1 other reports.
   * - Lines of different addresses
     - The order in which they are written is free. While the L2 accepts
       writes, a line that stays ready to drain is picked in its bank
       within 128 picks of that bank's picker for its kind of line, full
       or partial.

Reset behaviour at the ports
----------------------------

R1 is the first ``clk`` edge that samples ``rst_n`` low, and R0 the first
that samples it high again. L1 and L0 are the same edges of ``lite_clk`` for
``lite_rst_n``. ``rst_n`` must be low for at least 2 cycles of ``clk`` and
``lite_rst_n`` for at least 2 cycles of ``lite_clk``.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Port
     - Behaviour
   * - ``ray_ready``
     - Falls after R1. A record handshaken at R1 is discarded and not
       counted. Rises after R0+2, when both reset stages have released.
       Not affected by ``lite_rst_n``.
   * - ``retire_valid``
     - Falls after R1. A retire handshaken at R1 completes. Every wave is
       idle after the reset.
   * - ``m_axi_awvalid``, ``m_axi_wvalid``
     - Fall after R1 and stay low until a line is drained after the reset.
       The interconnect is reset with ``rst_n``, and nothing staged before
       the reset is written after it.
   * - ``m_axi_bready``
     - Falls after R1. A response handshaken at R1 is discarded. High again
       after R0+1.
   * - ``s_axil_awready``, ``s_axil_wready``, ``s_axil_arready``
     - Fall after L1. A transfer handshaken at L1 is discarded, with no
       response. A half-accepted write is discarded. High again after L0.
       Not affected by ``rst_n``.
   * - ``s_axil_bvalid``, ``s_axil_rvalid``
     - Fall after L1, as the ready outputs do. A read handshaken at L1, a
       write that takes effect at L1 and a response still waiting at L1
       get no response. Low until a transfer handshaken after L0 is
       answered.
   * - Registers
     - ``lite_rst_n`` clears every ``LAYOUT_MASK`` and ``LAYOUT_VALID``,
       and ``rst_n`` keeps them. ``rst_n`` clears ``DROPPED``, and
       ``lite_rst_n`` keeps it. During ``rst_n`` the slave keeps working,
       and a read whose AR handshake falls after R1+1 returns 0 from
       ``DROPPED`` until a record is dropped again.
   * - Waves
     - ``rst_n`` returns every wave to idle and discards every staged line,
       unwritten. ``lite_rst_n`` alone leaves the waves as they are. Their
       data records meet invalid descriptors and are dropped with the error
       bit set, so such a wave retires with ``retire_error`` high.
