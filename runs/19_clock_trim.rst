19: bank clock pins balanced, every check passes
===============================================

The clock spread of run 18 (52.5 ps from the mean) came from the north banks'
pins being reached 13 ps after the south banks'. The bank pins that the tree
reaches last now get a stronger delay buffer (BUFx12f to BUFx24), chosen to
bring each pin nearest the earliest; weaker cells, which run 18's try showed
slow in flat timing, are never taken. The placement stage chose BUFx12f for
``u_bank0`` and ``u_bank1``, BUFx24 for ``u_bank3`` and kept BUFx12 for
``u_bank2``. The bank is that of run 18 (same GDS).

``make signoff-top`` on the files of commit ea8ff75::

  SIGNOFF PASS compactor: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

``make flat-timing``: func setup +32.9 ps at SS, hold +11.4 ps at FF, shift
met. ``make project-checks``::

  PASS clock: SS: skew 74.9 ps over 37988 registers, insertion 485.6 to 560.5 ps (mean 513.0; ...), farthest 47.5 ps from the mean ...
  PASS ir: VDD 1.06 + 0.92 = 1.98 %, VSS 0.98 + 0.91 = 1.89 %, at most 3 % per rail
  project checks: PASS, 0 of 8 failed

``make scan-shift-top`` passed on all 118 chains, and ``bash .ci/run`` in a
clean clone of commit 89f9dbe passed 15 steps of 15.

==========================  ===========  ===========
Figure                      Run 18       Run 19
==========================  ===========  ===========
Bank pins, north / south    229 / 217    220 / 214 ps
Farthest from mean, SS      52.5 ps      47.5 ps
Top setup WNS, SS           +23.9 ps     +27.2 ps
Top hold WNS                +16.8 ps     +17.8 ps
Flat setup WNS, func, SS    +23.4 ps     +32.9 ps
==========================  ===========  ===========

Not run: a whole ``make signoff`` from a clean checkout.
