# Metal-only changes on the routed levels: an RTL patch from eco/NAME is synthesised, its new logic mapped onto
# the level's spare cells and routed on the lower metals, with every other cell and wire kept as released.
# ECO names the folder in eco/ (hold_gap for the bank and error_status for the top by default), and BANK_ECO
# makes the top take the views of the bank patched by that change.
.PHONY: eco-metal-bank eco-metal-top
ECO ?=
BANK_ECO ?=
ECO_BUILD := $(BUILD)/eco
ECO_BANK_NAME := $(or $(ECO),hold_gap)
ECO_TOP_NAME := $(or $(ECO),error_status)

# a path through the new cells that misses its goal stops here, so that no rehearsal goes on with a known miss
eco_verdict = cat $(1); if grep -q 'FAIL' $(1); then echo "eco: FAIL, $(1) holds a miss"; exit 1; fi

eco-metal-bank: $(ECO_BUILD)/$(ECO_BANK_NAME)/$(BANK)/report.txt
	@$(call eco_verdict,$<)

eco-metal-top: $(ECO_BUILD)/$(ECO_TOP_NAME)/$(TOP)/report.txt
	@$(call eco_verdict,$<)

# the released databases are read as they stand, never rebuilt from here
ECO_BANK_DB ?= $(BANK_BUILD)/6_eco.odb
ECO_BANK_DEF ?= $(BANK_BUILD)/final.def
ECO_BANK_SPARES ?= $(BANK_BUILD)/spares.txt
ECO_TOP_DB ?= $(TOP_BUILD)/final.odb
ECO_TOP_DEF ?= $(TOP_BUILD)/final.def
ECO_TOP_SPARES ?= $(TOP_BUILD)/spares.txt
ECO_BANK_SPEF ?= $(BANK_BUILD)/6_eco.spef
ECO_TOP_SPEF ?= $(TOP_BUILD)/final.spef

# the bank's views that the top reads: as released, or patched by BANK_ECO
ECO_BANK_VIEWS := $(if $(BANK_ECO),$(ECO_BUILD)/$(BANK_ECO)/$(BANK),$(BANK_BUILD))
ECO_TOP_BANK_FILES := $(addprefix $(ECO_BANK_VIEWS)/$(BANK),.lef .gds $(foreach corner,SS TT FF,_$(corner).lib))
ECO_TOP_BANK_DEPS := $(if $(BANK_ECO),$(ECO_TOP_BANK_FILES))

# the bank's patch stays on M1 to M4, below the bank's own upper wiring; the top's on M1 to M6
ECO_LAYERS_$(BANK) := M1 M2 M3 M4
ECO_LAYERS_$(TOP) := M1 M2 M3 M4 M5 M6
ECO_CLOCKS_$(BANK) = $(bank_clocks)
ECO_CLOCKS_$(TOP) = clk lite_clk
ECO_LEFS_$(BANK) = $(PNR_LEFS)
ECO_LEFS_$(TOP) = $(PNR_LEFS) $(ECO_BANK_VIEWS)/$(BANK).lef
ECO_BOX_LIBS_$(BANK) =
ECO_BOX_LIBS_$(TOP) = $(ECO_BANK_VIEWS)/$(BANK)_SS.lib
ECO_SDC_$(BANK) = $(BANK_SDC)
ECO_SDC_$(TOP) = $(TOP_SDC)

# spare masters of the LVT library; the new logic is mapped onto them alone
ECO_SPARE_MASTERS := $(addsuffix _ASAP7_75t_L,NAND2x1 NOR2x1 INVx1 AOI22x1 OAI22x1 XOR2x1 BUFx2 TIEHIx1 TIELOx1)
ECO_SOLVER ?= z3

# every step's output stays for the report and a later look
.NOTINTERMEDIATE: $(addprefix $(ECO_BUILD)/%/,rtl.digest rtl/patched routed.v changes.json arrivals.txt mapped.v edits.tcl edited.def \
  final.def def_check.txt final.odb final.spef final.v timing.txt) \
  $(foreach level,$(BANK) $(TOP),$(addprefix $(ECO_BUILD)/%/$(level)/,synth.v released.digest $(level).gds equivalence.txt)) \
  $(addprefix $(ECO_BUILD)/%/$(BANK)/,$(BANK).lef abstract.sdc)

