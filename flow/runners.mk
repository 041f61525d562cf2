# The bench's runs in the four-state simulator, the SRAM wrappers' port switch
# assertion on a bench of its own, and every runner of a simulation fed a
# planted failure. A run passes only on exit status 0 with no failed assertion,
# $error or $fatal in its log (scripts/sim_result.py).
PDK_ROOT ?= /opt/pdk
CHECK_BUILD ?= $(BUILD)/own-checks$(PRODUCT)
SIM_FOUR_STATE ?= $(TOOL_HOOKS)/sim_four_state.sh
SIM_TRACE_BUILD ?= $(TOOL_HOOKS)/sim_trace_build.sh
SIM_RESULT = $(PYTHON) scripts/sim_result.py
SRAM_MODEL_FILES = $(foreach file,RM_IHPSG13_1P_core_behavioral_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist,\
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/$(file).v)
SIGNOFF_BUILD ?= $(BUILD)/signoff

.PHONY: check-bench check-assert check-assert-bad check-runners-bad check-reset-tests-bad

# every run of the design description on the RTL, then the reset_skew run,
# which needs the reset tree model among its sources, and the commit_reset run,
# which the description leaves out because sign-off takes twelve runs at most
RESET_SKEW_MODEL = tests/reset_skew/lpm_reset_skew.sv
check-bench:
	SIM=$(SIM) $(PYTHON) scripts/bench_runs.py --design $(TOP_DESIGN) --sim $(SIM_FOUR_STATE) --work $(CHECK_BUILD)/bench.rtl
	SIM=$(SIM) $(PYTHON) scripts/bench_runs.py --design $(TOP_DESIGN) --sim "$(SIM_FOUR_STATE) $(RESET_SKEW_MODEL)" \
	  --work $(CHECK_BUILD)/bench.rtl --runs +test=reset_skew
	SIM=$(SIM) $(PYTHON) scripts/bench_runs.py --design $(TOP_DESIGN) --sim $(SIM_FOUR_STATE) --work $(CHECK_BUILD)/bench.rtl \
	  --runs +test=commit_reset

# The reset tests must fail on the RTL of two releases. resets and reset_skew
# fail on release 2.3's, which sets the core-reset bit only at a ring clock edge
# and clears the core side of the crossing asynchronously at a ring reset.
# commit_reset fails on release 2.4's, where after a ring reset the ring side
# can load the commit count from a snapshot taken before the core took the last
# COMMIT. The present bench and tests run on the RTL of each release. The
# pattern for commit_reset matches the comma of its message with a dot, because
# a comma would end the argument of call.
RESET_BAD_RELEASES = 2.3 2.4
RESET_BAD_COMMIT_2.3 = 37242e62aadcb2166acc91faa4ffc2c43c63d035
RESET_BAD_COMMIT_2.4 = 4c024c56a37b2a3d37c7902177b98a56a537c1e4
RESET_BAD_BUILD = $(abspath $(CHECK_BUILD))/reset-tests-bad
reset_bad_run = cd $(RESET_BAD_BUILD)/$(1) && SIM=$(SIM) $(PYTHON) $(CURDIR)/scripts/bench_runs.py --design $(TOP_DESIGN) \
  --sim "$(abspath $(SIM_FOUR_STATE)) $(3)" --work $(RESET_BAD_BUILD)/$(2) --runs +test=$(2) > $(RESET_BAD_BUILD)/$(2).out 2>&1
# $(call expect_reset_bad,release,run,model,message)
expect_reset_bad = if $(call reset_bad_run,$(1),$(2),$(3)); then \
    echo "check-reset-tests-bad: $(2) passed on release $(1)'s RTL"; status=1; \
  elif grep -q '$(4)' $(RESET_BAD_BUILD)/$(2)/run.test=$(2).log; then \
    echo "check-reset-tests-bad: $(2) failed on release $(1)'s RTL as it should: $$(grep -m1 '$(4)' $(RESET_BAD_BUILD)/$(2)/run.test=$(2).log | cut -c1-200)"; \
  else \
    echo "check-reset-tests-bad: $(2) failed on release $(1)'s RTL, but not with '$(4)', see $(RESET_BAD_BUILD)/$(2)"; status=1; \
  fi;

