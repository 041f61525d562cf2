# Metal-only ECO on the routed layout of a level, from the change in eco/NAME/
# and its sign-off configuration, which is named after the level
# (lpm_slice.toml and so on). No release target depends on these.
ECO ?=
ECO_FOLDER = eco/$(ECO)
ECO_BUILD ?= $(BUILD)/eco-$(ECO)
ECO_LEVEL ?= $(firstword $(foreach level,$(SLICE_NAME) $(TOP_NAME),$(if $(wildcard $(ECO_FOLDER)/$(level).toml),$(level))))
ECO_ROUTE_THREADS ?= 8
ECO_SIGNOFF_GROUPS ?= frozen,drc,lvs
ECO_SIGNOFF_CORES ?= 4

# level
eco_base_$(SLICE_NAME) = $(SLICE_BUILD)
eco_base_$(TOP_NAME) = $(TOP_BUILD)
eco_flow_$(SLICE_NAME) = flow/lpm_slice
eco_flow_$(TOP_NAME) = flow/kelpfish_lpm
eco_gds_$(SLICE_NAME) = -rd gds=$(subst $(space),:,$(strip $(SLICE_GDS_LIBS)))
eco_gds_$(TOP_NAME) = -rd slice_lef=$(SLICE_LEF) -rd gds=$(subst $(space),:,$(strip $(TOP_GDS_LIBS)))
# ECO_BASE may name a routed layout outside the build, which is only read.
ECO_BASE ?= $(eco_base_$(ECO_LEVEL))
ECO_FLOW = $(eco_flow_$(ECO_LEVEL))

.PHONY: eco eco-signoff eco-rtl eco-eq eco-bench eco-bad eco-level eco-scan eco-scan-bad eco-spares eco-spares-bad

eco-level:
	@test -n "$(ECO)" || { echo "eco: give the change's folder name as ECO=NAME"; exit 1; }
	@test -f $(ECO_FOLDER)/change.tcl || { echo "eco: $(ECO_FOLDER)/change.tcl is missing"; exit 1; }
	@test -n "$(ECO_LEVEL)" || { echo "eco: $(ECO_FOLDER) has neither $(SLICE_NAME).toml nor $(TOP_NAME).toml"; exit 1; }
	@echo "eco: $(ECO) on $(ECO_LEVEL) from $(ECO_BASE), built in $(ECO_BUILD)"

eco: $(ECO_BUILD)/final.gds

# The base is copied once, so that a later build of the release layout leaves
# this ECO's start alone. The base's own rules are kept out of the
# prerequisites, since make would renew their stamps in the base folder.
$(ECO_BUILD)/base.odb: | eco-level
	@test -f $(ECO_BASE)/final.odb -a -f $(ECO_BASE)/final.def -a -f $(ECO_BASE)/final.v || \
	  { echo "eco: $(ECO_BASE) has no routed final layout"; exit 1; }
	@test ! $(ECO_BASE)/final.def -ot $(ECO_BASE)/final.odb -a ! $(ECO_BASE)/final.v -ot $(ECO_BASE)/final.def || \
	  { echo "eco: the DEF or netlist in $(ECO_BASE) is older than its database"; exit 1; }
	mkdir -p $(ECO_BUILD)
	cp $(ECO_BASE)/final.def $(ECO_BUILD)/base.def
	cp $(ECO_BASE)/final.v $(ECO_BUILD)/base.v
	if [ -f $(ECO_BASE)/chains.txt ]; then cp $(ECO_BASE)/chains.txt $(ECO_BUILD)/base.chains.txt; fi
	if [ -d $(ECO_BASE)/synth_stages ]; then rm -rf $(ECO_BUILD)/base.synth_stages && cp -r $(ECO_BASE)/synth_stages $(ECO_BUILD)/base.synth_stages; fi
	cp $(ECO_BASE)/final.odb $@
	ls -l --time-style=full-iso $(ECO_BASE)/final.odb $(ECO_BASE)/final.def $(ECO_BASE)/final.v > $(ECO_BUILD)/base.txt