# the time of each step, for the report, which takes the last time of each
eco_timed = TIMEFORMAT='$(1) %0R s'; { time { $(2); } ; } 2>> $(@D)/times.txt
eco_last_times = awk '{ step = $$0; sub(/ [0-9]+ s$$/, "", step); if (!(step in last)) order[++steps] = step; last[step] = $$0 } \
  END { for (number = 1; number <= steps; number++) print "  " last[order[number]] }' $(1)

# patched copy of the rtl; a hunk that does not apply exactly stops the stage
$(ECO_BUILD)/%/rtl.digest: FORCE
	@test -f eco/$*/rtl.patch || { echo "eco: eco/$*/rtl.patch is missing"; exit 1; }
	$(call digest,eco/$*/rtl.patch $(shell find rtl -type f | sort),)

$(ECO_BUILD)/%/rtl/patched: $(ECO_BUILD)/%/rtl.digest
	rm -rf $(@D)
	cp -r rtl $(@D)
	patch -p1 --fuzz=0 --batch --no-backup-if-mismatch -r - -d $(ECO_BUILD)/$* < eco/$*/rtl.patch
	touch $@

# the level's own synthesis of the patched rtl: script, libraries, dont-use list and constraints
eco_files = $(patsubst rtl/%,$(ECO_BUILD)/$(1)/rtl/%,$(2))
eco_synth = mkdir -p $(@D)/reports && THREADS=$(THREADS) SYNTH_TOP=$(1) SYNTH_NETLIST=$@ \
  SYNTH_REPORTS=$(@D)/reports SYNTH_STAGES=$(@D)/stages SYNTH_LIBS="$(SYNTH_LIBS)" \
  SYNTH_LEFS="$(TECH_LEF) $(call cell_lefs,R L) $(MACRO_LEF)" SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
  SYNTH_FILES="$(2)" SYNTH_SDC=$(3) $(4) $(SYNTH_RUN) 2>&1 | tee $(@D)/synth.log

$(ECO_BUILD)/%/$(BANK)/synth.v: $(ECO_BUILD)/%/rtl/patched $(BANK_SDC) tools/synth.tcl
	@mkdir -p $(@D)
	$(call eco_timed,synthesis,$(call eco_synth,$(BANK),$(call eco_files,$*,$(bank_files)),$(BANK_SDC)))

$(ECO_BUILD)/%/$(TOP)/synth.v: $(ECO_BUILD)/%/rtl/patched $(TOP_SDC) tools/synth.tcl
	@mkdir -p $(@D)
	$(call eco_timed,synthesis,$(call eco_synth,$(TOP),$(call eco_files,$*,$(top_files)),$(TOP_SDC),SYNTH_BLACKBOX=$(BANK)))

# the released layout of each level, and for the top the bank's views
$(ECO_BUILD)/%/$(BANK)/released.digest: FORCE
	@for file in $(ECO_BANK_DB) $(ECO_BANK_DEF) $(ECO_BANK_SPARES) $(ECO_BANK_SPEF); do test -f $$file || { echo "eco: $$file is missing"; exit 1; }; done
	$(call digest,$(ECO_BANK_DB) $(ECO_BANK_DEF) $(ECO_BANK_SPARES) $(ECO_BANK_SPEF),$(PNR_VERSION))

$(ECO_BUILD)/%/$(TOP)/released.digest: $(ECO_TOP_BANK_DEPS) FORCE
	@for file in $(ECO_TOP_DB) $(ECO_TOP_DEF) $(ECO_TOP_SPARES) $(ECO_TOP_SPEF) $(ECO_TOP_BANK_FILES); do test -f $$file || { echo "eco: $$file is missing"; exit 1; }; done
	$(call digest,$(ECO_TOP_DB) $(ECO_TOP_DEF) $(ECO_TOP_SPARES) $(ECO_TOP_SPEF) $(ECO_TOP_BANK_FILES),$(PNR_VERSION))

