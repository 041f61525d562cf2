TOP_BUILD = $(BUILD)/$(TOP_NAME)
TOP_SDC ?= sdc/kelpfish_lpm/func.sdc
TOP_RTL ?= $(sort $(filter-out rtl/top/kelpfish_lpm.sv rtl/top/kelpfish_lpm8.sv,$(wildcard rtl/top/*.sv rtl/wrap/*.sv)) \
  rtl/top/$(TOP_NAME).sv) rtl/slice/$(SLICE_NAME).sv
TOP_INCLUDES = $(wildcard rtl/top/*.svh rtl/slice/*.svh)
TOP_SYNTH_SCRIPT ?= tools/synth_top.tcl
SLICE_LEF = $(SLICE_BUILD)/$(SLICE_NAME).lef
SLICE_LIB = $(wildcard $(SLICE_BUILD)/$(SLICE_NAME)_slow.lib)
SLICE_VIEWS = $(wildcard $(foreach corner,slow fast typ,$(SLICE_BUILD)/$(SLICE_NAME)_$(corner).lib))
TOP_FLOW = flow/kelpfish_lpm/settings.tcl flow/kelpfish_lpm/load.tcl
TOP_HOOKS = $(wildcard $(TOOL_HOOKS)/top_*.tcl)
export TOP_BUILD TOP_SDC SLICE_LEF SLICE_LIB

.PHONY: top-always top-synth top-floorplan top-place top-cts top-grt top-route top-final top-gds top-ir top-images \
  top-early top-eq top-gate top-signoff top-abstract top-views check-floorplan check-floorplan-bad

top-synth: $(TOP_BUILD)/synth.v
top-floorplan: $(TOP_BUILD)/pdn.odb
top-place: $(TOP_BUILD)/place.odb
top-cts: $(TOP_BUILD)/cts.odb
top-grt: $(TOP_BUILD)/grt.odb
top-route: $(TOP_BUILD)/route.odb
top-final: $(TOP_BUILD)/final.odb

# A stage runs when the stamp of its inputs differs from the stored one, whatever
# the dates of the files say. Otherwise only the date of its stamp is renewed, so
# that the stamps' dates tell how far the last make call went.
define top_stage
	@mkdir -p $(TOP_BUILD)
	@if $(STAMP) check $@.stamp $(2) -- $(TOOL_VERSIONS); then \
	  echo "$@ is up to date"; touch $@.stamp; \
	else \
	  echo "$(1)" && start=$$(date +%s) && \
	  $(1) > $(TOP_BUILD)/$(3).log 2>&1 || { tail -20 $(TOP_BUILD)/$(3).log; exit 1; }; \
	  echo "$(3): $$(( $$(date +%s) - start )) s" | tee $(TOP_BUILD)/$(3).time; \
	  $(STAMP) save $@.stamp $(2) -- $(TOOL_VERSIONS); \
	fi
endef

# The slices are black boxes in synthesis. Their ports face registers on both
# sides, and the layout times them by their views. Synthesis once read the
# slice view when it existed, so a parallel make, which reached the top before
# the slice views, gave another netlist than a serial one.
$(TOP_BUILD)/synth.v: $(TOP_RTL) $(TOP_INCLUDES) $(TOP_SDC) $(TOP_SYNTH_SCRIPT) top-always
	$(call top_stage,SLICE_LIB= $(SYNTH) $(TOP_SYNTH_SCRIPT) $(TOP_NAME) $(TOP_BUILD) $(TOP_SDC) $(TOP_RTL),$(TOP_RTL) $(TOP_INCLUDES) $(TOP_SDC) $(TOP_SYNTH_SCRIPT),synth)

# The floorplan waits for every view of the slice, whose timing views its
# stamp includes, so that a parallel make cannot stamp it with only some.
$(TOP_BUILD)/floorplan.odb: $(TOP_BUILD)/synth.v $(SLICE_BUILD)/VIEWS_READY flow/kelpfish_lpm/floorplan.tcl top-always
	$(call top_stage,$(PNR_RUN) flow/kelpfish_lpm/floorplan.tcl,$(TOP_BUILD)/synth.v $(SLICE_LEF) $(SLICE_VIEWS) $(TOP_SDC) flow/kelpfish_lpm/floorplan.tcl $(TOP_FLOW) $(TOP_HOOKS),floorplan)

$(TOP_BUILD)/scan_swap.odb: $(TOP_BUILD)/floorplan.odb flow/kelpfish_lpm/scan_swap.tcl scripts/scan_swap.tcl top-always
	$(call top_stage,$(PNR_RUN) flow/kelpfish_lpm/scan_swap.tcl,$(TOP_BUILD)/floorplan.odb flow/kelpfish_lpm/scan_swap.tcl scripts/scan_swap.tcl $(TOP_FLOW),scan_swap)

$(TOP_BUILD)/pdn.odb: $(TOP_BUILD)/scan_swap.odb flow/kelpfish_lpm/pdn.tcl top-always
	$(call top_stage,$(PNR_RUN) flow/kelpfish_lpm/pdn.tcl,$(TOP_BUILD)/scan_swap.odb flow/kelpfish_lpm/pdn.tcl $(TOP_FLOW) $(TOP_HOOKS),pdn)

$(TOP_BUILD)/place.odb: $(TOP_BUILD)/pdn.odb flow/kelpfish_lpm/place.tcl scripts/scan_stitch.tcl scripts/spare_cells.tcl top-always
	$(call top_stage,$(PNR_RUN) flow/kelpfish_lpm/place.tcl,$(TOP_BUILD)/pdn.odb $(TOP_SDC) flow/kelpfish_lpm/place.tcl scripts/scan_stitch.tcl scripts/spare_cells.tcl $(TOP_FLOW) $(TOP_HOOKS),place)

# The clock tree balances the top against the slices' own trees, which it reads
# from their views and from the arrivals of the routed slice.
$(TOP_BUILD)/cts.odb: $(TOP_BUILD)/place.odb flow/kelpfish_lpm/cts.tcl top-always
	$(call top_stage,$(PNR_RUN) flow/kelpfish_lpm/cts.tcl,$(TOP_BUILD)/place.odb $(TOP_SDC) sdc/kelpfish_lpm/shift.sdc sdc/kelpfish_lpm/capture.sdc $(SLICE_BUILD)/final.arrivals.rpt flow/kelpfish_lpm/cts.tcl $(TOP_FLOW) $(TOP_HOOKS),cts)

$(TOP_BUILD)/grt.odb: $(TOP_BUILD)/cts.odb flow/kelpfish_lpm/grt.tcl top-always
	$(call top_stage,$(PNR_RUN) flow/kelpfish_lpm/grt.tcl,$(TOP_BUILD)/cts.odb $(TOP_SDC) sdc/kelpfish_lpm/shift.sdc flow/kelpfish_lpm/grt.tcl $(TOP_FLOW) $(TOP_HOOKS),grt)

# The detailed router runs on more threads than the other stages.
TOP_ROUTE_THREADS ?= 8
$(TOP_BUILD)/route.odb: $(TOP_BUILD)/grt.odb flow/kelpfish_lpm/route.tcl top-always
	$(call top_stage,$(call PNR_RUN_ON,$(TOP_ROUTE_THREADS)) flow/kelpfish_lpm/route.tcl,$(TOP_BUILD)/grt.odb $(TOP_SDC) sdc/kelpfish_lpm/shift.sdc sdc/kelpfish_lpm/capture.sdc flow/kelpfish_lpm/route.tcl $(TOP_FLOW) $(TOP_HOOKS),route)

# hold on the sign-off extraction, repaired where it misses the margin
$(TOP_BUILD)/hold.odb: $(TOP_BUILD)/route.odb scripts/hold_stage.tcl top-always
	$(call top_stage,HOLD_FLOW=flow/kelpfish_lpm $(PNR_RUN) scripts/hold_stage.tcl,$(TOP_BUILD)/route.odb $(TOP_SDC) \
	  sdc/kelpfish_lpm/shift.sdc sdc/kelpfish_lpm/capture.sdc scripts/hold_stage.tcl $(EXTRACT_SCRIPTS) $(TOP_FLOW) $(TOP_HOOKS) -- $(EXTRACT_VERSION),hold)

$(TOP_BUILD)/final.odb: $(TOP_BUILD)/hold.odb flow/kelpfish_lpm/final.tcl flow/kelpfish_lpm/final_report.tcl top-always
	$(call top_stage,$(PNR_RUN) flow/kelpfish_lpm/final.tcl,$(TOP_BUILD)/hold.odb $(TOP_SDC) flow/kelpfish_lpm/final.tcl flow/kelpfish_lpm/final_report.tcl \
	  $(EXTRACT_SCRIPTS) $(TOP_FLOW) $(TOP_HOOKS) -- $(EXTRACT_VERSION),final)

# GDS merge by KLayout: the routed DEF with the kit's cell and SRAM layouts and
# the slice's own GDS, which make builds first (without it as a prerequisite a
# merge could read the slice GDS of an older layout)
TOP_GDS_LIBS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/gds/RM_IHPSG13_1P_512x64_c2_bm_bist.gds \
  $(SLICE_BUILD)/final.gds
$(TOP_BUILD)/final.gds: $(TOP_BUILD)/final.odb $(SLICE_BUILD)/final.gds flow/kelpfish_lpm/gds.py top-always
	$(call top_stage,$(LAYOUT_EDIT_RUN) flow/kelpfish_lpm/gds.py -rd def_path=$(TOP_BUILD)/final.def -rd out=$@ \
	  -rd platform=$(FLOW_HOME)/platforms/ihp-sg13g2 -rd slice_lef=$(SLICE_LEF) \
	  -rd gds=$(subst $(space),:,$(strip $(TOP_GDS_LIBS))),$(TOP_BUILD)/final.def flow/kelpfish_lpm/gds.py $(TOP_GDS_LIBS) $(SLICE_LEF),gds)

# picture of the routed top from the merged GDS, slices and SRAMs drawn, for the
# README (runs/kelpfish_lpm-routed.png is committed from it)
TOP_PICTURE_LAYERS = Activ.drawing,Metal2.drawing,Metal3.drawing,Metal4.drawing
top-picture: $(TOP_BUILD)/final.gds
	$(LAYOUT_PYTHON) scripts/layout_picture.py $< $(TOP_BUILD)/routed.png --cell $(TOP_NAME) --width 800 \
	  --layers $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.lyp --show $(TOP_PICTURE_LAYERS)

# TopMetal2 spacing of the wide supply lines, measured on the merged GDS
top-gds: $(TOP_BUILD)/final.gds
	$(PYTHON) scripts/tm2_spacing.py --require --cell $(TOP_NAME) --markers $(TOP_BUILD)/tm2.markers $(TOP_BUILD)/final.gds

# views for the chip: abstract LEF and one Liberty a corner in each of mission
# and test mode, each corner and mode in a session of its own on the slice's
# view of the same corner and mode
TOP_CORNERS = slow typ fast
TOP_LIBS = $(foreach corner,$(TOP_CORNERS),$(TOP_BUILD)/$(TOP_NAME)_$(corner).lib)
TOP_TEST_LIBS = $(foreach corner,$(TOP_CORNERS),$(TOP_BUILD)/$(TOP_NAME)_test_$(corner).lib)
TOP_TEST_SDC = $(dir $(TOP_SDC))capture.sdc
top-abstract: $(TOP_BUILD)/$(TOP_NAME).lef
top-views: $(TOP_BUILD)/$(TOP_NAME).lef $(TOP_LIBS) $(TOP_TEST_LIBS)
$(TOP_BUILD)/$(TOP_NAME).lef: $(TOP_BUILD)/final.odb flow/kelpfish_lpm/abstract.tcl top-always
	$(call top_stage,$(PNR_RUN) flow/kelpfish_lpm/abstract.tcl,$(TOP_BUILD)/final.odb flow/kelpfish_lpm/abstract.tcl,abstract)

$(TOP_BUILD)/$(TOP_NAME)_%.lib: $(TOP_BUILD)/final.odb $(SLICE_BUILD)/$(SLICE_NAME)_%.lib flow/kelpfish_lpm/views.tcl top-always
	$(call top_stage,TOP_CORNER=$* TOP_VIEW_MODE=func $(PNR_RUN) flow/kelpfish_lpm/views.tcl,$(TOP_BUILD)/final.odb $(SLICE_BUILD)/$(SLICE_NAME)_$*.lib $(TOP_SDC) flow/kelpfish_lpm/views.tcl flow/kelpfish_lpm/settings.tcl -- $*,views_$*)

# The test-mode view reads the SPEF that the mission-mode session of its corner
# wrote.
$(TOP_BUILD)/$(TOP_NAME)_test_%.lib: $(TOP_BUILD)/$(TOP_NAME)_%.lib $(SLICE_BUILD)/$(SLICE_NAME)_test_%.lib flow/kelpfish_lpm/views.tcl top-always
	$(call top_stage,TOP_CORNER=$* TOP_VIEW_MODE=test $(PNR_RUN) flow/kelpfish_lpm/views.tcl,$(TOP_BUILD)/final.odb $(TOP_BUILD)/views_$*.spef $(SLICE_BUILD)/$(SLICE_NAME)_test_$*.lib $(TOP_TEST_SDC) flow/kelpfish_lpm/views.tcl flow/kelpfish_lpm/settings.tcl -- $*,views_test_$*)

# static drop of the routed top at the typical corner, with the slices' power
top-ir: $(TOP_BUILD)/ir.log
$(TOP_BUILD)/ir.log: $(TOP_BUILD)/final.odb flow/kelpfish_lpm/ir.tcl top-always
	$(call top_stage,$(PNR_RUN) flow/kelpfish_lpm/ir.tcl,$(TOP_BUILD)/final.odb $(SLICE_BUILD)/ir.power.rpt flow/kelpfish_lpm/ir.tcl $(TOP_FLOW),ir)

# placement picture, drawn by OpenROAD from the DEF
top-images: $(TOP_BUILD)/place.odb
	$(IMAGE_RUN) flow/kelpfish_lpm/images.tcl > $(TOP_BUILD)/images.log 2>&1

top-early: $(TOP_BUILD)/place.odb
	$(SIGNOFF) run signoff/$(TOP_NAME).toml --early $(TOP_BUILD)/place.def

# equivalence of the routed top netlist with the top RTL, the slices and SRAMs
# as boxes
# The checker refuses a path through a symbolic link and inputs in its working
# folder, so it runs in the real build folder with its inputs one folder below.
# The chains drive the scan outputs where the RTL ties them low, so the scan
# outputs are taken off the reference and off a copy of the netlist (scan_out is
# the last port there), and scan_en is held low by the job.
TOP_EQ = $(shell realpath -m $(TOP_BUILD))/eq
TOP_EQ_LIBS = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(SLICE_BUILD)/$(SLICE_NAME)_slow.lib
top-eq: $(TOP_BUILD)/final.odb $(TOP_BUILD)/synth.v
	rm -rf $(TOP_EQ)
	mkdir -p $(TOP_EQ)/in
	cp $(TOP_EQ_LIBS) $(TOP_EQ)/in/
	cp -r $(TOP_BUILD)/synth_stages $(TOP_EQ)/in/stages
	$(call EQ_REFERENCE,$(TOP_NAME),$(TOP_EQ_LIBS),scan_out,$(TOP_EQ)/in/ref.v,$(filter-out rtl/slice/%,$(TOP_RTL))) > $(TOP_EQ)/ref.log 2>&1
	sed -e '/^    scan_in,$$/{N;s/^    scan_in,\n    scan_out);$$/    scan_in);/}' \
	  -e 's/^ output \[11:0\] scan_out;$$/ wire [11:0] scan_out;/' $(TOP_BUILD)/final.v > $(TOP_EQ)/in/final.v
	test $$(diff $(TOP_BUILD)/final.v $(TOP_EQ)/in/final.v | grep -c '^[<>]') -eq 5
	cp $(EQ_JOBS)/$(TOP_NAME).yaml $(TOP_EQ)/
	cd $(TOP_EQ) && $(EQ_RUN) $(TOP_NAME).yaml

# CI gate on the last stage that the flow reached: each stage counts once its
# stamp is newer than that of the stage before
TOP_GATE_STAGES = place cts grt route final
top-gate:
	@stage=""; previous=""; \
	for next in $(TOP_GATE_STAGES); do \
	  test -f $(TOP_BUILD)/$$next.odb -a -f $(TOP_BUILD)/$$next.odb.stamp || break; \
	  test -z "$$previous" || test ! $(TOP_BUILD)/$$next.odb.stamp -ot $(TOP_BUILD)/$$previous.odb.stamp || break; \
	  stage=$$next; previous=$$next; \
	done; \
	test -n "$$stage" || { echo "top-gate: the top flow has no placed database"; exit 1; }; \
	echo "top-gate: $$stage"; \
	GATE_LEVEL=$(TOP_NAME) GATE_STAGE=$$stage GATE_DB=$(TOP_BUILD)/$$stage.odb GATE_SDC=$(TOP_SDC) \
	  GATE_LIBS="$(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(SLICE_BUILD)/$(SLICE_NAME)_slow.lib" \
	  GATE_FAST_LIBS="$(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(SLICE_BUILD)/$(SLICE_NAME)_fast.lib" \
	  GATE_DRC=$(TOP_BUILD)/$$stage.drc.rpt GATE_LAYERS=Metal1-Metal5 \
	  $(PNR_RUN) scripts/flow_gate.tcl > $(TOP_BUILD)/gate.log 2>&1; status=$$?; \
	grep -E '^(PASS|OPEN|FAIL|NOTE|FLOW GATE)|rror' $(TOP_BUILD)/gate.log; exit $$status

# sign-off groups that judge the routed top
TOP_SIGNOFF_GROUPS ?= slack,electrical,clocks,placement,routing,antenna,grid
top-signoff: $(TOP_BUILD)/final.gds
	$(SIGNOFF) run signoff/$(TOP_NAME).toml --only $(TOP_SIGNOFF_GROUPS)

# floorplan and scan targets of both levels, and the check's own failure case
check-floorplan: $(SLICE_BUILD)/place.odb $(TOP_BUILD)/place.odb
	$(PYTHON) scripts/check_floorplan.py $(SLICE_NAME) $(SLICE_BUILD)/place.def flow/lpm_slice/settings.tcl $(SLICE_BUILD)/chains.txt
	$(PYTHON) scripts/check_floorplan.py $(TOP_NAME) $(TOP_BUILD)/place.def flow/kelpfish_lpm/settings.tcl $(TOP_BUILD)/chains.txt \
	  --lef $(SLICE_LEF)

check-floorplan-bad:
	@if $(PYTHON) scripts/check_floorplan.py kelpfish_lpm tests/cases/floorplan_bad/place.def \
	    tests/cases/floorplan_bad/settings.tcl tests/cases/floorplan_bad/chains.txt \
	    --lef tests/cases/floorplan_bad/lpm_slice.lef; then \
	  echo "check-floorplan-bad: the bad floorplan passed"; exit 1; \
	else \
	  echo "check-floorplan-bad: the bad floorplan failed as it should"; \
	fi

top-always:
