# PME build: reference model, testbench, flow and sign-off

SHELL := /bin/bash
PYTHON ?= python3
LEVELS := pme_lane pme_manager pme_top
THREADS ?= 4

.PHONY: all model cases ci signoff clean

all: model

# Reference model and generated test cases
model:
	$(PYTHON) model/check_model.py
	rm -rf build/cases
	$(PYTHON) model/gen_cases.py --out build/cases
	diff -r build/cases tests/cases

cases:
	$(PYTHON) model/gen_cases.py

-include flow/flow.mk

# Checks run on every landing
ci:
	bash scripts/ci_checks.sh

clean:
	rm -rf build/*