eco_db = $(if $(filter $(BANK),$(1)),$(ECO_BANK_DB),$(ECO_TOP_DB))
eco_def = $(if $(filter $(BANK),$(1)),$(ECO_BANK_DEF),$(ECO_TOP_DEF))
eco_spares = $(if $(filter $(BANK),$(1)),$(ECO_BANK_SPARES),$(ECO_TOP_SPARES))
eco_spef = $(if $(filter $(BANK),$(1)),$(ECO_BANK_SPEF),$(ECO_TOP_SPEF))
eco_level = $(notdir $(@D))

$(ECO_BUILD)/%/routed.v: $(ECO_BUILD)/%/released.digest scripts/write_netlist.tcl
	$(call eco_timed,routed netlist,$(call write_netlist,$(call eco_db,$(eco_level)),$@,$(@D)/routed_netlist.log))

# changed points and the cone of new logic back to nets that the routed netlist has
$(ECO_BUILD)/%/changes.json: $(ECO_BUILD)/%/routed.v $(ECO_BUILD)/%/synth.v scripts/eco_changes.py scripts/eco_netlist.py
	$(call eco_timed,changed points and cut points,$(PYTHON) scripts/eco_changes.py --routed $< \
	  --patched $(@D)/synth.v --top $(eco_level) --libs $(PNR_LIBS) $(ECO_BOX_LIBS_$(eco_level)) \
	  --clocks $(ECO_CLOCKS_$(eco_level)) --hold scan_en=0 --ignore-ports scan_out --solver $(ECO_SOLVER) \
	  --out $(@D) 2>&1 | tee $(@D)/changes.log)

# the cone on the spare masters
$(ECO_BUILD)/%/mapped.v: $(ECO_BUILD)/%/changes.json tools/eco_cone.tcl
	$(call eco_timed,mapping onto the spare masters,ECO_CONE_LIBS="$(call corner_libs,LVT,SS)" \
	  ECO_CONE_CELLS="$(ECO_SPARE_MASTERS)" ECO_CONE_RTL=$(@D)/cone.v ECO_CONE_NETLIST=$@ $(ECO_CONE_RUN) \
	  2>&1 | tee $(@D)/mapped.log)

# free spare cells near the cone, and the edits that put the cone on them
# The bank's group 7 is left out because its pins are walled in by the bank's own wiring: wires into it left
# 195 and 214 router violations on hold_gap, where groups 8 and 11 route clean.
ECO_SKIP_GROUPS_$(BANK) ?= 7
ECO_SKIP_GROUPS_$(TOP) ?=
# released arrival and slack of every net that can serve as a cut input
$(ECO_BUILD)/%/arrivals.txt: $(ECO_BUILD)/%/changes.json flow/lib/eco_metal_arrivals.tcl
	$(call eco_timed,arrival times,$(eco_env) ECO_DB=$(call eco_db,$(eco_level)) \
	  ECO_TIMING_LIBS="$(call eco_timing_libs,$(eco_level),SS)" ECO_SDC=$(ECO_SDC_$(eco_level)) \
	  ECO_SPEF=$(call eco_spef,$(eco_level)) ECO_CUT_NETS=$(@D)/cut_nets.txt ECO_SPARES=$(call eco_spares,$(eco_level)) \
	  ECO_ARRIVALS=$@.new $(PNR_RUN) flow/lib/eco_metal_arrivals.tcl 2>&1 | tee $(@D)/arrivals.log)
	mv $@.new $@

$(ECO_BUILD)/%/edits.tcl: $(ECO_BUILD)/%/mapped.v $(ECO_BUILD)/%/arrivals.txt scripts/eco_spares.py
	$(call eco_timed,choice of spare cells,$(PYTHON) scripts/eco_spares.py --changes $(@D)/changes.json --mapped $< \
	  --cone $(@D)/cone_cells.v --routed $(@D)/routed.v --def $(call eco_def,$(eco_level)) \
	  --spares $(call eco_spares,$(eco_level)) --libs $(PNR_LIBS) $(ECO_BOX_LIBS_$(eco_level)) --name $(firstword $(subst /, ,$*)) \
	  --skip-groups $(ECO_SKIP_GROUPS_$(eco_level)) --solver $(ECO_SOLVER) --arrivals $(@D)/arrivals.txt \
	  --setup-goal $(call eco_goal_ps,$(eco_level)) --out $(@D) 2>&1 | tee $(@D)/spares.log)

