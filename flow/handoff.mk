# hand-off set of every level of both products: layout, views, netlist, parasitics and the
# constraints of each mode, with a manifest of the commit they came from
HANDOFF ?= $(BUILD)/handoff
HANDOFF_LEVELS = lpm_slice kelpfish_lpm lpm_slice8 kelpfish_lpm8
HANDOFF_CORNERS = slow typ fast
HANDOFF_MODES = func shift capture

.PHONY: handoff handoff-collect handoff-always check-views-bad

# $(call handoff_files,name)
handoff_files = $(addprefix $(HANDOFF)/$(1)/$(1),.gds .lef .v \
  $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib _test_$(corner).lib _$(corner).spef) \
  $(foreach mode,$(HANDOFF_MODES),_$(mode).sdc))

# $(call handoff_check,name,build folder)
handoff_check = $(PYTHON) scripts/check_views.py $(1) $(HANDOFF)/$(1)/$(1).v $(2)/final.def $(HANDOFF)/$(1)/$(1).lef \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(1)/$(1)_$(corner).lib) \
  --test $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(1)/$(1)_test_$(corner).lib) || status=1;

# each product's views are made by its own make, then all four levels are
# collected and read back
handoff:
	$(MAKE) PRODUCT= slice-flow top-build top-views
	$(MAKE) PRODUCT=8 slice-flow top-build top-views
	$(MAKE) handoff-collect

handoff-collect: $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF)/$(level)/MANIFEST.txt)
	@status=0; \
	$(foreach level,$(HANDOFF_LEVELS),$(call handoff_check,$(level),$(BUILD)/$(level))) \
	exit $$status

# copies, made when their source is newer
# The netlist and the corners' SPEF files come out of the final and views stages
# beside the files that those stages are named by.
handoff_copy = @mkdir -p $(@D) && cp $(or $(1),$<) $@ && echo "handoff: $@"

# $(call handoff_level,name,build folder,settings,constraints folder)
define handoff_level
$(HANDOFF)/$(1)/$(1).gds: $(2)/final.gds
	$$(handoff_copy)
$(HANDOFF)/$(1)/$(1).lef: $(2)/$(1).lef
	$$(handoff_copy)
$(HANDOFF)/$(1)/$(1).v: $(2)/final.odb
	$$(call handoff_copy,$(2)/final.v)
$(HANDOFF)/$(1)/$(1)_%.lib: $(2)/$(1)_%.lib
	$$(handoff_copy)
$(HANDOFF)/$(1)/$(1)_%.spef: $(2)/$(1)_%.lib
	$$(call handoff_copy,$(2)/views_$$*.spef)
$(HANDOFF)/$(1)/$(1)_%.sdc: $(4)/%.sdc $(2)/final.odb scripts/handoff_sdc.tcl
	@mkdir -p $$(@D)
	HANDOFF_SETTINGS=$(3) HANDOFF_SDC_IN=$$< HANDOFF_SDC_OUT=$$@ $$(PNR_RUN) scripts/handoff_sdc.tcl > $$@.log 2>&1 \
	  || { tail -20 $$@.log; rm -f $$@; exit 1; }
	@echo "handoff: $$@"
$(HANDOFF)/$(1)/MANIFEST.txt: $(call handoff_files,$(1))
endef
$(foreach level,lpm_slice lpm_slice8,\
  $(eval $(call handoff_level,$(level),$(BUILD)/$(level),flow/lpm_slice/settings.tcl,sdc/lpm_slice)))
$(foreach level,kelpfish_lpm kelpfish_lpm8,\
  $(eval $(call handoff_level,$(level),$(BUILD)/$(level),flow/kelpfish_lpm/settings.tcl,sdc/kelpfish_lpm)))