# $(call eco_run,build folder,change file)
eco_run = ECO_FLOW=$(ECO_FLOW) ECO_BASE=$(ECO_BUILD)/base.odb ECO_BUILD=$(1) ECO_CHANGE=$(2) \
  ECO_ROUTE_THREADS=$(ECO_ROUTE_THREADS) $(PNR_RUN) scripts/eco_stage.tcl

$(ECO_BUILD)/final.odb: $(ECO_BUILD)/base.odb $(ECO_FOLDER)/change.tcl scripts/eco_stage.tcl \
  $(ECO_FLOW)/settings.tcl $(ECO_FLOW)/load.tcl | eco-level $(SRAM_VIEWS)
	@echo "eco: $(ECO_FOLDER)/change.tcl on $(ECO_LEVEL)" && start=$$(date +%s) && \
	$(call eco_run,$(ECO_BUILD),$(ECO_FOLDER)/change.tcl) > $(ECO_BUILD)/eco.log 2>&1 || \
	  { rm -f $@; tail -20 $(ECO_BUILD)/eco.log; exit 1; }; \
	echo "eco: $$(( $$(date +%s) - start )) s" | tee $(ECO_BUILD)/eco.time
	@grep -E '^eco: ' $(ECO_BUILD)/eco.log

$(ECO_BUILD)/final.gds: $(ECO_BUILD)/final.odb | eco-level
	start=$$(date +%s) && \
	$(LAYOUT_EDIT_RUN) $(ECO_FLOW)/gds.py -rd def_path=$(ECO_BUILD)/final.def -rd out=$@ \
	  -rd platform=$(FLOW_HOME)/platforms/ihp-sg13g2 $(eco_gds_$(ECO_LEVEL)) > $(ECO_BUILD)/gds.log 2>&1 || \
	  { rm -f $@; cat $(ECO_BUILD)/gds.log; exit 1; }; \
	echo "gds: $$(( $$(date +%s) - start )) s" | tee $(ECO_BUILD)/gds.time

# sign-off of the ECO layout against its configuration, in a folder of its own
eco-signoff: eco
	$(SIGNOFF) run $(ECO_FOLDER)/$(ECO_LEVEL).toml -D eco_build=$(ECO_BUILD) --only $(ECO_SIGNOFF_GROUPS) \
	  -j $(ECO_SIGNOFF_CORES) --out $(ECO_BUILD)/signoff

# RTL of the change: a copy of rtl/ with the patch applied
eco-rtl: | eco-level
	rm -rf $(ECO_BUILD)/rtl
	mkdir -p $(ECO_BUILD)
	cp -r rtl $(ECO_BUILD)/rtl
	if [ -f $(ECO_FOLDER)/rtl.patch ]; then patch -d $(ECO_BUILD) -p1 --no-backup-if-mismatch < $(ECO_FOLDER)/rtl.patch; fi

