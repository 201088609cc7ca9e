SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

THREADS ?= 4
BUILD ?= build
PYTHON ?= python3
SDC_HELPER_DIR ?= /opt/signoff

include tools/tools.mk

# ASAP7 views, read where the platform keeps them
PLATFORM_DIR ?= /opt/orfs/flow/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
MACRO_LEF := $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
MACRO_LIB := $(LIB_DIR)/fakeregfile_128x64.lib

# The kit's macro abstract ends its M4 supply bars 0.024 um from the M4 signal pins, so the router finds no clean
# way onto the pins. Layout reads a copy whose bars start 0.144 um in, under the M4 obstruction, and the bank's
# routing blocks the cut-off bar ends once its nets are routed, so the wires also keep clear of the kit's bars.
LAYOUT_MACRO_LEF := $(BUILD)/kit/fakeregfile_128x64.lef

corner_libs = $(foreach vt,$(1),\
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(2)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(2)_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(2)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(2)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(2)_nldm_220123.lib)
cell_lefs = $(foreach vt,$(1),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

# synthesis maps to RVT and LVT; SLVT comes only from repair
SYNTH_LIBS := $(call corner_libs,RVT LVT,SS) $(MACRO_LIB)
PNR_LIBS := $(call corner_libs,RVT LVT SLVT,SS) $(MACRO_LIB)
# the macro has a typical view alone, which both corners take
PNR_FAST_LIBS := $(call corner_libs,RVT LVT SLVT,FF) $(MACRO_LIB)
PNR_LEFS := $(TECH_LEF) $(call cell_lefs,R L SL) $(LAYOUT_MACRO_LEF)
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* DFFLQx4_ASAP7* DFFASRHQNx1_ASAP7* SDF*_ASAP7*

# the metal-only change reads the routed databases and redoes no stage
FLOW_LIB := $(filter-out flow/lib/eco_metal_%.tcl,$(wildcard flow/lib/*.tcl))

# a stage is redone when the digest of its inputs changes, whatever the files' dates
define digest
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo '$(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(@F): inputs changed"; fi
endef

.PHONY: FORCE
FORCE:

$(LAYOUT_MACRO_LEF): $(MACRO_LEF)
	@mkdir -p $(@D)
	sed -E 's/RECT 0\.048 ([0-9.]+) 8\.312 ([0-9.]+) ;/RECT 0.144 \1 8.216 \2 ;/' $< > $@
	@test "$$(grep -c 'RECT 0.144 ' $@)" -eq 88 || { echo "$@: the supply bars were not all moved"; exit 1; }

# compactor_bank
BANK := compactor_bank
BANK_BUILD := $(BUILD)/$(BANK)
BANK_DESIGN ?= designs/$(BANK).json
BANK_SDC ?= constraints/$(BANK).func.sdc
bank_files = $(if $(wildcard $(BANK_DESIGN)),$(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(BANK_DESIGN)))
bank_env = BLOCK=$(BANK) BUILD_DIR=$(BANK_BUILD) PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS) \
  PNR_LIBS="$(PNR_LIBS)" PNR_LEFS="$(PNR_LEFS)" PNR_SDC=$(BANK_SDC) PNR_KIT_MACRO_LEF=$(MACRO_LEF)

.PHONY: synth-bank floorplan-bank place-bank cts-bank route-bank eco-bank picture-bank place
.PHONY: check-floorplan check-floorplan-bank check-floorplan-fault

synth-bank: $(BANK_BUILD)/synth.v
floorplan-bank: $(BANK_BUILD)/2_3_scan_swap.odb
place-bank: $(BANK_BUILD)/placed.def $(BANK_BUILD)/placed.png
cts-bank: $(BANK_BUILD)/4_cts.odb
route-bank: $(BANK_BUILD)/5_route.def
eco-bank: $(BANK_BUILD)/final.def
picture-bank: $(BANK_BUILD)/placed.png
place: place-bank

$(BANK_BUILD)/synth.digest: FORCE
	@for file in $(BANK_DESIGN) $(BANK_SDC); do test -f $$file || { echo "$$file is missing"; exit 1; }; done
	$(call digest,$(BANK_DESIGN) $(bank_files) $(BANK_SDC) tools/synth.tcl $(SYNTH_LIBS) $(TECH_LEF) $(MACRO_LEF),\
	  $(SYNTH_DONT_USE) $(SYNTH_VERSION))

$(BANK_BUILD)/synth.v: $(BANK_BUILD)/synth.digest
	@mkdir -p $(BANK_BUILD)/reports
	THREADS=$(THREADS) SYNTH_TOP=$(BANK) SYNTH_NETLIST=$@ SYNTH_REPORTS=$(BANK_BUILD)/reports SYNTH_STAGES=$(BANK_BUILD)/stages \
	SYNTH_LIBS="$(SYNTH_LIBS)" SYNTH_LEFS="$(TECH_LEF) $(call cell_lefs,R L) $(MACRO_LEF)" \
	SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_FILES="$(bank_files)" SYNTH_SDC=$(BANK_SDC) \
	$(SYNTH_RUN) 2>&1 | tee $(BANK_BUILD)/synth.log

$(BANK_BUILD)/floorplan.digest: $(BANK_BUILD)/synth.v $(LAYOUT_MACRO_LEF) FORCE
	$(call digest,$< $(BANK_SDC) $(FLOW_LIB) $(addprefix flow/$(BANK)/,setup.tcl floorplan.tcl pdn.tcl scan.tcl) \
	  $(PNR_LIBS) $(PNR_LEFS),$(PNR_VERSION))

$(BANK_BUILD)/2_3_scan_swap.odb: $(BANK_BUILD)/floorplan.digest
	$(bank_env) $(PNR_RUN) flow/lib/floorplan.tcl 2>&1 | tee $(BANK_BUILD)/floorplan.log

$(BANK_BUILD)/place.digest: $(BANK_BUILD)/2_3_scan_swap.odb $(LAYOUT_MACRO_LEF) FORCE
	$(call digest,$< $(BANK_SDC) $(FLOW_LIB) $(addprefix flow/$(BANK)/,setup.tcl scan.tcl place.tcl) \
	  $(PNR_LIBS),$(PNR_VERSION))

$(BANK_BUILD)/placed.def: $(BANK_BUILD)/place.digest
	$(bank_env) $(PNR_RUN) flow/lib/place.tcl 2>&1 | tee $(BANK_BUILD)/place.log
	$(bank_env) $(PNR_RUN) flow/lib/gates.tcl 2>&1 | tee $(BANK_BUILD)/gates.log

$(BANK_BUILD)/cts.digest: $(BANK_BUILD)/placed.def FORCE
	$(call digest,$(BANK_BUILD)/3_3_detail_place.odb $(BANK_SDC) $(FLOW_LIB) $(addprefix flow/$(BANK)/,setup.tcl cts.tcl) \
	  $(PNR_LIBS) $(PNR_FAST_LIBS),$(PNR_VERSION))

$(BANK_BUILD)/4_cts.odb: $(BANK_BUILD)/cts.digest
	$(bank_env) PNR_FAST_LIBS="$(PNR_FAST_LIBS)" $(PNR_RUN) flow/lib/cts.tcl 2>&1 | tee $(BANK_BUILD)/cts.log

$(BANK_BUILD)/route.digest: $(BANK_BUILD)/4_cts.odb FORCE
	$(call digest,$< $(BANK_SDC) $(FLOW_LIB) $(addprefix flow/$(BANK)/,setup.tcl route.tcl) \
	  $(PNR_LIBS) $(PNR_FAST_LIBS) $(MACRO_LEF),$(PNR_VERSION))

$(BANK_BUILD)/5_route.def: $(BANK_BUILD)/route.digest
	$(bank_env) PNR_FAST_LIBS="$(PNR_FAST_LIBS)" $(PNR_RUN) flow/lib/route.tcl 2>&1 | tee $(BANK_BUILD)/route.log

$(BANK_BUILD)/5_route.odb: $(BANK_BUILD)/5_route.def ;

# repairs on the extracted routed design, then fillers; its database and DEF are the final ones
$(BANK_BUILD)/eco.digest: $(BANK_BUILD)/5_route.def FORCE
	$(call digest,$(BANK_BUILD)/5_route.odb $(BANK_SDC) $(FLOW_LIB) $(addprefix flow/$(BANK)/,setup.tcl eco.tcl) \
	  $(PNR_LIBS) $(PNR_FAST_LIBS),$(PNR_VERSION))

$(BANK_BUILD)/final.def: $(BANK_BUILD)/eco.digest
	$(bank_env) PNR_FAST_LIBS="$(PNR_FAST_LIBS)" $(PNR_RUN) flow/lib/eco.tcl 2>&1 | tee $(BANK_BUILD)/eco.log

$(BANK_BUILD)/placed.png: $(BANK_BUILD)/placed.def flow/lib/picture.tcl
	PICTURE_DEF=$< PICTURE_LEFS="$(PNR_LEFS)" $(VIEW_RUN) flow/lib/picture.tcl 2>&1 | tee $(BANK_BUILD)/picture.log

# views for the top: the abstract and one timing view a corner, each corner in a session of its own
# so that no view takes another corner's clock-to-output
.PHONY: abstract-bank
BANK_CORNERS := SS TT FF
BANK_ROUTED_DB ?= $(BANK_BUILD)/6_eco.odb
abstract-bank: $(BANK_BUILD)/$(BANK).lef $(foreach corner,$(BANK_CORNERS),$(BANK_BUILD)/$(BANK)_$(corner).lib)

$(BANK_BUILD)/6_eco.odb: $(BANK_BUILD)/final.def ;

# the driving cell of the clock port would be counted into every arc of the view
$(BANK_BUILD)/abstract.sdc: $(BANK_SDC)
	@mkdir -p $(@D)
	grep -v '^[[:space:]]*set_driving_cell' $< > $@

# database, output, work folder, log; and for a timing view the constraints and corner after the database
bank_abstract_lef = $(bank_env) BUILD_DIR=$(3) ABSTRACT_DB=$(1) ABSTRACT_LEF=$(2) $(PNR_RUN) flow/lib/abstract.tcl \
  2>&1 | tee $(4)
bank_abstract_lib = $(bank_env) BUILD_DIR=$(5) ABSTRACT_DB=$(1) ABSTRACT_SDC=$(2) ABSTRACT_CORNER=$(3) ABSTRACT_LIB=$(4) \
  ABSTRACT_LIBS="$(call corner_libs,RVT LVT SLVT,$(3)) $(MACRO_LIB)" $(PNR_RUN) flow/lib/abstract.tcl 2>&1 | tee $(6)

$(BANK_BUILD)/$(BANK).lef: $(BANK_ROUTED_DB) flow/lib/abstract.tcl
	$(call bank_abstract_lef,$<,$@,$(BANK_BUILD),$(BANK_BUILD)/abstract.log)

$(BANK_BUILD)/$(BANK)_%.lib: $(BANK_ROUTED_DB) $(BANK_BUILD)/abstract.sdc flow/lib/abstract.tcl
	$(call bank_abstract_lib,$<,$(BANK_BUILD)/abstract.sdc,$*,$@,$(BANK_BUILD),$(BANK_BUILD)/abstract_$*.log)

# floorplan and scan targets, held against the placed DEF
check-floorplan: check-floorplan-bank

check_env = BUILD_DIR=$(BANK_BUILD) PLATFORM_DIR=$(PLATFORM_DIR) CHECK_LEFS="$(PNR_LEFS)"

check-floorplan-bank: $(BANK_BUILD)/placed.def
	$(check_env) CHECK_BLOCK=$(BANK) CHECK_DEF=$< CHECK_CHAINS=$(BANK_BUILD)/scan_chains.txt \
	$(CHECK_RUN) scripts/check_floorplan.tcl

# the check must fail on a macro turned by 90 degrees, a pin moved off its edge and a die grown past the frozen outline
check-floorplan-fault: $(BANK_BUILD)/placed.def
	$(PYTHON) scripts/check_floorplan_fault.py $< $(BANK_BUILD)/fault.def
	@if $(check_env) CHECK_BLOCK=$(BANK) CHECK_DEF=$(BANK_BUILD)/fault.def CHECK_CHAINS=$(BANK_BUILD)/scan_chains.txt \
	  $(CHECK_RUN) scripts/check_floorplan.tcl > $(BANK_BUILD)/fault.log 2>&1; then \
	  cat $(BANK_BUILD)/fault.log; echo "check-floorplan-fault: the check passed a faulty floorplan"; exit 1; fi
	@grep -E '^FAIL' $(BANK_BUILD)/fault.log
	@grep -q '^FAIL orientation' $(BANK_BUILD)/fault.log && grep -q '^FAIL pin side' $(BANK_BUILD)/fault.log \
	  && grep -q '^FAIL outline' $(BANK_BUILD)/fault.log \
	  || { echo "check-floorplan-fault: the check failed for other reasons"; exit 1; }
	@echo "check-floorplan-fault: the check failed as it should"

# each placement gate must fail on a fault planted in a scratch copy: a query of a missing port, outputs left
# without a delay, a macro moved over another and a power pin cut from VDD
.PHONY: check-gates-fault
GATE_FAULTS := queries unconstrained macros supplies
GATE_FAULT_DIR := $(BANK_BUILD)/gate_faults
gate_fault_env = $(bank_env) BUILD_DIR=$(GATE_FAULT_DIR)/$* GATES_DB=$(BANK_BUILD)/3_3_detail_place.odb

check-gates-fault: $(foreach fault,$(GATE_FAULTS),$(GATE_FAULT_DIR)/$(fault).pass)
	@echo "check-gates-fault: every gate failed on its fault"

$(GATE_FAULT_DIR)/queries.env: $(BANK_BUILD)/placed.def FORCE
	@mkdir -p $(@D)
	cp $(BANK_SDC) $(@D)/queries.sdc
	echo 'set_input_delay {*}$$core -max 100 [get_ports missing_port]' >> $(@D)/queries.sdc
	echo 'PNR_SDC=$(@D)/queries.sdc' > $@

$(GATE_FAULT_DIR)/unconstrained.env: $(BANK_BUILD)/placed.def FORCE
	@mkdir -p $(@D)
	grep -v '^[[:space:]]*set_output_delay' $(BANK_SDC) > $(@D)/unconstrained.sdc
	echo 'PNR_SDC=$(@D)/unconstrained.sdc' > $@

$(GATE_FAULT_DIR)/%.env: $(BANK_BUILD)/placed.def FORCE
	@mkdir -p $(@D)
	$(bank_env) GATES_DB=$(BANK_BUILD)/3_3_detail_place.odb GATES_FAULT=$* GATES_FAULT_DB=$(@D)/$*.odb \
	$(PNR_RUN) flow/lib/gate_faults.tcl 2>&1 | tee $(@D)/$*_plant.log
	echo 'GATES_DB=$(@D)/$*.odb' > $@

$(GATE_FAULT_DIR)/%.pass: $(GATE_FAULT_DIR)/%.env FORCE
	@if $(gate_fault_env) env $$(cat $<) $(PNR_RUN) flow/lib/gates.tcl > $(GATE_FAULT_DIR)/$*.log 2>&1; then \
	  cat $(GATE_FAULT_DIR)/$*.log; echo "check-gates-fault: the $* gate passed its fault"; exit 1; fi
	@grep -E '^(PASS|FAIL) ' $(GATE_FAULT_DIR)/$*.log || true
	@grep -q '^FAIL $*:' $(GATE_FAULT_DIR)/$*.log \
	  || { tail -n 20 $(GATE_FAULT_DIR)/$*.log; echo "check-gates-fault: the run stopped before the $* gate failed"; exit 1; }
	@echo "check-gates-fault: the $* gate failed as it should"
	@touch $@

# equivalence of the placed netlist, after scan swap and stitch, with the rtl
.PHONY: equivalence-bank equivalence-bank-fault
bank_clocks = $(if $(wildcard $(BANK_DESIGN)),$(shell $(PYTHON) -c 'import json, sys; print(" ".join(clock["port"] for clock in json.load(open(sys.argv[1]))["clocks"]))' $(BANK_DESIGN)))
equivalence_env = EQUIVALENCE_TOP=$(BANK) EQUIVALENCE_DB=$(BANK_BUILD)/3_3_detail_place.odb \
  EQUIVALENCE_FILES="$(bank_files)" EQUIVALENCE_LIBS="$(PNR_LIBS)" EQUIVALENCE_STAGES=$(BANK_BUILD)/stages \
  EQUIVALENCE_CLOCKS="$(bank_clocks)" EQUIVALENCE_SCAN_ENABLE=scan_en EQUIVALENCE_SCAN_OUT=scan_out \
  EQUIVALENCE_DIR=$(BUILD)/equivalence/$(BANK)

equivalence-bank: $(BANK_BUILD)/placed.def
	$(equivalence_env) $(EQUIVALENCE_RUN) check

# the check must fail once the cell that drives status_hold is made to invert
equivalence-bank-fault: $(BANK_BUILD)/placed.def
	$(equivalence_env) EQUIVALENCE_FAULT_PORT=status_hold $(EQUIVALENCE_RUN) fault

include $(wildcard flow/compactor.mk)
include flow/eco.mk
include model/model.mk

# scan shift through every chain of a placed netlist, and four-state simulation of the top's rtl
.PHONY: scan-shift-bank scan-shift-bank-fault four-state four-state-fault

SIM_MODEL_DIR := $(PLATFORM_DIR)/verilog/stdcell
SIM_CELL_MODELS := $(addprefix $(SIM_MODEL_DIR)/,asap7sc7p5t_SIMPLE_RVT_TT_201020.v asap7sc7p5t_INVBUF_RVT_TT_201020.v \
  asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_OA_RVT_TT_201020.v asap7sc7p5t_SEQ_RVT_TT_220101.v empty.v)
SIM_MACRO_MODELS := tb/macro_monitor_pkg.sv tb/fakeregfile_128x64.sv
SCAN_SHIFT_BUILD := $(BUILD)/scan_shift

# database, netlist or parasitics, log
write_netlist = NETLIST_DB=$(1) NETLIST=$(2) $(PNR_RUN) scripts/write_netlist.tcl 2>&1 | tee $(3)
write_spef = SPEF_DB=$(1) SPEF=$(2) PLATFORM_DIR=$(PLATFORM_DIR) $(PNR_RUN) scripts/write_spef.tcl 2>&1 | tee $(3)

# netlist, chain file, work folder, options
scan_shift = $(PYTHON) scripts/scan_shift_bench.py --netlist $(1) --chains $(2) --models $(SIM_CELL_MODELS) \
  --sources $(SIM_MACRO_MODELS) --out $(3) $(4) && $(SCAN_SHIFT_RUN) $(3)

$(SCAN_SHIFT_BUILD)/$(BANK).v: $(BANK_BUILD)/placed.def scripts/write_netlist.tcl
	@mkdir -p $(@D)
	$(call write_netlist,$(BANK_BUILD)/3_3_detail_place.odb,$@,$(SCAN_SHIFT_BUILD)/$(BANK)_netlist.log)

scan-shift-bank: $(SCAN_SHIFT_BUILD)/$(BANK).v
	$(call scan_shift,$<,$(BANK_BUILD)/scan_chains.txt,$(SCAN_SHIFT_BUILD)/$(BANK))

# the check must fail once two scan inputs of the netlist are swapped
scan-shift-bank-fault: $(SCAN_SHIFT_BUILD)/$(BANK).v
	@if { $(call scan_shift,$<,$(BANK_BUILD)/scan_chains.txt,$(SCAN_SHIFT_BUILD)/$(BANK)_fault,--swap); } \
	  > $(SCAN_SHIFT_BUILD)/$(BANK)_fault.log 2>&1; then \
	  cat $(SCAN_SHIFT_BUILD)/$(BANK)_fault.log; echo "scan-shift-bank-fault: the check passed a broken chain"; exit 1; fi
	@grep -E '^(fault|FAIL chain|scan shift)' $(SCAN_SHIFT_BUILD)/$(BANK)_fault.log
	@grep -q '^fault: scan inputs' $(SCAN_SHIFT_BUILD)/$(BANK)_fault.log \
	  && grep -q '^FAIL chain' $(SCAN_SHIFT_BUILD)/$(BANK)_fault.log \
	  || { echo "scan-shift-bank-fault: the check failed for other reasons"; exit 1; }
	@echo "scan-shift-bank-fault: the check failed as it should"

# every chain of both levels, shifted through the top's ports with four copies of the repaired bank in the top.
# Both databases are read as they stand and are not rebuilt from here. The clock tree stage orders the chains
# again, so the final netlists go with the chain files that it writes.
.PHONY: scan-shift-top scan-shift-top-fault

SCAN_SHIFT_TOP_RTL := rtl/top/$(TOP).sv
SCAN_SHIFT_PACKAGE := rtl/common/compactor_pkg.sv

$(SCAN_SHIFT_BUILD)/$(TOP).digest: FORCE
	@test -f $(TOP_FINAL_DB) || { echo "scan-shift-top: $(TOP_FINAL_DB) is missing"; exit 1; }
	$(call digest,$(TOP_FINAL_DB),$(PNR_VERSION))

$(SCAN_SHIFT_BUILD)/$(BANK)_final.digest: FORCE
	@test -f $(BANK_FINAL_DB) || { echo "scan-shift-top: $(BANK_FINAL_DB) is missing"; exit 1; }
	$(call digest,$(BANK_FINAL_DB),$(PNR_VERSION))

$(SCAN_SHIFT_BUILD)/$(TOP).v: $(SCAN_SHIFT_BUILD)/$(TOP).digest scripts/write_netlist.tcl
	$(call write_netlist,$(TOP_FINAL_DB),$@,$(SCAN_SHIFT_BUILD)/$(TOP)_netlist.log)

$(SCAN_SHIFT_BUILD)/$(BANK)_final.v: $(SCAN_SHIFT_BUILD)/$(BANK)_final.digest scripts/write_netlist.tcl
	$(call write_netlist,$(BANK_FINAL_DB),$@,$(SCAN_SHIFT_BUILD)/$(BANK)_final_netlist.log)

# work folder, options
scan_shift_top = $(call scan_shift,$(SCAN_SHIFT_BUILD)/$(TOP).v,$(TOP_BUILD)/scan_chains_final.txt,$(1),\
  --block $(SCAN_SHIFT_BUILD)/$(BANK)_final.v --block-chains $(BANK_BUILD)/scan_chains_final.txt \
  --rtl $(SCAN_SHIFT_TOP_RTL) --package $(SCAN_SHIFT_PACKAGE) $(2))

scan-shift-top: $(SCAN_SHIFT_BUILD)/$(TOP).v $(SCAN_SHIFT_BUILD)/$(BANK)_final.v
	$(call scan_shift_top,$(SCAN_SHIFT_BUILD)/$(TOP))

# the check must fail once two scan inputs of the top's own chains are swapped
scan-shift-top-fault: $(SCAN_SHIFT_BUILD)/$(TOP).v $(SCAN_SHIFT_BUILD)/$(BANK)_final.v
	@if { $(call scan_shift_top,$(SCAN_SHIFT_BUILD)/$(TOP)_fault,--swap); } \
	  > $(SCAN_SHIFT_BUILD)/$(TOP)_fault.log 2>&1; then \
	  cat $(SCAN_SHIFT_BUILD)/$(TOP)_fault.log; echo "scan-shift-top-fault: the check passed a broken chain"; exit 1; fi
	@grep -E '^(fault|FAIL chain|scan shift)' $(SCAN_SHIFT_BUILD)/$(TOP)_fault.log
	@grep -q '^fault: scan inputs' $(SCAN_SHIFT_BUILD)/$(TOP)_fault.log \
	  && grep -q '^FAIL chain' $(SCAN_SHIFT_BUILD)/$(TOP)_fault.log \
	  || { echo "scan-shift-top-fault: the check failed for other reasons"; exit 1; }
	@echo "scan-shift-top-fault: the check failed as it should"

FOUR_STATE_BUILD := $(BUILD)/four_state
FOUR_STATE_DESIGN ?= designs/compactor.json
four_state_files = $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
  $(FOUR_STATE_DESIGN))
FOUR_STATE_FAULT_FILE := rtl/top/axi_write_master.sv

four-state:
	$(FOUR_STATE_RUN) $(FOUR_STATE_BUILD)/check $(SIM_MACRO_MODELS) $(four_state_files)

# the check must fail once the AXI master's awvalid register loses its reset
four-state-fault:
	$(PYTHON) scripts/drop_reset.py $(FOUR_STATE_FAULT_FILE) address_valid $(FOUR_STATE_BUILD)/fault/$(notdir $(FOUR_STATE_FAULT_FILE))
	@if $(FOUR_STATE_RUN) $(FOUR_STATE_BUILD)/fault $(SIM_MACRO_MODELS) \
	  $(subst $(FOUR_STATE_FAULT_FILE),$(FOUR_STATE_BUILD)/fault/$(notdir $(FOUR_STATE_FAULT_FILE)),$(four_state_files)) \
	  > $(FOUR_STATE_BUILD)/fault.log 2>&1; then \
	  cat $(FOUR_STATE_BUILD)/fault.log; echo "four-state-fault: the check passed an unreset awvalid"; exit 1; fi
	@grep -E '^(FAIL|four-state)' $(FOUR_STATE_BUILD)/fault.log | tail -n 4
	@grep -q '^FAIL cycle [0-9]*: m_axi_awvalid is x' $(FOUR_STATE_BUILD)/fault.log \
	  || { cat $(FOUR_STATE_BUILD)/fault.log; echo "four-state-fault: the check failed for other reasons"; exit 1; }
	@echo "four-state-fault: the check failed as it should"

# unit checks: testbenches of single units and proofs on their counters, for corners that no bench run reaches
.PHONY: unit-checks unit-checks-fault
UNIT_BUILD := $(BUILD)/unit
UNIT_CASES := tests/cases/unit
UNIT_BENCHES := wave_retire byte_count
UNIT_PROOFS := append_pointer broadcast dropped lite_read
UNIT_CHECKS := $(addprefix bench-,$(UNIT_BENCHES)) $(addprefix proof-,$(UNIT_PROOFS))
SBY ?= sby
UNIT_PROOF_RUN = SBY=$(SBY) scripts/unit_proof.sh

UNIT_RTL_wave_retire := rtl/top/wave_retire.sv
UNIT_RTL_byte_count := rtl/top/append_pointer.sv rtl/top/wave_retire.sv

# a fault run points these at its own folder and at the faulty copy of one source (SOURCE=COPY)
UNIT_WORK ?= $(UNIT_BUILD)
UNIT_SWAP ?=
unit_swapped = $(if $(UNIT_SWAP),$(patsubst $(firstword $(subst =, ,$(UNIT_SWAP))),$(lastword $(subst =, ,$(UNIT_SWAP))),$(1)),$(1))

unit-bench-%: FORCE
	$(UNIT_SIM_RUN) $(UNIT_WORK)/$* $* unit_$*_tb \
	  $(call unit_swapped,rtl/common/compactor_pkg.sv rtl/common/clock_gate.sv $(UNIT_RTL_$*)) $(UNIT_CASES)/$*_tb.sv

unit-proof-%: FORCE
	$(UNIT_PROOF_RUN) $(UNIT_WORK)/proof $(UNIT_CASES)/$*.sby $(UNIT_SWAP)

# every check runs, and the list of failed ones ends the run
unit-checks:
	@failed=""; \
	for check in $(UNIT_CHECKS); do \
	  $(MAKE) --no-print-directory unit-$$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "unit-checks: FAIL in$$failed"; exit 1; fi; \
	echo "unit-checks: PASS, $(words $(UNIT_CHECKS)) checks"

# Each check must fail on a fault planted in a scratch copy of the RTL, and a check must also fail when its tool is
# missing or ends without a verdict. The first fault is the surviving mutant of the sign-off draw in wave_retire.
UNIT_FAULT := $(UNIT_BUILD)/fault
UNIT_RTL_FAULTS := retire_bytes_bit_24 line_count_bit_7 byte_count_bit_24 byte_count_carry_31 tag_carry_31 \
  dropped_wraps dropped_read_bit_31
UNIT_TOOL_FAULTS := missing_simulator silent_simulator missing_prover silent_prover

unit_fault_check_retire_bytes_bit_24 := bench-wave_retire
unit_fault_file_retire_bytes_bit_24 := rtl/top/wave_retire.sv
unit_fault_line_retire_bytes_bit_24 := FAIL edge [0-9]+: wave [0-3] reported 0x[0-9a-f]{8} bytes, expected 0x[0-9a-f]{8}
unit_fault_check_line_count_bit_7 := bench-wave_retire
unit_fault_file_line_count_bit_7 := rtl/top/wave_retire.sv
unit_fault_line_line_count_bit_7 := FAIL edge [0-9]+: wave [0-3] reported with [0-9]+ lines unanswered
unit_fault_check_byte_count_bit_24 := bench-byte_count
unit_fault_file_byte_count_bit_24 := rtl/top/append_pointer.sv
unit_fault_line_byte_count_bit_24 := FAIL edge [0-9]+: wave [0-3] reported 0x[0-9a-f]{8} bytes after appending [0-9]+
unit_fault_check_byte_count_carry_31 := proof-append_pointer
unit_fault_file_byte_count_carry_31 := rtl/top/append_pointer.sv
unit_fault_line_byte_count_carry_31 := failed assertion .*byte_count_data
unit_fault_check_tag_carry_31 := proof-broadcast
unit_fault_file_tag_carry_31 := rtl/top/bank_broadcast.sv
unit_fault_line_tag_carry_31 := failed assertion .*data_tag
unit_fault_check_dropped_wraps := proof-dropped
unit_fault_file_dropped_wraps := rtl/top/layout_lookup.sv
unit_fault_line_dropped_wraps := failed assertion .*count_saturated
unit_fault_check_dropped_read_bit_31 := proof-lite_read
unit_fault_file_dropped_read_bit_31 := rtl/top/lite_slave.sv
unit_fault_line_dropped_read_bit_31 := failed assertion .*read_dropped

unit_fault_check_missing_simulator := bench-wave_retire
unit_fault_args_missing_simulator := UNIT_SIMULATOR=$(UNIT_FAULT)/missing_simulator/none
unit_fault_line_missing_simulator := ^unit wave_retire: FAIL, .* was not found
unit_fault_check_silent_simulator := bench-wave_retire
unit_fault_args_silent_simulator := UNIT_SIMULATOR=true
unit_fault_line_silent_simulator := ^unit wave_retire: FAIL \(exit 0, no verdict\)
unit_fault_check_missing_prover := proof-dropped
unit_fault_args_missing_prover := SBY=$(UNIT_FAULT)/missing_prover/none
unit_fault_line_missing_prover := ^unit proof dropped: FAIL, .* was not found
unit_fault_check_silent_prover := proof-dropped
unit_fault_args_silent_prover := SBY=true
unit_fault_line_silent_prover := ^unit proof dropped prove: FAIL \(no result\)

unit-checks-fault: $(addprefix unit-fault-,$(UNIT_RTL_FAULTS) $(UNIT_TOOL_FAULTS))
	@echo "unit-checks-fault: every check failed on its fault"

unit-fault-%: FORCE
	@rm -rf $(UNIT_FAULT)/$* && mkdir -p $(UNIT_FAULT)/$*
	$(if $(unit_fault_file_$*),$(PYTHON) scripts/unit_fault.py $* $(UNIT_FAULT)/$*/$(notdir $(unit_fault_file_$*)))
	@if $(MAKE) --no-print-directory unit-$(unit_fault_check_$*) UNIT_WORK=$(UNIT_FAULT)/$* $(unit_fault_args_$*) \
	  $(if $(unit_fault_file_$*),UNIT_SWAP=$(unit_fault_file_$*)=$(UNIT_FAULT)/$*/$(notdir $(unit_fault_file_$*))) \
	  > $(UNIT_FAULT)/$*.log 2>&1; then \
	  cat $(UNIT_FAULT)/$*.log; echo "unit-checks-fault: $(unit_fault_check_$*) passed with the fault $*"; exit 1; fi
	@grep -E '^(ERROR|unit)|failed assertion' $(UNIT_FAULT)/$*.log | head -n 6
	@grep -qE '$(unit_fault_line_$*)' $(UNIT_FAULT)/$*.log \
	  || { echo "unit-checks-fault: $(unit_fault_check_$*) failed on $* for other reasons"; exit 1; }
	@echo "unit-checks-fault: $(unit_fault_check_$*) failed on $* as it should"

# Equivalence from reset of mutants that the bench does not catch, each proved on the smallest unit whose outputs
# agree, against the released rtl. Where the unit needs the rules of its surroundings, a wrapper in the proof folder
# holds them and SBY proves it. Mutants that change an output show their trace in proofs-difference instead, after the
# same search on two unchanged units has found nothing.
.PHONY: proofs proofs-fault proofs-difference proofs-bank
PROOF_BUILD := $(BUILD)/proofs
PROOFS := picker_step1 slot_followed_reset slot_eligible slot_full_reset slot_ready_after_reset slot_waiting
PROOFS_SBY := picker_partial_offer_rule drain_waves_valid
PROOF_FAULTS := picker_all slot_valid_reset slot_tag_gate_open slot_full_reset_inverted \
  slot_followed_reset_inverted slot_ready_valid_reset picker_partial_offer slot_waiting_low
PROOF_FAULTS_SBY := picker_pick_valid_rule drain_count_without_take drain_word_unmasked
PROOF_DIFFERENCE_CYCLES ?= 4
PROOF_SBY_RUN = PYTHON=$(PYTHON) SBY=$(SBY) MUTANT_PROOF_BUDGET_S=$(MUTANT_PROOF_BUDGET_S) tests/cases/proofs/prove.sh
PROOF_PAIR_SOURCES := rtl/common/compactor_pkg.sv tb/macro_monitor_pkg.sv tb/fakeregfile_128x64.sv \
  tests/cases/proofs/bank_pair_tb.sv

proofs:
	@failed=""; \
	for mutant in $(PROOFS); do \
	  $(MUTANT_PROOF_RUN) $$mutant $(PROOF_BUILD)/$$mutant proved || failed="$$failed $$mutant"; \
	done; \
	for mutant in $(PROOFS_SBY); do \
	  $(PROOF_SBY_RUN) $$mutant $(PROOF_BUILD)/$$mutant proved || failed="$$failed $$mutant"; \
	done; \
	if [ -n "$$failed" ]; then echo "proofs: FAIL, not proved:$$failed"; exit 1; fi; \
	echo "proofs: PASS, $(words $(PROOFS) $(PROOFS_SBY)) mutants proved equivalent"

# each must be found unequal: the first bank mutant on all eight group reads, a slot whose valid bit ignores the
# reset, a slot whose tag clock gate is always open, slots whose full or followed bit loads only in reset, a slot that
# is ready after a reset edge, a slot whose wait for its predecessor is never cleared, the picker's partial offer
# kept through the reset without the bank's rules, and with them a partial pick kept through the reset, a drain side
# that counts waves without a take, and the top's drain with the tag macro's write data compared while it is not
# written
proofs-fault:
	@failed=""; \
	for mutant in $(PROOF_FAULTS); do \
	  $(MUTANT_PROOF_RUN) $$mutant $(PROOF_BUILD)/fault/$$mutant differs || failed="$$failed $$mutant"; \
	done; \
	for mutant in $(PROOF_FAULTS_SBY); do \
	  $(PROOF_SBY_RUN) $$mutant $(PROOF_BUILD)/fault/$$mutant differs || failed="$$failed $$mutant"; \
	done; \
	if [ -n "$$failed" ]; then echo "proofs-fault: FAIL, not found unequal:$$failed"; exit 1; fi; \
	echo "proofs-fault: PASS, $(words $(PROOF_FAULTS) $(PROOF_FAULTS_SBY)) observable mutants found unequal"

# Bank mutants 92 and 23 (seed 2) differ only in drain_waves while drain_valid is low, which the top's drain never
# takes. Each proof takes about 8 minutes, so they run side by side and apart from the proofs, and mutant 92 must be found unequal on
# the same bank once drain_waves is compared in every cycle.
PROOFS_BANK := bank_waves_reset_valid bank_waves_bit0_valid
PROOF_FAULTS_BANK := bank_waves_reset
PROOF_BANK_BUDGET_S ?= 1200
PROOF_BANK_RUN = PYTHON=$(PYTHON) SBY=$(SBY) MUTANT_PROOF_BUDGET_S=$(PROOF_BANK_BUDGET_S) tests/cases/proofs/prove.sh

PROOF_BANK_JOBS ?= 3

proofs-bank:
	@$(MAKE) --no-print-directory -k -j$(PROOF_BANK_JOBS) --output-sync=target \
	  $(addprefix proof-bank-proved-,$(PROOFS_BANK)) $(addprefix proof-bank-differs-,$(PROOF_FAULTS_BANK)) \
	  || { echo "proofs-bank: FAIL"; exit 1; }
	@echo "proofs-bank: PASS, $(words $(PROOFS_BANK)) mutants proved, $(words $(PROOF_FAULTS_BANK)) found unequal"

proof-bank-proved-%:
	@$(PROOF_BANK_RUN) $* $(PROOF_BUILD)/$* proved

proof-bank-differs-%:
	@$(PROOF_BANK_RUN) $* $(PROOF_BUILD)/fault/$* differs

# the write buffer's credit needs 128 reservations, so its search runs 133 cycles
proofs-difference:
	PYTHON=$(PYTHON) tests/cases/proofs/difference.sh bank_none $(PROOF_BUILD)/difference/bank_none none \
	  $(PROOF_DIFFERENCE_CYCLES)
	PYTHON=$(PYTHON) tests/cases/proofs/difference.sh bank_waves_reset $(PROOF_BUILD)/difference/bank_waves_reset found \
	  $(PROOF_DIFFERENCE_CYCLES)
	PYTHON=$(PYTHON) tests/cases/proofs/difference.sh buffer_credit $(PROOF_BUILD)/difference/buffer_credit found 133
	PYTHON=$(PYTHON) tests/cases/proofs/pair.sh bank_none $(PROOF_BUILD)/pair/bank_none
	$(UNIT_SIM_RUN) $(PROOF_BUILD)/pair/bank_none bank_pair bank_pair_tb $(PROOF_PAIR_SOURCES) \
	  $(PROOF_BUILD)/pair/bank_none/pair.v
	PYTHON=$(PYTHON) tests/cases/proofs/pair.sh bank_followed_reset_inverted \
	  $(PROOF_BUILD)/pair/bank_followed_reset_inverted
	$(UNIT_SIM_RUN) $(PROOF_BUILD)/pair/bank_followed_reset_inverted bank_pair bank_pair_tb $(PROOF_PAIR_SOURCES) \
	  $(PROOF_BUILD)/pair/bank_followed_reset_inverted/pair.v +differs

# flat timing of both levels on extracted parasitics, and the specification's targets that sign-off does not measure
.PHONY: flat-timing flat-timing-sessions flat-timing-fault project-checks project-checks-fault

FLAT_BUILD := $(BUILD)/flat_timing
FLAT_MODES := func shift
FLAT_CORNERS := SS FF
FLAT_SESSIONS := $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(FLAT_BUILD)/$(mode)_$(corner)/result.txt))
STA_RUN = sta -no_splash -no_init -exit -threads $(THREADS)
BANK_COPIES := 4

