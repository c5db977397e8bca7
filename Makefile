# Cutter-SCE block build
SHELL := /bin/bash
JOBS ?= 4
CONFIG := signoff/cutter_sce.toml

.PHONY: help model-test bench mutants ci signoff clean
CI_CORES ?= 8

help:
	@echo "make model-test   reference model unit tests"
	@echo "make bench        testbench on RTL through signoff"
	@echo "make ci           what CI runs (about 35 minutes)"
	@echo "make targets      the own target scripts"
	@echo "make synth floorplan pdn scan place   flow stages (flow/flow.mk)"
	@echo "make handoff      LEF, Liberty, SDC, scan table, netlist, SPEF and GDS of the final database"
	@echo "make check-views  the Liberty views against the flat netlist, and a two-engine top"
	@echo "make signoff      every level to GDS, the views, the full sign-off run and the own scripts (outside CI)"

model-test:
	python3 -m pytest -q tests/test_model.py

bench:
	signoff run $(CONFIG) --only lock,design,bench -j $(JOBS) --out build/signoff/bench

mutants:
	signoff run $(CONFIG) --only mutants -j $(JOBS) --out build/signoff/mutants

-include flow/flow.mk
-include flow/handoff.mk
-include scripts/targets.mk

# What CI runs: the model's tests, the function checks on RTL, and the flow through detailed placement
# (in the background meanwhile), then the early sign-off and the floorplan check on the placed database.
ci:
	python3 -m pytest -q tests/test_model.py
	@mkdir -p build
	@$(MAKE) --no-print-directory ci-flow NUM_CORES=$(CI_CORES) > build/ci_flow.log 2>&1 & flow=$$!; \
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants -j 6 --out build/signoff/ci; function=$$?; \
	wait $$flow; placed=$$?; \
	tail -n 20 build/ci_flow.log; \
	if [ $$function -ne 0 ] || [ $$placed -ne 0 ]; then echo "CI: function checks exit $$function, flow exit $$placed"; exit 1; fi
	signoff run $(CONFIG) --early build/flow/detail_place.odb -j $(CI_CORES) --out build/signoff/ci_early
	$(MAKE) --no-print-directory check-floorplan CHECK_ODB=build/flow/detail_place.odb CHECK_SCAN=unstitched
	$(MAKE) --no-print-directory own-check-faults

# The whole block from RTL to GDS, ECO included, and its hand-off views, which sign-off compares with the committed
# ones; then the full sign-off run, the scan shift simulation, the clock report, the floorplan and scan check on the
# final database, whose chains are stitched, the views check and the own target scripts. Each step runs even if an
# earlier check failed, and the goal fails if any did.
# Every step gets the same thread count, since each stage's key holds it: scan-shift at another count would rebuild.
SIGNOFF_CORES ?= 12
signoff:
	$(MAKE) --no-print-directory gds handoff NUM_CORES=$(SIGNOFF_CORES)
	@status=0; \
	signoff run $(CONFIG) -j $(SIGNOFF_CORES) --record --out build/signoff/cutter_sce || status=1; \
	$(MAKE) --no-print-directory scan-shift NUM_CORES=$(SIGNOFF_CORES) || status=1; \
	$(MAKE) --no-print-directory clock-report CLOCK_STAGE=final NUM_CORES=$(SIGNOFF_CORES) || status=1; \
	$(MAKE) --no-print-directory check-floorplan CHECK_ODB=build/flow/final.odb CHECK_SCAN=stitched || status=1; \
	$(MAKE) --no-print-directory check-views NUM_CORES=$(SIGNOFF_CORES) || status=1; \
	$(MAKE) --no-print-directory targets || status=1; \
	exit $$status

clean:
	rm -rf build/*
