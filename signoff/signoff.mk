# sign-off runs and the CI sequence
LEVELS := lpm_slice kelpfish_lpm
CI_GROUPS ?= lock,design,bench,mutants

.PHONY: signoff-bench signoff-early signoff ci ci-flow ci-signoff

signoff-bench:
	for level in $(LEVELS); do \
	  $(SIGNOFF) run signoff/$$level.toml --only $(CI_GROUPS) || exit 1; \
	done

signoff-early: slice-early top-early

signoff:
	for level in $(LEVELS); do \
	  $(SIGNOFF) run signoff/$$level.toml || status=1; \
	done; exit $${status:-0}
