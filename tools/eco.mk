# the new logic of a metal-only change, synthesised onto the spare masters alone
ECO_CONE_RUN = THREADS=$(THREADS) $(GATESYN) tools/eco_cone.tcl
