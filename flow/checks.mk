# Checks of what the sign-off command does not measure, on the slice alone and
# on the top with its four slices, flat. A level without its final files fails.
CHECK_BUILD ?= $(BUILD)/own-checks$(PRODUCT)
CHECK_LEVELS ?= $(SLICE_NAME) $(TOP_NAME)
CHECK_MODES ?= func shift capture
STA_RUN ?= $(TIMING_RUN)
SIM_FOUR_STATE = $(TOOL_HOOKS)/sim_four_state.sh
SIM_TRACE_BUILD = $(TOOL_HOOKS)/sim_trace_build.sh
CHECK_SUMMARY = grep -h -E '^(PASS|FAIL|N/A|ESTIMATE|Error)|: (PASS|FAIL|ESTIMATE)'

.PHONY: check-own check-clock check-clock-slew check-flat-timing check-tm2 check-power check-power-slice check-scan check-scan-capture \
  check-xprop check-sram check-gate-flat check-gate-flat-bad check-own-bad check-scan-capture-bad check-spares check-spares-bad \
  check-clock-slew-bad clock-tree-figures clock-tree-figures-bad

check-own: check-clock check-clock-slew check-flat-timing check-tm2 check-power check-scan check-scan-capture check-xprop check-sram \
  check-gate-flat check-bench check-assert

# flat loads
flat_$(SLICE_NAME) = FLAT_TOP=$(SLICE_NAME) FLAT_NETLISTS="$(SLICE_BUILD)/final.v" FLAT_SPEF=$(SLICE_BUILD)/final.spef FLAT_BLOCKS=
flat_$(TOP_NAME) = FLAT_TOP=$(TOP_NAME) FLAT_NETLISTS="$(TOP_BUILD)/final.v $(SLICE_BUILD)/final.v" \
  FLAT_SPEF=$(TOP_BUILD)/final.spef FLAT_BLOCKS="$(SLICE_NAME) $(SLICE_BUILD)/final.spef"

# constraints of each level, shared by both products
sdc_$(SLICE_NAME) = sdc/lpm_slice
sdc_$(TOP_NAME) = sdc/kelpfish_lpm

# $(call flat_check,script,name,level,mode)
flat_check = $(flat_$(3)) FLAT_MODE=$(4) FLAT_SDC=$(sdc_$(3))/$(4).sdc \
  CLOCK_REPORT=$(CHECK_BUILD)/$(2).$(3).$(4).rpt TIMING_REPORT=$(CHECK_BUILD)/$(2).$(3).$(4).rpt \
  $(STA_RUN) scripts/$(1) > $(CHECK_BUILD)/$(2).$(3).$(4).log 2>&1 || status=1; \
  $(CHECK_SUMMARY) $(CHECK_BUILD)/$(2).$(3).$(4).log;

# clock tree: insertion and skew, and the same for ring_clk at the top in
# mission mode (the test modes clock the ring domain from clk)
check-clock:
	@mkdir -p $(CHECK_BUILD)
	@status=0; \
	$(foreach level,$(CHECK_LEVELS),$(foreach mode,$(CHECK_MODES),$(call flat_check,clock_report.tcl,clock,$(level),$(mode)))) \
	$(if $(filter $(TOP_NAME),$(CHECK_LEVELS)),CLOCK_NAME=ring_clk $(call flat_check,clock_report.tcl,clock_ring,$(TOP_NAME),func)) \
	exit $$status

# slew at every pin of the clock network against the clock-path limit of the
# constraints, one corner a session
CLOCK_SLEW_CORNERS ?= slow fast
check-clock-slew:
	@mkdir -p $(CHECK_BUILD)
	@status=0; \
	$(foreach level,$(CHECK_LEVELS),$(foreach mode,$(CHECK_MODES),$(foreach corner,$(CLOCK_SLEW_CORNERS),\
	  FLAT_CORNERS=$(corner) $(call flat_check,clock_slew.tcl,clock_slew.$(corner),$(level),$(mode))))) \
	exit $$status

