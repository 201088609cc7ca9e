Hold request gap
================

A rehearsal of a metal-only change in the bank. It is not part of the design,
and make applies it to a copy of the RTL only.

The rule changed is the hold request of the drain picker. A bank raises
``status_hold`` when its partial line has waited 16 cycles for the mask
macro's read port, and asks again as soon as the bubble has passed. With the
patch, two hold requests of one bank are at least 16 cycles apart, so that a
bubble lost to a busy data read port does not take another input cycle at
once. The patch adds a 4-bit count of the cycles since the last request and
the gates that load, decrement and test it, with no new port.

This is the kind of change that arrives late: the input throughput under
many small waves is found to suffer from back-to-back bubbles, and the cure
is local to the picker.
