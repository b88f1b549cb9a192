# kingklip-rxq

SHELL := /bin/bash
.DEFAULT_GOAL := all

PYTHON ?= python3
SIGNOFF_CONFIG := signoff/kingklip_rxq.toml

include flow/flow.mk
-include model/model.mk

.PHONY: all ci signoff-bench signoff test picture

CI_STEPS ?= signoff-bench check-stack check-stack-fails ci-flow ci-flow-fails check-floorplan check-floorplan-fails signoff-early

all: place

# Run the testbench and the lock and design checks
signoff-bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench

# Run every check on the built layout
signoff:
	signoff run $(SIGNOFF_CONFIG)

test: signoff-bench

# Run every CI step and print the tally
ci:
	bash scripts/ci_steps.sh $(CI_STEPS)

# Draw the placed layout for the run records
picture: place
	openroad -python -exit -no_splash scripts/layout_picture.py --odb $(FLOW_BUILD)/8_placed.odb --png $(FLOW_BUILD)/placed.png --width 1200