# the databases are read as they stand, never rebuilt from here; the bank's is the ECO's once that has run
TOP_FINAL_DB ?= $(TOP_BUILD)/final.odb
TOP_FINAL_SPEF ?= $(TOP_BUILD)/final.spef
BANK_FINAL_DB ?= $(firstword $(wildcard $(BANK_ROUTED_DB)) $(BANK_BUILD)/5_route.odb)
FLAT_INPUTS = $(TOP_FINAL_DB) $(TOP_FINAL_SPEF) $(BANK_FINAL_DB) $(addprefix $(FLAT_BUILD)/,$(TOP).v $(BANK).v $(BANK).spef)

$(FLAT_BUILD)/$(TOP).digest: FORCE
	@test -f $(TOP_FINAL_DB) || { echo "flat-timing: $(TOP_FINAL_DB) is missing"; exit 1; }
	$(call digest,$(TOP_FINAL_DB),$(PNR_VERSION))

$(FLAT_BUILD)/$(BANK).digest: FORCE
	@test -f $(BANK_FINAL_DB) || { echo "flat-timing: $(BANK_FINAL_DB) is missing"; exit 1; }
	$(call digest,$(BANK_FINAL_DB),$(PNR_VERSION))

$(FLAT_BUILD)/$(TOP).v: $(FLAT_BUILD)/$(TOP).digest scripts/write_netlist.tcl
	$(call write_netlist,$(TOP_FINAL_DB),$@,$(FLAT_BUILD)/$(TOP)_netlist.log)