# The slew check on the routed slice whose clock buffer to the first SRAM's
# A_CLK is the smallest buffer, which must fail it for that slew.
clock_slew_bad = \
  CLOCK_SLEW_BAD_FROM=$(SLICE_BUILD)/final.odb CLOCK_SLEW_BAD_NETLIST=$(CHECK_BUILD)/bad.clock-slew.v \
    $(STA_RUN) scripts/clock_slew_bad.tcl > $(CHECK_BUILD)/bad.clock-slew.make.log 2>&1 \
    || { echo "$@: cannot write the netlist with the downsized clock buffer"; status=1; }; \
  $(call expect_fail_for,clock-slew,^FAIL clock slew $(SLICE_NAME) func slow: .* [1-9][0-9]* over ,\
    FLAT_TOP=$(SLICE_NAME) FLAT_NETLISTS=$(CHECK_BUILD)/bad.clock-slew.v FLAT_SPEF=$(SLICE_BUILD)/final.spef FLAT_BLOCKS= \
    FLAT_MODE=func FLAT_CORNERS=slow FLAT_SDC=$(sdc_$(SLICE_NAME))/func.sdc CLOCK_REPORT=$(CHECK_BUILD)/bad.clock-slew.rpt \
    $(STA_RUN) scripts/clock_slew.tcl)
check-clock-slew-bad:
	@mkdir -p $(CHECK_BUILD)
	@status=0; \
	$(clock_slew_bad) \
	exit $$status

# Clock tree figures of the slice and the top from their final layouts, with
# the insertion and skew of check-clock's logs, which must count the same sinks.
CLOCK_FIGURES_BUILD ?= $(BUILD)/clock-tree$(PRODUCT)
CLOCK_FIGURES_RUN = $(PYTHON) scripts/clock_tree_figures.py --slice-netlist $(SLICE_BUILD)/final.v \
  --top-netlist $(TOP_BUILD)/final.v --top-db $(TOP_BUILD)/final.odb --timing-run "$(STA_RUN)"
clock-tree-figures:
	$(CLOCK_FIGURES_RUN) --slice-db $(SLICE_BUILD)/final.odb --clock-logs $(CHECK_BUILD) --work $(CLOCK_FIGURES_BUILD)

# The figures on copies of the clock logs, one with the slice's sink count
# raised by one and one without the ring clock's log, and with the top's
# database given as the slice's. Each must fail for its fault.
# $(call clock_figures_bad,name,pattern,logs,slice database)
clock_figures_bad = if $(CLOCK_FIGURES_RUN) --clock-logs $(3) --slice-db $(4) --work $(CLOCK_FIGURES_BUILD)-bad/$(1) \
    > $(CLOCK_FIGURES_BUILD)-bad/$(1).log 2>&1; then \
    echo "$@: $(1) passed a bad input"; status=1; \
  elif grep -q -E "$(2)" $(CLOCK_FIGURES_BUILD)-bad/$(1).log; then \
    echo "$@: $(1) failed as it should: $$(grep -m1 -E "$(2)" $(CLOCK_FIGURES_BUILD)-bad/$(1).log)"; \
  else \
    echo "$@: $(1) failed for another reason: $$(grep -m1 -E '^(FAIL|Error)' $(CLOCK_FIGURES_BUILD)-bad/$(1).log)"; status=1; \
  fi;
