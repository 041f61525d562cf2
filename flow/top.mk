TOP_BUILD ?= $(BUILD)/kelpfish_lpm
TOP_SDC ?= sdc/kelpfish_lpm/func.sdc
TOP_RTL ?= $(sort $(wildcard rtl/top/*.sv rtl/wrap/*.sv)) rtl/slice/lpm_slice.sv
TOP_SYNTH_SCRIPT ?= tools/synth_top.tcl
SLICE_LEF ?= $(SLICE_BUILD)/lpm_slice.lef
SLICE_LIB ?= $(wildcard $(SLICE_BUILD)/lpm_slice_slow.lib)
TOP_FLOW = flow/kelpfish_lpm/settings.tcl flow/kelpfish_lpm/load.tcl
TOP_HOOKS = $(wildcard $(TOOL_HOOKS)/top_*.tcl)
export TOP_BUILD TOP_SDC SLICE_LEF SLICE_LIB

.PHONY: top-always top-synth top-floorplan top-place top-images top-early check-floorplan check-floorplan-bad

top-synth: $(TOP_BUILD)/synth.v
top-floorplan: $(TOP_BUILD)/pdn.odb
top-place: $(TOP_BUILD)/place.odb

# A stage runs when the stamp of its inputs differs from the stored one, whatever
# the dates of the files say.
define top_stage
	@mkdir -p $(TOP_BUILD)
	@if $(STAMP) check $@.stamp $(2) -- $(TOOL_VERSIONS); then \
	  echo "$@ is up to date"; \
	else \
	  echo "$(1)" && start=$$(date +%s) && \
	  $(1) > $(TOP_BUILD)/$(3).log 2>&1 || { tail -20 $(TOP_BUILD)/$(3).log; exit 1; }; \
	  echo "$(3): $$(( $$(date +%s) - start )) s" | tee $(TOP_BUILD)/$(3).time; \
	  $(STAMP) save $@.stamp $(2) -- $(TOOL_VERSIONS); \
	fi
endef

# The slices are black boxes in synthesis until their timing view exists.
$(TOP_BUILD)/synth.v: $(TOP_RTL) $(TOP_SDC) $(TOP_SYNTH_SCRIPT) top-always
	$(call top_stage,$(SYNTH) $(TOP_SYNTH_SCRIPT) kelpfish_lpm $(TOP_BUILD) $(TOP_SDC) $(TOP_RTL),$(TOP_RTL) $(TOP_SDC) $(TOP_SYNTH_SCRIPT) $(SLICE_LIB),synth)

$(TOP_BUILD)/floorplan.odb: $(TOP_BUILD)/synth.v $(SLICE_LEF) flow/kelpfish_lpm/floorplan.tcl top-always
	$(call top_stage,$(PNR_RUN) flow/kelpfish_lpm/floorplan.tcl,$(TOP_BUILD)/synth.v $(SLICE_LEF) $(SLICE_LIB) $(TOP_SDC) flow/kelpfish_lpm/floorplan.tcl $(TOP_FLOW) $(TOP_HOOKS),floorplan)

$(TOP_BUILD)/scan_swap.odb: $(TOP_BUILD)/floorplan.odb flow/kelpfish_lpm/scan_swap.tcl scripts/scan_swap.tcl top-always
	$(call top_stage,$(PNR_RUN) flow/kelpfish_lpm/scan_swap.tcl,$(TOP_BUILD)/floorplan.odb flow/kelpfish_lpm/scan_swap.tcl scripts/scan_swap.tcl $(TOP_FLOW),scan_swap)

$(TOP_BUILD)/pdn.odb: $(TOP_BUILD)/scan_swap.odb flow/kelpfish_lpm/pdn.tcl top-always
	$(call top_stage,$(PNR_RUN) flow/kelpfish_lpm/pdn.tcl,$(TOP_BUILD)/scan_swap.odb flow/kelpfish_lpm/pdn.tcl $(TOP_FLOW) $(TOP_HOOKS),pdn)

$(TOP_BUILD)/place.odb: $(TOP_BUILD)/pdn.odb flow/kelpfish_lpm/place.tcl scripts/scan_stitch.tcl top-always
	$(call top_stage,$(PNR_RUN) flow/kelpfish_lpm/place.tcl,$(TOP_BUILD)/pdn.odb $(TOP_SDC) flow/kelpfish_lpm/place.tcl scripts/scan_stitch.tcl $(TOP_FLOW) $(TOP_HOOKS),place)

# placement picture, drawn by OpenROAD from the DEF
top-images: $(TOP_BUILD)/place.odb
	QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit flow/kelpfish_lpm/images.tcl > $(TOP_BUILD)/images.log 2>&1

top-early: $(TOP_BUILD)/place.odb
	$(SIGNOFF) run signoff/kelpfish_lpm.toml --early $(TOP_BUILD)/place.def

# floorplan and scan targets of both levels, and the check's own failure case
check-floorplan: $(SLICE_BUILD)/place.odb $(TOP_BUILD)/place.odb
	$(PYTHON) scripts/check_floorplan.py lpm_slice $(SLICE_BUILD)/place.def flow/lpm_slice/settings.tcl $(SLICE_BUILD)/chains.txt
	$(PYTHON) scripts/check_floorplan.py kelpfish_lpm $(TOP_BUILD)/place.def flow/kelpfish_lpm/settings.tcl $(TOP_BUILD)/chains.txt \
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
