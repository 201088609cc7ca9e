# compactor, the top level, with the four banks as hardened blocks
TOP := compactor
TOP_BUILD := $(BUILD)/$(TOP)
TOP_DESIGN ?= designs/$(TOP).json
TOP_SDC ?= constraints/$(TOP).func.sdc
top_files = $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(TOP_DESIGN))
top_env = BUILD_DIR=$(TOP_BUILD) BANK_DIR=$(BANK_BUILD) MACRO_LEF=$(LAYOUT_MACRO_LEF) PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS)
TOP_SCRIPTS := $(addprefix flow/$(TOP)/,setup.tcl check_tracks.tcl) $(addprefix flow/lib/,settings.tcl procs.tcl scan.tcl spares.tcl top_scan.tcl top_clock.tcl top_report.tcl)
TOP_BANK_VIEWS := $(BANK_BUILD)/$(BANK).lef $(foreach corner,SS TT FF,$(BANK_BUILD)/$(BANK)_$(corner).lib)

.PHONY: synth-top floorplan-top pdn-top place-top cts-top route-top eco-top gds-top picture-top

synth-top: $(TOP_BUILD)/synth.v
floorplan-top: $(TOP_BUILD)/floorplan.odb
pdn-top: $(TOP_BUILD)/pdn.odb
place-top: $(TOP_BUILD)/placed.def $(TOP_BUILD)/placed.png
cts-top: $(TOP_BUILD)/cts.odb
route-top: $(TOP_BUILD)/routed.def
eco-top: $(TOP_BUILD)/final.def
gds-top: $(TOP_BUILD)/$(TOP).gds
picture-top: $(TOP_BUILD)/placed.png

# synthesis keeps the banks as black boxes
$(TOP_BUILD)/synth.digest: FORCE
	@test -f $(TOP_DESIGN) || { echo "$(TOP_DESIGN) is missing"; exit 1; }
	$(call digest,$(TOP_DESIGN) $(top_files) $(TOP_SDC) tools/synth.tcl $(SYNTH_LIBS) $(TECH_LEF) $(MACRO_LEF),\
	  $(SYNTH_DONT_USE) $(SYNTH_VERSION))

$(TOP_BUILD)/synth.v: $(TOP_BUILD)/synth.digest
	@mkdir -p $(TOP_BUILD)/reports
	THREADS=$(THREADS) SYNTH_TOP=$(TOP) SYNTH_NETLIST=$@ SYNTH_REPORTS=$(TOP_BUILD)/reports SYNTH_BLACKBOX=$(BANK) \
	SYNTH_LIBS="$(SYNTH_LIBS)" SYNTH_LEFS="$(TECH_LEF) $(call cell_lefs,R L) $(MACRO_LEF)" \
	SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_FILES="$(top_files)" SYNTH_SDC=$(TOP_SDC) \
	$(SYNTH_RUN) 2>&1 | tee $(TOP_BUILD)/synth.log

# layout stages, each from the database of the one before
$(TOP_BUILD)/floorplan.digest: $(TOP_BUILD)/synth.v $(LAYOUT_MACRO_LEF) FORCE
	$(call digest,$< $(TOP_SDC) $(TOP_SCRIPTS) flow/$(TOP)/floorplan.tcl $(TOP_BANK_VIEWS) $(LAYOUT_MACRO_LEF),$(PNR_VERSION))

$(TOP_BUILD)/floorplan.odb: $(TOP_BUILD)/floorplan.digest
	$(top_env) $(PNR_RUN) flow/$(TOP)/floorplan.tcl 2>&1 | tee $(TOP_BUILD)/floorplan.log

$(TOP_BUILD)/pdn.digest: $(TOP_BUILD)/floorplan.odb FORCE
	$(call digest,$< $(TOP_SCRIPTS) flow/$(TOP)/pdn.tcl,$(PNR_VERSION))

