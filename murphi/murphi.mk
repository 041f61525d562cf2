RUMUR ?= rumur
MURPHI_CC ?= cc -O2 -mcx16
MURPHI_THREADS ?= 2
MURPHI_TIMEOUT ?= 300
MURPHI_OUT ?= $(BUILD)/murphi

# runs that must pass
murphi_pass := update-bursts update-resets update-bist update-bist-resets pipeline

update-bursts.model := table_update
update-bursts.set := words=3 ring_depth=5 core_resets=false ring_resets=false check_progress=false
update-resets.model := table_update
update-resets.set :=
update-bist.model := table_update
update-bist.set := bist_runs=true bist_repeats=false core_resets=false ring_resets=false check_progress=false numbers=2 ring_depth=1 other_slices_walk=false
update-bist-resets.model := table_update
update-bist-resets.set := bist_runs=true ring_resets=false numbers=2 ring_depth=1 walk_limit=0
pipeline.model := commit_pipeline
pipeline.set :=

# runs with one design rule removed, each of which must end in its counterexample
murphi_fail := \
  no-retry-lock no-taddr-lock two-bursts no-ring-reset-bit core-bit-cleared \
  count-not-reloaded old-snapshot no-bist-window early-flip \
  early-drain no-write-wait no-event-hold short-hold lag0-early-flip

no-retry-lock.base := update-bursts
no-retry-lock.set := lock_after_retry=false
no-retry-lock.expect := commit took effect before an earlier write reached a slice
no-taddr-lock.base := update-bursts
no-taddr-lock.set := lock_after_taddr_retry=false
no-taddr-lock.expect := commit took effect before an earlier write reached a slice
two-bursts.base := update-bursts
two-bursts.set := one_burst_in_flight=false
two-bursts.expect := commit took effect before an earlier write reached a slice
no-ring-reset-bit.base := update-resets
no-ring-reset-bit.set := ring_reset_sets_bit=false
no-ring-reset-bit.expect := commit took effect before an earlier write reached a slice
core-bit-cleared.base := update-resets
core-bit-cleared.set := core_bit_kept=false
core-bit-cleared.expect := commit count out of step
count-not-reloaded.base := update-resets
count-not-reloaded.set := count_reloaded=false
count-not-reloaded.expect := commit count out of step
old-snapshot.base := update-resets
old-snapshot.set := snapshot_cleared_by_reset=false
old-snapshot.expect := commit count out of step
no-bist-window.base := update-bist
no-bist-window.set := bist_window_checked=false
no-bist-window.expect := commit took effect before an earlier write reached a slice
early-flip.base := update-resets
early-flip.set := valid_before_flip=false
early-flip.expect := key loaded while the slice holds an old table-valid bit
early-drain.base := pipeline
early-drain.set := drain_waits_for_dispatch=false
early-drain.expect := drained reported while a walk of the retired version is in flight
no-write-wait.base := pipeline
no-write-wait.set := commit_waits_for_writes=false
no-write-wait.expect := commit flipped before an earlier write was performed
no-event-hold.base := pipeline
no-event-hold.set := hold_restarts_on_events=false
no-event-hold.expect := the clock of a busy slice is stopped
short-hold.base := pipeline
short-hold.set := hold_cycles=spine_depth+1
short-hold.expect := the clock of a busy slice is stopped
lag0-early-flip.base := pipeline
lag0-early-flip.set := version_lag=0 flip_waits_for_valid=false
lag0-early-flip.expect := key loaded while the slice holds an old table-valid bit

$(foreach run,$(murphi_pass),$(eval $(run).expect := No error found.))
$(foreach run,$(murphi_fail),$(eval $(run).model := $($($(run).base).model)))
$(foreach run,$(murphi_fail),$(eval $(run).set := $($($(run).base).set) $($(run).set)))

murphi_name = $(firstword $(subst =, ,$(1)))
murphi_value = $(lastword $(subst =, ,$(1)))

# a setting that matches no constant of the model fails the run
define murphi_rule
$(MURPHI_OUT)/$(1).result: murphi/$($(1).model).m murphi/murphi.mk
	@mkdir -p $(MURPHI_OUT)
	sed -e '' $(foreach s,$($(1).set),-e 's/^  $(call murphi_name,$(s)): .*;/  $(call murphi_name,$(s)): $(call murphi_value,$(s));/') $$< > $(MURPHI_OUT)/$(1).m
	@for s in $($(1).set); do grep -q "^  $$$${s%%=*}: $$$${s#*=};" $(MURPHI_OUT)/$(1).m || { echo "$(1): no constant for $$$$s"; exit 1; }; done
	$(RUMUR) --threads $(MURPHI_THREADS) --deadlock-detection stuck --output $(MURPHI_OUT)/$(1).c $(MURPHI_OUT)/$(1).m
	$(MURPHI_CC) -o $(MURPHI_OUT)/$(1) $(MURPHI_OUT)/$(1).c -lpthread
	@start=$$$$(date +%s); timeout $(MURPHI_TIMEOUT) $(MURPHI_OUT)/$(1) > $(MURPHI_OUT)/$(1).log 2>&1; \
	  status=$$$$?; seconds=$$$$(( $$$$(date +%s) - start )); \
	  states=$$$$(grep -o '[0-9]* states, [0-9]* rules fired' $(MURPHI_OUT)/$(1).log | tail -1 | cut -d' ' -f1); \
	  if grep -q '$($(1).expect)' $(MURPHI_OUT)/$(1).log; then \
	    echo "$(1): $($(1).expect) ($$$${states:-?} states, $$$${seconds} s)" > $$@; \
	  else \
	    echo "$(1) failed with exit $$$$status, expected: $($(1).expect)"; tail -5 $(MURPHI_OUT)/$(1).log; exit 1; \
	  fi
endef

$(foreach run,$(murphi_pass) $(murphi_fail),$(eval $(call murphi_rule,$(run))))

.PHONY: model
model: $(foreach run,$(murphi_pass) $(murphi_fail),$(MURPHI_OUT)/$(run).result)
	@cat $^