clock-tree-figures-bad:
	@rm -rf $(CLOCK_FIGURES_BUILD)-bad && mkdir -p $(CLOCK_FIGURES_BUILD)-bad/logs-sinks $(CLOCK_FIGURES_BUILD)-bad/logs-ring
	@status=0; \
	cp $(CHECK_BUILD)/clock.$(SLICE_NAME).func.log $(CHECK_BUILD)/clock.$(TOP_NAME).func.log \
	  $(CHECK_BUILD)/clock_ring.$(TOP_NAME).func.log $(CLOCK_FIGURES_BUILD)-bad/logs-sinks/ || status=1; \
	cp $(CHECK_BUILD)/clock.$(SLICE_NAME).func.log $(CHECK_BUILD)/clock.$(TOP_NAME).func.log $(CLOCK_FIGURES_BUILD)-bad/logs-ring/ \
	  || status=1; \
	awk '/^clock: [0-9]+ sinks of clk/ {$$2 = $$2 + 1} {print}' $(CHECK_BUILD)/clock.$(SLICE_NAME).func.log \
	  > $(CLOCK_FIGURES_BUILD)-bad/logs-sinks/clock.$(SLICE_NAME).func.log || status=1; \
	$(call clock_figures_bad,sinks,^FAIL clock tree figures: .*counts [0-9]+ sinks of clk,$(CLOCK_FIGURES_BUILD)-bad/logs-sinks,$(SLICE_BUILD)/final.odb) \
	$(call clock_figures_bad,ring,^FAIL clock tree figures: .*clock_ring.$(TOP_NAME).func.log is missing,$(CLOCK_FIGURES_BUILD)-bad/logs-ring,$(SLICE_BUILD)/final.odb) \
	$(call clock_figures_bad,database,^FAIL clock tree figures: .* holds $(TOP_NAME)$(comma) not $(SLICE_NAME),$(CHECK_BUILD),$(TOP_BUILD)/final.odb) \
	exit $$status

# setup and hold across the hierarchy
check-flat-timing:
	@mkdir -p $(CHECK_BUILD)
	@status=0; \
	$(foreach level,$(CHECK_LEVELS),$(foreach mode,$(CHECK_MODES),$(call flat_check,flat_timing.tcl,timing,$(level),$(mode)))) \
	exit $$status

# wide TopMetal2 spacing: the slice has no TopMetal2, the top must have it
check-tm2:
	@mkdir -p $(CHECK_BUILD)
	@status=0; \
	$(PYTHON) scripts/tm2_spacing.py $(SLICE_BUILD)/final.gds || status=1; \
	$(PYTHON) scripts/tm2_spacing.py $(TOP_BUILD)/final.gds --require --markers $(CHECK_BUILD)/tm2.$(TOP_NAME).txt || status=1; \
	exit $$status

# standard-cell power ratios from the final netlists of both levels
POWER_SCOPE = power_trace/bench/dut
check-power:
	SIM=$(SIM) $(PYTHON) scripts/power_ratio.py --design $(TOP_DESIGN) --netlist $(TOP_BUILD)/final.v --netlist $(SLICE_BUILD)/final.v \
	  --power-top $(TOP_NAME) --spef $(TOP_BUILD)/final.spef --block-spef $(SLICE_NAME)=$(SLICE_BUILD)/final.spef \
	  --scope $(POWER_SCOPE) --sim-build $(SIM_TRACE_BUILD) --sta "$(STA_RUN)" --work $(CHECK_BUILD)/power

# Until the top is routed, the slices' share alone, with the top simulated as
# RTL. It ends as an estimate, never as a pass.
check-power-slice:
	SIM=$(SIM) $(PYTHON) scripts/power_ratio.py --design $(TOP_DESIGN) --netlist $(SLICE_BUILD)/final.v --power-top $(SLICE_NAME) \
	  --spef $(SLICE_BUILD)/final.spef $(foreach slice,0 1 2 3,--scope '$(POWER_SCOPE)/g_slice[$(slice)]/u_slice') \
	  --sim-build $(SIM_TRACE_BUILD) --sta "$(STA_RUN)" --work $(CHECK_BUILD)/power_slice \
	  --estimate "the top is simulated as RTL and left out of the power, only the four slices count"

# scan shift through the whole of every chain
check-scan:
	@status=0; \
	SIM=$(SIM) $(PYTHON) scripts/scan_shift.py --top $(SLICE_NAME) --netlist $(SLICE_BUILD)/final.v \
	  --chains $(SLICE_BUILD)/chains.txt --sim $(SIM_FOUR_STATE) --work $(CHECK_BUILD)/scan.$(SLICE_NAME) || status=1; \
	SIM=$(SIM) $(PYTHON) scripts/scan_shift.py --top $(TOP_NAME) --netlist $(TOP_BUILD)/final.v --netlist $(SLICE_BUILD)/final.v \
	  --chains $(TOP_BUILD)/chains.txt --slice-chains $(SLICE_BUILD)/chains.txt --slice-top $(SLICE_NAME) \
	  --sim $(SIM_FOUR_STATE) --work $(CHECK_BUILD)/scan.$(TOP_NAME) || status=1; \
	exit $$status