check-reset-tests-bad:
	@rm -rf $(RESET_BAD_BUILD)
	@$(foreach release,$(RESET_BAD_RELEASES),mkdir -p $(RESET_BAD_BUILD)/$(release) && \
	  git archive $(RESET_BAD_COMMIT_$(release)) rtl | tar -x -C $(RESET_BAD_BUILD)/$(release) && \
	  for path in tb tests design.json designs; do ln -s $(CURDIR)/$$path $(RESET_BAD_BUILD)/$(release)/$$path; done && ) true
	@status=0; \
	$(call expect_reset_bad,2.3,resets,,pulsed with clk stopped) \
	$(call expect_reset_bad,2.3,reset_skew,$(CURDIR)/$(RESET_SKEW_MODEL),the update unit took) \
	$(call expect_reset_bad,2.4,commit_reset,,commit count loaded [0-9]*. commits received [0-9]) \
	exit $$status

# the port switch bench: a legal sequence, then each quiet edge taken away
ASSERT_BUILD ?= $(CHECK_BUILD)/assert
SWITCH_PLANTS = before_rise after_rise before_fall after_fall
SWITCH_WRAPPER ?= rtl/wrap/lpm_sram.sv
switch_run = SIM=$(SIM) $(SIM_RESULT) --log $(ASSERT_BUILD)/switch.$(1).log --name "port switch, plant $(1)" \
  --verdict "SWITCH DONE" -- $(SIM_FOUR_STATE) -DFUNCTIONAL $(SRAM_MODEL_FILES) $(SWITCH_WRAPPER) \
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

# Each runner must fail, and name the planted file in its verdict. The plant is
# added to the simulator's command and binds itself into the design's top, so
# no runner needs an option of its own for it.
RUNNER_BUILD ?= $(CHECK_BUILD)/runners-bad
PLANT = tests/plant/sim_plant.sv
PLANT_KINDS = concurrent immediate error fatal
PLANT_RUN = +test=idle
# a cell that only the netlists hold (the top's one lockup latch), so that
# the power check's RTL runs pass and its netlist runs meet the plant
PLANT_NETLIST_CELL = sg13g2_dllrq_1
# $(call expect_plant,name,command)
expect_plant = if $(2) > $(RUNNER_BUILD)/$(1).out 2>&1; then \
    echo "check-runners-bad: $(1) passed a planted failure"; status=1; \
  elif grep -q -E '^FAIL.*sim_plant' $(RUNNER_BUILD)/$(1).out; then \
    echo "check-runners-bad: $(1) failed on the plant: $$(grep -m1 -E '^FAIL.*sim_plant' $(RUNNER_BUILD)/$(1).out | cut -c1-240)"; \
  else \
    echo "check-runners-bad: $(1) failed, but not on the plant, see $(RUNNER_BUILD)/$(1).out"; status=1; \
  fi;