$(FLAT_BUILD)/$(BANK).v: $(FLAT_BUILD)/$(BANK).digest scripts/write_netlist.tcl
	$(call write_netlist,$(BANK_FINAL_DB),$@,$(FLAT_BUILD)/$(BANK)_netlist.log)

# the bank's flow writes no parasitics of its own
$(FLAT_BUILD)/$(BANK).spef: $(FLAT_BUILD)/$(BANK).digest scripts/write_spef.tcl
	$(call write_spef,$(BANK_FINAL_DB),$@,$(FLAT_BUILD)/$(BANK)_spef.log)

# one session for each mode and corner; a session that fails leaves no result, and the summary fails on that
flat_mode = $(firstword $(subst _, ,$(1)))
flat_corner = $(lastword $(subst _, ,$(1)))

$(FLAT_BUILD)/%/result.txt: $(FLAT_BUILD)/$(TOP).v $(FLAT_BUILD)/$(BANK).v $(FLAT_BUILD)/$(BANK).spef \
  scripts/flat_timing.tcl $(TOP_SDC) constraints/$(TOP).shift.sdc
	@mkdir -p $(@D)
	@rm -f $@
	-FLAT_OUT=$(@D) FLAT_MODE=$(call flat_mode,$*) FLAT_TOP=$(TOP) FLAT_BANK=$(BANK) FLAT_MACRO=$(basename $(notdir $(MACRO_LIB))) \
	FLAT_LIBS="$(call corner_libs,RVT LVT SLVT,$(call flat_corner,$*)) $(MACRO_LIB)" \
	FLAT_NETLISTS="$(FLAT_BUILD)/$(BANK).v $(FLAT_BUILD)/$(TOP).v" FLAT_TOP_SPEF=$(TOP_FINAL_SPEF) \
	FLAT_BANK_SPEF=$(FLAT_BUILD)/$(BANK).spef FLAT_SDC=constraints/$(TOP).$(call flat_mode,$*).sdc \
	$(STA_RUN) scripts/flat_timing.tcl > $(@D)/sta.log 2>&1