$(TOP_BUILD)/pdn.odb: $(TOP_BUILD)/pdn.digest
	$(top_env) $(PNR_RUN) flow/$(TOP)/pdn.tcl 2>&1 | tee $(TOP_BUILD)/pdn.log

$(TOP_BUILD)/place.digest: $(TOP_BUILD)/pdn.odb FORCE
	$(call digest,$< $(TOP_SDC) $(TOP_SCRIPTS) flow/$(TOP)/place.tcl $(TOP_BANK_VIEWS),$(PNR_VERSION))

$(TOP_BUILD)/placed.def: $(TOP_BUILD)/place.digest
	$(top_env) $(PNR_RUN) flow/$(TOP)/place.tcl 2>&1 | tee $(TOP_BUILD)/place.log

# the bank flops' insertion delay from the bank's clock pin, measured on the database that its views come from
TOP_BANK_DB = $(firstword $(wildcard $(BANK_ROUTED_DB)) $(BANK_BUILD)/5_route.odb)

$(TOP_BUILD)/bank_insertion.digest: FORCE
	@test -f $(TOP_BANK_DB) || { echo "$(TOP_BANK_DB) is missing"; exit 1; }
	$(call digest,$(TOP_BANK_DB) flow/$(TOP)/bank_insertion.tcl,$(PNR_VERSION))

$(TOP_BUILD)/bank_insertion.txt: $(TOP_BUILD)/bank_insertion.digest
	BANK_DB=$(TOP_BANK_DB) BANK_INSERTION=$@ $(PNR_RUN) flow/$(TOP)/bank_insertion.tcl 2>&1 | tee $(TOP_BUILD)/bank_insertion.log

$(TOP_BUILD)/cts.digest: $(TOP_BUILD)/placed.def $(TOP_BUILD)/bank_insertion.txt FORCE
	$(call digest,$< $(TOP_BUILD)/bank_insertion.txt $(TOP_SDC) $(TOP_SCRIPTS) flow/$(TOP)/cts.tcl $(TOP_BANK_VIEWS),$(PNR_VERSION))

$(TOP_BUILD)/cts.odb: $(TOP_BUILD)/cts.digest
	$(top_env) $(PNR_RUN) flow/$(TOP)/cts.tcl 2>&1 | tee $(TOP_BUILD)/cts.log

$(TOP_BUILD)/route.digest: $(TOP_BUILD)/cts.odb FORCE
	$(call digest,$< $(TOP_SDC) $(TOP_SCRIPTS) flow/$(TOP)/route.tcl flow/$(TOP)/band_cut.tcl $(TOP_BANK_VIEWS),$(PNR_VERSION))

$(TOP_BUILD)/routed.def: $(TOP_BUILD)/route.digest
	$(top_env) $(PNR_RUN) flow/$(TOP)/route.tcl 2>&1 | tee $(TOP_BUILD)/route.log

# repairs on the extracted routed design; its database, DEF and parasitics are the final ones
$(TOP_BUILD)/eco.digest: $(TOP_BUILD)/routed.def FORCE
	$(call digest,$(TOP_BUILD)/route.odb $(TOP_SDC) $(TOP_SCRIPTS) flow/$(TOP)/eco.tcl $(TOP_BANK_VIEWS),$(PNR_VERSION))

$(TOP_BUILD)/final.def: $(TOP_BUILD)/eco.digest
	$(top_env) $(PNR_RUN) flow/$(TOP)/eco.tcl 2>&1 | tee $(TOP_BUILD)/eco.log

# streams of both levels: each routed DEF with its cells' layouts, the top with the bank's stream merged in;
# the kit's register file macro has no layout, so it stays a black box with its outline
GDS_PYTHON ?= $(or $(PYTHON_EXE),$(PYTHON))
GDS_LYT := $(PLATFORM_DIR)/KLayout/asap7.lyt
GDS_CELLS := $(foreach flavour,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds)
GDS_ALLOW_EMPTY := fake.*
gds_run = $(GDS_PYTHON) flow/lib/gds_merge.py --lyt $(GDS_LYT) --allow-empty '$(GDS_ALLOW_EMPTY)'

