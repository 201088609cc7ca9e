13: the bank signs off
======================

``signoff run signoff/compactor_bank.toml --record -j 6`` on the repaired
bank as built from the files of commit 26a205b, 19 minutes (mutants the last, at
1,122 s)::

  SIGNOFF PASS compactor_bank: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The figures equal those of run 11 (setup +33.4 ps at SS, hold +12.6 ps,
81.3 mW, 33,793 cells at synthesis). The GDS is now written without time
stamps, so the bank rebuilt from the same inputs gives the same file, and
this report stays valid for the top's check of levels. Its hash (cab9cef8)
was unchanged after two rebuilds of the bank since.