# equivalence of a slice ECO's netlist with the patched RTL, prepared as
# slice-eq prepares the base netlist, in the ECO's real folder
ECO_EQ = $(shell realpath -m $(ECO_BUILD))/eq
eco-eq: eco-rtl $(ECO_BUILD)/final.odb
	@test "$(ECO_LEVEL)" = "$(SLICE_NAME)" || { echo "eco-eq: only an ECO of $(SLICE_NAME) is proved here"; exit 1; }
	rm -rf $(ECO_EQ)
	mkdir -p $(ECO_EQ)/in
	cp $(SLICE_EQ_LIBS) $(ECO_EQ)/in/
	cp -r $(ECO_BUILD)/base.synth_stages $(ECO_EQ)/in/stages
	$(call EQ_REFERENCE,$(SLICE_NAME),$(SLICE_EQ_LIBS),scan_out,$(ECO_EQ)/in/ref.v,$(addprefix $(ECO_BUILD)/,$(SLICE_RTL))) \
	  > $(ECO_EQ)/ref.log 2>&1
	sed -e '/^    scan_out,$$/d' -e 's/^ output \[1:0\] scan_out;$$/ wire [1:0] scan_out;/' \
	  $(ECO_BUILD)/final.v | perl -0pe 's/ sg13g2_dllrq_1 scan_lockup_\S+ \(\.D\(([^)]+)\),\s*\.GATE_N\([^)]*\),\s*\.RESET_B\([^)]*\),\s*\.Q\(([^)]+)\)\);/ assign $$2 = $$1;/g' \
	  > $(ECO_EQ)/in/final.v
	test $$(grep -c 'sg13g2_dllrq_1' $(ECO_EQ)/in/final.v) -eq 0
	test $$(grep -c '^ assign scan_lockup_' $(ECO_EQ)/in/final.v) -eq $$(grep -c 'sg13g2_dllrq_1 scan_lockup_' $(ECO_BUILD)/final.v)
	cp $(EQ_JOBS)/$(SLICE_NAME).yaml $(ECO_EQ)/
	cd $(ECO_EQ) && $(EQ_RUN) $(SLICE_NAME).yaml

# testbench runs on both levels' netlists flat, the ECO's level from the ECO
# (ECO_BENCH_ON=final) or from the copied base (ECO_BENCH_ON=base), the other
# level from its build unless a copy is given
ECO_BENCH_ON ?= final
ECO_BENCH_RUNS ?= +test=workload
ECO_BENCH_TOP ?= $(TOP_BUILD)/final.v
ECO_BENCH_SLICE ?= $(SLICE_BUILD)/final.v
eco_top_netlist = $(if $(filter $(TOP_NAME),$(ECO_LEVEL)),$(ECO_BUILD)/$(ECO_BENCH_ON).v,$(ECO_BENCH_TOP))
eco_slice_netlist = $(if $(filter $(SLICE_NAME),$(ECO_LEVEL)),$(ECO_BUILD)/$(ECO_BENCH_ON).v,$(ECO_BENCH_SLICE))
eco-bench: $(ECO_BUILD)/final.odb
	SIM=$(SIM) $(PYTHON) scripts/gate_flat.py --design $(TOP_DESIGN) --top-netlist $(eco_top_netlist) \
	  --block-netlist $(eco_slice_netlist) --sim $(SIM_FOUR_STATE) --jobs $(GATE_FLAT_JOBS) \
	  --work $(ECO_BUILD)/bench-$(ECO_BENCH_ON) $(addprefix --runs ,$(ECO_BENCH_RUNS))

# The stage on the same change with one placed cell moved by a site must fail
# on its own count of moved cells.
eco-bad: $(ECO_BUILD)/base.odb
	rm -rf $(ECO_BUILD)/bad
	mkdir -p $(ECO_BUILD)/bad
	printf '%s\n' 'source $(ECO_FOLDER)/change.tcl' \
	  'foreach inst [$$block getInsts] {' \
	  '  if {[$$inst getPlacementStatus] ne "PLACED" || [[$$inst getMaster] getType] ne "CORE"} continue' \
	  '  lassign [$$inst getLocation] x y' \
	  '  $$inst setLocation [expr {$$x + [[[$$inst getMaster] getSite] getWidth]}] $$y' \
	  '  puts "eco: moved [$$inst getName] for the bad case"' \
	  '  break' \
	  '}' > $(ECO_BUILD)/bad/change.tcl
	@if $(call eco_run,$(ECO_BUILD)/bad,$(ECO_BUILD)/bad/change.tcl) > $(ECO_BUILD)/bad/eco.log 2>&1; then \
	  echo "eco-bad: the stage passed a moved cell"; exit 1; \
	elif grep -q -E '^eco: .* [1-9][0-9]* cells added, removed or moved$$' $(ECO_BUILD)/bad/eco.log; then \
	  echo "eco-bad: the stage failed as it should: $$(grep -m1 -E 'cells added, removed or moved$$' $(ECO_BUILD)/bad/eco.log)"; \
	else \
	  echo "eco-bad: the stage failed for another reason"; tail -5 $(ECO_BUILD)/bad/eco.log; exit 1; \
	fi

