GATESYN ?= gatesyn
LAYPNR ?= laypnr
OPENROAD_OPEN ?= openroad

# versions, part of every stage's digest
SYNTH_VERSION := $(shell $(GATESYN) --version)
PNR_VERSION := $(shell $(LAYPNR) --version)

SYNTH_RUN = SYNTH_SDC_DIR=$(SDC_HELPER_DIR) $(GATESYN) tools/synth.tcl
PNR_RUN = $(LAYPNR) -no_splash -exit -threads $(THREADS)
VIEW_RUN = QT_QPA_PLATFORM=offscreen $(OPENROAD_OPEN) -no_splash -no_init -exit -threads $(THREADS)
CHECK_RUN = $(OPENROAD_OPEN) -no_splash -no_init -exit -threads $(THREADS)

include tools/equivalence.mk