# manifest
handoff_layout_lpm_slice = routed layout merged with the kit's cell and SRAM layouts
handoff_layout_kelpfish_lpm = routed layout merged with the kit's cell and SRAM layouts and the slice layout
handoff_model_lpm_slice = mission-mode constraints without case analysis, so scan paths are included
handoff_model_kelpfish_lpm = mission-mode constraints with test_mode at 0 and scan_en free, so scan paths are included
handoff_test_lpm_slice = capture constraints with clk at 40 ns and without case analysis, for shift and capture alike
handoff_test_kelpfish_lpm = capture constraints with clk at 40 ns and test_mode and scan_en free, for shift and capture alike
handoff_nets_lpm_slice = every net of the slice
handoff_nets_kelpfish_lpm = the top's own nets, with the slices as macros
handoff_sdc_lpm_slice = sdc/lpm_slice
handoff_sdc_kelpfish_lpm = sdc/kelpfish_lpm
$(foreach kind,layout model test nets sdc,$(eval handoff_$(kind)_lpm_slice8 = $(handoff_$(kind)_lpm_slice)) \
  $(eval handoff_$(kind)_kelpfish_lpm8 = $(handoff_$(kind)_kelpfish_lpm)))
handoff_cells_slow = sg13g2_stdcell_slow_1p08V_125C
handoff_cells_typ = sg13g2_stdcell_typ_1p20V_25C
handoff_cells_fast = sg13g2_stdcell_fast_1p32V_m40C
handoff_same_wires = The kit's rules hold one process corner, so every corner has the same wires \
  and the files differ only in the fifth digit of a few couplings from run to run
comma := ,
handoff_line = printf '%-28s %-8s %-8s %s %s\n' $(1) $(2) $(3) "$$commit" "$(strip $(4))";

$(HANDOFF)/%/MANIFEST.txt: handoff-always
	@commit=$$(git rev-parse HEAD)$$(test -z "$$(git status --porcelain)" || echo -dirty); \
	{ \
	  $(call handoff_line,$*.gds,gds,-,$(handoff_layout_$*)) \
	  $(call handoff_line,$*.lef,lef,-,abstract with every used layer blocked over the die) \
	  $(foreach corner,$(HANDOFF_CORNERS),$(call handoff_line,$*_$(corner).lib,liberty,$(corner),timing model at the corner of $(handoff_cells_$(corner))$(comma) $(handoff_model_$*))) \
	  $(foreach corner,$(HANDOFF_CORNERS),$(call handoff_line,$*_test_$(corner).lib,liberty,$(corner),test-mode timing model at the corner of $(handoff_cells_$(corner))$(comma) $(handoff_test_$*))) \
	  $(call handoff_line,$*.v,netlist,-,routed netlist without supply ports) \
	  $(foreach corner,$(HANDOFF_CORNERS),$(call handoff_line,$*_$(corner).spef,spef,$(corner),nominal extraction of $(handoff_nets_$*)$(comma) written in the $(corner) session. $(handoff_same_wires))) \
	  $(foreach mode,$(HANDOFF_MODES),$(call handoff_line,$*_$(mode).sdc,sdc,$(mode),$(handoff_sdc_$*)/$(mode).sdc written back from the final database$(comma) with the port budgets' reference pins resolved)) \
	} > $@
	@echo "handoff: $@ ($$(head -1 $@ | awk '{print $$4}'))"

handoff-always:

# the check's own failure case, which must fail on every planted fault
VIEWS_BAD = tests/cases/views_bad
VIEWS_BAD_FAULTS = 9
VIEWS_BAD_TESTS = $(addprefix $(VIEWS_BAD)/views_bad_test_,scan_in.lib scan_en.lib scan_out.lib mode.lib)
check-views-bad:
	@output=$$($(PYTHON) scripts/check_views.py views_bad $(VIEWS_BAD)/views_bad.v $(VIEWS_BAD)/views_bad.def \
	  $(VIEWS_BAD)/views_bad.lef $(VIEWS_BAD)/views_bad_slow.lib $(VIEWS_BAD)/views_bad_fast.lib \
	  --test $(VIEWS_BAD_TESTS) 2>&1); status=$$?; \
	echo "$$output"; \
	failed=$$(echo "$$output" | grep -c '^FAIL'); \
	if [ $$status -eq 0 ]; then \
	  echo "check-views-bad: the bad views passed"; exit 1; \
	elif [ $$failed -ne $(VIEWS_BAD_FAULTS) ]; then \
	  echo "check-views-bad: $$failed items failed, not the $(VIEWS_BAD_FAULTS) with a planted fault"; exit 1; \
	else \
	  echo "check-views-bad: the bad views failed as they should"; \
	fi