# scan shift through every chain of a slice ECO's netlist, against the base
# chain list with the flops that the change stitched in
ECO_SCAN_NETLIST ?= $(ECO_BUILD)/final.v
eco_scan = SIM=$(SIM) $(PYTHON) scripts/scan_shift.py --top $(SLICE_NAME) --netlist $(1) \
  --chains $(ECO_BUILD)/chains.txt --sim $(SIM_FOUR_STATE) --work $(2)
eco-scan: $(ECO_BUILD)/final.odb
	@test "$(ECO_LEVEL)" = "$(SLICE_NAME)" || { echo "eco-scan: only an ECO of $(SLICE_NAME) is shifted here"; exit 1; }
	@test -f $(ECO_BUILD)/chains.txt || { echo "eco-scan: $(ECO_BUILD) has no chain list"; exit 1; }
	$(call eco_scan,$(ECO_SCAN_NETLIST),$(ECO_BUILD)/scan)

# The changed chain list must fail on the base netlist, on the change without
# its SCE lines (the stitched flops' scan enables left on their tie-low nets),
# and on the change with the SCE of every spare gate that it used moved to the
# gate's own tie-low net. In that last case the gate opens in shift only when
# its new enable is high, so the stitched flop holds in the other cycles.
# $(call eco_scan_bad,name,netlist)
eco_scan_bad = if $(call eco_scan,$(2),$(ECO_BUILD)/scan-bad/$(1)) > $(ECO_BUILD)/scan-bad/$(1).log 2>&1; then \
    echo "eco-scan-bad: $(1) passed"; status=1; \
  elif grep -q -E '^FAIL scan chain .*, [1-9][0-9]* wrong' $(ECO_BUILD)/scan-bad/$(1).log; then \
    echo "eco-scan-bad: $(1) failed as it should: $$(grep -m1 -E '^FAIL scan chain' $(ECO_BUILD)/scan-bad/$(1).log)"; \
  else \
    echo "eco-scan-bad: $(1) failed for another reason"; tail -5 $(ECO_BUILD)/scan-bad/$(1).log; status=1; \
  fi;
# $(call eco_scan_bad_stage,name)
eco_scan_bad_stage = $(call eco_run,$(ECO_BUILD)/scan-bad/$(1),$(ECO_BUILD)/scan-bad/$(1)/change.tcl) \
  > $(ECO_BUILD)/scan-bad/$(1)/eco.log 2>&1 || { tail -5 $(ECO_BUILD)/scan-bad/$(1)/eco.log; exit 1; }
eco-scan-bad: $(ECO_BUILD)/final.odb
	@test -f $(ECO_BUILD)/chains.txt || { echo "eco-scan-bad: $(ECO_BUILD) has no chain list"; exit 1; }
	rm -rf $(ECO_BUILD)/scan-bad
	mkdir -p $(ECO_BUILD)/scan-bad/sce-low $(ECO_BUILD)/scan-bad/gate-sce-low
	grep -v -E '^eco_connect .* SCE ' $(ECO_FOLDER)/change.tcl > $(ECO_BUILD)/scan-bad/sce-low/change.tcl
	test $$(diff $(ECO_FOLDER)/change.tcl $(ECO_BUILD)/scan-bad/sce-low/change.tcl | grep -c '^<') -ge 1
	$(call eco_scan_bad_stage,sce-low)
	printf '%s\n' 'source $(ECO_FOLDER)/change.tcl' \
	  'set moved 0' \
	  'foreach inst [$$block getInsts] {' \
	  '  if {![string match "$${spare_prefix}_g*_gate" [$$inst getName]] || [eco_spare_free $$inst]} continue' \
	  '  eco_connect [$$inst getName] SCE [regsub {_gate$$} [$$inst getName] _tielo_net]' \
	  '  incr moved' \
	  '}' \
	  'if {!$$moved} {error "eco: the change uses no spare gate"}' > $(ECO_BUILD)/scan-bad/gate-sce-low/change.tcl
	$(call eco_scan_bad_stage,gate-sce-low)
	@status=0; \
	$(call eco_scan_bad,base,$(ECO_BUILD)/base.v) \
	$(call eco_scan_bad,sce-low,$(ECO_BUILD)/scan-bad/sce-low/final.v) \
	$(call eco_scan_bad,gate-sce-low,$(ECO_BUILD)/scan-bad/gate-sce-low/final.v) \
	exit $$status