# scan capture: random states loaded through the chains, one capture cycle, and
# every unloaded bit against the synthesized netlist clocked once from the same
# state and inputs
SCAN_CAPTURE_PATTERNS ?= 256
# $(call scan_capture_slice,netlist,work,patterns)
scan_capture_slice = SIM=$(SIM) $(PYTHON) scripts/scan_capture.py --top $(SLICE_NAME) --design $(SLICE_DESIGN) \
  --netlist $(1) --reference $(SLICE_BUILD)/synth.v --chains $(SLICE_BUILD)/chains.txt --sim $(SIM_FOUR_STATE) \
  --patterns $(3) --work $(2)
check-scan-capture:
	@status=0; \
	$(call scan_capture_slice,$(SLICE_BUILD)/final.v,$(CHECK_BUILD)/capture.$(SLICE_NAME),$(SCAN_CAPTURE_PATTERNS)) || status=1; \
	SIM=$(SIM) $(PYTHON) scripts/scan_capture.py --top $(TOP_NAME) --design $(TOP_DESIGN) \
	  --netlist $(TOP_BUILD)/final.v --netlist $(SLICE_BUILD)/final.v \
	  --reference $(TOP_BUILD)/synth.v --reference $(SLICE_BUILD)/synth.v \
	  --chains $(TOP_BUILD)/chains.txt --slice-chains $(SLICE_BUILD)/chains.txt --sim $(SIM_FOUR_STATE) \
	  --patterns $(SCAN_CAPTURE_PATTERNS) --work $(CHECK_BUILD)/capture.$(TOP_NAME) || status=1; \
	exit $$status

# no unknown control output after reset, on the RTL and on the final netlists
check-xprop:
	@status=0; \
	SIM=$(SIM) $(PYTHON) scripts/xcheck.py --design $(TOP_DESIGN) --sim $(SIM_FOUR_STATE) --log $(CHECK_BUILD)/xprop.rtl.log || status=1; \
	SIM=$(SIM) $(PYTHON) scripts/xcheck.py --design $(TOP_DESIGN) --sim $(SIM_FOUR_STATE) --log $(CHECK_BUILD)/xprop.netlist.log \
	  --netlist $(TOP_BUILD)/final.v --netlist $(SLICE_BUILD)/final.v || status=1; \
	exit $$status

# SRAM selects and March C- at the macro pins in every run of the bench, on
# the RTL, the slice netlist under the top's RTL and both netlists flat
SRAM_JOBS ?= 2
check-sram:
	@mkdir -p $(CHECK_BUILD)
	@status=0; \
	SIM=$(SIM) $(PYTHON) scripts/sram_select.py --design $(TOP_DESIGN) --sim $(SIM_FOUR_STATE) --jobs $(SRAM_JOBS) \
	  --work $(CHECK_BUILD)/sram.rtl || status=1; \
	SIM=$(SIM) $(PYTHON) scripts/sram_select.py --design $(TOP_DESIGN) --netlist $(SLICE_BUILD)/final.v --sim $(SIM_FOUR_STATE) \
	  --jobs $(SRAM_JOBS) --work $(CHECK_BUILD)/sram.$(SLICE_NAME) || status=1; \
	SIM=$(SIM) $(PYTHON) scripts/sram_select.py --design $(TOP_DESIGN) --netlist $(TOP_BUILD)/final.v --netlist $(SLICE_BUILD)/final.v \
	  --sim $(SIM_FOUR_STATE) --jobs $(SRAM_JOBS) --work $(CHECK_BUILD)/sram.$(TOP_NAME) || status=1; \
	exit $$status

# every bench run on the routed top, with each slice instance built from the
# routed slice netlist and no RTL of the design
GATE_FLAT_JOBS ?= 2
GATE_FLAT = SIM=$(SIM) $(PYTHON) scripts/gate_flat.py --design $(TOP_DESIGN) --top-netlist $(TOP_BUILD)/final.v --sim $(SIM_FOUR_STATE) \
  --jobs $(GATE_FLAT_JOBS)