eco_env = BUILD_DIR=$(@D) PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS)

# the edits on the routed database, every cell fixed in its place
$(ECO_BUILD)/%/edited.def: $(ECO_BUILD)/%/edits.tcl flow/lib/eco_metal_edit.tcl
	$(call eco_timed,edits in the database,$(eco_env) ECO_DB=$(call eco_db,$(eco_level)) ECO_EDITS=$< \
	  ECO_TOUCHED=$(@D)/touched.txt ECO_DONT_TOUCH=$(@D)/dont_touch.txt ECO_EDITED_DEF=$@ $(PNR_RUN) \
	  flow/lib/eco_metal_edit.tcl 2>&1 | tee $(@D)/edit.log)

# Every released shape on a held layer stays. A touched net whose old wiring reaches a held layer keeps it: the
# old wiring is held with the rest, and only a net of one of its old pins (the anchor) and the pins it gains is
# routed, then spliced back into it, but for a path that lands on a pin which left the net for another one, dropped
# because it would short the two nets. A touched net with wiring on the change's layers alone is routed whole,
# since cut-back branches and spliced anchors there left line ends that the router could not see.
$(ECO_BUILD)/%/final.def: $(ECO_BUILD)/%/edited.def scripts/eco_def.py flow/lib/eco_metal_route.tcl $(LAYOUT_MACRO_LEF)
	$(call eco_timed,scratch DEF,$(PYTHON) scripts/eco_def.py scratch --edited $< --released $(call eco_def,$(eco_level)) \
	  --touched $(@D)/touched.txt --layers $(ECO_LAYERS_$(eco_level)) --tech-lef $(TECH_LEF) --lefs $(ECO_LEFS_$(eco_level)) \
	  --out $(@D)/scratch.def \
	  2>&1 | tee $(@D)/route.log)
	$(call eco_timed,routing of the touched nets,$(eco_env) ECO_LEFS="$(ECO_LEFS_$(eco_level))" \
	  ECO_SCRATCH_DEF=$(@D)/scratch.def ECO_LAYERS="$(ECO_LAYERS_$(eco_level))" ECO_ROUTED_DEF=$(@D)/scratch_routed.def \
	  $(PNR_RUN) flow/lib/eco_metal_route.tcl 2>&1 | tee -a $(@D)/route.log)
	$(call eco_timed,splice,$(PYTHON) scripts/eco_def.py splice --released $(call eco_def,$(eco_level)) \
	  --routed $(@D)/scratch_routed.def --edited $< --touched $(@D)/touched.txt --layers $(ECO_LAYERS_$(eco_level)) --tech-lef $(TECH_LEF) \
	  --lefs $(ECO_LEFS_$(eco_level)) --out $@ 2>&1 | tee -a $(@D)/route.log)

# the patched DEF against the released one: no released shape lost, new shapes on the touched nets alone
$(ECO_BUILD)/%/def_check.txt: $(ECO_BUILD)/%/final.def
	$(call eco_timed,DEF check,$(PYTHON) scripts/eco_def.py compare --released $(call eco_def,$(eco_level)) --patched $< \
	  --edited $(@D)/edited.def --touched $(@D)/touched.txt --layers $(ECO_LAYERS_$(eco_level)) --tech-lef $(TECH_LEF) \
	  --lefs $(ECO_LEFS_$(eco_level)) 2>&1 | tee $@.new)
	mv $@.new $@

# database from the DEF, with the router's check of the whole layout
$(ECO_BUILD)/%/final.odb: $(ECO_BUILD)/%/def_check.txt flow/lib/eco_metal_final.tcl
	$(call eco_timed,database and router check,$(eco_env) ECO_LEFS="$(ECO_LEFS_$(eco_level))" ECO_DEF=$(@D)/final.def \
	  ECO_DONT_TOUCH=$(@D)/dont_touch.txt ECO_UNITS_LIB=$(firstword $(PNR_LIBS)) ECO_FINAL_DB=$@ $(PNR_RUN) \
	  flow/lib/eco_metal_final.tcl 2>&1 | tee $(@D)/final.log)