flat-timing-sessions: $(FLAT_SESSIONS)

# the summary follows every session that could run, and fails on a missing input or result
flat-timing:
	-$(MAKE) --no-print-directory -k flat-timing-sessions
	$(PYTHON) scripts/flat_timing_summary.py --build $(FLAT_BUILD) --modes $(FLAT_MODES) --banks $(BANK_COPIES) \
	  --inputs $(FLAT_INPUTS)

# the summary must fail on a copy of the results with func setup at SS lowered to +30 ps and func hold at FF to +3 ps
FLAT_FAULT := $(FLAT_BUILD)/fault

flat-timing-fault:
	$(PYTHON) scripts/flat_timing_fault.py --build $(FLAT_BUILD) --modes $(FLAT_MODES) --out $(FLAT_FAULT)
	@if $(PYTHON) scripts/flat_timing_summary.py --build $(FLAT_FAULT) --modes $(FLAT_MODES) --banks $(BANK_COPIES) \
	  --inputs $(FLAT_INPUTS) > $(FLAT_FAULT)/summary.log 2>&1; then \
	  cat $(FLAT_FAULT)/summary.log; echo "flat-timing-fault: the summary passed doctored results"; exit 1; fi
	@grep -E '^(bounds|FAIL|flat timing)' $(FLAT_FAULT)/summary.log
	@grep -q '^FAIL func SS: setup WNS .*, under the setup bound' $(FLAT_FAULT)/summary.log \
	  && grep -q '^FAIL func FF: hold WNS .*, under the hold bound' $(FLAT_FAULT)/summary.log \
	  || { echo "flat-timing-fault: the summary failed for other reasons"; exit 1; }
	@echo "flat-timing-fault: the summary failed as it should"

