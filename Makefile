# Kelpfish-LPM build. build/ may be a link to a cache folder.
BUILD ?= build
PYTHON ?= python3
SIGNOFF ?= signoff

# product: empty for the 24-port block, 8 for the 8-port variant, whose slices
# have two walk engines
PRODUCT ?=
SLICE_NAME := lpm_slice$(PRODUCT)
TOP_NAME := kelpfish_lpm$(PRODUCT)
TOP_DESIGN := $(if $(PRODUCT),designs/$(TOP_NAME).json,design.json)
SLICE_DESIGN := designs/$(SLICE_NAME).json
export PRODUCT SLICE_NAME TOP_NAME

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
include flow/eco.mk
include model/model.mk
include murphi/murphi.mk
-include signoff/signoff.mk

help:
	@echo "targets (PRODUCT=8 for the 8-port variant): cases model-check model-rates model slice-synth slice-place slice-grt top-synth top-place check-floorplan handoff ci signoff"

# the test command of the README
.PHONY: ci
ci:
	bash scripts/ci.sh

# what CI builds before it judges each level
.PHONY: slice-build top-build
slice-build: slice-final slice-views slice-gds
top-build: top-final top-gds