$(ECO_BUILD)/%/final.v: $(ECO_BUILD)/%/final.odb scripts/write_netlist.tcl
	$(call eco_timed,netlist,$(call write_netlist,$<,$@,$(@D)/netlist.log))

$(ECO_BUILD)/%/final.spef: $(ECO_BUILD)/%/final.odb scripts/write_spef.tcl
	$(call eco_timed,parasitics,$(call write_spef,$<,$@,$(@D)/spef.log))

# streams: the bank's alone, the top's with the bank's stream merged in
$(ECO_BUILD)/%/$(BANK)/$(BANK).gds: $(ECO_BUILD)/%/$(BANK)/final.def $(LAYOUT_MACRO_LEF) flow/lib/gds_merge.py
	$(call eco_timed,GDS,$(call gds_merge,$<,$(PNR_LEFS),$(GDS_CELLS),$@,$(@D)/gds.log))

$(ECO_BUILD)/%/$(TOP)/$(TOP).gds: $(ECO_BUILD)/%/$(TOP)/final.def $(ECO_TOP_BANK_DEPS) flow/lib/gds_merge.py
	$(call eco_timed,GDS,$(call gds_merge,$<,$(PNR_LEFS) $(ECO_BANK_VIEWS)/$(BANK).lef,\
	  $(GDS_CELLS) $(ECO_BANK_VIEWS)/$(BANK).gds,$@,$(@D)/gds.log))

# the patched bank's views for the top, one corner a session
$(ECO_BUILD)/%/$(BANK)/$(BANK).lef: $(ECO_BUILD)/%/$(BANK)/final.odb flow/lib/abstract.tcl
	$(call eco_timed,abstract,$(call bank_abstract_lef,$<,$@,$(@D),$(@D)/abstract.log))

$(ECO_BUILD)/%/$(BANK)/abstract.sdc: $(BANK_SDC)
	grep -v '^[[:space:]]*set_driving_cell' $< > $@

define eco_bank_views
.NOTINTERMEDIATE: $(ECO_BUILD)/$(1)/$(BANK)/$(BANK)_%.lib
$(ECO_BUILD)/$(1)/$(BANK)/$(BANK)_%.lib: $(ECO_BUILD)/$(1)/$(BANK)/final.odb $(ECO_BUILD)/$(1)/$(BANK)/abstract.sdc \
  flow/lib/abstract.tcl
	$$(call eco_timed,timing view $$*,$$(call bank_abstract_lib,$$<,$$(@D)/abstract.sdc,$$*,$$@,$$(@D),$$(@D)/abstract_$$*.log))
