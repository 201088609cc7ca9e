Error status register
=====================

A rehearsal of a metal-only change at the top level. It is not part of the
design, and make applies it to a copy of the RTL only.

The patch adds ``ERROR_STATUS`` at offset 0x048 of the AXI4-Lite slave. Its
bit 0 is set on ``clk`` by any write response other than OKAY and is cleared
by ``rst_n``. Reads return it in bit 0 with OKAY, and a write to it is
ignored and answered OKAY, as for ``DROPPED``. The offset answered SLVERR
before.

This is the kind of change that arrives after tape-out: software wants to
see that an error response came back without waiting for a wave to retire
with its error bit. It touches both ends of the band, the response register
of the AXI4 master in the east and the decode, read multiplexer and response
of the AXI4-Lite slave in the south.

The bench patch takes 0x048 out of the offsets that answer SLVERR and
judges every read of it against the model at the exact edge. A write
response other than OKAY whose B handshake falls at ``clk`` edge h is
registered at h and sets the bit at h+1, so a read whose AR handshake is at
edge h+2 or later returns it. ``rst_n`` sampled low at R1 clears the bit at
R1+1, and reads from R1+2 on return 0. ``lite_rst_n`` leaves it set.

0x048 is read wherever the bench reads ``DROPPED``, at the end of every run
among them. The protocol run reads it before any error response and after
the EXOKAY, SLVERR and DECERR waves, the lite_reset run after a SLVERR
response and again after a lite reset alone, and the core_reset run after
each of eight core resets, with one read placed one edge before the rise or
at it. Writes to 0x048 of all ones and of zero are answered OKAY and change
nothing.

The patches apply to the RTL and bench of commit 0f1098e, whose layout the
rehearsal was run on. The present layout does not need them.
