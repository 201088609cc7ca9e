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

Sign-off's bench does not reach inside the compactor, so the bench patch
checks the rule where it shows at the ports. With room in every bank, a
hold request set at edge t holds ``ray_ready`` low at edge t+3 alone. The
bench gives such an empty cycle to the one bank that held a closed partial
line in the eight cycles before it, leaves it unjudged when no bank or
several did, and requires two requests of one bank to be at least 16 cycles
apart. The predecessor run adds a round in bank 2 in which the closed
partial line waits behind a stalled L2 with the bank's drain path full, so
every bubble is lost and the bank keeps asking. On the released RTL the
requests come 9 cycles apart and the run fails, and with the patch they
come 16 apart.

The patches apply to the RTL and bench of commit 0f1098e, whose layout the
rehearsal was run on. The present layout does not need them.
