# Figures of the integration notes, read from the final layouts and the check
# results of one build folder. FIGURES_COMMIT names the commit that made them.
FIGURES_BUILD ?= $(BUILD)
FIGURES_COMMIT ?=
FIGURES_BAD ?= $(BUILD)/figures-bad
FIGURES_SOURCES = $(TOP_NAME) $(SLICE_NAME) own-checks$(PRODUCT) signoff/$(TOP_NAME)/timing power-breakdown$(PRODUCT)

.PHONY: integration-figures integration-figures-bad

integration-figures:
	@if [ -z "$(FIGURES_COMMIT)" ]; then \
	  echo "integration-figures: set FIGURES_COMMIT to the commit that $(FIGURES_BUILD) was built from"; exit 1; \
	fi
	@$(PYTHON) scripts/integration_figures.py $(FIGURES_BUILD) --commit $(FIGURES_COMMIT) --product "$(PRODUCT)"

# Each case links the sources into a folder of its own, spoils one file, and
# the figures must fail and name what they could not read.
# $(call figures_bad,case,file,command from $$source to $$target,text of the failure)
figures_bad = rm -rf $(FIGURES_BAD)/$(1) && mkdir -p $(FIGURES_BAD)/$(1); \
  for folder in $(FIGURES_SOURCES); do \
    if [ -d $(FIGURES_BUILD)/$$folder ]; then \
      mkdir -p $$(dirname $(FIGURES_BAD)/$(1)/$$folder); \
      cp -rs $$(realpath $(FIGURES_BUILD)/$$folder) $(FIGURES_BAD)/$(1)/$$folder; \
    fi; \
  done; \
  source=$(FIGURES_BUILD)/$(2); target=$(FIGURES_BAD)/$(1)/$(2); rm -f $$target; $(3); \
  if $(PYTHON) scripts/integration_figures.py $(FIGURES_BAD)/$(1) --commit bad --product "$(PRODUCT)" > $(FIGURES_BAD)/$(1).log 2>&1; then \
    echo "integration-figures-bad: $(1) passed"; status=1; \
  elif grep -q -F '$(4)' $(FIGURES_BAD)/$(1).log; then \
    echo "integration-figures-bad: $(1) failed as it should: $$(grep -m1 -F '$(4)' $(FIGURES_BAD)/$(1).log)"; \
  else \
    echo "integration-figures-bad: $(1) failed without naming $(2), see $(FIGURES_BAD)/$(1).log"; status=1; \
  fi;

integration-figures-bad:
	@status=0; \
	$(call figures_bad,clock-cut,own-checks$(PRODUCT)/clock.$(TOP_NAME).shift.rpt,head -c 300000 $$source > $$target,clock.$(TOP_NAME).shift.rpt) \
	$(call figures_bad,clock-lines,own-checks$(PRODUCT)/clock.$(TOP_NAME).func.rpt,head -n 30000 $$source > $$target,sinks against) \
	$(call figures_bad,chain-short,$(TOP_NAME)/chains.txt,sed 3d $$source > $$target,chains.txt: chain 0 counts) \
	$(call figures_bad,power-missing,own-checks$(PRODUCT)/power/power.log,:,power.log is missing) \
	$(call figures_bad,ir-line,own-checks$(PRODUCT)/ir/$(TOP_NAME).log,grep -v 'ir flat g_slice.2' $$source > $$target,flat copies are missing) \
	$(call figures_bad,spares-failed,own-checks$(PRODUCT)/spares.$(SLICE_NAME).log,sed 's/^PASS decaps/FAIL decaps/' $$source > $$target,no passed spare report) \
	exit $$status