PROJECT_BUILD := $(BUILD)/project_checks
SIGNOFF_BUILD ?= $(BUILD)/signoff
TOP_FINAL_DEF ?= $(TOP_BUILD)/final.def
BANK_FINAL_DEF ?= $(if $(wildcard $(BANK_ROUTED_DB)),$(BANK_BUILD)/final.def,$(BANK_BUILD)/5_route.def)
IR_REPORTS ?= $(SIGNOFF_BUILD)/$(BANK)/report.json $(SIGNOFF_BUILD)/$(TOP)/report.json
BENCH_REPORT ?= $(SIGNOFF_BUILD)/$(TOP)/report.json
PROJECT_CHECKS := slvt utilization channels aspect hold_buffers clock ir m7 latency

# every register of both levels is held to a window around their mean, because every bank port path crosses the
# levels; the release's bounds are tighter than sign-off's window of 50 ps for registers on port paths (ASAP7: 5%
# of the 1 ns period)
CLOCK_WINDOW_SS_PS := 35
CLOCK_WINDOW_FF_PS := 25

project_checks = $(PYTHON) scripts/project_checks.py --bank $(BANK) --banks $(BANK_COPIES) --lefs $(PNR_LEFS) $(BANK_BUILD)/$(BANK).lef \
  --settings flow/lib/settings.tcl --clock-window SS=$(CLOCK_WINDOW_SS_PS) FF=$(CLOCK_WINDOW_FF_PS) \
  --track-check "$(CHECK_RUN) scripts/check_reservation.tcl"

