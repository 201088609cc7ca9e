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
