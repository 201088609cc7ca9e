11: whole sign-off run of the bank with its figures recorded
============================================================

``signoff run signoff/compactor_bank.toml --record`` on the repaired bank of
run 08, at commit 9a74bd3, six cores, 20 minutes. 27 checks passed, mutants,
coverage, gatesim, drc, lvs, ir, routing, slack, clocks and electrical among
them, and the figures were written to runs/signoff.csv. The one failure was
the check ``record``::

  fail pending/*: nothing fails under the pending row compactor_bank:record: remove the row

The row was removed. No run since has confirmed a SIGNOFF PASS for the bank.

=====================  ============
Figure                 Run 11
=====================  ============
Setup WNS, SS          +33.4 ps
Hold WNS, FF           +12.6 ps
Power                  81.3 mW
Synthesized cells      33,793
Timed endpoints        36,811
Exceptions             3 (25 endpoints)
=====================  ============