project-checks:
	@mkdir -p $(PROJECT_BUILD)
	$(project_checks) --bank-def $(BANK_FINAL_DEF) --top-def $(TOP_FINAL_DEF) --flat $(FLAT_BUILD) \
	  --ir-reports $(IR_REPORTS) --bench-report $(BENCH_REPORT) --out $(PROJECT_BUILD) 2>&1 | tee $(PROJECT_BUILD)/checks.log

# each check must fail on its own planted fault: SLVT cells, a doubled core and added hold buffers in the bank, a
# wider channel, a taller die, a moved M7 blockage and an M7 pin on a reserved track at the top, banks clocked early,
# drops that add to over 3% and a late bank in the bench
PROJECT_FAULT := $(PROJECT_BUILD)/fault

project-checks-fault:
	$(PYTHON) scripts/project_checks_fault.py --bank $(BANK) --banks $(BANK_COPIES) --bank-def $(BANK_FINAL_DEF) \
	  --top-def $(TOP_FINAL_DEF) --out $(PROJECT_FAULT)
	@if $(project_checks) --bank-def $(PROJECT_FAULT)/bank.def --top-def $(PROJECT_FAULT)/top.def --flat $(PROJECT_FAULT)/flat \
	  --ir-reports $(PROJECT_FAULT)/bank_report.json $(PROJECT_FAULT)/top_report.json \
	  --bench-report $(PROJECT_FAULT)/bench_report.json --out $(PROJECT_FAULT) > $(PROJECT_FAULT)/checks.log 2>&1; then \
	  cat $(PROJECT_FAULT)/checks.log; echo "project-checks-fault: the checks passed doctored inputs"; exit 1; fi
	@cat $(PROJECT_FAULT)/checks.log
	@for check in $(PROJECT_CHECKS); do \
	  grep -q "^FAIL $$check: " $(PROJECT_FAULT)/checks.log && ! grep -q "^FAIL $$check: .*(could not run)$$" $(PROJECT_FAULT)/checks.log \
	    || { echo "project-checks-fault: $$check did not fail on its fault"; exit 1; }; \
	done
	@echo "project-checks-fault: every check failed on its fault"

# Spare groups of both levels against their plan: every group complete and in place, inputs tied, outputs open,
# flops on their chains, every cell within reach of a group. The final check writes the lists for the hand-off.
.PHONY: check-spares check-spares-placed check-spares-fault
SPARE_GROUPS_$(BANK) := 17
SPARE_GROUPS_$(TOP) := 14
SPARE_REACH_UM := 30
SPARE_FAULT := $(BANK_BUILD)/spare_fault

# level, DEF, extra LEFs, list
spare_check = $(PYTHON) scripts/check_spares.py --level $(1) --def $(2) --plan $(BUILD)/$(1)/spares.txt \
  --lefs $(PNR_LEFS) $(3) --groups $(SPARE_GROUPS_$(1)) --reach $(SPARE_REACH_UM) --list $(4)

check-spares:
	@mkdir -p $(HANDOFF_BUILD)/$(BANK) $(HANDOFF_BUILD)/$(TOP)
	$(call spare_check,$(BANK),$(BANK_FINAL_DEF),,$(HANDOFF_BUILD)/$(BANK)/$(BANK).spares.txt)
	$(call spare_check,$(TOP),$(TOP_FINAL_DEF),$(BANK_BUILD)/$(BANK).lef,$(HANDOFF_BUILD)/$(TOP)/$(TOP).spares.txt)

check-spares-placed: $(BANK_BUILD)/placed.def
	@mkdir -p $(SPARE_FAULT)
	$(call spare_check,$(BANK),$<,,$(SPARE_FAULT)/placed.spares.txt)

# the check must fail on a copy of the placed bank with a spare removed, one moved, a gate input and a flop's D on
# a logic net and a gate output driving it
check-spares-fault: $(BANK_BUILD)/placed.def
	@mkdir -p $(SPARE_FAULT)
	$(PYTHON) scripts/check_spares_fault.py $< $(SPARE_FAULT)/fault.def
	@if $(call spare_check,$(BANK),$(SPARE_FAULT)/fault.def,,$(SPARE_FAULT)/fault.spares.txt) > $(SPARE_FAULT)/fault.log 2>&1; then \
	  cat $(SPARE_FAULT)/fault.log; echo "check-spares-fault: the check passed a doctored layout"; exit 1; fi
	@cat $(SPARE_FAULT)/fault.log
	@grep -q 'spare_5_nand2_2 of group 5 is missing' $(SPARE_FAULT)/fault.log \
	  && grep -q 'spare_7_xor2_0 is FIXED at .*, planned fixed at' $(SPARE_FAULT)/fault.log \
	  && grep -q "spare_3_inv_0/A is on .*, not on the group's tielo" $(SPARE_FAULT)/fault.log \
	  && grep -q "spare_4_flop_1/D is on .*, not on the group's tielo" $(SPARE_FAULT)/fault.log \
	  && grep -q 'spare_9_nor2_1/Y drives' $(SPARE_FAULT)/fault.log \
	  || { echo "check-spares-fault: the check failed for other reasons"; exit 1; }
	@echo "check-spares-fault: the check failed as it should"

