# The bench's runs in the four-state simulator and the SRAM wrappers' port
# switch assertion on a bench of its own. A run passes only on exit status 0
# with no failed assertion, $error or $fatal in its log (scripts/sim_result.py).
PDK_ROOT ?= /opt/pdk
CHECK_BUILD ?= $(BUILD)/own-checks
SIM_FOUR_STATE ?= $(TOOL_HOOKS)/sim_four_state.sh
SIM_TRACE_BUILD ?= $(TOOL_HOOKS)/sim_trace_build.sh
SIM_RESULT = $(PYTHON) scripts/sim_result.py
SRAM_MODEL_FILES = $(foreach file,RM_IHPSG13_1P_core_behavioral_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist,\
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/$(file).v)

.PHONY: check-bench check-assert check-assert-bad

# every run of the design description on the RTL
check-bench:
	SIM=$(SIM) $(PYTHON) scripts/bench_runs.py --sim $(SIM_FOUR_STATE) --work $(CHECK_BUILD)/bench.rtl

# the port switch bench: a legal sequence, then each quiet edge taken away
ASSERT_BUILD ?= $(CHECK_BUILD)/assert
SWITCH_PLANTS = before_rise after_rise before_fall after_fall
switch_run = SIM=$(SIM) $(SIM_RESULT) --log $(ASSERT_BUILD)/switch.$(1).log --name "port switch, plant $(1)" \
  --verdict "SWITCH DONE" -- $(SIM_FOUR_STATE) -DFUNCTIONAL $(SRAM_MODEL_FILES) rtl/wrap/lpm_sram.sv \
  tests/assert/lpm_sram_switch_tb.sv --top lpm_sram_switch_tb +plant=$(1)

check-assert:
	@mkdir -p $(ASSERT_BUILD)
	@$(call switch_run,none)

check-assert-bad:
	@mkdir -p $(ASSERT_BUILD)
	@status=0; \
	for plant in $(SWITCH_PLANTS); do \
	  log=$(ASSERT_BUILD)/switch.$$plant.log; \
	  if $(call switch_run,$$plant) > $(ASSERT_BUILD)/bad.$$plant.out; then \
	    echo "check-assert-bad: plant $$plant passed"; status=1; \
	  elif grep -q 'port_switch' $$log; then \
	    echo "check-assert-bad: plant $$plant failed as it should: $$(grep -m1 -B1 port_switch $$log | tr -s ' \n' ' ')"; \
	  else \
	    echo "check-assert-bad: plant $$plant failed, but not in port_switch, see $$log"; status=1; \
	  fi; \
	done; \
	exit $$status
