# Standard-cell power of the final netlists by unit, by kind of cell and by
# clock-gate domain, on the traces that check-power leaves. The layout tool
# weighs every cell, and the parts must add up to its totals.
TOP_BUILD ?= $(BUILD)/$(TOP_NAME)
SLICE_BUILD ?= $(BUILD)/$(SLICE_NAME)
CHECK_BUILD ?= $(BUILD)/own-checks$(PRODUCT)
POWER_TRACES ?= $(CHECK_BUILD)/power
BREAKDOWN_BUILD ?= $(BUILD)/power-breakdown$(PRODUCT)
BREAKDOWN_SCOPE ?= power_trace/bench/dut
BREAKDOWN_RUN = $(PYTHON) scripts/power_breakdown.py --top-netlist $(TOP_BUILD)/final.v \
  --slice-netlist $(SLICE_BUILD)/final.v --top-spef $(TOP_BUILD)/final.spef --slice-spef $(SLICE_BUILD)/final.spef \
  --traces $(POWER_TRACES) --scope $(BREAKDOWN_SCOPE) --timing-run "$(TIMING_RUN)"

.PHONY: power-breakdown power-breakdown-bad decap-capacitance

power-breakdown:
	$(BREAKDOWN_RUN) --work $(BREAKDOWN_BUILD)

# The per-cell report of the idle trace stands in for the quarter-load one, so
# the parts of the quarter-load run must miss the total.
power-breakdown-bad:
	@rm -rf $(BREAKDOWN_BUILD)-bad && mkdir -p $(BREAKDOWN_BUILD)-bad
	@cp $(BREAKDOWN_BUILD)/timing.log $(BREAKDOWN_BUILD)/*.json $(BREAKDOWN_BUILD)-bad/
	@cp $(BREAKDOWN_BUILD)/idle.cells.json $(BREAKDOWN_BUILD)-bad/quarter.cells.json
	@$(BREAKDOWN_RUN) --work $(BREAKDOWN_BUILD)-bad --reuse > $(BREAKDOWN_BUILD)-bad/check.log 2>&1; \
	if [ $$? -ne 0 ] && grep -q -E '^FAIL power breakdown quarter: parts' $(BREAKDOWN_BUILD)-bad/check.log; then \
	  echo "power-breakdown-bad: failed as it should: $$(grep -m1 -E '^FAIL' $(BREAKDOWN_BUILD)-bad/check.log)"; \
	else \
	  echo "power-breakdown-bad: the idle report was not caught, see $(BREAKDOWN_BUILD)-bad/check.log"; exit 1; \
	fi

# capacitance of the decap cells, as the layout settings give it
decap-capacitance:
	$(PYTHON) scripts/decap_capacitance.py