# extraction and timing of the changed nets
# Base and change are extracted alike, each in a session of its own, and timed
# through every load pin of the nets that the change or the router touched.
ECO_TIMING_SLACK ?= 0.0
eco_timing_run = ECO_FLOW=$(ECO_FLOW) ECO_TIMING_DB=$(ECO_BUILD)/$(1).odb ECO_TIMING_DEF=$(ECO_BUILD)/$(1).def \
  ECO_TIMING_PREFIX=$(ECO_BUILD)/$(1) ECO_WIRING=$(ECO_BUILD)/wiring.rpt ECO_TIMING_REPORT=$(ECO_BUILD)/$(1).paths.rpt \
  $(PNR_RUN) scripts/eco_timing.tcl > $(ECO_BUILD)/$(1).paths.log 2>&1 || { tail -5 $(ECO_BUILD)/$(1).paths.log; exit 1; }
eco_timing_table = $(PYTHON) scripts/eco_timing_table.py --base $(ECO_BUILD)/base.paths.rpt --change $(1) \
  --table $(2) --slack $(ECO_TIMING_SLACK)

$(ECO_BUILD)/%.paths.rpt: $(ECO_BUILD)/final.odb scripts/eco_timing.tcl $(EXTRACT_SCRIPTS) | eco-level $(SRAM_VIEWS)
	$(call eco_timing_run,$*)

.PHONY: eco-timing eco-timing-bad
eco-timing: $(ECO_BUILD)/base.paths.rpt $(ECO_BUILD)/final.paths.rpt
	$(call eco_timing_table,$(ECO_BUILD)/final.paths.rpt,$(ECO_BUILD)/paths.txt) | tee $(ECO_BUILD)/paths.log

# The change's report with its first slack made negative must fail.
eco-timing-bad: $(ECO_BUILD)/base.paths.rpt $(ECO_BUILD)/final.paths.rpt
	@awk '!done && NF == 7 {$$5 = "-0.010"; done = 1} {print}' $(ECO_BUILD)/final.paths.rpt > $(ECO_BUILD)/bad.paths.rpt
	@! cmp -s $(ECO_BUILD)/final.paths.rpt $(ECO_BUILD)/bad.paths.rpt || { echo "eco-timing-bad: no slack was changed"; exit 1; }
	@if $(call eco_timing_table,$(ECO_BUILD)/bad.paths.rpt,$(ECO_BUILD)/bad.paths.txt) > $(ECO_BUILD)/bad.paths.log 2>&1; then \
	  echo "eco-timing-bad: a negative slack passed"; exit 1; \
	elif grep -q -E '^FAIL eco timing: .* -0\.010 ns, below' $(ECO_BUILD)/bad.paths.log; then \
	  echo "eco-timing-bad: failed as it should: $$(grep -m1 '^FAIL' $(ECO_BUILD)/bad.paths.log)"; \
	else \
	  echo "eco-timing-bad: failed for another reason"; cat $(ECO_BUILD)/bad.paths.log; exit 1; \
	fi

