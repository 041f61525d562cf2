# Kelpfish-LPM build. build/ may be a link to a cache folder.
BUILD ?= build
PYTHON ?= python3
SIGNOFF ?= signoff

.PHONY: all help
all: slice-place top-place

include tools/tools.mk
include flow/slice.mk
include flow/top.mk
include flow/checks.mk
include flow/runners.mk
include flow/ir.mk
include flow/power.mk
include flow/antenna.mk
include flow/handoff.mk
include flow/integration.mk
include model/model.mk
include murphi/murphi.mk
-include signoff/signoff.mk

help:
	@echo "targets: cases model-check model slice-synth slice-place slice-grt top-synth top-place check-floorplan handoff ci signoff"

# the test command of the README
.PHONY: ci
ci:
	bash scripts/ci.sh

# what CI builds before it judges each level
.PHONY: slice-build top-build
slice-build: slice-final slice-views slice-gds
top-build: top-final top-gds
