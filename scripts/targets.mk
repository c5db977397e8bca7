# Own checks of the targets that signoff does not measure ('make targets' runs them all)

SHELL := /bin/bash
export FLOW_HOME ?= /opt/orfs/flow

TARGETS_OUT := build/targets
SYNTH_NETLIST ?= build/flow/synth.v
FLOORPLAN_ODB ?= build/flow/floorplan.odb
PLACED_ODB ?= build/flow/detail_place.odb
FINAL_ODB ?= build/flow/final.odb
SIGNOFF_OUT ?= build/signoff/cutter_sce

TARGET_CHECKS := gated-flops-synth gated-flops-final vt-share placed-cells utilization-floorplan utilization-place \
  four-state-rtl four-state-final idle-ratio sustained-netlist

# Each check prints a line 'TARGET name value limit PASS|FAIL' and keeps its output in build/targets/CHECK.log.
target_run = mkdir -p $(TARGETS_OUT); $(1) 2>&1 | tee $(TARGETS_OUT)/$@.log; exit $${PIPESTATUS[0]}

.PHONY: targets $(TARGET_CHECKS)

# Every check runs, and the goal fails if one of them failed.
targets:
	@failed=""; \
	for check in $(TARGET_CHECKS); do $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check || failed="$$failed $$check"; done; \
	grep -h '^TARGET ' $(addprefix $(TARGETS_OUT)/,$(addsuffix .log,$(TARGET_CHECKS))) 2>/dev/null; \
	if [ -n "$$failed" ]; then echo "targets failed:$$failed"; exit 1; fi

gated-flops-synth:
	@$(call target_run,scripts/gated_flops.tcl $(SYNTH_NETLIST))

gated-flops-final:
	@$(call target_run,scripts/gated_flops.tcl $(FINAL_ODB))

vt-share:
	@$(call target_run,scripts/vt_share.tcl $(FINAL_ODB))

placed-cells:
	@$(call target_run,scripts/placed_cells.tcl $(PLACED_ODB))

utilization-floorplan:
	@$(call target_run,scripts/utilization.tcl $(FLOORPLAN_ODB) floorplan)

utilization-place:
	@$(call target_run,scripts/utilization.tcl $(PLACED_ODB) place)

four-state-rtl:
	@$(call target_run,scripts/four_state.sh)

# The simulations take the final netlist, written from the database. Without a database the scripts are
# given its path, and fail on it.
final_netlist := $(TARGETS_OUT)/$(notdir $(basename $(FINAL_ODB))).v
final_built := $(if $(wildcard $(FINAL_ODB)),$(final_netlist))
final_input := $(or $(final_built),$(FINAL_ODB))

four-state-final: $(final_built)
	@$(call target_run,scripts/four_state.sh $(final_input))

idle-ratio: $(final_built)
	@$(call target_run,python3 scripts/idle_ratio.py $(final_input))

sustained-netlist: $(final_built)
	@$(call target_run,scripts/sustained_netlist.sh $(final_input) $(SIGNOFF_OUT))

# Standard-cell power of both windows by group of cells, from the idle-ratio check's files (a diagnosis, no target)
.PHONY: idle-breakdown
idle-breakdown:
	python3 scripts/idle_breakdown.py

# It takes the database's date, so that a signoff log written after the database counts as current.
$(final_netlist): $(FINAL_ODB)
	mkdir -p $(TARGETS_OUT)
	scripts/write_netlist.tcl $< $@
	touch -r $< $@

# The hand-off views against the flat netlist and its parasitics, and two engines on a ring through the views
.PHONY: check-views
check-views: handoff
	python3 scripts/check_views.py $(HANDOFF_DIR)

# Every own check on bad inputs that it must reject, made from a small netlist of cutter_sce (about three minutes).
# It shares the checks' output folders, so it never runs beside 'make targets'.
.PHONY: own-check-faults
own-check-faults:
	python3 scripts/own_check_faults.py

# RAM inputs' hold on the final extraction against the global-route estimate, a diagnostic outside 'make signoff'
.PHONY: ram-hold
ram-hold:
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	  WORK_HOME=$(CURDIR)/build/flow/orfs DESIGN_JSON=$(CURDIR)/design.json FLOW_BUILD=$(CURDIR)/build/flow \
	  NUM_CORES=2 run RUN_SCRIPT=$(CURDIR)/scripts/ram_hold.tcl RUN_LOG_NAME_STEM=ram_hold FLOW_PREVIOUS=final
