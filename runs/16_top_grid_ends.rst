16: M7 strap ends, and port buffers lost in repair
=================================================

Run 15's DRC markers stood where the grid generator had cut each M7 strap
flush with its first or last V7 cut. An M7 strap is a minimum-width wire,
as wide as the cut, so the cut there had no enclosure on either pair of
sides. The straps now run 0.048 um past both ends.

``make signoff-top`` on the files of commit 38dd7ed, 26 minutes::

  PASS  drc          3 of 3 items passed, 1473 s
  FAIL  electrical   12 of 13 items passed, 109 s
        fail port_buffers: 15 ports meet logic with no buffer or pad between: m_axi_bresp[0], m_axi_bresp[1], ray_valid, retire_ready, s_axil_araddr[10] and 10 more
  SIGNOFF FAIL compactor (not signed off): 27 passed; failed: electrical; open: ir; not applicable: frozen, antenna, rebuilt, faults, record

The placement stage puts a buffer at every port that meets logic, and setup
repair then took 15 of them out on this build (none on the build of run
15). A first fix kept the buffers from repair by the name the stage had
asked for, but insert_buffer appends a number to that name, so the lookup
found nothing and the placed design still had the 15 ports unbuffered. The
stage now keeps the instance that insert_buffer returns.

=======================  ===========  ===========
Figure                   Run 15       Run 16
=======================  ===========  ===========
DRC deck markers         26           0
Setup WNS, SS            +38.0 ps     +34.9 ps
Hold WNS                 +17.5 ps     +14.2 ps
Top drop at the banks    2.21%        2.21%
=======================  ===========  ===========