# the spare report on the ECO database, with its own extraction, the changed
# chain list and the spares that the change used
ECO_SPARE_SPEF ?= $(ECO_BUILD)/final.spef
eco-spares: $(ECO_BUILD)/final.paths.rpt
	@test "$(ECO_LEVEL)" = "$(SLICE_NAME)" || { echo "eco-spares: only an ECO of $(SLICE_NAME) is reported here"; exit 1; }
	@status=0; \
	SPARE_DB=$(ECO_BUILD)/final.odb SPARE_SPEF=$(ECO_SPARE_SPEF) SPARE_CHAINS=$(ECO_BUILD)/chains.txt \
	  SPARE_USED=$(ECO_BUILD)/spares.used SPARE_LEVEL=$(ECO_LEVEL) SPARE_REPORT=$(ECO_BUILD)/spares.rpt \
	  $(STA_RUN) scripts/spare_report.tcl > $(ECO_BUILD)/spares.log 2>&1 || status=1; \
	$(CHECK_SUMMARY) $(ECO_BUILD)/spares.log; exit $$status

# The same report with the used spare gates left out of spares.used must fail
# on the gates' enables.
eco-spares-bad: $(ECO_BUILD)/final.paths.rpt
	@grep -q -E '^\S+_g[0-9]+_gate ' $(ECO_BUILD)/spares.used || { echo "eco-spares-bad: the change used no spare gate"; exit 1; }
	@grep -v -E '^\S+_g[0-9]+_gate ' $(ECO_BUILD)/spares.used > $(ECO_BUILD)/bad.spares.used
	@if SPARE_DB=$(ECO_BUILD)/final.odb SPARE_SPEF=$(ECO_SPARE_SPEF) SPARE_CHAINS=$(ECO_BUILD)/chains.txt \
	    SPARE_USED=$(ECO_BUILD)/bad.spares.used SPARE_LEVEL=$(ECO_LEVEL) SPARE_REPORT=$(ECO_BUILD)/bad.spares.rpt \
	    $(STA_RUN) scripts/spare_report.tcl > $(ECO_BUILD)/bad.spares.log 2>&1; then \
	  echo "eco-spares-bad: a used gate left out of spares.used passed"; exit 1; \
	elif grep -q -E '^FAIL spare gate enables: .*GATE is on .*not by a sg13g2_tielo' $(ECO_BUILD)/bad.spares.log; then \
	  echo "eco-spares-bad: failed as it should: $$(grep -m1 '^FAIL spare gate enables' $(ECO_BUILD)/bad.spares.log)"; \
	else \
	  echo "eco-spares-bad: failed for another reason"; $(CHECK_SUMMARY) $(ECO_BUILD)/bad.spares.log | grep -v '^PASS'; exit 1; \
	fi

# the stage, the own checks of a slice change and their bad cases, in about a
# minute; eco-signoff stays apart
.PHONY: eco-checks
eco-checks: eco
	$(MAKE) eco-bad
	$(MAKE) eco-scan
	$(MAKE) eco-scan-bad
	$(MAKE) eco-timing
	$(MAKE) eco-timing-bad
	$(MAKE) eco-spares
	$(MAKE) eco-spares-bad
	$(MAKE) eco-eq

# Slack of every path that starts at the registers a change reads, in every
# mode and corner, one corner a session and the sessions of each top and mode
# side by side. ECO_PATH_REGISTERS holds regular expressions on the registers'
# names as the netlist gives them, and ECO_PATH_TOPS the tops to time as
# NAME:FOLDER, each with its final netlist and parasitics (the base and the
# changed top, for a change). The base folder is read as it is, never rebuilt.
# The patterns are read unexpanded, so that a $ anchor needs no escape. A
# register's name ends in a $ suffix of synthesis (stage1_solicit$_DFFE_PP_),
# which a pattern matches as \$.
ECO_PATH_REGISTERS ?=
ECO_PATH_TOPS ?= top:$(TOP_BUILD)
ECO_PATH_ENDPOINT ?=
ECO_PATH_BUILD ?= $(BUILD)/eco-paths$(PRODUCT)
eco_path_run = FLAT_TOP=$(TOP_NAME) FLAT_NETLISTS="$(2)/final.v $(SLICE_BUILD)/final.v" FLAT_SPEF=$(2)/final.spef \
  FLAT_BLOCKS="$(SLICE_NAME) $(SLICE_BUILD)/final.spef" FLAT_MODE=$(3) FLAT_SDC=sdc/kelpfish_lpm/$(3).sdc FLAT_CORNERS=$(4) \
  PATH_REPORT=$(5)/$(1).$(3).$(4).rpt ECO_REGISTERS='$(6)' \
  $(STA_RUN) scripts/eco_paths.tcl > $(5)/$(1).$(3).$(4).log 2>&1

