# Cutter-SCE block build
SHELL := /bin/bash
JOBS ?= 4
CONFIG := signoff/cutter_sce.toml

.PHONY: help model-test bench mutants ci signoff clean

help:
	@echo "make model-test   reference model unit tests"
	@echo "make bench        testbench on RTL through signoff"
	@echo "make ci           what CI runs"
	@echo "make synth floorplan pdn scan place   flow stages (flow/flow.mk)"

model-test:
	python3 -m pytest -q tests/test_model.py

bench:
	signoff run $(CONFIG) --only lock,design,bench -j $(JOBS) --out build/signoff/bench

mutants:
	signoff run $(CONFIG) --only mutants -j $(JOBS) --out build/signoff/mutants

-include flow/flow.mk
-include scripts/targets.mk

clean:
	rm -rf build/*
