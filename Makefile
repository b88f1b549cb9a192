# kingklip-rxq

SHELL := /bin/bash
.DEFAULT_GOAL := all

PYTHON ?= python3
SIGNOFF_CONFIG := signoff/kingklip_rxq.toml

include flow/flow.mk
include scripts/own_checks.mk
include tb/bench.mk
-include model/model.mk

.PHONY: all ci signoff-bench signoff-mutants signoff-coverage signoff test picture

CI_STEPS ?= signoff-bench bench-slots48 bench-slots32 bench-rates16 signoff-coverage signoff-mutants check-reset-x check-reset-x-fails check-stack check-stack-fails \
  ci-flow ci-flow-fails check-floorplan check-floorplan-fails signoff-early

all: place

# Run the testbench and the lock and design checks
signoff-bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench

# Build the layout and the views, then run the project's own checks, their
# failing cases and every sign-off check. Each part runs even when an
# earlier one fails. SIGNOFF_ARGS=--record writes the run's figures to
# runs/signoff.csv.
SIGNOFF_ARGS ?=
signoff: views
	@status=0; \
	  $(MAKE) --no-print-directory -k own-checks own-checks-fails || status=1; \
	  $(CHECK_FLOORPLAN) --odb $(FLOW_BUILD)/final.odb || status=1; \
	  signoff run $(SIGNOFF_CONFIG) -D flow_build=$(FLOW_BUILD) $(SIGNOFF_ARGS) || status=1; \
	  exit $$status

# Catch the drawn mutants with the bench, and measure line and branch
# coverage over every run. Both need every bench run to pass; while a run
# fails, signoff reports them open on their pending rows and judges
# neither.
signoff-mutants:
	signoff run $(SIGNOFF_CONFIG) --only mutants -j 4 --out build/signoff_mutants

signoff-coverage:
	signoff run $(SIGNOFF_CONFIG) --only coverage -j 4 --out build/signoff_coverage

test: signoff-bench

# Run every CI step and print the tally
ci:
	bash scripts/ci_steps.sh $(CI_STEPS)

# Draw the placed layout for the run records
picture: place
	openroad -python -exit -no_splash scripts/layout_picture.py --odb $(FLOW_BUILD)/8_placed.odb --png $(FLOW_BUILD)/placed.png --width 1200