.PHONY: eco-paths eco-paths-bad eco-paths-inputs
eco-paths-inputs:
	@for top in $(ECO_PATH_TOPS) $(SLICE_NAME):$(SLICE_BUILD); do \
	  test -f $${top#*:}/final.v -a -f $${top#*:}/final.spef || { echo "eco-paths: $${top#*:} has no final.v and final.spef"; exit 1; }; \
	done

eco-paths: eco-paths-inputs
	@test -n '$(value ECO_PATH_REGISTERS)' || { echo "eco-paths: give the registers as ECO_PATH_REGISTERS"; exit 1; }
	@rm -rf $(ECO_PATH_BUILD) && mkdir -p $(ECO_PATH_BUILD)
	@$(foreach top,$(ECO_PATH_TOPS),$(foreach mode,func shift capture,\
	  ( $(foreach corner,slow fast,$(call eco_path_run,$(firstword $(subst :, ,$(top))),$(lastword $(subst :, ,$(top))),$(mode),$(corner),$(ECO_PATH_BUILD),$(value ECO_PATH_REGISTERS));) ) & )) \
	wait; \
	status=0; \
	for log in $(ECO_PATH_BUILD)/*.log; do \
	  grep -q -E '^eco paths .*: PASS$$' $$log || { echo "eco-paths: $$log did not pass"; status=1; }; \
	done; \
	for log in $(ECO_PATH_BUILD)/*.log; do \
	  version=$$(basename $$log | cut -d. -f1); \
	  sed -n "s/^path /$$version /p" $$log; \
	done > $(ECO_PATH_BUILD)/summary.txt; \
	awk '{sub(/:$$/, "", $$5); sub(/,$$/, "", $$10); key = $$1 " " $$2 " " $$3 " " $$4; if (!(key in worst) || $$7 < worst[key]) {worst[key] = $$7; at[key] = $$5 " to " $$10}} \
	  END {for (key in worst) print key, worst[key], at[key]}' $(ECO_PATH_BUILD)/summary.txt | sort | tee $(ECO_PATH_BUILD)/worst.txt; \
	if [ -n '$(value ECO_PATH_ENDPOINT)' ]; then \
	  echo 'worst slack at endpoints matching $(value ECO_PATH_ENDPOINT):'; \
	  for report in $(ECO_PATH_BUILD)/*.rpt; do \
	    awk -v endpoint='$(value ECO_PATH_ENDPOINT)' '$$6 ~ endpoint {key = $$1 " " $$2 " " $$3; if (!(key in worst) || $$5 < worst[key]) {worst[key] = $$5; at[key] = $$4 " to " $$6}} \
	      END {for (key in worst) print key, worst[key], at[key]}' $$report | sed "s/^/$$(basename $$report | cut -d. -f1) /"; \
	  done | sort | tee $(ECO_PATH_BUILD)/worst-endpoint.txt; \
	fi; \
	exit $$status

# A pattern that matches no register must fail the session.
eco-paths-bad: eco-paths-inputs
	@rm -rf $(ECO_PATH_BUILD)-bad && mkdir -p $(ECO_PATH_BUILD)-bad
	@top='$(firstword $(ECO_PATH_TOPS))'; \
	if $(call eco_path_run,bad,$${top#*:},func,slow,$(ECO_PATH_BUILD)-bad,^no_such_register$$); then \
	  echo "eco-paths-bad: a pattern without a register passed"; exit 1; \
	elif grep -q '^FAIL no register matches' $(ECO_PATH_BUILD)-bad/bad.func.slow.log; then \
	  echo "eco-paths-bad: failed as it should: $$(grep -m1 '^FAIL' $(ECO_PATH_BUILD)-bad/bad.func.slow.log)"; \
	else \
	  echo "eco-paths-bad: failed for another reason"; tail -5 $(ECO_PATH_BUILD)-bad/bad.func.slow.log; exit 1; \
	fi

# SHA-256 of the final DEFs of all four levels. def-hashes writes them from a
# build for a later metal-only change, whose rebuilt base def-hashes-check
# compares with the committed file. Neither runs in CI or the default build,
# and neither builds a missing layout.
DEF_HASHES ?= eco/release26/base.sha256
DEF_HASHES_BUILD ?= $(BUILD)
DEF_LEVELS = lpm_slice lpm_slice8 kelpfish_lpm kelpfish_lpm8
def_hash_levels = $(foreach level,$(DEF_LEVELS),$(level)=$(DEF_HASHES_BUILD)/$(level)/final.def)

.PHONY: def-hashes def-hashes-check def-hashes-bad
def-hashes:
	$(PYTHON) scripts/def_hashes.py write --hashes $(DEF_HASHES) $(def_hash_levels)

def-hashes-check:
	$(PYTHON) scripts/def_hashes.py check --hashes $(DEF_HASHES) $(def_hash_levels)

# The top's DEF with one placed cell moved by a site must fail against the
# hash of the DEF as built, which must pass.
DEF_HASHES_BAD = $(BUILD)/def-hashes-bad$(PRODUCT)
def-hashes-bad: $(TOP_BUILD)/final.odb
	@rm -rf $(DEF_HASHES_BAD) && mkdir -p $(DEF_HASHES_BAD)
	@$(PYTHON) scripts/def_hashes.py write --hashes $(DEF_HASHES_BAD)/base.sha256 $(TOP_NAME)=$(TOP_BUILD)/final.def > /dev/null
	@$(PYTHON) scripts/def_hashes.py check --hashes $(DEF_HASHES_BAD)/base.sha256 $(TOP_NAME)=$(TOP_BUILD)/final.def \
	  > $(DEF_HASHES_BAD)/good.log || { echo "def-hashes-bad: the DEF as built failed"; cat $(DEF_HASHES_BAD)/good.log; exit 1; }
	@perl -pe 'if (!$$done && s/(\+ PLACED \( )(\d+)/$$1 . ($$2 + 480)/e) { $$done = 1 }' $(TOP_BUILD)/final.def > $(DEF_HASHES_BAD)/final.def
	@! cmp -s $(TOP_BUILD)/final.def $(DEF_HASHES_BAD)/final.def || { echo "def-hashes-bad: no placed cell was moved"; exit 1; }
	@if $(PYTHON) scripts/def_hashes.py check --hashes $(DEF_HASHES_BAD)/base.sha256 $(TOP_NAME)=$(DEF_HASHES_BAD)/final.def \
	    > $(DEF_HASHES_BAD)/check.log 2>&1; then \
	  echo "def-hashes-bad: a moved cell passed"; exit 1; \
	elif grep -q '^FAIL $(TOP_NAME): .* has SHA-256' $(DEF_HASHES_BAD)/check.log; then \
	  echo "def-hashes-bad: failed as it should: $$(grep -m1 '^FAIL' $(DEF_HASHES_BAD)/check.log)"; \
	else \
	  echo "def-hashes-bad: failed for another reason"; cat $(DEF_HASHES_BAD)/check.log; exit 1; \
	fi