check-gate-flat:
	@mkdir -p $(CHECK_BUILD)
	$(GATE_FLAT) --block-netlist $(SLICE_BUILD)/final.v --work $(CHECK_BUILD)/gate_flat

# A slice netlist whose buffer to res_result[0] is cut and the port tied low
# must make the bench fail, and the slice RTL under the top netlist must fail
# the cell census although its bench run passes. A bad case that fails for
# another reason fails the target.
# $(call expect_bench_fail,name,pattern,command)
expect_bench_fail = if $(3) > $(CHECK_BUILD)/bad.$(1).log 2>&1; then \
    echo "check-own-bad: $(1) passed a bad input"; status=1; \
  elif grep -q -E '$(2)' $(CHECK_BUILD)/bad.$(1).log; then \
    echo "check-own-bad: $(1) failed as it should: $$(grep -m1 -E '^FAIL' $(CHECK_BUILD)/bad.$(1).log)"; \
  else \
    echo "check-own-bad: $(1) failed for another reason: $$(grep -m1 -E '^FAIL' $(CHECK_BUILD)/bad.$(1).log)"; status=1; \
  fi;
gate_flat_bad = \
  $(PYTHON) scripts/tie_output.py $(SLICE_BUILD)/final.v --module $(SLICE_NAME) --net 'res_result[0]' \
    -o $(CHECK_BUILD)/bad.gate-flat.v || status=1; \
  $(call expect_bench_fail,gate-flat,^FAIL gate-flat test=workload: .*the bench printed BENCH FAIL,$(GATE_FLAT) \
    --block-netlist $(CHECK_BUILD)/bad.gate-flat.v --work $(CHECK_BUILD)/bad.gate-flat --runs +test=workload) \
  $(call expect_bench_fail,gate-flat-census,^FAIL gate-flat test=idle: .*$(SLICE_NAME) with [0-9]+ census cells$(comma) the netlist has $(SLICE_NAME),\
    $(GATE_FLAT) --block-netlist $(SLICE_BUILD)/final.v --work $(CHECK_BUILD)/bad.gate-flat-census --runs +test=idle --rtl-block)
comma := ,
check-gate-flat-bad:
	@mkdir -p $(CHECK_BUILD)
	@status=0; \
	$(gate_flat_bad) \
	exit $$status

# Each check on an input that it must reject: tight limits on the routed slice
# (clock, setup and the input hold margin), the hand-drawn TopMetal2 lines,
# the slice's chain listing with chain 0 one flop short and chain 1 one flop
# long, a slice netlist with the scan input of its thousandth scan flop tied
# high, and the RTL without reset.
# The power check reweighs the traces of check-power against an idle limit of
# 5%. The SRAM check gets a read planted in an idle cycle of slice 3, a BIST
# sequencer whose element 2 runs down and element 3 up, and one that inverts
# the expected data of the bank after the injected one. The gate-level and
# clock slew checks get their own bad inputs, as in their *-bad targets.
# $(call expect_fail,name,command)
expect_fail = if $(2) > $(CHECK_BUILD)/bad.$(1).log 2>&1; then \
    echo "$@: $(1) passed a bad input"; status=1; \
  else \
    echo "$@: $(1) failed as it should: $$(grep -m1 -E '^FAIL' $(CHECK_BUILD)/bad.$(1).log)"; \
  fi;