# Hand-off views of both levels for chip integration, from the databases that were signed off. Each level gets its
# GDS, abstract, a timing view and parasitics per corner, its final netlist and plain constraints per mode.
.PHONY: handoff check-abstract check-abstract-fault
HANDOFF_BUILD := $(BUILD)/handoff
HANDOFF_CORNERS := SS TT FF
HANDOFF_MODES := func shift
HANDOFF_LOGS := $(HANDOFF_BUILD)/logs
handoff_views = $(addprefix $(HANDOFF_BUILD)/$(1)/$(1),.gds .lef .v $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib _$(corner).spef) \
  $(foreach mode,$(HANDOFF_MODES),.$(mode).sdc))
HANDOFF_VIEWS := $(call handoff_views,$(BANK)) $(call handoff_views,$(TOP))

handoff: $(HANDOFF_BUILD)/views.txt check-abstract

# the spare lists come from the spare check, which runs each time
$(HANDOFF_BUILD)/views.txt: $(HANDOFF_VIEWS) check-spares
	cd $(HANDOFF_BUILD) && find $(BANK) $(TOP) -type f -printf '%12s  %p\n' | sort -k 2 > views.txt
	cat $@

# the bank's views as the top was built and signed off with them
$(HANDOFF_BUILD)/$(BANK)/$(BANK).gds: $(BANK_BUILD)/$(BANK).gds
	@mkdir -p $(@D) $(HANDOFF_LOGS)
	cp $< $@

$(HANDOFF_BUILD)/$(BANK)/$(BANK).lef: $(BANK_BUILD)/$(BANK).lef
	@mkdir -p $(@D) $(HANDOFF_LOGS)
	cp $< $@

$(HANDOFF_BUILD)/$(BANK)/$(BANK)_%.lib: $(BANK_BUILD)/$(BANK)_%.lib
	@mkdir -p $(@D) $(HANDOFF_LOGS)
	cp $< $@

# the top's stream holds the banks' layout; the register file macros stay black boxes as the kit gives them
$(HANDOFF_BUILD)/$(TOP)/$(TOP).gds: $(TOP_BUILD)/$(TOP).gds
	@mkdir -p $(@D) $(HANDOFF_LOGS)
	cp $< $@

$(HANDOFF_BUILD)/$(TOP)/$(TOP).lef: $(TOP_FINAL_DEF) $(BANK_BUILD)/$(BANK).lef flow/lib/top_abstract.py
	@mkdir -p $(@D) $(HANDOFF_LOGS)
	$(GDS_PYTHON) flow/lib/top_abstract.py --def $< --lef $(PNR_LEFS) $(BANK_BUILD)/$(BANK).lef \
	  --setup flow/$(TOP)/setup.tcl --output $@ 2>&1 | tee $(HANDOFF_LOGS)/$(TOP)_abstract.log

# the top's timing views, each corner in a session of its own with the bank's view of that corner
$(TOP_BUILD)/abstract.sdc: $(TOP_SDC)
	@mkdir -p $(@D) $(HANDOFF_LOGS)
	grep -v '^[[:space:]]*set_driving_cell' $< > $@

$(HANDOFF_BUILD)/$(TOP)/$(TOP)_%.lib: $(TOP_FINAL_DB) $(TOP_BUILD)/abstract.sdc $(BANK_BUILD)/$(BANK)_%.lib flow/lib/abstract.tcl
	@mkdir -p $(@D) $(HANDOFF_LOGS)
	BLOCK=$(TOP) BUILD_DIR=$(TOP_BUILD)/handoff_$* PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS) \
	ABSTRACT_DB=$< ABSTRACT_SDC=$(TOP_BUILD)/abstract.sdc ABSTRACT_CORNER=$* ABSTRACT_LIB=$@ \
	ABSTRACT_LIBS="$(call corner_libs,RVT LVT SLVT,$*) $(MACRO_LIB) $(BANK_BUILD)/$(BANK)_$*.lib" \
	$(PNR_RUN) flow/lib/abstract.tcl 2>&1 | tee $(HANDOFF_LOGS)/$(TOP)_abstract_$*.log

# final netlists, as flat timing reads them
$(HANDOFF_BUILD)/$(BANK)/$(BANK).v: $(FLAT_BUILD)/$(BANK).v
	@mkdir -p $(@D) $(HANDOFF_LOGS)
	cp $< $@

$(HANDOFF_BUILD)/$(TOP)/$(TOP).v: $(FLAT_BUILD)/$(TOP).v
	@mkdir -p $(@D) $(HANDOFF_LOGS)
	cp $< $@

# The kit has one set of extraction rules, so the slow, typical and fast parasitics are the same extraction
$(HANDOFF_BUILD)/$(BANK)/$(BANK)_%.spef: $(FLAT_BUILD)/$(BANK).spef
	@mkdir -p $(@D) $(HANDOFF_LOGS)
	cp $< $@

$(HANDOFF_BUILD)/$(TOP)/$(TOP)_%.spef: $(TOP_FINAL_SPEF)
	@mkdir -p $(@D) $(HANDOFF_LOGS)
	cp $< $@

# plain constraints of each level and mode, with the clock latency that their budgets assume
handoff_sdc = HANDOFF_SDC_CONSTRAINTS=constraints/$(1).$(2).sdc HANDOFF_SDC_OUTPUT=$@ HANDOFF_SDC_HELPER=$(SDC_HELPER_DIR)/sdc.tcl \
  HANDOFF_SDC_DEF=$(3) HANDOFF_SDC_SPEF=$(4) HANDOFF_SDC_LEFS="$(PNR_LEFS) $(5)" \
  HANDOFF_SDC_SLOW_LIBS="$(call corner_libs,RVT LVT SLVT,SS) $(MACRO_LIB) $(6)" \
  HANDOFF_SDC_FAST_LIBS="$(call corner_libs,RVT LVT SLVT,FF) $(MACRO_LIB) $(7)" \
  $(CHECK_RUN) scripts/handoff_sdc.tcl 2>&1 | tee $(HANDOFF_LOGS)/$(1)_$(2)_sdc.log

$(HANDOFF_BUILD)/$(BANK)/$(BANK).%.sdc: constraints/$(BANK).%.sdc $(BANK_FINAL_DEF) $(FLAT_BUILD)/$(BANK).spef scripts/handoff_sdc.tcl
	@mkdir -p $(@D) $(HANDOFF_LOGS)
	$(call handoff_sdc,$(BANK),$*,$(BANK_FINAL_DEF),$(FLAT_BUILD)/$(BANK).spef)

$(HANDOFF_BUILD)/$(TOP)/$(TOP).%.sdc: constraints/$(TOP).%.sdc $(TOP_FINAL_DEF) $(TOP_FINAL_SPEF) scripts/handoff_sdc.tcl
	@mkdir -p $(@D) $(HANDOFF_LOGS)
	$(call handoff_sdc,$(TOP),$*,$(TOP_FINAL_DEF),$(TOP_FINAL_SPEF),$(BANK_BUILD)/$(BANK).lef,\
	  $(BANK_BUILD)/$(BANK)_SS.lib,$(BANK_BUILD)/$(BANK)_FF.lib)

# the top's abstract held to the routed top: outline, pins, layers and sides, and the reserved M7 tracks left open
abstract_check = ABSTRACT_CHECK_DEF=$(TOP_FINAL_DEF) ABSTRACT_CHECK_LEFS="$(PNR_LEFS) $(BANK_BUILD)/$(BANK).lef" \
  ABSTRACT_CHECK_LEF=$(1) ABSTRACT_CHECK_SETUP=flow/$(TOP)/setup.tcl $(CHECK_RUN) scripts/check_abstract.tcl

check-abstract: $(HANDOFF_BUILD)/$(TOP)/$(TOP).lef
	$(call abstract_check,$<) 2>&1 | tee $(HANDOFF_LOGS)/check_abstract.log
	@tail -n 1 $(HANDOFF_LOGS)/check_abstract.log | grep -q '^abstract check: PASS$$'

# the check must fail on a copy with a pin renamed, a pin moved to another layer and an obstruction on a reserved track
ABSTRACT_FAULT := $(HANDOFF_BUILD)/fault

check-abstract-fault: $(HANDOFF_BUILD)/$(TOP)/$(TOP).lef
	@mkdir -p $(ABSTRACT_FAULT)
	$(PYTHON) scripts/check_abstract_fault.py $< $(ABSTRACT_FAULT)/$(TOP).lef
	@if $(call abstract_check,$(ABSTRACT_FAULT)/$(TOP).lef) > $(ABSTRACT_FAULT)/check.log 2>&1; then \
	  cat $(ABSTRACT_FAULT)/check.log; echo "check-abstract-fault: the check passed a doctored abstract"; exit 1; fi
	@grep -E '^(FAIL|abstract check)' $(ABSTRACT_FAULT)/check.log
	@test "$$(grep -c '^FAIL ' $(ABSTRACT_FAULT)/check.log)" -eq 3 && grep -q '^FAIL pin names:' $(ABSTRACT_FAULT)/check.log \
	  && grep -q '^FAIL pin layer:' $(ABSTRACT_FAULT)/check.log && grep -q '^FAIL reserved tracks:' $(ABSTRACT_FAULT)/check.log \
	  || { echo "check-abstract-fault: the check failed for other reasons"; exit 1; }
	@echo "check-abstract-fault: the check failed as it should"

