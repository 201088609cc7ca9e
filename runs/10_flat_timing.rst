10: flat timing across both levels
==================================

``make flat-timing`` on the repaired databases of runs 08 and 09 (commit
fc99cba): the top's routed netlist linked with the bank's in place of its
abstract, the top's SPEF and the bank's SPEF read once for each of
``u_bank0`` to ``u_bank3``, one corner a session. 523,035 leaf cells, none
unlinked, every driven net annotated.

Before this run, flat timing had found setup of -324.7 ps at SS from
``scan_in`` into the banks' SI pins. In ``func`` the banks' constraints cut the
setup check from their scan inputs, since ``scan_en`` is held at 0 there and
no flop takes SI, so the banks' timing views carry only hold arcs on those
pins. The top's repair then padded the wires for hold without a setup limit.
The top's functional constraints now make the same cut, with the same reason;
shift mode times these paths at its own period.

======  ======  ==========  ==========
Mode    Corner  Setup WNS   Hold WNS
======  ======  ==========  ==========
func    SS      +22.9 ps    +32.6 ps
func    FF      +200.0 ps   +13.0 ps
shift   SS      +8,659 ps   +36.7 ps
shift   FF      +9,057 ps   +13.3 ps
======  ======  ==========  ==========

The worst setup paths start at ``m_axi_bvalid`` (+22.9 ps into the response
FIFO's occupancy). Paths through macros are estimates: the worst is +63.6 ps
into a mask macro's read address.

``make project-checks`` on the same databases: SLVT 5.8% in a bank, 2.6% at
the top, 5.4% overall; bank utilization 49.1%; channels 11.97 um; aspect
1.203; no top shape on a reserved M7 track. The clock check fails at SS: the
registers of both levels spread from 450 to 547 ps, the farthest 53.9 ps from
the mean against a 50 ps window (38.2 ps at FF). The IR-sum and latency
checks need a whole sign-off run of the top and fail as not run.