check-own-bad:
	@mkdir -p $(CHECK_BUILD)
	@status=0; \
	$(call expect_fail,clock,$(flat_$(SLICE_NAME)) FLAT_MODE=func FLAT_SDC=sdc/lpm_slice/func.sdc CLOCK_SKEW_LIMIT=0.1 \
	  CLOCK_REPORT=$(CHECK_BUILD)/bad.clock.rpt $(STA_RUN) scripts/clock_report.tcl) \
	$(call expect_fail,flat-timing,$(flat_$(SLICE_NAME)) FLAT_MODE=func FLAT_SDC=sdc/lpm_slice/func.sdc SETUP_SLACK_LIMIT=2.0 \
	  TIMING_REPORT=$(CHECK_BUILD)/bad.timing.rpt $(STA_RUN) scripts/flat_timing.tcl) \
	$(call expect_fail,input-hold,$(flat_$(SLICE_NAME)) FLAT_MODE=func FLAT_SDC=sdc/lpm_slice/func.sdc INPUT_HOLD_LIMIT=1.0 \
	  TIMING_REPORT=$(CHECK_BUILD)/bad.input-hold.rpt $(STA_RUN) scripts/flat_timing.tcl) \
	$(call expect_fail,tm2,$(PYTHON) scripts/tm2_spacing.py tests/cases/own_checks/tm2_lines.gds) \
	$(call expect_fail,tm2-missing,$(PYTHON) scripts/tm2_spacing.py $(SLICE_BUILD)/final.gds --require) \
	awk '/^chain /{chain = $$2; held = ""} chain == "0" && /^  flop/{if (held != "") print held; held = $$0; next} \
	  /^chain 0 /{$$5 = $$5 - 1} {print}' $(SLICE_BUILD)/chains.txt > $(CHECK_BUILD)/bad.chains_short.txt || status=1; \
	$(call expect_fail,scan,SIM=$(SIM) $(PYTHON) scripts/scan_shift.py --top $(SLICE_NAME) --netlist $(SLICE_BUILD)/final.v \
	  --chains $(CHECK_BUILD)/bad.chains_short.txt --sim $(SIM_FOUR_STATE) --work $(CHECK_BUILD)/bad.scan) \
	awk '/^chain 1 /{$$5 = $$5 + 1} {print} /^  flop/{last = $$0} END {print last}' $(SLICE_BUILD)/chains.txt \
	  > $(CHECK_BUILD)/bad.chains_long.txt || status=1; \
	$(call expect_fail,scan-long,SIM=$(SIM) $(PYTHON) scripts/scan_shift.py --top $(SLICE_NAME) --netlist $(SLICE_BUILD)/final.v \
	  --chains $(CHECK_BUILD)/bad.chains_long.txt --sim $(SIM_FOUR_STATE) --work $(CHECK_BUILD)/bad.scan-long) \
	awk '/\.SCD\(/ && ++links == 1000 { sub(/\.SCD\([^)]*\)/, ".SCD(1\047b1)") } 1' $(SLICE_BUILD)/final.v \
	  > $(CHECK_BUILD)/bad.scan-link.v || status=1; \
	$(call expect_fail,scan-link,SIM=$(SIM) $(PYTHON) scripts/scan_shift.py --top $(SLICE_NAME) --netlist $(CHECK_BUILD)/bad.scan-link.v \
	  --chains $(SLICE_BUILD)/chains.txt --sim $(SIM_FOUR_STATE) --work $(CHECK_BUILD)/bad.scan-link) \
	$(call expect_fail,sram-idle,SIM=$(SIM) $(PYTHON) scripts/sram_select.py --design $(TOP_DESIGN) --netlist $(SLICE_BUILD)/final.v \
	  --sim $(SIM_FOUR_STATE) --work $(CHECK_BUILD)/bad.sram-idle --runs +test=idle +sram_plant=3) \
	sed "s/element == 3'd3 || element == 3'd4;/element == 3'd2 || element == 3'd4;/" rtl/slice/mbist.sv \
	  > $(CHECK_BUILD)/bad.march-direction.sv || status=1; \
	$(call expect_fail,march-direction,SIM=$(SIM) $(PYTHON) scripts/sram_select.py --design $(TOP_DESIGN) \
	  --netlist $(CHECK_BUILD)/bad.march-direction.sv --sim $(SIM_FOUR_STATE) --work $(CHECK_BUILD)/bad.march-direction \
	  --runs +test=bist) \
	sed "s/({4{read}} & inject)/({4{read}} \& {inject[2:0], inject[3]})/" rtl/slice/mbist.sv \
	  > $(CHECK_BUILD)/bad.bist-bank.sv || status=1; \
	$(call expect_fail,bist-bank,SIM=$(SIM) $(PYTHON) scripts/sram_select.py --design $(TOP_DESIGN) --netlist $(CHECK_BUILD)/bad.bist-bank.sv \
	  --sim $(SIM_FOUR_STATE) --work $(CHECK_BUILD)/bad.bist-bank --runs "+test=bist +seed=2") \
	$(call expect_fail,xprop,SIM=$(SIM) $(PYTHON) scripts/xcheck.py --design $(TOP_DESIGN) --sim $(SIM_FOUR_STATE) --log $(CHECK_BUILD)/bad.xprop.sim.log +no_reset) \
	$(call expect_fail,power,$(PYTHON) scripts/power_ratio.py --design $(TOP_DESIGN) --netlist $(TOP_BUILD)/final.v --netlist $(SLICE_BUILD)/final.v \
	  --power-top $(TOP_NAME) --spef $(TOP_BUILD)/final.spef --block-spef $(SLICE_NAME)=$(SLICE_BUILD)/final.spef \
	  --scope $(POWER_SCOPE) --sim-build $(SIM_TRACE_BUILD) --sta "$(STA_RUN)" --work $(CHECK_BUILD)/power --reuse-traces --idle-limit 5) \
	$(gate_flat_bad) \
	$(clock_slew_bad) \
	exit $$status

