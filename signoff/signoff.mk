# sign-off runs and the CI sequence
LEVELS := $(SLICE_NAME) $(TOP_NAME)
ALL_LEVELS := lpm_slice kelpfish_lpm lpm_slice8 kelpfish_lpm8
CI_GROUPS ?= lock,design,bench,mutants,coverage

.PHONY: signoff-bench signoff-early signoff signoff-24 signoff-8 signoff-product ci ci-flow ci-signoff

signoff-bench:
	status=0; \
	for level in $(ALL_LEVELS); do \
	  $(SIGNOFF) run signoff/$$level.toml --only $(CI_GROUPS) --out $(BUILD)/signoff-bench/$$level || status=1; \
	done; \
	exit $$status

signoff-early: slice-early top-early

# both products, one after the other, or side by side with make -j2
signoff: signoff-24 signoff-8
signoff-24:
	$(MAKE) PRODUCT= signoff-product
signoff-8:
	$(MAKE) PRODUCT=8 signoff-product

# every level of one product to GDS, the sign-off command on each, then the
# project's own checks; the IR check, the power breakdown and the decap targets
# read the traces of the power check, and the clock tree figures the clock
# check's logs
# The antenna deck runs on one core for most of an hour, so it runs beside the
# rest and its result is read at the end.
SIGNOFF_FLAGS ?=
# The own checks run side by side, each simulation on two threads.
OWN_JOBS ?= 3
signoff-product: slice-build top-build
	@mkdir -p $(CHECK_BUILD)
	status=0; \
	$(MAKE) check-antenna > $(CHECK_BUILD)/check-antenna.out 2>&1 & antenna_job=$$!; \
	for level in $(LEVELS); do \
	  $(SIGNOFF) run signoff/$$level.toml $(SIGNOFF_FLAGS) || status=1; \
	done; \
	$(MAKE) -k -j $(OWN_JOBS) --output-sync=target check-clock check-clock-slew check-flat-timing check-tm2 check-power check-scan \
	  check-scan-capture check-xprop check-sram check-gate-flat check-bench check-assert \
	  check-floorplan check-spares || status=1; \
	$(MAKE) check-ir || status=1; \
	$(MAKE) power-breakdown || status=1; \
	$(MAKE) decap-target || status=1; \
	$(MAKE) clock-tree-figures || status=1; \
	wait $$antenna_job || status=1; \
	cat $(CHECK_BUILD)/check-antenna.out; \
	exit $$status