endef
$(foreach name,$(notdir $(wildcard eco/*)),$(eval $(call eco_bank_views,$(name))))

# worst setup and hold through the new cells at the slow and fast corners, one session each
eco_timing_libs = $(call corner_libs,RVT LVT SLVT,$(2)) $(MACRO_LIB) $(if $(filter $(TOP),$(1)),$(ECO_BANK_VIEWS)/$(BANK)_$(2).lib)

# the goals are the level's own sign-off goals
eco_goal = $(shell $(PYTHON) -c 'import sys, tomllib; print(next(goal["min"] for goal in tomllib.load(open(sys.argv[1], "rb"))["goal"] if goal["figure"] == sys.argv[2]))' signoff/$(1).toml $(2))

eco_goal_ps = $(shell $(PYTHON) -c 'print(1000 * float("$(call eco_goal,$(1),setup_slack_ns)"))')

eco_timing = $(eco_env) ECO_FINAL_DB=$< ECO_CORNER=$(1) ECO_SETUP_GOAL=$(call eco_goal,$(eco_level),setup_slack_ns) \
  ECO_HOLD_GOAL=$(call eco_goal,$(eco_level),hold_slack_ns) ECO_PATHS=$(@D)/paths_$(1).txt ECO_TIMING_LIBS="$(call eco_timing_libs,$(eco_level),$(1))" \
  ECO_SDC=$(ECO_SDC_$(eco_level)) ECO_SPEF=$(@D)/final.spef ECO_CELLS=$(@D)/cells.txt ECO_TOUCHED=$(@D)/touched.txt ECO_TIMING=$(@D)/timing_$(1).txt \
  $(PNR_RUN) flow/lib/eco_metal_timing.tcl 2>&1 | tee $(@D)/timing_$(1).log

$(ECO_BUILD)/%/timing.txt: $(ECO_BUILD)/%/final.odb $(ECO_BUILD)/%/final.spef flow/lib/eco_metal_timing.tcl
	$(call eco_timed,timing SS,$(call eco_timing,SS))
	$(call eco_timed,timing FF,$(call eco_timing,FF))
	cat $(@D)/timing_SS.txt $(@D)/timing_FF.txt > $@
	cat $(@D)/paths_SS.txt $(@D)/paths_FF.txt > $(@D)/paths.txt

# the patched netlist proved equal to the patched rtl; a failure stops the stage
eco_equivalence = EQUIVALENCE_TOP=$(1) EQUIVALENCE_DB=$(@D)/final.odb EQUIVALENCE_FILES="$(2)" \
  EQUIVALENCE_LIBS="$(PNR_LIBS) $(3)" EQUIVALENCE_STAGES=$(@D)/stages EQUIVALENCE_CLOCKS="$(ECO_CLOCKS_$(1))" \
  EQUIVALENCE_SCAN_ENABLE=scan_en EQUIVALENCE_SCAN_OUT=scan_out EQUIVALENCE_DIR=$(@D)/equivalence \
  EQUIVALENCE_RENAMES=$(@D)/renames.txt EQUIVALENCE_WHAT="patched netlist" $(4) $(EQUIVALENCE_RUN) check

$(ECO_BUILD)/%/$(BANK)/equivalence.txt: $(ECO_BUILD)/%/$(BANK)/final.odb
	$(call eco_timed,equivalence,$(call eco_equivalence,$(BANK),$(call eco_files,$*,$(bank_files))) 2>&1 \
	  | tee $(@D)/equivalence.log)
	grep -E '^equivalence: (the (patched|placed) netlist|check of)' $(@D)/equivalence.log > $@

# The top's own proof gives no answer even on the released top (cloned clock gates and spare flops without a
# partner), so the top is proved by the equiv and rtl checks of its rehearsal's sign-off run instead.
$(ECO_BUILD)/%/$(TOP)/equivalence.txt: $(ECO_BUILD)/%/$(TOP)/final.odb
	echo "equivalence: check of the top not run here; the top's proof is the equiv and rtl checks of the sign-off run of signoff/eco/compactor_eco.toml" > $@

# every output of the change, and a report of its figures
eco_outputs = $(addprefix $(ECO_BUILD)/$(1)/$(2)/,final.def final.odb final.v final.spef $(2).gds def_check.txt timing.txt \
  equivalence.txt)

$(ECO_BUILD)/%/$(BANK)/report.txt: $(call eco_outputs,%,$(BANK)) $(ECO_BUILD)/%/$(BANK)/$(BANK).lef \
  $(foreach corner,SS TT FF,$(ECO_BUILD)/%/$(BANK)/$(BANK)_$(corner).lib)
	$(call eco_report,$(@D),$*,$(BANK)) > $@

$(ECO_BUILD)/%/$(TOP)/report.txt: $(call eco_outputs,%,$(TOP))
	$(call eco_report,$(@D),$*,$(TOP),$(if $(BANK_ECO),with the bank patched by $(BANK_ECO),with the released bank)) > $@

eco_report = { echo "metal-only change $(2) on $(3) $(4)"; cat $(1)/changes.txt | grep -v '^  removed '; \
  cat $(1)/spares.txt; grep '^eco def: ' $(1)/def_check.txt; grep '^eco route: ' $(1)/route.log; \
  grep '^eco final: ' $(1)/final.log; grep -v ' limits ' $(1)/timing.txt | sed 's/^/worst slack through the new cells at /'; \
  grep ' limits ' $(1)/timing.txt | sed 's/^/slew, load and fanout at /'; \
  echo "paths through the new cells, worst for each endpoint:"; sed 's/^/  /' $(1)/paths.txt; \
  cat $(1)/equivalence.txt; echo "step times:"; $(call eco_last_times,$(1)/times.txt); }
