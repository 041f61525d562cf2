# Static IR drop at full load, in the slice, in the top and added up over both
# levels. The activity is the workload trace of check-power, which must be
# traced on the same final netlists.
CHECK_BUILD ?= $(BUILD)/own-checks$(PRODUCT)
CHECK_SUMMARY ?= grep -h -E '^(PASS|FAIL|N/A|ESTIMATE|Error)|: (PASS|FAIL|ESTIMATE)'
IR_BUILD ?= $(CHECK_BUILD)/ir
IR_SAIF ?= $(CHECK_BUILD)/power/workload.saif
IR_SCOPE ?= power_trace/bench/dut
IR_COPIES ?= $(foreach slice,0 1 2 3,g_slice[$(slice)].u_slice)
IR_LIMIT_PCT ?= 2.0
IR_SHARE_PCT ?= 0.8
IR_SCALE ?= 1.25
IR_THREADS ?= 4
# Maps for the hand-off go into the build, so that a sign-off run leaves the
# checkout clean and the hand-off manifest names a clean commit. The committed
# copies in runs/ are taken from there.
IR_MAPS ?= $(CHECK_BUILD)/ir-maps
IR_RUN = IR_BUILD=$(IR_BUILD) IR_SAIF=$(IR_SAIF) IR_SCOPE=$(IR_SCOPE) IR_COPIES="$(IR_COPIES)" \
  IR_LIMIT_PCT=$(IR_LIMIT_PCT) IR_SHARE_PCT=$(IR_SHARE_PCT) IR_SCALE=$(IR_SCALE) SLICE_KIT=$(SLICE_KIT) \
  $(call PNR_RUN_ON,$(IR_THREADS)) scripts/ir_flat.tcl

# $(call ir_level,level)
ir_level = if IR_LEVEL=$(1) $(IR_RUN) > $(IR_BUILD)/$(1).log 2>&1; then :; else \
    status=1; grep -q -E '^FAIL' $(IR_BUILD)/$(1).log || \
      echo "FAIL ir $(1): the run stopped, see $(IR_BUILD)/$(1).log"; \
  fi; \
  $(CHECK_SUMMARY) $(IR_BUILD)/$(1).log;

# $(call ir_map,level,rail)
ir_map = if [ -f $(IR_BUILD)/$(1).$(2).csv ]; then \
    $(PYTHON) scripts/ir_map.py --csv $(IR_BUILD)/$(1).$(2).csv --outline $(IR_BUILD)/$(1).outline --net $(2) \
      -o $(IR_MAPS)/$(1)-ir-$(2).png || status=1; \
  fi;

# The top reads what the slice run wrote, so a slice that fails to run stops
# the check there.
ir_check = mkdir -p $(IR_BUILD) $(IR_MAPS); \
  rm -f $(IR_BUILD)/*.csv $(IR_BUILD)/*.drops $(IR_BUILD)/*.outline $(IR_BUILD)/*.sources; \
  status=0; \
  $(call ir_level,$(SLICE_NAME)) \
  if [ -f $(IR_BUILD)/$(SLICE_NAME).drops ]; then $(call ir_level,$(TOP_NAME)) fi; \
  $(foreach level,$(SLICE_NAME) $(TOP_NAME),$(foreach rail,VDD VSS,$(call ir_map,$(level),$(rail)))) \
  exit $$status

.PHONY: check-ir check-ir-bad
check-ir:
	@$(ir_check)

# A limit of 0.1% at 1.25 times full load must fail.
check-ir-bad: IR_LIMIT_PCT := 0.1
check-ir-bad: IR_BUILD := $(CHECK_BUILD)/ir-bad
check-ir-bad: IR_MAPS := $(CHECK_BUILD)/ir-bad
check-ir-bad:
	@mkdir -p $(IR_BUILD)
	@( $(ir_check) ) > $(IR_BUILD)/check.log 2>&1; \
	if grep -q -E '^FAIL ir flat' $(IR_BUILD)/check.log; then \
	  echo "check-ir-bad: failed as it should: $$(grep -m1 -E '^FAIL ir flat' $(IR_BUILD)/check.log)"; \
	else \
	  echo "check-ir-bad: a limit of $(IR_LIMIT_PCT)% did not fail the flat figures, see $(IR_BUILD)/check.log"; exit 1; \
	fi
