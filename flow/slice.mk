SLICE_BUILD ?= $(BUILD)/lpm_slice
SLICE_SDC ?= sdc/lpm_slice/func.sdc
SLICE_NETLIST ?= $(SLICE_BUILD)/synth.v
SLICE_RTL ?= $(sort $(wildcard rtl/slice/*.sv rtl/wrap/*.sv))
SLICE_FLOW = flow/lpm_slice/settings.tcl flow/lpm_slice/load.tcl
SLICE_HOOKS = $(wildcard $(TOOL_HOOKS)/slice_*.tcl)
SLICE_SCAN = $(wildcard scripts/scan_swap.tcl scripts/scan_stitch.tcl)
SLICE_KIT = $(SLICE_BUILD)/kit
SRAM_VIEWS = $(foreach corner,slow_1p08V_125C fast_1p32V_m55C typ_1p20V_25C,$(SLICE_KIT)/RM_IHPSG13_1P_512x64_c2_bm_bist_$(corner).lib)
MACRO_LIBERTY = $(SLICE_KIT)/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
STAMP = $(PYTHON) scripts/stamp.py
SYNTH_KEEP = bank
export SLICE_BUILD SLICE_SDC SLICE_NETLIST SLICE_KIT MACRO_LIBERTY SYNTH_KEEP

.PHONY: slice-always slice-synth slice-floorplan slice-place slice-grt slice-hold slice-ir slice-abstract slice-images slice-early slice-flow

slice-synth: $(SLICE_BUILD)/synth.v
slice-floorplan: $(SLICE_BUILD)/pdn.odb
slice-place: $(SLICE_BUILD)/place.odb
slice-grt: $(SLICE_BUILD)/grt.odb
slice-flow: slice-grt slice-abstract

# A stage runs when the stamp of its inputs differs from the stored one, whatever
# the dates of the files say. Its outputs are left untouched otherwise.
define slice_stage
	@mkdir -p $(SLICE_BUILD)
	@if $(STAMP) check $@.stamp $(2) -- $(TOOL_VERSIONS); then \
	  echo "$@ is up to date"; \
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

$(SLICE_BUILD)/synth.v: $(SLICE_RTL) $(SLICE_SDC) $(SYNTH_SCRIPT) $(SRAM_VIEWS) slice-always
	$(call slice_stage,$(SYNTH_RUN) lpm_slice $(SLICE_BUILD) $(SLICE_SDC) $(SLICE_RTL),$(SLICE_RTL) $(SLICE_SDC) $(SYNTH_SCRIPT) $(SRAM_VIEWS) -- $(SYNTH_KEEP),synth)

$(SLICE_BUILD)/floorplan.odb: $(SLICE_NETLIST) $(SRAM_VIEWS) flow/lpm_slice/floorplan.tcl slice-always
	$(call slice_stage,$(PNR_RUN) flow/lpm_slice/floorplan.tcl,$(SLICE_NETLIST) $(SRAM_VIEWS) $(SLICE_SDC) flow/lpm_slice/floorplan.tcl $(SLICE_FLOW) $(SLICE_HOOKS) $(SLICE_SCAN),floorplan)

$(SLICE_BUILD)/pdn.odb: $(SLICE_BUILD)/floorplan.odb flow/lpm_slice/pdn.tcl slice-always
	$(call slice_stage,$(PNR_RUN) flow/lpm_slice/pdn.tcl,$(SLICE_BUILD)/floorplan.odb flow/lpm_slice/pdn.tcl $(SLICE_FLOW) $(SLICE_HOOKS),pdn)

$(SLICE_BUILD)/place.odb: $(SLICE_BUILD)/pdn.odb flow/lpm_slice/place.tcl slice-always
	$(call slice_stage,$(PNR_RUN) flow/lpm_slice/place.tcl,$(SLICE_BUILD)/pdn.odb $(SLICE_SDC) flow/lpm_slice/place.tcl $(SLICE_FLOW) $(SLICE_HOOKS) $(SLICE_SCAN),place)

$(SLICE_BUILD)/grt.odb: $(SLICE_BUILD)/place.odb flow/lpm_slice/grt.tcl slice-always
	$(call slice_stage,$(PNR_RUN) flow/lpm_slice/grt.tcl,$(SLICE_BUILD)/place.odb $(SLICE_SDC) flow/lpm_slice/grt.tcl $(SLICE_FLOW) $(SLICE_HOOKS),grt)

# hold into the SRAM inputs, reported by the global route stage in hold.rpt
slice-hold: slice-grt

# abstract view for the top, from the placed database
slice-abstract: $(SLICE_BUILD)/lpm_slice.lef
$(SLICE_BUILD)/lpm_slice.lef: $(SLICE_BUILD)/place.odb flow/lpm_slice/abstract.tcl slice-always
	$(call slice_stage,SLICE_ABSTRACT_FROM=place $(PNR_RUN) flow/lpm_slice/abstract.tcl,$(SLICE_BUILD)/place.odb flow/lpm_slice/abstract.tcl,abstract)

# static drop of the placed slice at the typical corner
slice-ir: $(SLICE_BUILD)/ir.log
$(SLICE_BUILD)/ir.log: $(SLICE_BUILD)/place.odb flow/lpm_slice/ir.tcl slice-always
	$(call slice_stage,$(PNR_RUN) flow/lpm_slice/ir.tcl,$(SLICE_BUILD)/place.odb $(SRAM_VIEWS) flow/lpm_slice/ir.tcl flow/lpm_slice/settings.tcl,ir)

# placement and congestion pictures, drawn by OpenROAD from the DEF files
slice-images: $(SLICE_BUILD)/grt.odb
	QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -gui -exit flow/lpm_slice/images.tcl > $(SLICE_BUILD)/images.log 2>&1

slice-early: $(SLICE_BUILD)/place.odb
	$(SIGNOFF) run signoff/lpm_slice.toml --early $(SLICE_BUILD)/place.def

slice-always:
