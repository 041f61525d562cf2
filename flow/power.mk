# Standard-cell power of the final netlists by unit, by kind of cell and by
# clock-gate domain, on the traces that check-power leaves. The layout tool
# weighs every cell, and the parts must add up to its totals.
TOP_BUILD ?= $(BUILD)/$(TOP_NAME)
SLICE_BUILD ?= $(BUILD)/$(SLICE_NAME)
CHECK_BUILD ?= $(BUILD)/own-checks$(PRODUCT)
POWER_TRACES ?= $(CHECK_BUILD)/power
BREAKDOWN_BUILD ?= $(BUILD)/power-breakdown$(PRODUCT)
BREAKDOWN_SCOPE ?= power_trace/bench/dut

# targets at full load, mW: standard cells of each product, and the spare
# flops, spare gates, their branches and the other spares in either
FULL_LOAD_LIMIT_kelpfish_lpm = 41.0
FULL_LOAD_LIMIT_kelpfish_lpm8 = 30.5
FULL_LOAD_LIMIT ?= $(FULL_LOAD_LIMIT_$(TOP_NAME))
SPARE_POWER_LIMIT ?= 0.15

BREAKDOWN_RUN = $(PYTHON) scripts/power_breakdown.py --top-netlist $(TOP_BUILD)/final.v \
  --slice-netlist $(SLICE_BUILD)/final.v --top-spef $(TOP_BUILD)/final.spef --slice-spef $(SLICE_BUILD)/final.spef \
  --traces $(POWER_TRACES) --scope $(BREAKDOWN_SCOPE) --timing-run "$(TIMING_RUN)"
BREAKDOWN_LIMITS = --total-limit $(FULL_LOAD_LIMIT) --spare-limit $(SPARE_POWER_LIMIT)

.PHONY: power-breakdown power-breakdown-bad decap-capacitance decap-target decap-target-bad

power-breakdown:
	$(BREAKDOWN_RUN) $(BREAKDOWN_LIMITS) --work $(BREAKDOWN_BUILD)

# Each case reruns the breakdown on a copy of the layout tool's reports and
# must fail for its own reason. In the first, the per-cell report of the idle
# trace stands in for the quarter-load one. The total case takes a limit just
# under the measured total. The spare case swaps the records of the busiest
# clock tree buffer and a spare flop in the full-load report, and takes a
# limit just over the measured spare sum, which the reports as made must meet.
# $(call breakdown_bad,name,pattern,limits)
breakdown_bad = if $(BREAKDOWN_RUN) $(3) --work $(BREAKDOWN_BUILD)-bad-$(1) --reuse > $(BREAKDOWN_BUILD)-bad-$(1)/check.log 2>&1; then \
    echo "$@: $(1) passed a bad input, see $(BREAKDOWN_BUILD)-bad-$(1)/check.log"; status=1; \
  elif grep -q -E "$(2)" $(BREAKDOWN_BUILD)-bad-$(1)/check.log; then \
    echo "$@: $(1) failed as it should: $$(grep -m1 -E "$(2)" $(BREAKDOWN_BUILD)-bad-$(1)/check.log)"; \
  else \
    echo "$@: $(1) failed for another reason: $$(grep -m1 -E '^FAIL' $(BREAKDOWN_BUILD)-bad-$(1)/check.log)"; status=1; \
  fi;
breakdown_copy = rm -rf $(BREAKDOWN_BUILD)-bad-$(1) && mkdir -p $(BREAKDOWN_BUILD)-bad-$(1) && \
  cp $(BREAKDOWN_BUILD)/timing.log $(BREAKDOWN_BUILD)/*.json $(BREAKDOWN_BUILD)-bad-$(1)/
breakdown_measured = $$(sed -n -E 's/^(PASS|FAIL) power breakdown $(1): ([0-9.]+) mW .*/\2/p' $(BREAKDOWN_BUILD)/summary.txt)
power-breakdown-bad:
	@status=0; \
	$(call breakdown_copy,quarter) && cp $(BREAKDOWN_BUILD)/idle.cells.json $(BREAKDOWN_BUILD)-bad-quarter/quarter.cells.json \
	  || status=1; \
	$(call breakdown_bad,quarter,^FAIL power breakdown quarter: parts,$(BREAKDOWN_LIMITS)) \
	total=$(call breakdown_measured,total); spares=$(call breakdown_measured,spares); \
	if [ -z "$$total" ] || [ -z "$$spares" ]; then \
	  echo "$@: no measured total or spare sum in $(BREAKDOWN_BUILD)/summary.txt"; exit 1; \
	fi; \
	$(call breakdown_copy,total) || status=1; \
	$(call breakdown_bad,total,^FAIL power breakdown total: ,--total-limit $$(awk "BEGIN {print $$total - 0.01}") --spare-limit $(SPARE_POWER_LIMIT)) \
	limit=$$(awk "BEGIN {print $$spares + 0.002}"); \
	$(call breakdown_copy,spares) || status=1; \
	$(BREAKDOWN_RUN) --total-limit $(FULL_LOAD_LIMIT) --spare-limit $$limit --work $(BREAKDOWN_BUILD)-bad-spares --reuse \
	  > $(BREAKDOWN_BUILD)-bad-spares/control.log 2>&1; \
	grep -q '^PASS power breakdown spares: ' $(BREAKDOWN_BUILD)-bad-spares/control.log \
	  || { echo "$@: the reports as made miss the spare limit of $$limit mW"; status=1; }; \
	$(PYTHON) scripts/power_swap.py $(BREAKDOWN_BUILD)-bad-spares/workload.cells.json || status=1; \
	$(call breakdown_bad,spares,^FAIL power breakdown spares: ,--total-limit $(FULL_LOAD_LIMIT) --spare-limit $$limit) \
	exit $$status

# capacitance of the decap cells, as the layout settings give it
decap-capacitance:
	$(PYTHON) scripts/decap_capacitance.py

# decap targets of both levels against four times the capacitance that the
# busiest copy switches at full load, from the breakdown's totals
DECAP_TARGET_RUN = $(PYTHON) scripts/decap_target.py --summary $(BREAKDOWN_BUILD)/summary.txt --top $(TOP_NAME) --slice $(SLICE_NAME)
decap-target:
	$(DECAP_TARGET_RUN) --top-settings flow/kelpfish_lpm/settings.tcl --slice-settings flow/lpm_slice/settings.tcl

# The slice's target halved in a copy of its settings must fail.
decap-target-bad:
	@mkdir -p $(BREAKDOWN_BUILD)-bad-decap
	sed -E 's/([{ ]$(SLICE_NAME) )([0-9.]+)/\1HALF\2/' flow/lpm_slice/settings.tcl | \
	  awk '{ while (match($$0, /HALF[0-9.]+/)) { value = substr($$0, RSTART + 4, RLENGTH - 4) / 2; \
	    $$0 = substr($$0, 1, RSTART - 1) value substr($$0, RSTART + RLENGTH) } print }' \
	  > $(BREAKDOWN_BUILD)-bad-decap/settings.tcl
	@if $(DECAP_TARGET_RUN) --top-settings flow/kelpfish_lpm/settings.tcl \
	    --slice-settings $(BREAKDOWN_BUILD)-bad-decap/settings.tcl > $(BREAKDOWN_BUILD)-bad-decap/check.log 2>&1; then \
	  echo "$@: a halved slice target passed"; exit 1; \
	elif grep -q -E '^FAIL decap target $(SLICE_NAME): ' $(BREAKDOWN_BUILD)-bad-decap/check.log; then \
	  echo "$@: failed as it should: $$(grep -m1 '^FAIL decap target $(SLICE_NAME): ' $(BREAKDOWN_BUILD)-bad-decap/check.log)"; \
	else \
	  echo "$@: failed for another reason: $$(grep -m1 '^FAIL' $(BREAKDOWN_BUILD)-bad-decap/check.log)"; exit 1; \
	fi

# Clock gates and the registers behind them in the final slice, and the four
# slices' clock power by tree, gates and register clock pins on the traces of
# check-power-slice. The parts must add up to that check's totals.
GATING_BUILD ?= $(BUILD)/clock-gating$(PRODUCT)
SLICE_POWER_TRACES ?= $(CHECK_BUILD)/power_slice
GATE_GROUPS_RUN = $(PYTHON) scripts/gate_groups.py --netlist $(SLICE_BUILD)/final.v
CLOCK_SPLIT_RUN = $(PYTHON) scripts/slice_clock_split.py --netlist $(SLICE_BUILD)/final.v --spef $(SLICE_BUILD)/final.spef \
  --traces $(SLICE_POWER_TRACES) $(foreach slice,0 1 2 3,--scope '$(POWER_SCOPE)/g_slice[$(slice)]/u_slice') \
  --timing-run "$(TIMING_RUN)"

.PHONY: clock-gating-figures clock-gating-figures-bad clock-gating-trade

clock-gating-figures:
	@mkdir -p $(GATING_BUILD)
	$(GATE_GROUPS_RUN) --final-log $(SLICE_BUILD)/final.log --out $(GATING_BUILD)/gate_groups.json
	$(CLOCK_SPLIT_RUN) --work $(GATING_BUILD)

# Each case must fail for its own reason: the final log with one clock pin
# more than the netlist has, and the split on a copy of the reports whose
# full-load report of the first slice is that of the idle run.
# $(call gating_bad,name,pattern,command)
gating_bad = if $(3) > $(GATING_BUILD)-bad/$(1).log 2>&1; then \
    echo "$@: $(1) passed a bad input, see $(GATING_BUILD)-bad/$(1).log"; status=1; \
  elif grep -q -E "$(2)" $(GATING_BUILD)-bad/$(1).log; then \
    echo "$@: $(1) failed as it should: $$(grep -m1 -E "$(2)" $(GATING_BUILD)-bad/$(1).log)"; \
  else \
    echo "$@: $(1) failed for another reason: $$(grep -m1 -E '^FAIL' $(GATING_BUILD)-bad/$(1).log)"; status=1; \
  fi;
clock-gating-figures-bad:
	@rm -rf $(GATING_BUILD)-bad && mkdir -p $(GATING_BUILD)-bad/split
	@status=0; \
	awk '/^slow corner: [0-9]+ clock pins,/ {$$3 = $$3 + 1} {print}' $(SLICE_BUILD)/final.log > $(GATING_BUILD)-bad/final.log \
	  || status=1; \
	$(call gating_bad,groups,^FAIL gate groups: .* counts [0-9]+ clock pins,\
	  $(GATE_GROUPS_RUN) --final-log $(GATING_BUILD)-bad/final.log --out $(GATING_BUILD)-bad/gate_groups.json) \
	cp $(GATING_BUILD)/timing.log $(GATING_BUILD)/*.json $(GATING_BUILD)-bad/split/ || status=1; \
	cp $(GATING_BUILD)/idle_0.cells.json $(GATING_BUILD)-bad/split/workload_0.cells.json || status=1; \
	$(call gating_bad,split,^FAIL clock split full: parts,$(CLOCK_SPLIT_RUN) --work $(GATING_BUILD)-bad/split --reuse) \
	exit $$status

# clock power traded between two settings of the smallest gated group, from
# their clock-gating-figures folders (GATING_SMALLER and GATING_LARGER)
clock-gating-trade:
	$(PYTHON) scripts/gate_trade.py --smaller $(GATING_SMALLER) --larger $(GATING_LARGER)
