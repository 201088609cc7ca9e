17: the top's sign-off open on IR drop alone, and the RTL freeze
================================================================

The top built from commit e4b2e5a, with the bank of run 13 (same GDS and
final DEF), went through every step that ``make signoff`` runs.

Sign-off
--------

``make signoff-top`` (``signoff run signoff/compactor.toml --record -j 8``),
25 minutes::

  OPEN  ir           0 of 2 items passed, 579 s
        fail drop/VDD: 2.2077 % (at most 1.5), 15.5 mV at u_bank2 (69.039, 70.976)
        fail drop/VSS: 2.2204 % (at most 1.5), 15.5 mV at u_bank3 (219.087, 68.66)
  SIGNOFF OPEN compactor (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record

Every other check passed: slack (setup +42.5 ps at SS, hold +17.6 ps),
clocks, electrical with the port buffers kept, routing, drc (203 of 1,015
windows), lvs, equiv, rtl, crossings, constrained, sdc, exceptions, bench,
coverage, gatesim, mutants and levels against the bank's SIGNOFF PASS. The
drop at the banks is the open item of run 15, unchanged. The figures went to
runs/signoff.csv.

Flat timing, scan shift and project checks
------------------------------------------

``make flat-timing`` on the same databases, one corner a session:

======  ======  ==========  ==========
Mode    Corner  Setup WNS   Hold WNS
======  ======  ==========  ==========
func    SS      +29.2 ps    +32.6 ps
func    FF      +202.5 ps   +13.0 ps
shift   SS      +8,806 ps   +36.7 ps
shift   FF      +9,114 ps   +13.3 ps
======  ======  ==========  ==========

The worst setup paths start at ``m_axi_bvalid`` and end in the response
FIFO's occupancy. Paths through macros are estimates, the worst +63.6 ps
into a mask macro's read address.

``make scan-shift-top`` shifted all 118 chains through the top's ports and
passed. ``make project-checks``::

  PASS slvt: bank 5.8% (2414 of 41295), top 4.3% (1186 of 27396), overall (4 banks) 5.6% (10842 of 192576), at most 28%
  PASS utilization: 49.1% (9082 um2 of cells, taps and macros over a core of 18496 um2), target 50% +- 5%
  PASS channels: u_bank0-u_bank1 11.970 um, u_bank2-u_bank3 11.970 um, at most 12 um
  PASS aspect: 1.203 (288.144 x 346.680 um), at most 1.3
  PASS clock: SS: skew 81.2 ps over 37988 registers, insertion 454.0 to 535.1 ps (mean 489.5; ...), farthest 45.6 ps from the mean, at most 50
  PASS clock: FF: skew 62.8 ps over 37988 registers, insertion 240.5 to 303.3 ps (mean 266.4; ...), farthest 36.9 ps from the mean, at most 50
  FAIL ir: VDD 1.14 + 2.21 = 3.35 %, VSS 1.10 + 2.22 = 3.32 %, at most 3 % per rail
  PASS m7: 0 without a blockage, 0 shapes on them of 4883 on M7, none allowed
  PASS latency: bank0 6, bank1 6, bank2 6, bank3 6 cycles, at most 7

The sum of the drops fails because the top's part is the one-node figure of
run 15. ``make project-checks-fault`` saw all eight checks fail on their
planted faults.

Band and south edge
-------------------

The global route's report of the band's centre line and the south edge:

====================  ======  ======  =====
Layer                 Nets    Tracks  Use
====================  ======  ======  =====
M2                    272     1,819   15.0%
M4                    391     1,463   26.7%
M6                    225     1,097   20.5%
All                   833     4,379   19.0%
====================  ======  ======  =====

Six routing cells of the band overflow at global route, none within 20 um
of the centre line, and detailed routing ends with no violation. The
specification's estimate was about 1,100 wires across that cut. The south
edge holds 237 pins on M7 (the scan ports and ``scan_en``) and 110 on M3
and M5 in the channel.

RTL freeze
----------

The RTL is frozen as of this run. It is unchanged since commit f50a6e2, and
every figure above comes from it. The outline was set from the placed,
scanned bank (47.0% utilization when placed, 49.1% routed): a bank die of
138.078 x 138.240 um (19,088 um2) and a top die of 288.144 x 346.680 um
(99,894 um2, aspect 1.203, channels 11.970 um).