# Everything from a clean checkout: both levels to GDS with their repair stages and the bank's views, the sign-off
# command on the bank and then on the top (whose check of levels reads the bank's report), and the project's own
# checks. Every step runs even when one before it fails, and the list of failed steps ends the run. A level whose
# misses are all listed as pending ends in SIGNOFF OPEN, which the command passes and this target does not.
.PHONY: signoff release views signoff-bank signoff-top record record-bank record-top
SIGNOFF_JOBS ?= 6
SIGNOFF_STEPS := signoff-bank signoff-top flat-timing scan-shift-bank scan-shift-top four-state unit-checks proofs proofs-bank \
  equivalence-bank check-floorplan check-spares project-checks handoff

views: gds-bank abstract-bank gds-top

# The signing run compares its figures with the committed runs/signoff.csv. A release applies the release bars as
# well, under which no item may stay open.
SIGNOFF_FLAGS ?=

signoff-bank signoff-top: signoff-%:
	@mkdir -p $(SIGNOFF_BUILD)
	signoff run signoff/$(if $(filter bank,$*),$(BANK),$(TOP)).toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_JOBS) \
	  2>&1 | tee $(SIGNOFF_BUILD)/$*.log
	@grep -q '^SIGNOFF PASS' $(SIGNOFF_BUILD)/$*.log || { echo "$@: no SIGNOFF PASS"; exit 1; }

# Renews runs/signoff.csv from whole runs on the present build, after a change that moves the figures; commit the
# file after it. The bank's run comes first, because the top's check of levels reads the bank's report.
record: record-bank record-top

record-bank record-top: record-%:
	@mkdir -p $(SIGNOFF_BUILD)
	signoff run signoff/$(if $(filter bank,$*),$(BANK),$(TOP)).toml --record -j $(SIGNOFF_JOBS) \
	  2>&1 | tee $(SIGNOFF_BUILD)/record_$*.log
	@grep -q '^SIGNOFF PASS' $(SIGNOFF_BUILD)/record_$*.log || { echo "$@: no SIGNOFF PASS"; exit 1; }

signoff: views
	@failed=""; \
	for step in $(SIGNOFF_STEPS); do \
	  echo "signoff: $$step"; \
	  $(MAKE) --no-print-directory $$step || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff: FAIL in$$failed"; exit 1; fi; \
	echo "signoff: PASS, both levels signed off and every project check passed"

# RELEASE_FLAGS=--record writes runs/signoff.csv from the release's own runs, for a release whose layout has changed
# since the last record
RELEASE_FLAGS ?=

release:
	$(MAKE) --no-print-directory signoff SIGNOFF_FLAGS="--release $(RELEASE_FLAGS)"

# ECO rehearsals. Each copies rtl/ and tb/ into its own folder, applies its RTL and bench patches there and points
# the level's design at the copy; eco-copy-both takes both rehearsals into one copy for the assembled compactor.
# The ECO stage of a level lists the nets that its patch touches in touched.txt, one a line, and the rehearsal's
# sign-off configuration includes the goal on nets_rerouted written from that list.
.PHONY: eco-copy-error_status eco-copy-hold_gap eco-copy-both eco-goal-hold_gap eco-goal-error_status
ECO_BUILD := $(BUILD)/eco
ECO_PATCHES_both := error_status hold_gap
ECO_DESIGNS_error_status := $(TOP)
ECO_DESIGNS_hold_gap := $(BANK)
ECO_DESIGNS_both := $(TOP) $(BANK)

eco-copy-error_status eco-copy-hold_gap eco-copy-both: eco-copy-%:
	rm -rf $(ECO_BUILD)/$*/rtl $(ECO_BUILD)/$*/tb
	mkdir -p $(ECO_BUILD)/$*
	cp -r rtl tb $(ECO_BUILD)/$*/
	for name in $(or $(ECO_PATCHES_$*),$*); do \
	  for part in rtl bench; do \
	    patch -p1 --batch --fuzz=0 --no-backup-if-mismatch -d $(ECO_BUILD)/$* -i $(CURDIR)/eco/$$name/$$part.patch || exit 1; \
	  done; \
	done
	for design in $(ECO_DESIGNS_$*); do \
	  $(PYTHON) scripts/eco_design.py --design designs/$$design.json --copy $(ECO_BUILD)/$* \
	    --output $(ECO_BUILD)/$*/$(if $(ECO_PATCHES_$*),$$design,design).json || exit 1; \
	done

eco-goal-hold_gap: $(ECO_BUILD)/hold_gap/$(BANK)/nets_rerouted.toml
eco-goal-error_status: $(ECO_BUILD)/error_status/$(TOP)/nets_rerouted.toml

$(ECO_BUILD)/%/nets_rerouted.toml: $(ECO_BUILD)/%/touched.txt
	@test "$$(grep -c . $<)" -gt 0 || { echo "$<: no net listed"; exit 1; }
	printf '[[goal]]\nfigure = "nets_rerouted"\nmax = %d\n' "$$(grep -c . $<)" > $@

# The two rehearsals as one ECO of the assembled compactor: the bank's change judged by a whole sign-off run, then
# the top's on the patched bank's views and stream, whose check of levels reads that run; then flat timing and the
# project's checks (reserved M7 tracks, clock spread, hold buffers and the rest) on both patched levels.
.PHONY: eco-rehearsals eco-rehearsal-bank eco-rehearsal-top eco-rehearsal-flat eco-rehearsal-checks
ECO_REHEARSAL_STEPS := eco-copy-both eco-rehearsal-bank eco-rehearsal-top eco-rehearsal-flat eco-rehearsal-checks
ECO_BANK_OUT := $(ECO_BUILD)/hold_gap/$(BANK)
ECO_TOP_OUT := $(ECO_BUILD)/error_status/$(TOP)
eco_patched = FLAT_BUILD=$(ECO_BUILD)/flat_timing TOP_FINAL_DB=$(ECO_TOP_OUT)/final.odb TOP_FINAL_SPEF=$(ECO_TOP_OUT)/final.spef \
  BANK_FINAL_DB=$(ECO_BANK_OUT)/final.odb

eco-rehearsals:
	@failed=""; \
	for step in $(ECO_REHEARSAL_STEPS); do \
	  echo "eco-rehearsals: $$step"; \
	  $(MAKE) --no-print-directory $$step || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "eco-rehearsals: FAIL in$$failed"; exit 1; fi; \
	echo "eco-rehearsals: PASS, both rehearsals signed off with their frozen tables and checked on the assembled compactor"

eco-rehearsal-bank:
	$(MAKE) --no-print-directory eco-metal-bank ECO=hold_gap
	$(MAKE) --no-print-directory eco-goal-hold_gap
	signoff run signoff/eco/$(BANK)_hold_gap.toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_JOBS) 2>&1 | tee $(ECO_BUILD)/signoff_bank.log
	@grep -q '^SIGNOFF PASS' $(ECO_BUILD)/signoff_bank.log || { echo "$@: no SIGNOFF PASS"; exit 1; }

eco-rehearsal-top:
	$(MAKE) --no-print-directory eco-metal-top ECO=error_status BANK_ECO=hold_gap
	$(MAKE) --no-print-directory eco-goal-error_status
	signoff run signoff/eco/$(TOP)_eco.toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_JOBS) 2>&1 | tee $(ECO_BUILD)/signoff_top.log
	@grep -q '^SIGNOFF PASS' $(ECO_BUILD)/signoff_top.log || { echo "$@: no SIGNOFF PASS"; exit 1; }

eco-rehearsal-flat:
	$(MAKE) --no-print-directory flat-timing $(eco_patched)

eco-rehearsal-checks:
	$(MAKE) --no-print-directory project-checks $(eco_patched) PROJECT_BUILD=$(ECO_BUILD)/project_checks \
	  BANK_FINAL_DEF=$(ECO_BANK_OUT)/final.def TOP_FINAL_DEF=$(ECO_TOP_OUT)/final.def \
	  IR_REPORTS="$(SIGNOFF_BUILD)/$(BANK)_hold_gap/report.json $(SIGNOFF_BUILD)/$(TOP)_eco/report.json" \
	  BENCH_REPORT=$(SIGNOFF_BUILD)/$(TOP)_eco/report.json