.PHONY: gds-bank
gds-bank: $(BANK_BUILD)/$(BANK).gds

# DEF, LEFs, cell streams, output, log
gds_merge = $(gds_run) --def $(1) --lef $(2) --gds $(3) --output $(4) 2>&1 | tee $(5)

$(BANK_BUILD)/$(BANK).gds: $(BANK_BUILD)/final.def $(LAYOUT_MACRO_LEF) flow/lib/gds_merge.py
	$(call gds_merge,$<,$(PNR_LEFS),$(GDS_CELLS),$@,$(BANK_BUILD)/gds.log)

$(TOP_BUILD)/$(TOP).gds: $(TOP_BUILD)/final.def $(BANK_BUILD)/$(BANK).gds $(BANK_BUILD)/$(BANK).lef flow/lib/gds_merge.py
	$(call gds_merge,$<,$(PNR_LEFS) $(BANK_BUILD)/$(BANK).lef,$(GDS_CELLS) $(BANK_BUILD)/$(BANK).gds,$@,$(TOP_BUILD)/gds.log)

$(TOP_BUILD)/placed.png: $(TOP_BUILD)/placed.def flow/lib/picture.tcl
	PICTURE_DEF=$< PICTURE_LEFS="$(PNR_LEFS) $(BANK_BUILD)/$(BANK).lef" $(VIEW_RUN) flow/lib/picture.tcl 2>&1 | tee $(TOP_BUILD)/picture.log

# the small pictures of the routed top and bank for the README, with a box round each spare group
.PHONY: layout-picture
layout-picture: doc/layout.png doc/bank_spares.png

doc/layout.png: $(TOP_BUILD)/$(TOP).gds $(TOP_BUILD)/spares.txt flow/lib/spare_picture.py
	$(GDS_PYTHON) flow/lib/spare_picture.py --gds $< --spares $(TOP_BUILD)/spares.txt --output $@ --width 1000 \
	  --hide-from 70 2>&1 | tee $(TOP_BUILD)/layout_picture.log

doc/bank_spares.png: $(BANK_BUILD)/$(BANK).gds $(BANK_BUILD)/spares.txt flow/lib/spare_picture.py
	$(GDS_PYTHON) flow/lib/spare_picture.py --gds $< --spares $(BANK_BUILD)/spares.txt --output $@ --width 800 \
	  --hide-from 60 2>&1 | tee $(BANK_BUILD)/spare_picture.log

# hold buffers of both routed levels by path class, with the hold slack that each class would have without them
.PHONY: hold-classes
HOLD_BUILD := $(BUILD)/hold_classes
hold_classes = HOLD_BLOCK=$(1) HOLD_DB=$(2) HOLD_SDC=constraints/$(1).func.sdc HOLD_STAGE_DEFS="$(3)" \
  HOLD_LIBS="$(call corner_libs,RVT LVT SLVT,$(4)) $(MACRO_LIB) $(5)" HOLD_OUT=$(HOLD_BUILD)/$(1)_$(4) \
  PLATFORM_DIR=$(PLATFORM_DIR) $(PNR_RUN) scripts/hold_classes.tcl 2>&1 | tee $(HOLD_BUILD)/$(1)_$(4).log

hold-classes:
	@mkdir -p $(HOLD_BUILD)
	$(foreach corner,SS FF,$(call hold_classes,$(BANK),$(BANK_FINAL_DB),\
	  cts $(BANK_BUILD)/4_cts.def route $(BANK_BUILD)/5_route.def,$(corner)) && ) true
	$(foreach corner,SS FF,$(call hold_classes,$(TOP),$(TOP_FINAL_DB),\
	  cts $(TOP_BUILD)/cts.def route $(TOP_BUILD)/routed.def,$(corner),$(BANK_BUILD)/$(BANK)_$(corner).lib) && ) true
