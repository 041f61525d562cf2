BUILD ?= build
PYTHON ?= python3

.PHONY: cases model-check model-rates

cases:
	$(PYTHON) -B model/make_cases.py --out tests/cases

# the committed cases must equal a fresh run of the generator
model-check:
	$(PYTHON) -B model/self_test.py tests/cases
	rm -rf $(BUILD)/model/cases
	$(PYTHON) -B model/make_cases.py --out $(BUILD)/model/cases
	for entry in $$(ls $(BUILD)/model/cases); do diff -r tests/cases/$$entry $(BUILD)/model/cases/$$entry || exit 1; done

# per-slice rates of both products, nonzero exit when one misses
model-rates:
	$(PYTHON) -B model/slice_rates.py $(RATES_ARGS)
