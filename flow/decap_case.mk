# Decap cells on copies of one slice's databases, placed after the routes
# (after, after-all) or locked ahead of the detailed route (before), each case
# merged to GDS as the slice is and run through the kit's decks.
DECAP_FROM ?= $(SLICE_BUILD)
DECAP_BUILD ?= $(BUILD)/decap-drc
DECAP_CASES ?= after after-all before
# The extra rules (extra) had not ended after two and a half hours on the
# whole GDS of a case, so only the main deck runs unless they are asked for.
DECAP_REPORTS ?= main
DECAP_THREADS ?= 4
DECAP_ROUTE_THREADS ?= 8
DECAP_SCRIPT = scripts/decap_case.tcl

.PHONY: decap-layouts decap-drc decap-drc-bad

decap-layouts: $(foreach case,$(DECAP_CASES),$(DECAP_BUILD)/$(case)/final.gds)
decap-drc: $(foreach case,$(DECAP_CASES),decap-$(case))

# layout of one case from a copy of the database that it starts from, which is
# named by its DEF where both are written
# The script is an order-only input, because its marker reading changes more
# often than its layouts. Remove a case's folder to lay the case out again.
# $(call decap_layout,case,database or DEF,stage,runner)
define decap_layout
$(DECAP_BUILD)/$(1)/final.def: $(2) $(SLICE_FLOW) | $(DECAP_SCRIPT)
	@mkdir -p $$(@D)
	cp $(basename $(2)).odb $$(@D)/$(3).odb
	@start=$$$$(date +%s); \
	SLICE_BUILD=$$(@D) SLICE_KIT=$(DECAP_FROM)/kit DECAP_CASE=$(1) $(4) $(DECAP_SCRIPT) > $$(@D)/layout.log 2>&1 \
	  || { tail -20 $$(@D)/layout.log; exit 1; }; \
	echo "decap $(1) layout: $$$$(( $$$$(date +%s) - start )) s" | tee $$(@D)/layout.time
	@grep -E '^(decaps|decap $(1)|route|planted):' $$(@D)/layout.log
endef
$(eval $(call decap_layout,after,$(DECAP_FROM)/route.odb,route,$(PNR_RUN)))
$(eval $(call decap_layout,after-all,$(DECAP_FROM)/route.odb,route,$(PNR_RUN)))
$(eval $(call decap_layout,before,$(DECAP_FROM)/grt.odb,grt,$(call PNR_RUN_ON,$(DECAP_ROUTE_THREADS))))
$(eval $(call decap_layout,planted,$(DECAP_BUILD)/after/final.def,filled,$(PNR_RUN)))

$(DECAP_BUILD)/%/final.gds: $(DECAP_BUILD)/%/final.def flow/lpm_slice/gds.py
	$(LAYOUT_EDIT_RUN) flow/lpm_slice/gds.py -rd def_path=$< -rd out=$@ \
	  -rd platform=$(FLOW_HOME)/platforms/ihp-sg13g2 -rd gds=$(subst $(space),:,$(strip $(SLICE_GDS_LIBS))) \
	  > $(@D)/gds.log 2>&1 || { tail -5 $(@D)/gds.log; exit 1; }

# The kit's main deck and its extra rules, as the sign-off command runs them on
# the slice (flat, recommended rules on), but each in one run on the merged GDS,
# SRAMs included. KLayout exits 0 on a deck that stopped, so a report counts
# only once the log shows the end. Each run holds 4 to 8 GB on the slice, so
# few should run at a time.
DECAP_DECKS = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc
$(DECAP_BUILD)/%/main.lyrdb: DECAP_DECK = $(DECAP_DECKS)/ihp-sg13g2.drc
$(DECAP_BUILD)/%/extra.lyrdb: DECAP_DECK = $(DECAP_DECKS)/rule_decks/sg13g2_maximal.drc
decap_deck = \
  rm -f $@ $@.part; start=$$(date +%s); \
  $(LAYOUT_DECK_RUN) $(DECAP_DECK) -rd input=$(abspath $<) -rd report=$(abspath $@).part -rd topcell=$(SLICE_NAME) \
    -rd run_mode=flat -rd threads=$(DECAP_THREADS) -rd no_recommended=false -rd log=/dev/null > $(basename $@).log 2>&1; \
  status=$$?; \
  echo "decap $* $(notdir $(basename $@)) deck: $$(( $$(date +%s) - start )) s" | tee $(basename $@).time; \
  if [ $$status -eq 0 ] && grep -q "completed in" $(basename $@).log; then mv $@.part $@; \
  else echo "FAIL decap $*: the deck stopped (status $$status), see $(basename $@).log"; exit 1; fi
$(DECAP_BUILD)/%/main.lyrdb: $(DECAP_BUILD)/%/final.gds
	@$(decap_deck)
$(DECAP_BUILD)/%/extra.lyrdb: $(DECAP_BUILD)/%/final.gds
	@$(decap_deck)

# markers by rule, with the cells and wires at each
# $(call decap_markers,case,reports,output)
decap_markers = SLICE_BUILD=$(DECAP_BUILD)/$(1) SLICE_KIT=$(DECAP_FROM)/kit DECAP_CASE=$(1) DECAP_MARKERS="$(2)" \
  $(PNR_RUN) $(DECAP_SCRIPT) > $(DECAP_BUILD)/$(1)/$(3).rpt 2>&1
define decap_verdict
.PHONY: decap-$(1)
decap-$(1): $(foreach report,$(DECAP_REPORTS),$(DECAP_BUILD)/$(1)/$(report).lyrdb)
	@$(call decap_markers,$(1),$$^,markers); status=$$$$?; \
	grep -E '^(PASS|FAIL|rule|marker|pair)' $(DECAP_BUILD)/$(1)/markers.rpt; exit $$$$status
endef
$(foreach case,$(DECAP_CASES),$(eval $(call decap_verdict,$(case))))

# The planted box must fail its case by M1.b markers at the decap and the box's
# net alone, and a missing report must fail too. Only the main deck holds M1.b.
decap-drc-bad: $(DECAP_BUILD)/planted/main.lyrdb
	@$(call decap_markers,planted,$^,markers); status=$$?; \
	if [ $$status -eq 1 ] && grep -q '^FAIL decap planted: [0-9]* markers outside' $(DECAP_BUILD)/planted/markers.rpt && \
	    grep -q '^marker M1.b .*cell sg13g2_decap_8 .*wire Metal1 decap_plant' $(DECAP_BUILD)/planted/markers.rpt && \
	    ! grep '^marker' $(DECAP_BUILD)/planted/markers.rpt | grep -qv 'decap_plant'; then \
	  echo "decap-drc-bad: failed as it should: $$(grep -m1 '^marker M1.b' $(DECAP_BUILD)/planted/markers.rpt)"; \
	else \
	  echo "decap-drc-bad: the planted box did not fail its case alone, see $(DECAP_BUILD)/planted/markers.rpt"; exit 1; \
	fi
	@$(call decap_markers,planted,$(DECAP_BUILD)/planted/main.lyrdb $(DECAP_BUILD)/planted/none.lyrdb,missing); status=$$?; \
	if [ $$status -eq 1 ] && grep -q '^FAIL decap planted: .*none.lyrdb is missing' $(DECAP_BUILD)/planted/missing.rpt; then \
	  echo "decap-drc-bad: a missing report failed as it should"; \
	else \
	  echo "decap-drc-bad: a missing report did not fail"; exit 1; \
	fi
