# sign-off runs and the CI sequence
LEVELS := lpm_slice kelpfish_lpm
CI_GROUPS ?= lock,design,bench,mutants,coverage

.PHONY: signoff-bench signoff-early signoff ci ci-flow ci-signoff

signoff-bench:
	for level in $(LEVELS); do \
	  $(SIGNOFF) run signoff/$$level.toml --only $(CI_GROUPS) || exit 1; \
	done

signoff-early: slice-early top-early

# every level to GDS, the sign-off command on each, then the project's own
# checks; the IR check reads the workload trace of the power check
# The antenna deck runs on one core for most of an hour, so it runs beside the
# rest and its result is read at the end.
SIGNOFF_FLAGS ?=
# The own checks run side by side, each simulation on two threads.
OWN_JOBS ?= 3
signoff: slice-build top-build
	@mkdir -p $(CHECK_BUILD)
	status=0; \
	$(MAKE) check-antenna > $(CHECK_BUILD)/check-antenna.out 2>&1 & antenna_job=$$!; \
	for level in $(LEVELS); do \
	  $(SIGNOFF) run signoff/$$level.toml $(SIGNOFF_FLAGS) || status=1; \
	done; \
	$(MAKE) -k -j $(OWN_JOBS) --output-sync=target check-clock check-flat-timing check-tm2 check-power check-scan \
	  check-scan-capture check-xprop check-sram check-gate-flat check-bench check-assert \
	  check-floorplan || status=1; \
	$(MAKE) check-ir || status=1; \
	wait $$antenna_job || status=1; \
	cat $(CHECK_BUILD)/check-antenna.out; \
	exit $$status