# The capture check on slice netlists with one planted fault each: the data
# input of a flop that every capture clocks left open, and the scan select of a
# flop in the middle of the first chain inverted.
SCAN_CAPTURE_BAD_PATTERNS ?= 4
check-scan-capture-bad:
	@mkdir -p $(CHECK_BUILD)
	@status=0; \
	for fault in cut-data invert-select; do \
	  $(PYTHON) scripts/scan_fault.py $$fault --netlist $(SLICE_BUILD)/final.v --chains $(SLICE_BUILD)/chains.txt \
	    --output $(CHECK_BUILD)/bad.capture-$$fault.v || status=1; \
	done; \
	$(call expect_fail,capture-cut-data,$(call scan_capture_slice,$(CHECK_BUILD)/bad.capture-cut-data.v,$(CHECK_BUILD)/bad.capture-cut-data,$(SCAN_CAPTURE_BAD_PATTERNS))) \
	$(call expect_fail,capture-invert-select,$(call scan_capture_slice,$(CHECK_BUILD)/bad.capture-invert-select.v,$(CHECK_BUILD)/bad.capture-invert-select,$(SCAN_CAPTURE_BAD_PATTERNS))) \
	exit $$status

# spare cells and decaps in the final database of each level
# $(call spare_report,level,name,environment)
spare_report = $(3) SPARE_LEVEL=$(1) SPARE_REPORT=$(CHECK_BUILD)/$(2).rpt $(STA_RUN) scripts/spare_report.tcl
check-spares:
	@mkdir -p $(CHECK_BUILD)
	@status=0; \
	$(foreach level,$(CHECK_LEVELS),$(call spare_report,$(level),spares.$(level)) > $(CHECK_BUILD)/spares.$(level).log 2>&1 \
	  || status=1; $(CHECK_SUMMARY) $(CHECK_BUILD)/spares.$(level).log;) \
	exit $$status

# The spare report on copies of the slice's final database: one with the A
# input of a spare NAND2 taken off its tie net, one with the cells of a tile
# cluster moved 400 um, one without decaps, one with a spare flop clocked from
# the tree leaf above its spare gate, one with a spare gate's GATE on a tie-high
# net and one with its SCE on its tie-low net. Each must fail for its fault, as
# must the report on the slice itself with a free spare listed as used. The
# cases that move a pin read a copy of the SPEF with the moved nets lumped.
# $(call expect_fail_for,name,pattern,command)
expect_fail_for = if $(3) > $(CHECK_BUILD)/bad.$(1).log 2>&1; then \
    echo "$@: $(1) passed a bad input"; status=1; \
  elif grep -q -E "$(2)" $(CHECK_BUILD)/bad.$(1).log; then \
    echo "$@: $(1) failed as it should: $$(grep -m1 -E "$(2)" $(CHECK_BUILD)/bad.$(1).log)"; \
  else \
    echo "$@: $(1) failed for another reason: $$(grep -m1 -E '^(FAIL|Error)' $(CHECK_BUILD)/bad.$(1).log)"; status=1; \
  fi;
