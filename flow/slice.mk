SLICE_BUILD = $(BUILD)/$(SLICE_NAME)
SLICE_SDC ?= sdc/lpm_slice/func.sdc
SLICE_NETLIST = $(SLICE_BUILD)/synth.v
SLICE_RTL ?= $(sort $(filter-out rtl/slice/lpm_slice.sv rtl/slice/lpm_slice8.sv,$(wildcard rtl/slice/*.sv rtl/wrap/*.sv)) \
  rtl/slice/$(SLICE_NAME).sv)
SLICE_INCLUDES = $(wildcard rtl/slice/*.svh)
SLICE_FLOW = flow/lpm_slice/settings.tcl flow/lpm_slice/load.tcl
SLICE_HOOKS = $(wildcard $(TOOL_HOOKS)/slice_*.tcl)
SLICE_SCAN = scripts/scan_swap.tcl scripts/scan_stitch.tcl
SLICE_SPARE = scripts/spare_cells.tcl
SLICE_KIT = $(SLICE_BUILD)/kit
SRAM_VIEWS = $(foreach corner,slow_1p08V_125C fast_1p32V_m55C typ_1p20V_25C,$(SLICE_KIT)/RM_IHPSG13_1P_512x64_c2_bm_bist_$(corner).lib)
MACRO_LIBERTY = $(SLICE_KIT)/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
STAMP = $(PYTHON) scripts/stamp.py
SYNTH_KEEP = bank
export SLICE_BUILD SLICE_SDC SLICE_NETLIST SLICE_KIT MACRO_LIBERTY SYNTH_KEEP

.PHONY: slice-always slice-synth slice-floorplan slice-place slice-cts slice-grt slice-route slice-final slice-gds \
  slice-views slice-hold slice-ir slice-abstract slice-images slice-early slice-flow slice-eq slice-gate slice-signoff

slice-synth: $(SLICE_BUILD)/synth.v
slice-floorplan: $(SLICE_BUILD)/pdn.odb
slice-place: $(SLICE_BUILD)/place.odb
slice-cts: $(SLICE_BUILD)/cts.odb
slice-grt: $(SLICE_BUILD)/grt.odb
slice-route: $(SLICE_BUILD)/route.odb
slice-final: $(SLICE_BUILD)/final.odb
slice-gds: $(SLICE_BUILD)/final.gds
slice-views: $(SLICE_BUILD)/VIEWS_READY
slice-flow: slice-gds slice-views

# A stage runs when the stamp of its inputs differs from the stored one, whatever
# the dates of the files say. Its outputs are left untouched otherwise, and only
# the date of its stamp is renewed, so that the stamps' dates tell how far the
# last make call went.
define slice_stage
	@mkdir -p $(SLICE_BUILD)
	@if $(STAMP) check $@.stamp $(2) -- $(TOOL_VERSIONS); then \
	  echo "$@ is up to date"; touch $@.stamp; \
	else \
	  echo "$(1)" && start=$$(date +%s) && \
	  $(1) > $(SLICE_BUILD)/$(3).log 2>&1 || { tail -20 $(SLICE_BUILD)/$(3).log; exit 1; }; \
	  echo "$(3): $$(( $$(date +%s) - start )) s" | tee $(SLICE_BUILD)/$(3).time; \
	  $(STAMP) save $@.stamp $(2) -- $(TOOL_VERSIONS); \
	fi
endef

# run-time copy of the SRAM views
# The kit gives A_DOUT a max_capacitance of 6.4e-14 in a library whose unit is
# 1 pF. No load meets that, so repair would buffer every DOUT pin. The copy gives
# the 64 fF that the number means.
$(SLICE_KIT)/%.lib: $(FLOW_HOME)/platforms/ihp-sg13g2/lib/%.lib
	@mkdir -p $(SLICE_KIT)
	sed 's/max_capacitance  : "6.4e-14"/max_capacitance : 0.064/' $< > $@

$(SLICE_BUILD)/synth.v: $(SLICE_RTL) $(SLICE_INCLUDES) $(SLICE_SDC) $(SYNTH_SCRIPT) $(SRAM_VIEWS) slice-always
	$(call slice_stage,$(SYNTH_RUN) $(SLICE_NAME) $(SLICE_BUILD) $(SLICE_SDC) $(SLICE_RTL),$(SLICE_RTL) $(SLICE_INCLUDES) $(SLICE_SDC) $(SYNTH_SCRIPT) $(SRAM_VIEWS) -- $(SYNTH_KEEP),synth)

$(SLICE_BUILD)/floorplan.odb: $(SLICE_NETLIST) $(SRAM_VIEWS) flow/lpm_slice/floorplan.tcl slice-always
	$(call slice_stage,$(PNR_RUN) flow/lpm_slice/floorplan.tcl,$(SLICE_NETLIST) $(SRAM_VIEWS) $(SLICE_SDC) flow/lpm_slice/floorplan.tcl $(SLICE_FLOW) $(SLICE_HOOKS) $(SLICE_SCAN),floorplan)

$(SLICE_BUILD)/pdn.odb: $(SLICE_BUILD)/floorplan.odb flow/lpm_slice/pdn.tcl slice-always
	$(call slice_stage,$(PNR_RUN) flow/lpm_slice/pdn.tcl,$(SLICE_BUILD)/floorplan.odb flow/lpm_slice/pdn.tcl $(SLICE_FLOW) $(SLICE_HOOKS),pdn)

$(SLICE_BUILD)/place.odb: $(SLICE_BUILD)/pdn.odb flow/lpm_slice/place.tcl slice-always
	$(call slice_stage,$(PNR_RUN) flow/lpm_slice/place.tcl,$(SLICE_BUILD)/pdn.odb $(SLICE_SDC) flow/lpm_slice/place.tcl $(SLICE_FLOW) $(SLICE_HOOKS) $(SLICE_SCAN) $(SLICE_SPARE),place)

$(SLICE_BUILD)/cts.odb: $(SLICE_BUILD)/place.odb flow/lpm_slice/cts.tcl slice-always
	$(call slice_stage,$(PNR_RUN) flow/lpm_slice/cts.tcl,$(SLICE_BUILD)/place.odb $(SLICE_SDC) sdc/lpm_slice/shift.sdc flow/lpm_slice/cts.tcl $(SLICE_FLOW) $(SLICE_HOOKS),cts)

$(SLICE_BUILD)/grt.odb: $(SLICE_BUILD)/cts.odb flow/lpm_slice/grt.tcl slice-always
	$(call slice_stage,$(PNR_RUN) flow/lpm_slice/grt.tcl,$(SLICE_BUILD)/cts.odb $(SLICE_SDC) sdc/lpm_slice/shift.sdc flow/lpm_slice/grt.tcl $(SLICE_FLOW) $(SLICE_HOOKS),grt)

# hold into the SRAM inputs, reported by the global route stage in hold.rpt
slice-hold: slice-grt

# The detailed router runs on more threads than the other stages.
SLICE_ROUTE_THREADS ?= 8
$(SLICE_BUILD)/route.odb: $(SLICE_BUILD)/grt.odb flow/lpm_slice/route.tcl slice-always
	$(call slice_stage,$(call PNR_RUN_ON,$(SLICE_ROUTE_THREADS)) flow/lpm_slice/route.tcl,$(SLICE_BUILD)/grt.odb $(SLICE_SDC) flow/lpm_slice/route.tcl $(SLICE_FLOW) $(SLICE_HOOKS),route)

# hold on the sign-off extraction, repaired where it misses the margin
EXTRACT_SCRIPTS = scripts/corner_parasitics.tcl scripts/extract_rc.tcl
$(SLICE_BUILD)/hold.odb: $(SLICE_BUILD)/route.odb scripts/hold_stage.tcl slice-always
	$(call slice_stage,HOLD_FLOW=flow/lpm_slice $(PNR_RUN) scripts/hold_stage.tcl,$(SLICE_BUILD)/route.odb $(SLICE_SDC) \
	  sdc/lpm_slice/shift.sdc scripts/hold_stage.tcl $(EXTRACT_SCRIPTS) $(SLICE_FLOW) $(SLICE_HOOKS) -- $(EXTRACT_VERSION),hold)

$(SLICE_BUILD)/final.odb: $(SLICE_BUILD)/hold.odb flow/lpm_slice/final.tcl slice-always
	$(call slice_stage,$(PNR_RUN) flow/lpm_slice/final.tcl,$(SLICE_BUILD)/hold.odb $(SLICE_SDC) flow/lpm_slice/final.tcl \
	  $(EXTRACT_SCRIPTS) $(SLICE_FLOW) $(SLICE_HOOKS) -- $(EXTRACT_VERSION),final)

# GDS merge by KLayout: the routed DEF with the kit's cell and SRAM layouts
empty :=
space := $(empty) $(empty)
SLICE_GDS_LIBS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/gds/RM_IHPSG13_1P_512x64_c2_bm_bist.gds
$(SLICE_BUILD)/final.gds: $(SLICE_BUILD)/final.odb flow/lpm_slice/gds.py slice-always
	$(call slice_stage,$(LAYOUT_EDIT_RUN) flow/lpm_slice/gds.py -rd def_path=$(SLICE_BUILD)/final.def -rd out=$@ \
	  -rd platform=$(FLOW_HOME)/platforms/ihp-sg13g2 -rd gds=$(subst $(space),:,$(strip $(SLICE_GDS_LIBS))),$(SLICE_BUILD)/final.def flow/lpm_slice/gds.py $(SLICE_GDS_LIBS),gds)

# views for the top: abstract LEF and one Liberty a corner in each of mission
# and test mode, each corner and mode in a session of its own
SLICE_CORNERS = slow typ fast
SLICE_LIBS = $(foreach corner,$(SLICE_CORNERS),$(SLICE_BUILD)/$(SLICE_NAME)_$(corner).lib)
SLICE_TEST_LIBS = $(foreach corner,$(SLICE_CORNERS),$(SLICE_BUILD)/$(SLICE_NAME)_test_$(corner).lib)
SLICE_TEST_SDC = $(dir $(SLICE_SDC))capture.sdc
slice-abstract: $(SLICE_BUILD)/$(SLICE_NAME).lef
$(SLICE_BUILD)/$(SLICE_NAME).lef: $(SLICE_BUILD)/final.odb flow/lpm_slice/abstract.tcl slice-always
	$(call slice_stage,SLICE_ABSTRACT_FROM=final $(PNR_RUN) flow/lpm_slice/abstract.tcl,$(SLICE_BUILD)/final.odb flow/lpm_slice/abstract.tcl,abstract)

$(SLICE_BUILD)/$(SLICE_NAME)_%.lib: $(SLICE_BUILD)/final.odb flow/lpm_slice/views.tcl slice-always
	$(call slice_stage,SLICE_CORNER=$* SLICE_VIEW_MODE=func $(PNR_RUN) flow/lpm_slice/views.tcl,$(SLICE_BUILD)/final.odb $(SLICE_SDC) $(SRAM_VIEWS) flow/lpm_slice/views.tcl flow/lpm_slice/settings.tcl -- $*,views_$*)

# The test-mode view reads the SPEF that the mission-mode session of its corner
# wrote.
$(SLICE_BUILD)/$(SLICE_NAME)_test_%.lib: $(SLICE_BUILD)/$(SLICE_NAME)_%.lib flow/lpm_slice/views.tcl slice-always
	$(call slice_stage,SLICE_CORNER=$* SLICE_VIEW_MODE=test $(PNR_RUN) flow/lpm_slice/views.tcl,$(SLICE_BUILD)/final.odb $(SLICE_BUILD)/views_$*.spef $(SLICE_TEST_SDC) $(SRAM_VIEWS) flow/lpm_slice/views.tcl flow/lpm_slice/settings.tcl -- $*,views_test_$*)

$(SLICE_BUILD)/VIEWS_READY: $(SLICE_BUILD)/$(SLICE_NAME).lef $(SLICE_LIBS) $(SLICE_TEST_LIBS)
	@ls -l $^ > $@
	@echo "views ready: $^"

# static drop of the placed slice at the typical corner
slice-ir: $(SLICE_BUILD)/ir.log
$(SLICE_BUILD)/ir.log: $(SLICE_BUILD)/place.odb flow/lpm_slice/ir.tcl slice-always
	$(call slice_stage,$(PNR_RUN) flow/lpm_slice/ir.tcl,$(SLICE_BUILD)/place.odb $(SRAM_VIEWS) flow/lpm_slice/ir.tcl flow/lpm_slice/settings.tcl,ir)

# placement and congestion pictures, drawn by OpenROAD from the DEF files
slice-images: $(SLICE_BUILD)/grt.odb
	$(IMAGE_GUI_RUN) flow/lpm_slice/images.tcl > $(SLICE_BUILD)/images.log 2>&1

slice-early: $(SLICE_BUILD)/place.odb
	$(SIGNOFF) run signoff/$(SLICE_NAME).toml --early $(SLICE_BUILD)/place.def

slice-always:

# equivalence of the routed netlist with the RTL
# The checker refuses a path through a symbolic link and inputs in its working
# folder, so it runs in the real build folder with its inputs one folder below.
# The chains drive the scan outputs where the RTL ties them low, so the scan
# outputs are taken off the reference and off a copy of the netlist, and scan_en
# is held low by the job. The lockup latches of the chains have no RTL partner,
# which the checker's pulse guard refuses, so the copy replaces each by a wire.
# Only scan inputs read them, so with scan_en low nothing changes.
SLICE_EQ = $(shell realpath -m $(SLICE_BUILD))/eq
SLICE_EQ_LIBS = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(MACRO_LIBERTY)
slice-eq: $(SLICE_BUILD)/final.odb $(SLICE_BUILD)/synth.v
	rm -rf $(SLICE_EQ)
	mkdir -p $(SLICE_EQ)/in
	cp $(SLICE_EQ_LIBS) $(SLICE_EQ)/in/
	cp -r $(SLICE_BUILD)/synth_stages $(SLICE_EQ)/in/stages
	$(call EQ_REFERENCE,$(SLICE_NAME),$(SLICE_EQ_LIBS),scan_out,$(SLICE_EQ)/in/ref.v,$(SLICE_RTL)) > $(SLICE_EQ)/ref.log 2>&1
	sed -e '/^    scan_out,$$/d' -e 's/^ output \[1:0\] scan_out;$$/ wire [1:0] scan_out;/' \
	  $(SLICE_BUILD)/final.v | perl -0pe 's/ sg13g2_dllrq_1 scan_lockup_\S+ \(\.D\(([^)]+)\),\s*\.GATE_N\([^)]*\),\s*\.RESET_B\([^)]*\),\s*\.Q\(([^)]+)\)\);/ assign $$2 = $$1;/g' \
	  > $(SLICE_EQ)/in/final.v
	test $$(grep -c 'sg13g2_dllrq_1' $(SLICE_EQ)/in/final.v) -eq 0
	test $$(grep -c '^ assign scan_lockup_' $(SLICE_EQ)/in/final.v) -eq $$(grep -c 'sg13g2_dllrq_1 scan_lockup_' $(SLICE_BUILD)/final.v)
	cp $(EQ_JOBS)/$(SLICE_NAME).yaml $(SLICE_EQ)/
	cd $(SLICE_EQ) && $(EQ_RUN) $(SLICE_NAME).yaml

# CI gate on the last stage that the flow reached: each stage counts once its
# stamp is newer than that of the stage before
SLICE_GATE_STAGES = place cts grt route final
slice-gate:
	@stage=""; previous=""; \
	for next in $(SLICE_GATE_STAGES); do \
	  test -f $(SLICE_BUILD)/$$next.odb -a -f $(SLICE_BUILD)/$$next.odb.stamp || break; \
	  test -z "$$previous" || test ! $(SLICE_BUILD)/$$next.odb.stamp -ot $(SLICE_BUILD)/$$previous.odb.stamp || break; \
	  stage=$$next; previous=$$next; \
	done; \
	test -n "$$stage" || { echo "slice-gate: the slice flow has no placed database"; exit 1; }; \
	echo "slice-gate: $$stage"; \
	GATE_LEVEL=$(SLICE_NAME) GATE_STAGE=$$stage GATE_DB=$(SLICE_BUILD)/$$stage.odb GATE_SDC=$(SLICE_SDC) \
	  GATE_LIBS="$(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(MACRO_LIBERTY)" \
	  GATE_FAST_LIBS="$(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(SLICE_KIT)/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib" \
	  GATE_DRC=$(SLICE_BUILD)/$$stage.drc.rpt GATE_LAYERS=Metal1-Metal5 \
	  $(PNR_RUN) scripts/flow_gate.tcl > $(SLICE_BUILD)/gate.log 2>&1; status=$$?; \
	grep -E '^(PASS|OPEN|FAIL|NOTE|FLOW GATE)|rror' $(SLICE_BUILD)/gate.log; exit $$status

# sign-off groups that judge the routed slice
SLICE_SIGNOFF_GROUPS ?= slack,electrical,clocks,placement,routing,antenna
slice-signoff: $(SLICE_BUILD)/final.gds
	$(SIGNOFF) run signoff/$(SLICE_NAME).toml --only $(SLICE_SIGNOFF_GROUPS)
