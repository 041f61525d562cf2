# Antenna ratios of both levels' GDS by a stricter copy of the kit's antenna
# deck. The slice abstract has no antenna values, so neither the router's check
# nor the sign-off command sees the ratio of a net that crosses a slice edge.
CHECK_BUILD ?= $(BUILD)/own-checks$(PRODUCT)
ANTENNA_BUILD ?= $(CHECK_BUILD)/antenna
ANTENNA_KIT_DECKS = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
ANTENNA_DECK = $(ANTENNA_BUILD)/antenna_strict.drc
ANTENNA_LIMIT ?= 220
ANTENNA_THREADS ?= 4
ANTENNA_TIMEOUT ?= 3h
ANTENNA_LEVELS ?= $(TOP_NAME)=$(TOP_BUILD)/final.gds $(SLICE_NAME)=$(SLICE_BUILD)/final.gds

.PHONY: check-antenna check-antenna-bad

# run-time copy of the deck
# The kit's deck takes a gate as protected once any diffusion joins its net, on
# whatever layer, so a gate that only a higher metal joins to its driver or
# diode passes. The copy counts the area of each layer while no diffusion has
# joined the gate on that layer or below. Exactly four lines must change;
# any other count means that the kit's deck has changed under the edit.
antenna_deck = mkdir -p $(ANTENNA_BUILD) && \
  sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(\#{var})/area(d) > 0.16 ? 0 : &/' \
    -e "s|^ *script_dir = .*|script_dir = '$(ANTENNA_KIT_DECKS)'|" $(ANTENNA_KIT_DECKS)/antenna.drc > $(ANTENNA_DECK) && \
  changed=$$(diff $(ANTENNA_KIT_DECKS)/antenna.drc $(ANTENNA_DECK) | grep -c '^>'); \
  test "$$changed" -eq 4 || { echo "FAIL antenna: the deck copy changed $$changed lines, not 4"; exit 1; }

# One level, from its cell name and GDS. The deck runs again only when the GDS
# or the deck changed, since the top takes over half an hour. KLayout exits 0
# even when it cannot write the report, so its log is read too. A run that
# stops or times out leaves no report, which fails the reading.
# $(call antenna_level,cell,gds)
antenna_level = \
  if $(STAMP) check $(ANTENNA_BUILD)/$(1).stamp $(2) $(ANTENNA_DECK) -- $(LAYOUT_EDIT_VERSION); then \
    echo "antenna: $(1) report is that of the same GDS and deck"; \
  else \
    rm -f $(ANTENNA_BUILD)/$(1).lyrdb $(ANTENNA_BUILD)/$(1).stamp; start=$$(date +%s); \
    timeout $(ANTENNA_TIMEOUT) $(LAYOUT_DECK_RUN) $(ANTENNA_DECK) -rd input=$(abspath $(2)) -rd topcell=$(1) \
      -rd report=$(abspath $(ANTENNA_BUILD)/$(1).lyrdb) -rd threads=$(ANTENNA_THREADS) > $(ANTENNA_BUILD)/$(1).log 2>&1; \
    deck_status=$$?; \
    if [ $$deck_status -eq 0 ] && [ -s $(ANTENNA_BUILD)/$(1).lyrdb ] && ! grep -q '^ERROR' $(ANTENNA_BUILD)/$(1).log; then \
      $(STAMP) save $(ANTENNA_BUILD)/$(1).stamp $(2) $(ANTENNA_DECK) -- $(LAYOUT_EDIT_VERSION); \
    else \
      echo "FAIL antenna $(1): the deck stopped (status $$deck_status), see $(ANTENNA_BUILD)/$(1).log"; \
      rm -f $(ANTENNA_BUILD)/$(1).lyrdb; \
    fi; \
    echo "antenna: $(1) deck took $$(( $$(date +%s) - start )) s" | tee $(ANTENNA_BUILD)/$(1).time; \
  fi; \
  $(PYTHON) scripts/antenna_report.py $(ANTENNA_BUILD)/$(1).lyrdb --cell $(1) --limit $(ANTENNA_LIMIT) \
    > $(ANTENNA_BUILD)/$(1).rpt 2>&1 || status=1; \
  grep -E '^(PASS|FAIL|over|unparsed)' $(ANTENNA_BUILD)/$(1).rpt | head -12;

check-antenna:
	@$(antenna_deck)
	@status=0; \
	$(foreach level,$(ANTENNA_LEVELS),$(call antenna_level,$(firstword $(subst =, ,$(level))),$(lastword $(subst =, ,$(level))))) \
	exit $$status

# A hand-made layout with one gate net at a metal ratio of 400 and one at 210
# must fail on the first alone.
ANTENNA_BAD = $(CHECK_BUILD)/antenna-bad
check-antenna-bad: ANTENNA_BUILD := $(ANTENNA_BAD)
check-antenna-bad:
	@$(antenna_deck)
	@$(PYTHON) scripts/antenna_case.py $(ANTENNA_BAD)/antenna_case.gds --ratio 400 --ratio 210 > $(ANTENNA_BAD)/case.log
	@status=0; \
	( $(call antenna_level,antenna_case,$(ANTENNA_BAD)/antenna_case.gds) exit $$status ) > $(ANTENNA_BAD)/check.log 2>&1; \
	if grep -q '^FAIL antenna antenna_case: 1 gates over a metal ratio of $(ANTENNA_LIMIT) or another rule (in antenna_case), 1 standing' \
	    $(ANTENNA_BAD)/check.log; then \
	  echo "check-antenna-bad: failed as it should: $$(grep -m1 '^FAIL' $(ANTENNA_BAD)/check.log)"; \
	else \
	  echo "check-antenna-bad: the hand-made layout did not fail on exactly its one net, see $(ANTENNA_BAD)/check.log"; exit 1; \
	fi