check-runners-bad:
	@rm -rf $(RUNNER_BUILD) && mkdir -p $(RUNNER_BUILD)
	@status=0; \
	$(foreach kind,$(PLANT_KINDS),$(call expect_plant,bench-$(kind),SIM=$(SIM) $(PYTHON) scripts/bench_runs.py --design $(TOP_DESIGN) \
	  --sim "$(SIM_FOUR_STATE) -DPLANT_TOP=$(TOP_NAME) $(PLANT)" --work $(RUNNER_BUILD)/bench-$(kind) --runs $(PLANT_RUN) +plant=$(kind))) \
	cp $(RUNNER_BUILD)/bench-concurrent/run.test=idle.log $(RUNNER_BUILD)/status-zero.log && \
	  echo 0 > $(RUNNER_BUILD)/status-zero.log.status; \
	$(call expect_plant,log-alone,$(SIM_RESULT) --log $(RUNNER_BUILD)/status-zero.log --verdict "BENCH PASS") \
	$(call expect_plant,xprop,SIM=$(SIM) $(PYTHON) scripts/xcheck.py --design $(TOP_DESIGN) --sim "$(SIM_FOUR_STATE) -DPLANT_TOP=$(TOP_NAME) $(PLANT)" \
	  --log $(RUNNER_BUILD)/xprop/xprop.log) \
	$(call expect_plant,xprop-netlist,SIM=$(SIM) $(PYTHON) scripts/xcheck.py --design $(TOP_DESIGN) --sim "$(SIM_FOUR_STATE) -DPLANT_TOP=$(TOP_NAME) $(PLANT)" \
	  --log $(RUNNER_BUILD)/xprop-netlist/xprop.log --netlist $(TOP_BUILD)/final.v --netlist $(SLICE_BUILD)/final.v) \
	$(call expect_plant,gate-flat,$(GATE_FLAT) --sim "$(SIM_FOUR_STATE) -DPLANT_TOP=$(TOP_NAME) $(abspath $(PLANT))" \
	  --block-netlist $(SLICE_BUILD)/final.v --work $(RUNNER_BUILD)/gate-flat --runs $(PLANT_RUN)) \
	$(call expect_plant,scan-capture,$(call scan_capture_slice,$(SLICE_BUILD)/final.v,$(RUNNER_BUILD)/scan-capture,4) \
	  --sim "$(SIM_FOUR_STATE) -DPLANT_TOP=$(SLICE_NAME) $(abspath $(PLANT))") \
	$(call expect_plant,scan,SIM=$(SIM) $(PYTHON) scripts/scan_shift.py --top $(SLICE_NAME) --netlist $(SLICE_BUILD)/final.v \
	  --chains $(SLICE_BUILD)/chains.txt --sim "$(SIM_FOUR_STATE) -DPLANT_TOP=$(SLICE_NAME) $(PLANT)" \
	  --work $(RUNNER_BUILD)/scan) \
	$(call expect_plant,sram,SIM=$(SIM) $(PYTHON) scripts/sram_select.py --design $(TOP_DESIGN) --sim "$(SIM_FOUR_STATE) -DPLANT_TOP=$(TOP_NAME) $(PLANT)" \
	  --work $(RUNNER_BUILD)/sram --runs +test=bist) \
	$(call expect_plant,bist-record,$(PYTHON) scripts/bist_record.py --product "$(PRODUCT)" --slice $(SIGNOFF_BUILD)/$(SLICE_NAME) \
	  --top $(SIGNOFF_BUILD)/$(TOP_NAME) --sram $(RUNNER_BUILD)/sram) \
	$(call expect_plant,power,$(PYTHON) scripts/power_ratio.py --design $(TOP_DESIGN) --netlist $(TOP_BUILD)/final.v --netlist $(SLICE_BUILD)/final.v \
	  --power-top $(TOP_NAME) --spef $(TOP_BUILD)/final.spef --block-spef $(SLICE_NAME)=$(SLICE_BUILD)/final.spef \
	  --scope $(POWER_SCOPE) --sim-build "$(SIM_TRACE_BUILD) -DPLANT_TOP=$(TOP_NAME) $(PLANT)" --sta "$(STA_RUN)" --work $(RUNNER_BUILD)/power) \
	$(call expect_plant,power-netlist,$(PYTHON) scripts/power_ratio.py --design $(TOP_DESIGN) --netlist $(TOP_BUILD)/final.v \
	  --netlist $(SLICE_BUILD)/final.v --power-top $(TOP_NAME) --spef $(TOP_BUILD)/final.spef \
	  --block-spef $(SLICE_NAME)=$(SLICE_BUILD)/final.spef --scope $(POWER_SCOPE) \
	  --sim-build "$(SIM_TRACE_BUILD) -DPLANT_TOP=$(PLANT_NETLIST_CELL) $(PLANT)" --sta "$(STA_RUN)" \
	  --work $(RUNNER_BUILD)/power-netlist) \
	exit $$status
