# Grasmere-STS build

SHELL := /usr/bin/env bash
.SHELLFLAGS := -eu -o pipefail -c
.DEFAULT_GOAL := help

FLOW_HOME ?= /opt/orfs/flow
OPENROAD ?= openroad -exit -no_init -threads $(THREADS)
OPENROAD_PYTHON ?= openroad -python -exit
THREADS := 4
STAGE := flow/common/stage.sh

# Keep build outputs outside the checkout where the cache exists
$(shell [ -e build ] || mkdir -p build)

include flow/sts_tile/rules.mk
include flow/grasmere_sts/rules.mk
include flow/verif.mk
include flow/checks.mk
include flow/views.mk

.PHONY: help
help:
	@echo "Tile: make tile-synth | tile-floorplan | tile-pdn | tile-place | tile-ci | tile-check"
	@echo "      make tile-cts | tile-grt | tile-route | tile-eco | tile-final | tile-gds | tile-views | tile-boundary"
	@echo "      make tile-scan | tile-clock"
	@echo "Top:  make top-views | top-synth | top-floorplan | top-pdn | top-global-place | top-place | top-picture | top-check"
	@echo "      make top-cts | top-grt | top-route | top-eco | top-repair | top-swap | top-final | top-gds"
	@echo "      make top-route-picture"
	@echo "Both: make signoff | ci | four-state | pass-timing | flat-timing | tile-metrics | top-scan | netlist-sim"
	@echo "      make views | views-tile | views-top | views-compare"

# Continuous integration: function checks, the tile through placement, early constraint runs
.PHONY: ci
ci:
	bash scripts/ci.sh

# Full build of both levels to GDS and their hand-off views, signoff on each, and the own checks
.PHONY: signoff
signoff:
	bash scripts/signoff_all.sh
