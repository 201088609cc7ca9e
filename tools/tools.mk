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
include tools/mutant_proof.mk
include tools/eco.mk

# simulation
POPPY ?= poppy
SCAN_SHIFT_RUN = POPPY=$(POPPY) THREADS=$(THREADS) tools/scan_shift.sh
FOUR_STATE_RUN = POPPY=$(POPPY) THREADS=$(THREADS) SIM_CELL_MODELS="$(SIM_CELL_MODELS)" tools/four_state.sh
UNIT_SIMULATOR ?= $(POPPY)
UNIT_SIM_RUN = POPPY=$(UNIT_SIMULATOR) THREADS=$(THREADS) SIM_CELL_MODELS="$(SIM_CELL_MODELS)" tools/unit_sim.sh