SPARE_FAULTS = open-input moved-cluster no-decap gate-bypass gate-tiehi gate-sce-low
# $(call spare_bad_report,fault)
spare_bad_report = $(call spare_report,$(SLICE_NAME),bad.spares-$(1),SPARE_DB=$(CHECK_BUILD)/bad.spares-$(1).odb \
  SPARE_SPEF=$(CHECK_BUILD)/bad.spares-$(1).spef)
check-spares-bad:
	@mkdir -p $(CHECK_BUILD)
	@status=0; \
	for fault in $(SPARE_FAULTS); do \
	  SPARE_BAD_CASE=$$fault SPARE_BAD_FROM=$(SLICE_BUILD)/final.odb SPARE_BAD_DB=$(CHECK_BUILD)/bad.spares-$$fault.odb \
	    SPARE_BAD_SPEF_FROM=$(SLICE_BUILD)/final.spef SPARE_BAD_SPEF=$(CHECK_BUILD)/bad.spares-$$fault.spef \
	    $(STA_RUN) scripts/spare_bad.tcl > $(CHECK_BUILD)/bad.spares-$$fault.make.log 2>&1 \
	    || { echo "$@: cannot make the $$fault database: $$(grep -m1 -E '^Error' $(CHECK_BUILD)/bad.spares-$$fault.make.log)"; status=1; }; \
	done; \
	cluster=$$(sed -n 's/^spare_bad: moved \([^ ]*\) .*/\1/p' $(CHECK_BUILD)/bad.spares-moved-cluster.make.log); \
	flop=$$(sed -n 's/^spare_bad: \([^ ]*\)\/CLK moved .*/\1/p' $(CHECK_BUILD)/bad.spares-gate-bypass.make.log); \
	high=$$(sed -n 's/^spare_bad: \([^ ]*\)\/GATE moved .*/\1/p' $(CHECK_BUILD)/bad.spares-gate-tiehi.make.log); \
	low=$$(sed -n 's/^spare_bad: \([^ ]*\)\/SCE moved .*/\1/p' $(CHECK_BUILD)/bad.spares-gate-sce-low.make.log); \
	$(call expect_fail_for,spares-open-input,^FAIL spare inputs: .*spare_[^ ]*_nand2_1_[0-9]+/A is open,\
	  $(call spare_report,$(SLICE_NAME),bad.spares-open-input,SPARE_DB=$(CHECK_BUILD)/bad.spares-open-input.odb)) \
	$(call expect_fail_for,spares-moved-cluster,^FAIL spare places: .*$$cluster at .* from its tile,\
	  $(call spare_report,$(SLICE_NAME),bad.spares-moved-cluster,SPARE_DB=$(CHECK_BUILD)/bad.spares-moved-cluster.odb)) \
	$(call expect_fail_for,spares-no-decap,^FAIL decaps: no decap cell,\
	  $(call spare_report,$(SLICE_NAME),bad.spares-no-decap,SPARE_DB=$(CHECK_BUILD)/bad.spares-no-decap.odb)) \
	grep -o -m1 -E 'spare_[a-z0-9_]+_nand2_1_0 ' $(SLICE_BUILD)/final.def > $(CHECK_BUILD)/bad.spares-used-idle.used || status=1; \
	$(call expect_fail_for,spares-used-idle,^FAIL spares used: .*spare_[^ ]*_nand2_1_0/Y drives nothing,\
	  $(call spare_report,$(SLICE_NAME),bad.spares-used-idle,SPARE_USED=$(CHECK_BUILD)/bad.spares-used-idle.used)) \
	$(call expect_fail_for,spares-gate-bypass,^FAIL spare flop gates: .*$$flop/CLK reaches .* without a spare gate,\
	  $(call spare_bad_report,gate-bypass)) \
	$(call expect_fail_for,spares-gate-tiehi,^FAIL spare gate enables: .*$$high/GATE is on .*sg13g2_tiehi,\
	  $(call spare_bad_report,gate-tiehi)) \
	$(call expect_fail_for,spares-gate-sce-low,^FAIL spare gate scan enables: .*$$low/SCE reaches .*sg13g2_tielo.*not port,\
	  $(call spare_bad_report,gate-sce-low)) \
	exit $$status
